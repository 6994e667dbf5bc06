# ============================================================================
# power.mk : workload activity, tile grid pitch and the IR sum
# ============================================================================

POWER_DIR      ?= build/power
POWER_THREADS  := 2
POWER_DB       ?= build/tile/5_place.odb
POWER_SUPPLY   := 0.70
POWER_PITCHES  ?= 1.62 2.7 3.6 5.4 7.2 10.8 14.4 21.6
POWER_MIXED    ?= 1.8_k6 1.8_k12 2.16_k5
CLEAN_DIRS     += $(POWER_DIR)

POWER_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(POWER_THREADS) FLOW_CORNERS=TT \
  $(OPENROAD) -no_init -exit -threads $(POWER_THREADS)

# Instance named for the tile's power, from the design description
POWER_NAMED = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["instance"])' designs/tile.json)

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# The activity is taken over the window that sign-off's power check reads:
# from the time that the workload run prints under the FIGURE named by
# from_ns in the [power] table of signoff/tile_common.toml to the one named by
# to_ns. The window follows the bench's own markers, never fixed times.
POWER_BENCH     := $(POWER_DIR)/bench
POWER_TB_TOP    ?= cgra_array_tb
POWER_TB_FILES  ?= $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' designs/array.json)
POWER_TB_ARGS   ?= +test=workload
POWER_BENCH_RTL  = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/array.json) $(POWER_TB_FILES)
POWER_PERIOD_NS  = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/tile.json)
POWER_MARKERS   ?= $(shell $(PYTHON) -c 'import tomllib, sys; p = tomllib.load(open(sys.argv[1], "rb"))["power"]; print(p["from_ns"], p["to_ns"])' signoff/tile_common.toml)
POWER_RUN        = ./obj/sim $(POWER_TB_ARGS) +period_ns=$(POWER_PERIOD_NS)

# The bound module starts the SAIF at the window's start and ends the run at
# its end, when both times are given. Verilator stops with an internal error
# in V3Localize when tracing is on with its optimizations, so the copy is
# built at -O0.
$(POWER_BENCH)/obj/sim: designs/array.json $(POWER_BENCH_RTL)
	@mkdir -p $(POWER_BENCH)
	@printf '%s\n' \
	  '// Written by mk/power.mk: SAIF of the array over the power window' \
	  'module power_trace;' \
	  '  real from_ns;' \
	  '  real to_ns;' \
	  '  initial begin' \
	  '    if ($$value$$plusargs("power_from_ns=%f", from_ns) && $$value$$plusargs("power_to_ns=%f", to_ns)) begin' \
	  '      #(from_ns);' \
	  '      $$dumpfile("window.saif");' \
	  '      $$dumpvars(0, $(POWER_TB_TOP).dut);' \
	  '      #(to_ns - from_ns);' \
	  '      $$finish;' \
	  '    end' \
	  '  end' \
	  'endmodule' \
	  'bind $(POWER_TB_TOP) power_trace u_power_trace ();' > $(POWER_BENCH)/power_trace.sv
	verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal -O0 --timescale 1ns/1ps --trace-saif \
	  --top-module $(POWER_TB_TOP) -Mdir $(POWER_BENCH)/obj -o sim \
	  $(POWER_BENCH_RTL) $(POWER_BENCH)/power_trace.sv > $(POWER_BENCH)/build.log 2>&1

# Whole run first, for the verdict and the window's markers
$(POWER_BENCH)/workload.log: $(POWER_BENCH)/obj/sim signoff/tile_common.toml
	@test "$(words $(POWER_MARKERS))" = 2 || { echo "power: no from_ns and to_ns markers (the [power] table of signoff/tile_common.toml)"; exit 1; }
	cd $(POWER_BENCH) && $(POWER_RUN) > workload.log 2>&1 || { tail -n 20 workload.log; exit 1; }
	grep -q '^BENCH PASS' $@ || { tail -n 20 $@; echo "power: the workload run did not pass"; exit 1; }
	@for marker in $(POWER_MARKERS); do \
	  grep -q "^FIGURE $$marker " $@ || { echo "power: the workload run printed no FIGURE $$marker"; exit 1; }; \
	done

