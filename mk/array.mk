# ============================================================================
# array.mk : cgra_array flow from synthesis to merged GDS
# ============================================================================

include flow/array/config.mk

ARRAY_LOGS   := $(ARRAY_BUILD)/logs
ARRAY_STAMPS := $(ARRAY_BUILD)/stamps
CLEAN_DIRS   += $(ARRAY_BUILD)

# Each stage hashes the settings that it reads, not the whole config.mk, so
# that a routing setting does not send the flow back to synthesis.
ARRAY_COMMON = flow/common/openroad.tcl flow/common/libs.tcl flow/array/load.tcl
ARRAY_HASH   = $(OPENROAD_VERSION) $(PLATFORM_DIR) threads=$(ARRAY_THREADS)

ARRAY_FLOORPLAN_VARS := ARRAY_STRIP_WEST ARRAY_STRIP_EAST ARRAY_CHANNEL ARRAY_SOUTH ARRAY_NORTH ARRAY_GAP_LIMIT \
                        ARRAY_SIGNAL_LAYERS ARRAY_CLOCK_LAYERS
ARRAY_PDN_VARS       := ARRAY_BUMP_PITCH ARRAY_BUMP_FIRST ARRAY_BUMP_PAD ARRAY_TOP_STRAP_WIDTH ARRAY_TOP_PAIRS_PER_BUMP
ARRAY_PLACE_VARS     := ARRAY_PLACE_DENSITY ARRAY_SETUP_MARGIN ARRAY_PLACE_MAX_FANOUT
ARRAY_CTS_VARS       := ARRAY_TILE_CORNERS ARRAY_CTS_CORNERS ARRAY_CLOCK_BUFFER ARRAY_BRANCH_BUFFER ARRAY_TREE_BUFFERS \
                        ARRAY_CORE_REGISTER_DELAY ARRAY_STREAM_REGISTER_DELAY ARRAY_SETUP_MARGIN ARRAY_LOCKUP_SKEW ARRAY_CTS_HOLD_MARGIN \
                        ARRAY_HOLD_BUFFER_PERCENT ARRAY_CLOCK_WIRE ARRAY_LEAF_BUFFER
ARRAY_ROUTE_VARS     := ARRAY_TILE_CORNERS ARRAY_CTS_CORNERS ARRAY_ROUTE_ADJUSTMENT ARRAY_ROUTE_SLEW_MARGIN \
                        ARRAY_SETUP_MARGIN ARRAY_ROUTE_HOLD_MARGIN ARRAY_TILE_HOLD_SHIFT ARRAY_HOLD_BUFFER_PERCENT
ARRAY_ECO_VARS       := ARRAY_TILE_CORNERS ARRAY_CTS_CORNERS ARRAY_ECO_HOLD_MARGIN ARRAY_ECO_TILE_HOLD_MARGIN \
                        ARRAY_ECO_SETUP_MARGIN ARRAY_ECO_SLEW_LIMIT \
                        ARRAY_ECO_CLOCK_REGISTERS ARRAY_ECO_DELAY_CELL ARRAY_ECO_DELAY_CELLS ARRAY_ECO_DELAY_ROOM

# $(call array_settings,VARIABLES): the names and values for a stage hash
array_settings = $(foreach name,$(1),$(name)=$($(name)))

export ARRAY_BUILD ARRAY_TILE_LEF ARRAY_TILE_LIBS ARRAY_TILE_CORNERS

# $(call array_run,NAME,COMMAND): run a stage with its log and run time
array_run = @mkdir -p $(ARRAY_LOGS); \
  echo "array: $(1)"; \
  SECONDS=0; \
  if ! $(2) > $(ARRAY_LOGS)/$(1).log 2>&1; then \
    tail -n 30 $(ARRAY_LOGS)/$(1).log; \
    echo "array: $(1) failed after $$SECONDS s, see $(ARRAY_LOGS)/$(1).log"; \
    exit 1; \
  fi; \
  echo "array: $(1) took $$SECONDS s" | tee -a $(ARRAY_LOGS)/$(1).log

