# ============================================================================
# array.mk : cgra_array synthesis, floorplan, grid and placement
# ============================================================================

include flow/array/config.mk

ARRAY_LOGS   := $(ARRAY_BUILD)/logs
ARRAY_STAMPS := $(ARRAY_BUILD)/stamps
CLEAN_DIRS   += $(ARRAY_BUILD)

ARRAY_COMMON = flow/common/openroad.tcl flow/common/libs.tcl flow/array/load.tcl flow/array/config.mk
ARRAY_HASH   = $(OPENROAD_VERSION) $(PLATFORM_DIR) threads=$(ARRAY_THREADS) $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIBS)

export ARRAY_BUILD ARRAY_TILE_LEF ARRAY_TILE_LIBS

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

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# read_slang takes options among its files, which is how the tile is named
# a black box to the shared synthesis script.
$(ARRAY_STAMPS)/1_synth: FORCE
	@$(STAGE_HASH) $@ "$(YOSYS_VERSION) $(PLATFORM_DIR) cgra_array $(ARRAY_PERIOD_PS)" \
	  $(ARRAY_RTL) $(ARRAY_BLACKBOX_RTL) flow/array/1_synth.tcl flow/common/synth.tcl flow/common/libs.tcl \
	  flow/common/clock_gate_map.v flow/array/config.mk

$(ARRAY_BUILD)/1_synth.v: $(ARRAY_STAMPS)/1_synth
	$(call array_run,1_synth,SYNTH_TOP=cgra_array SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY_BUILD)/reports/synth \
	  SYNTH_PERIOD_PS=$(ARRAY_PERIOD_PS) SYNTH_RTL="--blackboxed-module cgra_tile $(ARRAY_RTL) $(ARRAY_BLACKBOX_RTL)" \
	  $(YOSYS) -c flow/array/1_synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------
$(ARRAY_STAMPS)/2_floorplan: $(ARRAY_STAMPS)/1_synth $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIBS) FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIBS) flow/array/2_floorplan.tcl \
	  flow/common/scan_swap.tcl $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/2_floorplan.odb: $(ARRAY_STAMPS)/2_floorplan | $(ARRAY_BUILD)/1_synth.v
	$(call array_openroad,2_floorplan)

$(ARRAY_STAMPS)/3_pdn: $(ARRAY_STAMPS)/2_floorplan FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< flow/array/3_pdn.tcl $(ARRAY_COMMON)

$(ARRAY_BUILD)/3_pdn.odb: $(ARRAY_STAMPS)/3_pdn | $(ARRAY_BUILD)/2_floorplan.odb
	$(call array_openroad,3_pdn)

$(ARRAY_STAMPS)/4_place: $(ARRAY_STAMPS)/3_pdn FORCE
	@$(STAGE_HASH) $@ "$(ARRAY_HASH)" $< flow/array/4_place.tcl $(ARRAY_COMMON) constraints/array.sdc

$(ARRAY_BUILD)/4_place.odb: $(ARRAY_STAMPS)/4_place | $(ARRAY_BUILD)/3_pdn.odb
	$(call array_openroad,4_place)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: array-synth array-floorplan array-pdn array-place array-early array-check

array-synth: $(ARRAY_BUILD)/1_synth.v ## synthesize cgra_array with the tile as a black box

array-floorplan: $(ARRAY_BUILD)/2_floorplan.odb ## scan swap, outline, tiles, rows and taps

array-pdn: $(ARRAY_BUILD)/3_pdn.odb ## array rails, channel straps and M7 tile landings

array-place: $(ARRAY_BUILD)/4_place.odb ## pins, global placement, repair and legal placement

array-early: $(ARRAY_BUILD)/4_place.odb $(ARRAY_TILE_CORNERS) ## sign-off constraint and tap checks on the placed array
	$(SIGNOFF) run signoff/array.toml --early $<

array-check: $(ARRAY_BUILD)/4_place.odb ## floorplan and scan targets of the placed array
	CHECK_LEVEL=array CHECK_DB=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