# The window run repeats the whole run up to the window's end, so its start
# marker must fall at the same time.
$(POWER_BENCH)/window.txt: $(POWER_BENCH)/workload.log
	set -- $(POWER_MARKERS); \
	from=$$(awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3; exit }' $<); \
	to=$$(awk -v name=$$2 '$$1 == "FIGURE" && $$2 == name { print $$3; exit }' $<); \
	awk -v from=$$from -v to=$$to 'BEGIN { exit !(to > from && from >= 0) }' || { echo "power: window $$from to $$to ns is empty"; exit 1; }; \
	rm -f $(POWER_BENCH)/window.saif; \
	cd $(POWER_BENCH) && $(POWER_RUN) +power_from_ns=$$from +power_to_ns=$$to > window.log 2>&1 || { tail -n 20 window.log; exit 1; }; \
	grep -q "^FIGURE $$1 $$from\$$" window.log || { echo "power: the window run moved the $$1 marker"; exit 1; }; \
	test -s window.saif || { echo "power: the window run wrote no SAIF"; exit 1; }; \
	echo "$$1 $$from $$2 $$to" > window.txt
	@cat $@

$(POWER_DIR)/activity/toggles.tsv: $(POWER_BENCH)/window.txt flow/tile/power_saif.tcl
	tclsh flow/tile/power_saif.tcl $(POWER_BENCH)/window.saif $(POWER_DIR)/activity $$(cut -d ' ' -f 2,4 $<)

# The tile table is taken on the clock-tree database, so that each tile's
# weight counts the clock network that every copy carries alike.
POWER_TILES_DB ?= build/tile/6_cts.odb

$(POWER_DIR)/tiles.tsv: $(POWER_DIR)/activity/toggles.tsv flow/tile/power_tiles.tcl flow/tile/power_common.tcl
	POWER_DB=$(POWER_TILES_DB) POWER_ACTIVITY=$(POWER_DIR)/activity POWER_TABLE=$@ POWER_WINDOW="$$(cat $(POWER_BENCH)/window.txt)" \
	  $(POWER_OPENROAD) flow/tile/power_tiles.tcl > $(POWER_DIR)/tiles.log 2>&1 || { tail -n 20 $(POWER_DIR)/tiles.log; exit 1; }
	grep -v '^#' $@

# ----------------------------------------------------------------------------
# Strap pitch
# ----------------------------------------------------------------------------
# Each pitch is drawn on a copy of the placed tile, fed at the M7 landings
# and loaded with the named instance's workload activity.
POWER_NAMED_SAIF = $(POWER_DIR)/activity/$(subst .,_,$(subst [,_,$(subst ],_,$(patsubst dut.%,%,$(POWER_NAMED))))).saif

$(POWER_DIR)/grid/p%/summary.tsv: $(POWER_DIR)/activity/toggles.tsv flow/tile/power_grid.tcl flow/tile/power_common.tcl
	@mkdir -p $(@D)
	POWER_DB=$(POWER_DB) POWER_SAIF=$(POWER_NAMED_SAIF) POWER_PITCH=$* POWER_SUPPLY=$(POWER_SUPPLY) POWER_RUN=$(@D) \
	  $(POWER_OPENROAD) flow/tile/power_grid.tcl > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }

# A grid named mPITCH_kKEEP keeps every KEEP-th strap over the crossbar.
$(POWER_DIR)/grid/m%/summary.tsv: $(POWER_DIR)/activity/toggles.tsv flow/tile/power_grid.tcl flow/tile/power_common.tcl
	@mkdir -p $(@D)
	POWER_DB=$(POWER_DB) POWER_SAIF=$(POWER_NAMED_SAIF) POWER_PITCH=$(word 1,$(subst _k, ,$*)) \
	  POWER_CROSSBAR_KEEP=$(word 2,$(subst _k, ,$*)) POWER_SUPPLY=$(POWER_SUPPLY) POWER_RUN=$(@D) \
	  $(POWER_OPENROAD) flow/tile/power_grid.tcl > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }

$(POWER_DIR)/grid.tsv: $(foreach pitch,$(POWER_PITCHES),$(POWER_DIR)/grid/p$(pitch)/summary.tsv) \
                       $(foreach grid,$(POWER_MIXED),$(POWER_DIR)/grid/m$(grid)/summary.tsv)
	@{ echo "# pitch_um crossbar_um m5_um m6_um power_mw vdd_mv vss_mv worst_pct worst_1.25_pct m5_taken m5_tracks m6_taken m6_tracks"; \
	   cat $^; } > $@
	@cat $@

# ----------------------------------------------------------------------------
# Sign-off feed points
# ----------------------------------------------------------------------------
# The [power] table closes signoff/tile_common.toml and is written again
# from its generated line to the end of the file.
POWER_SOURCE_DB ?= build/tile/4_pdn.odb

$(POWER_DIR)/sources.toml: flow/tile/power_sources.tcl flow/tile/power_common.tcl
	@mkdir -p $(@D)
	POWER_SOURCE_DB=$(POWER_SOURCE_DB) POWER_SOURCE_TOML=$@ \
	  $(POWER_OPENROAD) flow/tile/power_sources.tcl > $(POWER_DIR)/sources.log 2>&1 || { tail -n 20 $(POWER_DIR)/sources.log; exit 1; }