# $(call array_openroad,STAGE): run flow/array/STAGE.tcl at the slow corner
array_openroad = $(call array_run,$(1),THREADS=$(ARRAY_THREADS) $(OPENROAD) -no_init -exit -threads $(ARRAY_THREADS) flow/array/$(1).tcl)

# $(call array_corners,STAGE): the same with the corners of the clock stage
array_corners = $(call array_run,$(1),FLOW_CORNERS="$(ARRAY_CTS_CORNERS)" THREADS=$(ARRAY_THREADS) \
  $(OPENROAD) -no_init -exit -threads $(ARRAY_THREADS) flow/array/$(1).tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# read_slang takes options among its files, which is how the tile is named
# a black box to the shared synthesis script.
$(ARRAY_STAMPS)/1_synth: FORCE
	@$(STAGE_HASH) $@ "$(YOSYS_VERSION) $(PLATFORM_DIR) cgra_array $(ARRAY_PERIOD_PS) $(ARRAY_RTL) $(ARRAY_BLACKBOX_RTL)" \
	  $(ARRAY_RTL) $(ARRAY_BLACKBOX_RTL) flow/array/1_synth.tcl flow/common/synth.tcl flow/common/libs.tcl \
	  flow/common/clock_gate_map.v

$(ARRAY_BUILD)/1_synth.v: $(ARRAY_STAMPS)/1_synth
	$(call array_run,1_synth,SYNTH_TOP=cgra_array SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY_BUILD)/reports/synth \
	  SYNTH_PERIOD_PS=$(ARRAY_PERIOD_PS) SYNTH_RTL="--blackboxed-module cgra_tile $(ARRAY_RTL) $(ARRAY_BLACKBOX_RTL)" \
	  $(YOSYS) -c flow/array/1_synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------
$(ARRAY_STAMPS)/2_floorplan: $(ARRAY_STAMPS)/1_synth $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIBS) FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) $(call array_settings,$(ARRAY_FLOORPLAN_VARS))" $< $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIBS) flow/array/2_floorplan.tcl \
	  flow/common/scan_swap.tcl $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/2_floorplan.odb: $(ARRAY_STAMPS)/2_floorplan | $(ARRAY_BUILD)/1_synth.v
	$(call array_openroad,2_floorplan)

$(ARRAY_STAMPS)/3_pdn: $(ARRAY_STAMPS)/2_floorplan FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) $(call array_settings,$(ARRAY_PDN_VARS))" $< flow/array/3_pdn.tcl $(ARRAY_COMMON)

$(ARRAY_BUILD)/3_pdn.odb: $(ARRAY_STAMPS)/3_pdn | $(ARRAY_BUILD)/2_floorplan.odb
	$(call array_openroad,3_pdn)

$(ARRAY_STAMPS)/3_spares: $(ARRAY_STAMPS)/3_pdn FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< flow/array/3_spares.tcl flow/common/spares.tcl $(ARRAY_COMMON)

$(ARRAY_BUILD)/3_spares.odb: $(ARRAY_STAMPS)/3_spares | $(ARRAY_BUILD)/3_pdn.odb
	$(call array_openroad,3_spares)

$(ARRAY_STAMPS)/4_place: $(ARRAY_STAMPS)/3_spares FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) $(call array_settings,$(ARRAY_PLACE_VARS))" $< flow/array/4_place.tcl flow/array/scan.tcl flow/common/mirror.tcl flow/common/scan_stitch.tcl \
	  flow/common/spares.tcl $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/4_place.odb: $(ARRAY_STAMPS)/4_place | $(ARRAY_BUILD)/3_spares.odb
	$(call array_openroad,4_place)

# ----------------------------------------------------------------------------
# Clock trees, routing and finishing
# ----------------------------------------------------------------------------
$(ARRAY_STAMPS)/5_cts: $(ARRAY_STAMPS)/4_place $(ARRAY_TILE_CORNERS) FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) $(call array_settings,$(ARRAY_CTS_VARS))" $< $(ARRAY_TILE_CORNERS) flow/array/5_cts.tcl flow/array/scan.tcl flow/common/mirror.tcl \
	  flow/common/scan_stitch.tcl $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/5_cts.odb: $(ARRAY_STAMPS)/5_cts | $(ARRAY_BUILD)/4_place.odb
	$(call array_corners,5_cts)

