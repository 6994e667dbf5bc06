# ============================================================================
# signoff.mk : own sign-off checks and the full sign-off run
# ============================================================================

STA ?= sta

OWN_DIR     := build/owncheck
OWN_THREADS ?= 2
CLEAN_DIRS  += $(OWN_DIR)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Routed databases of the flow, and the final netlists and parasitics that
# sign-off writes for each level. Each can be pointed at other data, for
# example SLVT_TILE_DB=build/tile/5_place.odb before the tile is routed.
SLVT_TILE_DB  ?= $(TILE_ECO_DIR)/8_final.odb
SLVT_ARRAY_DB ?= $(ARRAY_BUILD)/7_final.odb
CHANNEL_DB    ?= $(ARRAY_BUILD)/7_final.odb

TILE_SIGNOFF  ?= build/signoff/tile
ARRAY_SIGNOFF ?= build/signoff/array

FLAT_TILE_NETLIST     ?= $(TILE_SIGNOFF)/layout/final.v
FLAT_ARRAY_NETLIST    ?= $(ARRAY_SIGNOFF)/layout/final.v
FLAT_TILE_PARASITICS  ?= $(TILE_SIGNOFF)/parasitics
FLAT_ARRAY_PARASITICS ?= $(ARRAY_SIGNOFF)/parasitics

SKEW_CORNERS := SS TT FF
FLAT_RUNS    := func:SS func:FF shift:SS shift:FF

