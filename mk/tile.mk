# ============================================================================
# tile.mk : cgra_tile flow from synthesis to GDS and views
# ============================================================================

TILE_DIR     ?= build/tile
TILE_LOGS    := $(TILE_DIR)/logs
TILE_STAMPS  := $(TILE_DIR)/stamps
TILE_REPORTS := $(TILE_DIR)/reports
TILE_VIEWS   := $(TILE_DIR)/views
CLEAN_DIRS   += $(TILE_DIR)

export TILE_DIR

# RTL in the order that the design description lists it
TILE_DESIGN := designs/tile.json
TILE_RTL    ?= $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TILE_DESIGN) 2>/dev/null)

TILE_PERIOD_PS := 943

# Stage the views and the picture are taken from. CI takes them from global
# placement.
TILE_VIEW_STAGE ?= 5_place
TILE_VIEW_DB    := $(TILE_DIR)/$(TILE_VIEW_STAGE).odb
TILE_CORNERS := SS TT FF

OPENROAD_COMMON := flow/common/openroad.tcl flow/common/libs.tcl
OPENROAD_HASH    = $(OPENROAD_VERSION) $(PLATFORM_DIR) threads=$(THREADS)

# $(call tile_run,NAME,COMMAND): run a stage with its log and run time
tile_run = @mkdir -p $(TILE_LOGS); \
  echo "tile: $(1)"; \
  SECONDS=0; \
  if ! $(2) > $(TILE_LOGS)/$(1).log 2>&1; then \
    tail -n 30 $(TILE_LOGS)/$(1).log; \
    echo "tile: $(1) failed after $$SECONDS s, see $(TILE_LOGS)/$(1).log"; \
    exit 1; \
  fi; \
  echo "tile: $(1) took $$SECONDS s" | tee -a $(TILE_LOGS)/$(1).log

# $(call tile_openroad,STAGE): run flow/tile/STAGE.tcl at the slow corner
tile_openroad = $(call tile_run,$(1),$(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/$(1).tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TILE_STAMPS)/1_synth: FORCE
	@test -n "$(TILE_RTL)" || { echo "tile: no RTL list in $(TILE_DESIGN)"; exit 1; }
	@$(STAGE_HASH) $@ "$(YOSYS_VERSION) $(PLATFORM_DIR) cgra_tile $(TILE_PERIOD_PS)" \
	  $(TILE_RTL) flow/common/synth.tcl flow/common/libs.tcl flow/common/clock_gate_map.v

$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/1_synth
	$(call tile_run,1_synth,SYNTH_TOP=cgra_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_NETLIST=$@ \
	  SYNTH_REPORTS=$(TILE_REPORTS)/synth SYNTH_PERIOD_PS=$(TILE_PERIOD_PS) $(YOSYS) -c flow/common/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan, pins, grid and placement
# ----------------------------------------------------------------------------
$(TILE_STAMPS)/2_floorplan: $(TILE_STAMPS)/1_synth FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/2_floorplan.tcl flow/common/scan_swap.tcl \
	  $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/2_floorplan | $(TILE_DIR)/1_synth.v
	$(call tile_openroad,2_floorplan)

$(TILE_STAMPS)/3_pins: $(TILE_STAMPS)/2_floorplan FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/3_pins.tcl $(OPENROAD_COMMON)

$(TILE_DIR)/3_pins.odb: $(TILE_STAMPS)/3_pins | $(TILE_DIR)/2_floorplan.odb
	$(call tile_openroad,3_pins)

$(TILE_STAMPS)/4_pdn: $(TILE_STAMPS)/3_pins FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/4_pdn.tcl flow/tile/power_common.tcl $(OPENROAD_COMMON)

$(TILE_DIR)/4_pdn.odb: $(TILE_STAMPS)/4_pdn | $(TILE_DIR)/3_pins.odb
	$(call tile_openroad,4_pdn)

$(TILE_STAMPS)/4_spares: $(TILE_STAMPS)/4_pdn FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/4_spares.tcl flow/common/spares.tcl $(OPENROAD_COMMON)

$(TILE_DIR)/4_spares.odb: $(TILE_STAMPS)/4_spares | $(TILE_DIR)/4_pdn.odb
	$(call tile_openroad,4_spares)

$(TILE_STAMPS)/5_global: $(TILE_STAMPS)/4_spares FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/5_global.tcl flow/common/fanout_tree.tcl $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_DIR)/5_global.odb: $(TILE_STAMPS)/5_global | $(TILE_DIR)/4_spares.odb
	$(call tile_openroad,5_global)

$(TILE_STAMPS)/5_place: $(TILE_STAMPS)/5_global FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/5_place.tcl flow/common/mirror.tcl $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_DIR)/5_place.odb: $(TILE_STAMPS)/5_place | $(TILE_DIR)/5_global.odb
	$(call tile_openroad,5_place)