$(ARRAY_STAMPS)/6_global_route: $(ARRAY_STAMPS)/5_cts FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) $(call array_settings,$(ARRAY_ROUTE_VARS))" $< flow/array/6_global_route.tcl flow/common/spares.tcl \
	  $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/6_global_route.odb: $(ARRAY_STAMPS)/6_global_route | $(ARRAY_BUILD)/5_cts.odb
	$(call array_corners,6_global_route)

$(ARRAY_STAMPS)/6_route: $(ARRAY_STAMPS)/6_global_route FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) ARRAY_ROUTE_ITERATIONS=$(ARRAY_ROUTE_ITERATIONS)" $< flow/array/6_route.tcl $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/6_route.odb: $(ARRAY_STAMPS)/6_route | $(ARRAY_BUILD)/6_global_route.odb
	$(call array_corners,6_route)

# Hold is repaired once more on the extracted wires, by threshold swaps that
# keep every routed wire, and by delay cells where no swap is left, whose
# nets alone are then routed. Extraction drops the router's patches, so it
# runs in sessions of its own that write only the SPEF.
$(ARRAY_STAMPS)/6_extract: $(ARRAY_STAMPS)/6_route FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< flow/array/6_extract.tcl $(ARRAY_COMMON)

$(ARRAY_BUILD)/6_route.spef: $(ARRAY_STAMPS)/6_extract | $(ARRAY_BUILD)/6_route.odb
	$(call array_openroad,6_extract)

$(ARRAY_STAMPS)/6_eco: $(ARRAY_STAMPS)/6_extract FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) $(call array_settings,$(ARRAY_ECO_VARS))" $< flow/array/6_eco.tcl flow/array/eco_reports.tcl \
	  $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/6_eco_placed.odb: $(ARRAY_STAMPS)/6_eco | $(ARRAY_BUILD)/6_route.spef
	$(call array_corners,6_eco)

$(ARRAY_STAMPS)/6_eco_route: $(ARRAY_STAMPS)/6_eco FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< flow/array/eco_route.tcl $(ARRAY_COMMON)

$(ARRAY_BUILD)/6_eco_routed.odb: $(ARRAY_STAMPS)/6_eco_route | $(ARRAY_BUILD)/6_eco_placed.odb
	$(call array_openroad,eco_route)

$(ARRAY_STAMPS)/6_eco_restore: $(ARRAY_STAMPS)/6_eco_route FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< flow/array/eco_restore.tcl $(ARRAY_COMMON)

$(ARRAY_BUILD)/6_eco.odb: $(ARRAY_STAMPS)/6_eco_restore | $(ARRAY_BUILD)/6_eco_routed.odb
	$(call array_openroad,eco_restore)

# The route stage must stop on a net without a wire that the ECO did not cut
ARRAY_ECO_CASE := $(ARRAY_BUILD)/cases/eco_route

array-eco-route-case:
	@rm -rf $(ARRAY_ECO_CASE)
	@mkdir -p $(ARRAY_ECO_CASE)/reports
	@cp tests/cases/eco_route/reports/6_eco_changes.txt $(ARRAY_ECO_CASE)/reports/
	@ARRAY_BUILD=$(ARRAY_ECO_CASE) THREADS=1 $(OPENROAD) -no_init -exit tests/cases/eco_route/make_db.tcl \
	  > $(ARRAY_ECO_CASE)/make_db.log 2>&1 || { tail -n 20 $(ARRAY_ECO_CASE)/make_db.log; exit 1; }
	@ARRAY_BUILD=$(ARRAY_ECO_CASE) ARRAY_TILE_LEF=tests/cases/floorplan/tile_stub.lef ARRAY_TILE_LIBS= THREADS=1 \
	  $(OPENROAD) -no_init -exit flow/array/eco_route.tcl > $(ARRAY_ECO_CASE)/eco_route.log 2>&1 \
	  && { echo "array-eco-route-case: eco_route.tcl routed a database with an extra unwired net"; exit 1; } || true
	@grep '^eco route:' $(ARRAY_ECO_CASE)/eco_route.log || true
	@grep -q 'eco route: 3 nets without a wire against 2 cut by the ECO' $(ARRAY_ECO_CASE)/eco_route.log \
	  || { echo "array-eco-route-case: FAIL, the extra unwired net was not reported"; exit 1; }
	@echo "array-eco-route-case: PASS, the route stage stops as it must"