# $(call flat_env,CORNER): inputs of a flat sta session at one corner
flat_env = FLAT_CORNER=$(1) FLAT_ARRAY_NETLIST=$(FLAT_ARRAY_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_ARRAY_SPEF=$(FLAT_ARRAY_PARASITICS)/$(1).spef FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(1).spef

STA_RUN      = $(STA) -no_init -no_splash -exit -threads $(OWN_THREADS)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
.PHONY: check-slvt check-slvt-case

check-slvt: ## SLVT share of the standard cells of the routed tile and array
	@rm -rf $(OWN_DIR)/slvt; \
	mkdir -p $(OWN_DIR)/slvt; \
	status=0; \
	for level in tile:$(SLVT_TILE_DB) array:$(SLVT_ARRAY_DB); do \
	  name=$${level%%:*}; \
	  CHECK_DB=$${level#*:} $(OPENROAD_RUN) scripts/check_slvt.tcl > $(OWN_DIR)/slvt/$$name.log 2>&1 || status=1; \
	  echo "$$name ($${level#*:})"; \
	  grep -A1 '^design ' $(OWN_DIR)/slvt/$$name.log || true; \
	  grep '^check_slvt:' $(OWN_DIR)/slvt/$$name.log || { echo "check_slvt: FAIL, no verdict, see $(OWN_DIR)/slvt/$$name.log"; status=1; }; \
	  grep -q '^check_slvt: PASS' $(OWN_DIR)/slvt/$$name.log || status=1; \
	done; \
	exit $$status

# Ten standard cells, four of them SLVT, among ten taps, fillers and decaps
check-slvt-case:
	@mkdir -p $(OWN_DIR)/cases; \
	CHECK_DEF=tests/cases/slvt/over_limit.def $(OPENROAD_RUN) scripts/check_slvt.tcl > $(OWN_DIR)/cases/slvt.log 2>&1 \
	  && { echo "check-slvt-case: check_slvt passed tests/cases/slvt/over_limit.def"; exit 1; } || true; \
	grep '^check_slvt:' $(OWN_DIR)/cases/slvt.log; \
	grep -q '^check_slvt: FAIL slvt: 40.0% of 10 cells' $(OWN_DIR)/cases/slvt.log \
	  || { echo "check-slvt-case: FAIL, 40.0% of 10 cells not reported"; exit 1; }; \
	echo "check-slvt-case: PASS, the check fails as it must"

# ----------------------------------------------------------------------------
# Channel and strip widths
# ----------------------------------------------------------------------------
# The floorplan check measures the gap from every side of every tile to the
# next tile or the core edge. Only its channel item is judged here; the rest
# is held in CI.
.PHONY: check-channels check-channels-case

check-channels: ## channel and strip widths of the routed array, 12 um at most
	@rm -rf $(OWN_DIR)/channels; \
	mkdir -p $(OWN_DIR)/channels; \
	CHECK_LEVEL=array CHECK_DB=$(CHANNEL_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(OWN_DIR)/channels/array.log 2>&1 || true; \
	grep -E '^(PASS|FAIL) (design|channel_widths):' $(OWN_DIR)/channels/array.log || true; \
	grep -q '^PASS channel_widths:' $(OWN_DIR)/channels/array.log \
	  || { echo "check-channels: FAIL, see $(OWN_DIR)/channels/array.log"; exit 1; }

check-channels-case:
	@mkdir -p $(OWN_DIR)/cases; \
	CHECK_LEVEL=array CHECK_DEF=tests/cases/floorplan/array_broken.def CHECK_LEFS=tests/cases/floorplan/tile_stub.lef \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(OWN_DIR)/cases/channels.log 2>&1 || true; \
	grep '^FAIL channel_widths:' $(OWN_DIR)/cases/channels.log \
	  || { echo "check-channels-case: FAIL, the 14 um west strip was not reported"; exit 1; }; \
	echo "check-channels-case: PASS, the check fails as it must"

# ----------------------------------------------------------------------------
# Skew across the mesh links
# ----------------------------------------------------------------------------
.PHONY: check-skew check-skew-case

check-skew: ## flat clock skew between the registers of every mesh link, every corner
	@rm -rf $(OWN_DIR)/skew; \
	mkdir -p $(OWN_DIR)/skew; \
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	  $(call flat_env,$$corner) FLAT_REPORT=$(OWN_DIR)/skew $(STA_RUN) scripts/check_skew.tcl \
	    > $(OWN_DIR)/skew/$$corner.log 2>&1 || status=1; \
	  grep -q "^check_skew $$corner: PASS" $(OWN_DIR)/skew/$$corner.log || status=1; \
	done; \
	for corner in $(SKEW_CORNERS); do \
	  cat $(OWN_DIR)/skew/skew_$$corner.txt 2>/dev/null || echo "no table for $$corner"; \
	done; \
	for corner in $(SKEW_CORNERS); do \
	  tail -n 1 $(OWN_DIR)/skew/$$corner.log; \
	done; \
	exit $$status

# Tile (1,1) is clocked through eight buffers, so its six links fail.
check-skew-case:
	@rm -rf $(OWN_DIR)/cases/skew; \
	mkdir -p $(OWN_DIR)/cases/skew; \
	FLAT_CORNER=SS FLAT_ARRAY_NETLIST=tests/cases/flat/array.v FLAT_TILE_NETLIST=tests/cases/flat/tile.v \
	  FLAT_ARRAY_SPEF=tests/cases/flat/array.spef FLAT_TILE_SPEF=tests/cases/flat/tile.spef \
	  FLAT_SDC=tests/cases/flat/case.sdc FLAT_REPORT=$(OWN_DIR)/cases/skew \
	  $(STA_RUN) scripts/check_skew.tcl > $(OWN_DIR)/cases/skew/SS.log 2>&1 \
	  && { echo "check-skew-case: check_skew passed the late tile"; exit 1; } || true; \
	table=$(OWN_DIR)/cases/skew/skew_SS.txt; \
	missing=0; \
	while read -r link; do \
	  grep -q -F "$$link" $$table 2>/dev/null && grep -F "$$link" $$table | grep -q 'FAIL$$' \
	    || { echo "check-skew-case: $$link did not fail"; missing=1; }; \
	done < tests/cases/flat/skew.fails; \
	failing=$$(grep -c 'FAIL$$' $$table 2>/dev/null || true); \
	expected=$$(grep -c . tests/cases/flat/skew.fails); \
	test "$$failing" = "$$expected" || { echo "check-skew-case: $$failing links failed, $$expected expected"; missing=1; }; \
	tail -n 1 $(OWN_DIR)/cases/skew/SS.log; \
	test $$missing -eq 0 && echo "check-skew-case: PASS, the check fails as it must"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
.PHONY: check-flat-timing check-flat-timing-case

check-flat-timing: ## flat setup and hold of the routed array in both modes at SS and FF
	@rm -rf $(OWN_DIR)/flat; \
	mkdir -p $(OWN_DIR)/flat; \
	status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  FLAT_MODE=$$mode $(call flat_env,$$corner) FLAT_REPORT=$(OWN_DIR)/flat $(STA_RUN) scripts/check_flat_timing.tcl \
	    > $(OWN_DIR)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -q "^check_flat_timing $${mode}_$$corner: PASS" $(OWN_DIR)/flat/$${mode}_$$corner.log || status=1; \
	done; \
	printf '%-6s %-6s %-10s %10s %14s %10s  %s\n' mode corner check wns_ps tns_ps violations verdict; \
	for run in $(FLAT_RUNS); do \
	  name=$${run%%:*}_$${run#*:}; \
	  tail -n +2 $(OWN_DIR)/flat/$$name.txt 2>/dev/null || echo "no table for $$name"; \
	done; \
	for run in $(FLAT_RUNS); do \
	  tail -n 1 $(OWN_DIR)/flat/$${run%%:*}_$${run#*:}.log; \
	done; \
	exit $$status

# The late tile of the skew case breaks hold on its incoming links at FF.
check-flat-timing-case:
	@rm -rf $(OWN_DIR)/cases/flat; \
	mkdir -p $(OWN_DIR)/cases/flat; \
	FLAT_MODE=func FLAT_CORNER=FF FLAT_ARRAY_NETLIST=tests/cases/flat/array.v FLAT_TILE_NETLIST=tests/cases/flat/tile.v \
	  FLAT_ARRAY_SPEF=tests/cases/flat/array.spef FLAT_TILE_SPEF=tests/cases/flat/tile.spef \
	  FLAT_SDC=tests/cases/flat/case.sdc FLAT_REPORT=$(OWN_DIR)/cases/flat \
	  $(STA_RUN) scripts/check_flat_timing.tcl > $(OWN_DIR)/cases/flat/func_FF.log 2>&1 \
	  && { echo "check-flat-timing-case: check_flat_timing passed the late tile"; exit 1; } || true; \
	table=$(OWN_DIR)/cases/flat/func_FF.txt; \
	missing=0; \
	while read -r check; do \
	  grep -q -E "^func +FF +$$check .*FAIL$$" $$table 2>/dev/null || { echo "check-flat-timing-case: $$check did not fail"; missing=1; }; \
	done < tests/cases/flat/timing.fails; \
	grep -q -E '^func +FF +setup .*PASS$$' $$table 2>/dev/null || { echo "check-flat-timing-case: setup did not pass"; missing=1; }; \
	cat $$table 2>/dev/null || true; \
	test $$missing -eq 0 && echo "check-flat-timing-case: PASS, the check fails as it must"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_TILE_NETLIST  ?= $(FLAT_TILE_NETLIST)
SCAN_ARRAY_NETLIST ?= $(FLAT_ARRAY_NETLIST)

.PHONY: check-scan check-scan-case

check-scan: ## scan shift simulation through the 4 tile and 9 array chains
	@rm -rf $(OWN_DIR)/scan; \
	mkdir -p $(OWN_DIR)/scan; \
	status=0; \
	$(PYTHON) scripts/check_scan.py --top cgra_tile --chains 4 --threads $(OWN_THREADS) --out $(OWN_DIR)/scan/tile \
	  $(SCAN_TILE_NETLIST) > $(OWN_DIR)/scan/tile.log 2>&1 || status=1; \
	$(PYTHON) scripts/check_scan.py --top cgra_array --chains 9 --threads $(OWN_THREADS) --out $(OWN_DIR)/scan/array \
	  $(SCAN_ARRAY_NETLIST) $(SCAN_TILE_NETLIST) > $(OWN_DIR)/scan/array.log 2>&1 || status=1; \
	for level in tile array; do \
	  echo "$$level:"; \
	  { grep -v '^MISMATCH' $(OWN_DIR)/scan/$$level.log || true; } | tail -n 20; \
	done; \
	exit $$status

check-scan-case:
	@rm -rf $(OWN_DIR)/cases/scan_shift; \
	mkdir -p $(OWN_DIR)/cases; \
	$(PYTHON) scripts/check_scan.py --top scan_case --chains 2 --threads $(OWN_THREADS) --out $(OWN_DIR)/cases/scan_shift \
	  tests/cases/scan_shift/broken_chain.v > $(OWN_DIR)/cases/scan_shift.log 2>&1 \
	  && { echo "check-scan-case: check_scan passed the broken chain"; exit 1; } || true; \
	grep -E '^(PASS|FAIL) ' $(OWN_DIR)/cases/scan_shift.log || true; \
	missing=0; \
	while read -r chain; do \
	  grep -q "^FAIL $$chain:" $(OWN_DIR)/cases/scan_shift.log || { echo "check-scan-case: $$chain did not fail"; missing=1; }; \
	done < tests/cases/scan_shift/broken_chain.fails; \
	while read -r chain; do \
	  grep -q "^PASS $$chain:" $(OWN_DIR)/cases/scan_shift.log || { echo "check-scan-case: $$chain did not pass"; missing=1; }; \
	done < tests/cases/scan_shift/broken_chain.passes; \
	test $$missing -eq 0 && echo "check-scan-case: PASS, the check fails as it must"

# ----------------------------------------------------------------------------
# Tile power at the array
# ----------------------------------------------------------------------------
# The tile's Liberty carries no power, so the array's power and drop checks
# draw each tile at power.macro_mw.cgra_tile of signoff/array_common.toml. That
# figure must stay within 1% of the power_mw of the tile's own sign-off.
TILE_POWER_CASES := tests/cases/tile_power

.PHONY: check-tile-power check-tile-power-case

check-tile-power: ## tile power of the array's sign-off within 1% of the tile's sign-off
	@$(PYTHON) scripts/check_tile_power.py signoff/array_common.toml $(TILE_SIGNOFF)/report.json

# The stale figure of run P1 and a report without power must fail, and the
# figure of S26 must pass.
check-tile-power-case:
	@mkdir -p $(OWN_DIR)/cases; \
	for case in stale:stale.toml:report.json no_power:renewed.toml:no_power.json; do \
	  set -- $$(echo $$case | tr : ' '); \
	  $(PYTHON) scripts/check_tile_power.py $(TILE_POWER_CASES)/$$2 $(TILE_POWER_CASES)/$$3 \
	    > $(OWN_DIR)/cases/tile_power_$$1.log 2>&1 \
	    && { cat $(OWN_DIR)/cases/tile_power_$$1.log; echo "check-tile-power-case: the $$1 case passed"; exit 1; } || true; \
	  cat $(OWN_DIR)/cases/tile_power_$$1.log; \
	done; \
	grep -q '^check_tile_power: FAIL, power.macro_mw.cgra_tile = 20.100 mW .* power_mw = 21.606 mW .*, -6.97%' \
	  $(OWN_DIR)/cases/tile_power_stale.log || { echo "check-tile-power-case: both figures not named"; exit 1; }; \
	grep -q '^check_tile_power: FAIL, .* has no power_mw figure' $(OWN_DIR)/cases/tile_power_no_power.log \
	  || { echo "check-tile-power-case: the missing figure was not reported"; exit 1; }; \
	$(PYTHON) scripts/check_tile_power.py $(TILE_POWER_CASES)/renewed.toml $(TILE_POWER_CASES)/report.json \
	  || { echo "check-tile-power-case: the renewed figure failed"; exit 1; }; \
	echo "check-tile-power-case: PASS, the check fails as it must"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The IR sum, the reset simulation and the grid table keep their cases
# beside their own targets.
OWN_CASES := check-slvt-case \
             check-channels-case \
             check-skew-case \
             check-flat-timing-case \
             check-scan-case \
             check-ir-sum-cases \
             check-tile-power-case \
             doc-ir-table-case \
             reset-x-case \
             array-eco-route-case \
             eco-spares-case

.PHONY: check-cases

check-cases: ## every own check must fail on its bad input
	@failed=0; \
	for case in $(OWN_CASES); do \
	  $(MAKE) --no-print-directory $$case || { echo "$$case: FAIL"; failed=$$((failed + 1)); }; \
	done; \
	echo "check-cases: $$failed of $(words $(OWN_CASES)) cases wrong"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level is built to GDS, the tile's timing ECO included. Sign-off
# runs on the tile's ECO output and then the array, and every own check
# follows. A failed step does not stop the ones after it. A sign-off run
# passes only with SIGNOFF PASS, so an OPEN verdict is listed as open.
SIGNOFF_DIR   := $(OWN_DIR)/signoff
SIGNOFF_STEPS := tile-final \
                 tile-eco \
                 array-final \
                 signoff-tile \
                 signoff-array \
                 check-slvt \
                 check-channels \
                 check-skew \
                 check-flat-timing \
                 check-scan \
                 check-ir-sum \
                 ir-sum-reload \
                 reset-x \
                 check-cases

.PHONY: signoff signoff-tile signoff-array release release-tile release-array

# The tile is judged on the output of its timing ECO, its last stage.
# SIGNOFF_RUN_FLAGS=--record writes a changed design's figures into
# runs/signoff.csv.
SIGNOFF_RUN_FLAGS ?=

signoff-tile:
	$(SIGNOFF) run signoff/tile.toml $(SIGNOFF_RUN_FLAGS)

# The array is judged against the routed tile that array-final merged, and
# only while it draws that tile at the power of the tile's sign-off.
signoff-array: check-tile-power
	$(SIGNOFF) run signoff/array.toml $(SIGNOFF_RUN_FLAGS) -D tile_views=$(ARRAY_FINAL_VIEWS) -D tile_gds=$(ARRAY_FINAL_GDS)

# The release runs apply the release bars, under which an open item fails.
# Each has its own folder, so that the sign-off runs above stay as they are.
RELEASE_DIR := build/signoff/release

release-tile:
	$(SIGNOFF) run signoff/tile.toml --release --out $(RELEASE_DIR)/tile

release-array: check-tile-power
	$(SIGNOFF) run signoff/array.toml --release --out $(RELEASE_DIR)/array \
	  -D tile_views=$(ARRAY_FINAL_VIEWS) -D tile_gds=$(ARRAY_FINAL_GDS)

release: ## sign-off of both levels under the release bars, after make signoff
	@mkdir -p $(OWN_DIR); failed=0; \
	for level in tile array; do \
	  $(MAKE) --no-print-directory release-$$level > $(OWN_DIR)/release-$$level.log 2>&1; \
	  verdict=$$( { grep -o 'SIGNOFF [A-Z]*' $(OWN_DIR)/release-$$level.log || true; } | tail -n 1); \
	  echo "release: $$level $${verdict:-no verdict}, see $(OWN_DIR)/release-$$level.log"; \
	  if [ "$$verdict" != "SIGNOFF PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# Each step starts once the steps that it reads have ended: the tile's
# sign-off beside the array flow, and the own checks side by side once the
# array is judged. Each step runs its own stages one at a time, as it does
# alone. A step's status file holds its state and run time.
SIGNOFF_JOBS ?= 3

signoff_status = $(foreach step,$(1),$(SIGNOFF_DIR)/$(step).status)

$(call signoff_status,tile-eco):      $(call signoff_status,tile-final)
$(call signoff_status,array-final):   $(call signoff_status,tile-eco)
$(call signoff_status,signoff-tile):  $(call signoff_status,tile-eco)
$(call signoff_status,signoff-array): $(call signoff_status,array-final signoff-tile)
$(call signoff_status,check-slvt check-channels): $(call signoff_status,array-final)
$(call signoff_status,check-skew check-flat-timing check-scan check-ir-sum ir-sum-reload): $(call signoff_status,signoff-array)

$(SIGNOFF_DIR)/%.status:
	@start=$$(date +%s); \
	echo "signoff: $* started"; \
	if $(MAKE) -j1 --no-print-directory $* > $(SIGNOFF_DIR)/$*.log 2>&1; then \
	  state=passed; \
	else \
	  state=failed; \
	fi; \
	case $* in \
	  signoff-*) \
	    verdict=$$( { grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_DIR)/$*.log || true; } | tail -n 1); \
	    if [ "$$verdict" = "SIGNOFF OPEN" ]; then state=open; \
	    elif [ "$$verdict" != "SIGNOFF PASS" ]; then state=failed; fi ;; \
	esac; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$state $$seconds" > $@; \
	echo "signoff: $* $$state in $$seconds s"

signoff: ## build every level to GDS, run sign-off and every own check
	@mkdir -p $(SIGNOFF_DIR); \
	rm -f $(SIGNOFF_DIR)/*.status; \
	SECONDS=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(call signoff_status,$(SIGNOFF_STEPS)) || true; \
	passed=0; \
	printf '%-20s %-8s %8s  %s\n' step state seconds log; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_DIR)/$$step.status ]; then \
	    read -r state seconds < $(SIGNOFF_DIR)/$$step.status; \
	  else \
	    state=missing; seconds=--; \
	  fi; \
	  printf '%-20s %-8s %8s  %s\n' $$step $$state $$seconds $(SIGNOFF_DIR)/$$step.log; \
	  if [ $$state = passed ]; then passed=$$((passed + 1)); fi; \
	done; \
	echo "signoff: $$passed of $(words $(SIGNOFF_STEPS)) steps passed in $$SECONDS s"; \
	test $$passed -eq $(words $(SIGNOFF_STEPS))