# ----------------------------------------------------------------------------
# Views for the array and the layout picture
# ----------------------------------------------------------------------------
# Each corner's timing model is written in a session of its own, because
# with several corners loaded every model gets the slow clock-to-output.
.PRECIOUS: $(TILE_STAMPS)/views_%
$(TILE_STAMPS)/views_%: $(TILE_STAMPS)/$(TILE_VIEW_STAGE) FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH) $(TILE_VIEW_STAGE)" $< flow/tile/views.tcl $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_VIEWS)/cgra_tile_%.lib: $(TILE_STAMPS)/views_% | $(TILE_VIEW_DB)
	$(call tile_run,views_$*,FLOW_CORNERS=$* VIEW_DB=$(TILE_VIEW_DB) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/views.tcl)

$(TILE_VIEWS)/cgra_tile.lef: $(TILE_VIEWS)/cgra_tile_SS.lib ;

$(TILE_STAMPS)/image: $(TILE_STAMPS)/$(TILE_VIEW_STAGE) FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH) $(TILE_VIEW_STAGE)" $< flow/tile/image.tcl $(OPENROAD_COMMON)

$(TILE_DIR)/tile.png: $(TILE_STAMPS)/image | $(TILE_VIEW_DB)
	$(call tile_run,image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TILE_VIEW_DB) $(OPENROAD) -no_init -no_splash -gui -exit flow/tile/image.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: tile tile-synth tile-floorplan tile-pins tile-pdn tile-spares tile-global tile-place tile-early tile-check tile-views tile-image

tile: tile-place tile-views tile-image tile-final tile-views-final ## whole tile to GDS, with views and picture

tile-synth: $(TILE_DIR)/1_synth.v ## synthesize cgra_tile

tile-floorplan: $(TILE_DIR)/2_floorplan.odb ## scan swap, outline, regions and taps

tile-pins: $(TILE_DIR)/3_pins.odb ## tile pin placement

tile-pdn: $(TILE_DIR)/4_pdn.odb ## tile power grid

tile-spares: $(TILE_DIR)/4_spares.odb ## fixed spare cell clusters

tile-global: $(TILE_DIR)/5_global.odb ## timing-driven global placement and electrical repair

tile-place: $(TILE_DIR)/5_place.odb ## repair and legal placement

tile-views: $(TILE_VIEWS)/cgra_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/cgra_tile_$(corner).lib) ## abstract LEF and timing models

tile-image: $(TILE_DIR)/tile.png ## placed layout picture

# CI judges the globally placed database, the flow the legal one.
TILE_EARLY_STAGE ?= 5_place

tile-early: $(TILE_DIR)/$(TILE_EARLY_STAGE).odb ## sign-off constraint and tap checks on the placed tile
	$(SIGNOFF) run signoff/tile.toml --early $<

tile-check: tile-early ## flow checks and early sign-off, as CI runs them

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# The tree and routing stages repair setup at SS and hold at SS and FF in one
# session, so they load both corners.
TILE_REPAIR_CORNERS := SS FF
TILE_FINAL          := $(TILE_DIR)/final

$(TILE_STAMPS)/6_cts: $(TILE_STAMPS)/5_place FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH) $(TILE_REPAIR_CORNERS)" $< flow/tile/6_cts.tcl flow/common/mirror.tcl flow/tile/arrivals.tcl \
	  flow/common/scan_stitch.tcl $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_DIR)/6_cts.odb: $(TILE_STAMPS)/6_cts | $(TILE_DIR)/5_place.odb
	$(call tile_run,6_cts,FLOW_CORNERS="$(TILE_REPAIR_CORNERS)" $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/6_cts.tcl)