$(ARRAY_STAMPS)/6_eco_timing: $(ARRAY_STAMPS)/6_eco_restore FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH) $(call array_settings,ARRAY_TILE_CORNERS ARRAY_CTS_CORNERS ARRAY_ECO_HOLD_MARGIN)" $< \
	  flow/array/eco_timing.tcl flow/array/eco_reports.tcl $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/reports/6_eco_routed.txt: $(ARRAY_STAMPS)/6_eco_timing | $(ARRAY_BUILD)/6_eco.odb
	$(call array_corners,eco_timing)

$(ARRAY_STAMPS)/7_finish: $(ARRAY_STAMPS)/6_eco_restore FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< flow/array/7_finish.tcl $(ARRAY_COMMON)

$(ARRAY_BUILD)/7_final.odb: $(ARRAY_STAMPS)/7_finish | $(ARRAY_BUILD)/6_eco.odb $(ARRAY_BUILD)/reports/6_eco_routed.txt
	$(call array_openroad,7_finish)

$(ARRAY_BUILD)/7_final.def $(ARRAY_BUILD)/7_final.v: $(ARRAY_BUILD)/7_final.odb ;

# The merge reads the tile's GDS, which the tile flow writes once it is
# routed. Without ARRAY_TILE_GDS the step stops.
ARRAY_TILE_GDS ?=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(ARRAY_STAMPS)/7_gds: $(ARRAY_STAMPS)/7_finish $(ARRAY_TILE_GDS) FORCE
	@test -n "$(ARRAY_TILE_GDS)" && test -f "$(ARRAY_TILE_GDS)" || { echo "array: no tile GDS, set ARRAY_TILE_GDS"; exit 1; }
	@$(STAGE_HASH) $@ "$(PLATFORM_DIR)" $< $(ARRAY_TILE_LEF) $(ARRAY_TILE_GDS) flow/array/7_gds.py

$(ARRAY_BUILD)/7_final.gds: $(ARRAY_STAMPS)/7_gds | $(ARRAY_BUILD)/7_final.def
	$(call array_run,7_gds,$(KLAYOUT_PYTHON) flow/array/7_gds.py $(ARRAY_BUILD)/7_final.def $(ARRAY_TILE_LEF) $(ARRAY_TILE_GDS) $@)

$(ARRAY_BUILD)/array.png: $(ARRAY_BUILD)/7_final.gds flow/array/image.py
	$(call array_run,image,QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/array/image.py $< $@)

# ----------------------------------------------------------------------------
# Routed array
# ----------------------------------------------------------------------------
# The full build places and routes the array against the views and GDS of
# the tile's timing ECO, its last stage, which the ECO's rules make when they
# are missing. CI keeps the defaults of config.mk, the placed tile's views.
# Both inputs can point at another tile build (ARRAY_FINAL_VIEWS and
# ARRAY_FINAL_GDS). They are read in the recipe, because eco.mk, which sets
# TILE_ECO_FINAL, is read after this file.
ARRAY_FINAL_VIEWS ?= $(TILE_ECO_FINAL)
ARRAY_FINAL_GDS   ?= $(TILE_ECO_DIR)/8_final.gds