# ----------------------------------------------------------------------------
# IR sum over the tile instances
# ----------------------------------------------------------------------------
IR_SUM       := tclsh scripts/ir_sum.tcl -supply $(POWER_SUPPLY)
IR_SUM_CASES := tests/cases/ir_sum
IR_SUM_NAMED := g_row[1].g_col[0].u_tile

.PHONY: power-activity power-tiles power-grid power-sources check-ir-sum check-ir-sum-cases power-reload ir-sum-reload

power-activity: $(POWER_DIR)/activity/toggles.tsv ## workload SAIF of every tile instance

power-tiles: $(POWER_DIR)/tiles.tsv ## workload power of every tile instance

power-grid: $(POWER_DIR)/grid.tsv ## tile drop and crossbar tracks for each strap pitch

power-sources: $(POWER_DIR)/sources.toml ## write the M7 landings into the tile's sign-off configurations
	for config in signoff/tile_common.toml; do \
	  sed -i '/^# Generated by flow\/tile\/power_sources.tcl/,$$d' $$config; \
	  cat $< >> $$config; \
	  $(SIGNOFF) validate signoff/tile.toml || exit 1; \
	done

check-ir-sum: $(POWER_DIR)/tiles.tsv ## array plus scaled tile drop against 3% on every tile instance
	@rm -f $(POWER_DIR)/ir_table.txt
	$(IR_SUM) -array build/signoff/array/ir -tile build/signoff/tile/ir -power $< -named '$(POWER_NAMED)' \
	  -table $(POWER_DIR)/ir_table.txt

# The same tile powers and IR sum over the window of the workload bench,
# which holds a whole reload of one PE. Sign-off's power check and the own
# IR sum above read the array bench's steady window, over which the
# specification's multiplier goal is set.
POWER_RELOAD := POWER_DIR=build/power_reload POWER_TB_TOP=cgra_workload_tb \
  POWER_TB_FILES="tb/cgra_model.sv tb/cgra_workload_tb.sv" POWER_TB_ARGS=+seed=1 \
  POWER_MARKERS="reload_start_ns reload_end_ns"

power-reload: ## workload power of every tile instance over the reload window
	$(MAKE) --no-print-directory $(POWER_RELOAD) power-tiles

ir-sum-reload: ## IR sum on every tile instance with the reload window's tile powers
	$(MAKE) --no-print-directory $(POWER_RELOAD) check-ir-sum

# The made-up cases must give exactly their findings: one clean, one tile
# over the limit with its own power, and one without voltages at its pins.
# Each case's table must carry its verdict.
check-ir-sum-cases: ## the IR sum on made-up inputs, including its failures
	@mkdir -p $(POWER_DIR)
	$(IR_SUM) -array $(IR_SUM_CASES)/pass/array -tile $(IR_SUM_CASES)/pass/tile \
	  -power $(IR_SUM_CASES)/pass/instances.tsv -named '$(IR_SUM_NAMED)' -table $(POWER_DIR)/ir_sum_pass.table
	@grep -q '^# verdict PASS' $(POWER_DIR)/ir_sum_pass.table || { echo "ir_sum wrote no PASS table on the pass case"; exit 1; }
	@for case in over missing; do \
	  if $(IR_SUM) -array $(IR_SUM_CASES)/$$case/array -tile $(IR_SUM_CASES)/$$case/tile \
	       -power $(IR_SUM_CASES)/$$case/instances.tsv -named '$(IR_SUM_NAMED)' \
	       -table $(POWER_DIR)/ir_sum_$$case.table > $(POWER_DIR)/ir_sum_$$case.txt 2>&1; then \
	    cat $(POWER_DIR)/ir_sum_$$case.txt; echo "ir_sum passed the $$case case"; exit 1; \
	  fi; \
	  grep -q '^# verdict FAIL' $(POWER_DIR)/ir_sum_$$case.table \
	    || { echo "ir_sum wrote no FAIL table on the $$case case"; exit 1; }; \
	  grep '^FAIL' $(POWER_DIR)/ir_sum_$$case.txt > $(POWER_DIR)/ir_sum_$$case.fails || true; \
	  if ! diff -u $(IR_SUM_CASES)/$$case/fails $(POWER_DIR)/ir_sum_$$case.fails; then \
	    echo "ir_sum gave other findings than expected on the $$case case"; exit 1; \
	  fi; \
	  echo "ir_sum failed the $$case case as expected"; \
	done