$(TILE_STAMPS)/7_route: $(TILE_STAMPS)/6_cts FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH) $(TILE_REPAIR_CORNERS)" $< flow/tile/7_route.tcl flow/tile/arrivals.tcl \
	  scripts/design_hash.tcl flow/common/spares.tcl $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_DIR)/7_route.odb: $(TILE_STAMPS)/7_route | $(TILE_DIR)/6_cts.odb
	$(call tile_run,7_route,FLOW_CORNERS="$(TILE_REPAIR_CORNERS)" $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/7_route.tcl)

$(TILE_STAMPS)/8_finish: $(TILE_STAMPS)/7_route FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/8_finish.tcl $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_DIR)/8_final.odb: $(TILE_STAMPS)/8_finish | $(TILE_DIR)/7_route.odb
	$(call tile_openroad,8_finish)

$(TILE_DIR)/8_final.def $(TILE_DIR)/8_final.v $(TILE_DIR)/8_final.sdc: $(TILE_DIR)/8_final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout finds the LEFs of the technology file relative to the DEF, so the
# technology file is written beside the DEF and the stream is run from there.
# Streamed from elsewhere, the layout loses its vias with only a warning, so
# any warning fails the stream. The one exception is the DEF's 1 nm unit
# against the kit's 0.25 nm grid, which KLayout scales exactly.
KLAYOUT_VERSION = $(eval KLAYOUT_VERSION := $$(shell $(KLAYOUT) -v))$(KLAYOUT_VERSION)

TILE_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_STAMPS)/gds: $(TILE_STAMPS)/8_finish FORCE
	@$(STAGE_HASH) $@ "$(KLAYOUT_VERSION) $(PLATFORM_DIR)" $< $(FLOW_HOME)/util/def2stream.py \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TILE_DIR)/8_final.gds: $(TILE_STAMPS)/gds | $(TILE_DIR)/8_final.def
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_DIR)/klayout.lyt \
	  --lef-files $(TILE_CELL_LEFS) \
	  --reference-dir $(TILE_DIR)
	$(call tile_run,gds,(cd $(TILE_DIR) && $(KLAYOUT) -zz \
	  -rd design_name=cgra_tile -rd in_def=8_final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=8_final.partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py))
	@if grep -i -E 'warning|error' $(TILE_LOGS)/gds.log | grep -v 'DEF UNITS does not match reader DBU'; then \
	  echo "tile: the GDS stream reported the lines above"; exit 1; \
	fi
	@mv $(TILE_DIR)/8_final.partial.gds $@

# ----------------------------------------------------------------------------
# Views of the routed tile
# ----------------------------------------------------------------------------
# Each corner's model and SPEF come from a session of its own on the final
# database, extracted with the kit's rules.
.PRECIOUS: $(TILE_STAMPS)/final_views_%
$(TILE_STAMPS)/final_views_%: $(TILE_STAMPS)/8_finish FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/views.tcl $(OPENROAD_COMMON) constraints/tile.sdc

$(TILE_FINAL)/cgra_tile_%.lib: $(TILE_STAMPS)/final_views_% | $(TILE_DIR)/8_final.odb
	$(call tile_run,final_views_$*,FLOW_CORNERS=$* VIEW_DB=$(TILE_DIR)/8_final.odb VIEW_DIR=$(TILE_FINAL) \
	  VIEW_PARASITICS=extracted $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/views.tcl)

$(TILE_FINAL)/cgra_tile_%.spef: $(TILE_FINAL)/cgra_tile_%.lib ;

$(TILE_FINAL)/cgra_tile.lef: $(TILE_FINAL)/cgra_tile_SS.lib ;

# ----------------------------------------------------------------------------
# Back-end targets
# ----------------------------------------------------------------------------
.PHONY: tile-cts tile-route tile-finish tile-final tile-views-final

tile-cts: $(TILE_DIR)/6_cts.odb ## scan chains, clock tree and repair

tile-route: $(TILE_DIR)/7_route.odb ## global and detailed routing

tile-finish: $(TILE_DIR)/8_final.odb ## fill, final database, netlist and SDC

tile-final: $(TILE_DIR)/8_final.gds ## routed tile GDS

tile-views-final: $(TILE_FINAL)/cgra_tile.lef \
  $(foreach corner,$(TILE_CORNERS),$(TILE_FINAL)/cgra_tile_$(corner).lib $(TILE_FINAL)/cgra_tile_$(corner).spef) \
  $(TILE_DIR)/8_final.v $(TILE_DIR)/8_final.sdc ## LEF, timing models, SPEF, netlist and SDC of the routed tile