array-final: ## routed array GDS on the routed tile's views
	$(MAKE) --no-print-directory array-gds \
	  ARRAY_TILE_LEF=$(ARRAY_FINAL_VIEWS)/cgra_tile.lef \
	  ARRAY_TILE_LIBS=$(ARRAY_FINAL_VIEWS)/cgra_tile_SS.lib \
	  ARRAY_TILE_CORNERS="$(foreach corner,SS TT FF,$(ARRAY_FINAL_VIEWS)/cgra_tile_$(corner).lib)" \
	  ARRAY_TILE_GDS=$(ARRAY_FINAL_GDS)

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# The final database by default. A placed one gives the first estimate.
ARRAY_IR_DB ?= $(ARRAY_BUILD)/7_final.odb
ARRAY_IR_LIB = $(filter %_TT.lib,$(ARRAY_TILE_CORNERS))

array-ir: $(ARRAY_IR_DB) ## static drop from the bumps at TT
	$(call array_run,ir,QT_QPA_PLATFORM=offscreen FLOW_CORNERS=TT ARRAY_TILE_LIBS=$(ARRAY_IR_LIB) ARRAY_IR_DB=$(ARRAY_IR_DB) \
	  THREADS=$(ARRAY_THREADS) $(OPENROAD) -no_init -no_splash -gui -exit -threads $(ARRAY_THREADS) flow/array/ir.tcl)

# ----------------------------------------------------------------------------
# Own cells by class
# ----------------------------------------------------------------------------
# The final database by default, any stage's on request.
ARRAY_CELLS_DB ?= $(ARRAY_BUILD)/7_final.odb

array-cells: ## the array's own cells by class (logic, scan, clock tree, hold, repair)
	@test -f $(ARRAY_CELLS_DB) || { echo "array: no database $(ARRAY_CELLS_DB)"; exit 1; }
	@mkdir -p $(ARRAY_BUILD)/reports
	ARRAY_CELLS_DB=$(ARRAY_CELLS_DB) ARRAY_CELLS_REPORT=$(ARRAY_BUILD)/reports/cell_classes_$(basename $(notdir $(ARRAY_CELLS_DB))).txt \
	  THREADS=1 $(OPENROAD) -no_init -no_splash -exit scripts/array_cells.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: array array-synth array-floorplan array-pdn array-spares array-place array-cts array-global-route array-route array-eco array-finish array-gds \
        array-image array-final array-ir array-early array-check array-cells array-eco-route-case

array: array-gds ## cgra_array from synthesis to the merged GDS

array-synth: $(ARRAY_BUILD)/1_synth.v ## synthesize cgra_array with the tile as a black box

array-floorplan: $(ARRAY_BUILD)/2_floorplan.odb ## scan swap, outline, tiles, rows and taps

array-pdn: $(ARRAY_BUILD)/3_pdn.odb ## power grid from rails to the M9 straps under the bumps

array-spares: $(ARRAY_BUILD)/3_spares.odb ## fixed spare cell clusters in the strips and channels

array-place: $(ARRAY_BUILD)/4_place.odb ## pins, global placement, scan chains, repair and legal placement

array-cts: $(ARRAY_BUILD)/5_cts.odb ## clock trunks and trees, setup and hold repair

array-global-route: $(ARRAY_BUILD)/6_global_route.odb ## global routing and repair on the global routes

array-route: $(ARRAY_BUILD)/6_route.odb ## detailed routing

array-eco: $(ARRAY_BUILD)/reports/6_eco_routed.txt ## setup and hold ECO on the extracted wires, its delay cells routed and timed

array-finish: $(ARRAY_BUILD)/7_final.odb ## filler cells, final database, DEF and netlist

array-gds: $(ARRAY_BUILD)/7_final.gds ## GDS with the tile GDS merged

array-image: $(ARRAY_BUILD)/array.png ## routed array picture from the merged GDS

array-early: $(ARRAY_BUILD)/4_place.odb $(ARRAY_TILE_CORNERS) ## sign-off constraint and tap checks on the placed array
	$(SIGNOFF) run signoff/array.toml --early $<

array-check: $(ARRAY_BUILD)/4_place.odb ## floorplan and scan targets of the placed array
	CHECK_LEVEL=array CHECK_DB=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
