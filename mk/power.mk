# ============================================================================
# power.mk : workload activity, tile grid pitch and the IR sum
# ============================================================================

POWER_DIR      := build/power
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
# The array bench runs in a copy with a bound module that dumps SAIF over
# the whole run, as sign-off's power check takes it. Verilator stops with an
# internal error in V3Localize when tracing is on with its optimizations, so
# the copy is built at -O0.
POWER_BENCH    := $(POWER_DIR)/bench
POWER_BENCH_RTL = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"])' designs/array.json)

$(POWER_BENCH)/workload.saif: designs/array.json $(POWER_BENCH_RTL)
	@mkdir -p $(POWER_BENCH)
	@printf '%s\n' \
	  '// Written by mk/power.mk: SAIF of the array over the workload run' \
	  'module power_trace;' \
	  '  initial begin' \
	  '    $$dumpfile("workload.saif");' \
	  '    $$dumpvars(0, cgra_array_tb.dut);' \
	  '  end' \
	  'endmodule' \
	  'bind cgra_array_tb power_trace u_power_trace ();' > $(POWER_BENCH)/power_trace.sv
	verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal -O0 --timescale 1ns/1ps --trace-saif \
	  --top-module cgra_array_tb -Mdir $(POWER_BENCH)/obj -o sim \
	  $(POWER_BENCH_RTL) $(POWER_BENCH)/power_trace.sv > $(POWER_BENCH)/build.log 2>&1
	cd $(POWER_BENCH) && ./obj/sim +test=workload > workload.log 2>&1
	grep -q '^BENCH PASS' $(POWER_BENCH)/workload.log

$(POWER_DIR)/activity/toggles.tsv: $(POWER_BENCH)/workload.saif flow/tile/power_saif.tcl
	tclsh flow/tile/power_saif.tcl $< $(POWER_DIR)/activity

$(POWER_DIR)/tiles.tsv: $(POWER_DIR)/activity/toggles.tsv flow/tile/power_tiles.tcl flow/tile/power_common.tcl
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_DIR)/activity POWER_TABLE=$@ \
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
# The [power] table closes signoff/tile.toml and is written again from its
# generated line to the end of the file.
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

.PHONY: power-activity power-tiles power-grid power-sources check-ir-sum check-ir-sum-cases

power-activity: $(POWER_DIR)/activity/toggles.tsv ## workload SAIF of every tile instance

power-tiles: $(POWER_DIR)/tiles.tsv ## workload power of every tile instance

power-grid: $(POWER_DIR)/grid.tsv ## tile drop and crossbar tracks for each strap pitch

power-sources: $(POWER_DIR)/sources.toml ## write the M7 landings into the tile's sign-off configurations
	for config in signoff/tile.toml; do \
	  sed -i '/^# Generated by flow\/tile\/power_sources.tcl/,$$d' $$config; \
	  cat $< >> $$config; \
	  $(SIGNOFF) validate $$config || exit 1; \
	done

check-ir-sum: $(POWER_DIR)/tiles.tsv ## array plus scaled tile drop against 3% on every tile instance
	@rm -f $(POWER_DIR)/ir_table.txt
	$(IR_SUM) -array build/signoff/array/ir -tile build/signoff/tile/ir -power $< -named '$(POWER_NAMED)' \
	  -table $(POWER_DIR)/ir_table.txt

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
