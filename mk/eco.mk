# ============================================================================
# eco.mk : cgra_tile timing ECO from the routed tile to GDS and views
# ============================================================================

# Make reads this file before tile.mk, so nothing here that make expands
# at once may use a variable of tile.mk.
TILE_ECO_DIR     ?= build/tile_eco
TILE_ECO_LOGS    := $(TILE_ECO_DIR)/logs
TILE_ECO_STAMPS  := $(TILE_ECO_DIR)/stamps
TILE_ECO_REPORTS := $(TILE_ECO_DIR)/reports
TILE_ECO_FINAL   := $(TILE_ECO_DIR)/final
CLEAN_DIRS       += $(TILE_ECO_DIR)

# Repair margins on the flow's extraction. On the routed T10 the flow and
# sign-off read the same hold at FF (+0.6 ps) and sign-off read setup at SS
# 2.9 ps better than the flow (-6.8 against -9.7 ps). Hold keeps 5 ps,
# because flat timing reads hold inside a block a few picoseconds worse
# than the block alone, and T14 ended its swaps at +3.1 ps on a mesh
# output. Endpoints that the swaps leave under it get delay cells. The
# ECO ends its worst endpoint at this margin, and T19 read +5.0 ps at
# sign-off, so 6 ps keeps release 1.1's +5.2 ps.
TILE_ECO_SETUP_MARGIN ?= 5
TILE_ECO_HOLD_MARGIN  ?= 6

# The ECO starts from the routed tile and the SPEF that the routing stage
# extracted from it. Its stages run with TILE_DIR set to the ECO folder, so
# that the tile's finishing stage and views serve it unchanged.
TILE_ECO_FROM       ?= build/tile
TILE_ECO_START      := $(TILE_ECO_FROM)/7_route.odb
TILE_ECO_START_SPEF := $(TILE_ECO_FROM)/spef/7_route.spef
TILE_ECO_CORNERS    := SS TT FF
TILE_ECO_INPUTS     := flow/common/openroad.tcl flow/common/libs.tcl flow/tile/arrivals.tcl constraints/tile.sdc
TILE_ECO_ENV         = TILE_DIR=$(TILE_ECO_DIR) ECO_START_DB=$(TILE_ECO_START) ECO_START_SPEF=$(TILE_ECO_START_SPEF) \
  ECO_START_MARKERS=$(TILE_ECO_FROM)/reports/7_route_drc.rpt \
  ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN)

$(TILE_ECO_START_SPEF): $(TILE_ECO_START) ;

# $(call tile_eco_run,NAME,COMMAND): run an ECO step with its log and run time
tile_eco_run = @mkdir -p $(TILE_ECO_LOGS); \
  echo "tile eco: $(1)"; \
  SECONDS=0; \
  if ! $(2) > $(TILE_ECO_LOGS)/$(1).log 2>&1; then \
    tail -n 30 $(TILE_ECO_LOGS)/$(1).log; \
    echo "tile eco: $(1) failed after $$SECONDS s, see $(TILE_ECO_LOGS)/$(1).log"; \
    exit 1; \
  fi; \
  echo "tile eco: $(1) took $$SECONDS s" | tee -a $(TILE_ECO_LOGS)/$(1).log

# $(call tile_eco_openroad,SCRIPT,CORNERS): run flow/tile/SCRIPT.tcl
tile_eco_openroad = $(call tile_eco_run,$(1),$(TILE_ECO_ENV) FLOW_CORNERS="$(2)" $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/$(1).tcl)

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------
# Repair loads SS for setup and SS and FF for hold, as the routing stage
# does. A new tile route restarts the ECO through the stamp.
$(TILE_ECO_STAMPS)/eco: $(TILE_ECO_FROM)/stamps/7_route FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH) $(TILE_ECO_SETUP_MARGIN) $(TILE_ECO_HOLD_MARGIN)" $< \
	  flow/tile/eco.tcl $(TILE_ECO_INPUTS)

$(TILE_ECO_DIR)/eco_repair.odb: $(TILE_ECO_STAMPS)/eco | $(TILE_ECO_START) $(TILE_ECO_START_SPEF)
	$(call tile_eco_openroad,eco,SS FF)

$(TILE_ECO_STAMPS)/eco_route: $(TILE_ECO_STAMPS)/eco FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/eco_route.tcl $(TILE_ECO_INPUTS)

$(TILE_ECO_DIR)/7_route.odb: $(TILE_ECO_STAMPS)/eco_route | $(TILE_ECO_DIR)/eco_repair.odb
	$(call tile_eco_openroad,eco_route,SS FF)

# ----------------------------------------------------------------------------
# Fill, GDS and views
# ----------------------------------------------------------------------------
$(TILE_ECO_STAMPS)/8_finish: $(TILE_ECO_STAMPS)/eco_route FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/8_finish.tcl $(TILE_ECO_INPUTS)

$(TILE_ECO_DIR)/8_final.odb: $(TILE_ECO_STAMPS)/8_finish | $(TILE_ECO_DIR)/7_route.odb
	$(call tile_eco_openroad,8_finish,SS)

$(TILE_ECO_DIR)/8_final.def $(TILE_ECO_DIR)/8_final.v $(TILE_ECO_DIR)/8_final.sdc: $(TILE_ECO_DIR)/8_final.odb ;

# The stream runs from the DEF's folder, for the reason given in tile.mk.
$(TILE_ECO_STAMPS)/gds: $(TILE_ECO_STAMPS)/8_finish FORCE
	@$(STAGE_HASH) $@ "$(KLAYOUT_VERSION) $(PLATFORM_DIR)" $< $(FLOW_HOME)/util/def2stream.py \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TILE_ECO_DIR)/8_final.gds: $(TILE_ECO_STAMPS)/gds | $(TILE_ECO_DIR)/8_final.def
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_ECO_DIR)/klayout.lyt \
	  --lef-files $(TILE_CELL_LEFS) \
	  --reference-dir $(TILE_ECO_DIR)
	$(call tile_eco_run,gds,(cd $(TILE_ECO_DIR) && $(KLAYOUT) -zz \
	  -rd design_name=cgra_tile -rd in_def=8_final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=8_final.partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py))
	@if grep -i -E 'warning|error' $(TILE_ECO_LOGS)/gds.log | grep -v 'DEF UNITS does not match reader DBU'; then \
	  echo "tile eco: the GDS stream reported the lines above"; exit 1; \
	fi
	@mv $(TILE_ECO_DIR)/8_final.partial.gds $@

# Each corner's model, SPEF and timing come from a session of their own.
.PRECIOUS: $(TILE_ECO_STAMPS)/final_views_%
$(TILE_ECO_STAMPS)/final_views_%: $(TILE_ECO_STAMPS)/8_finish FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH)" $< flow/tile/views.tcl $(TILE_ECO_INPUTS)

$(TILE_ECO_FINAL)/cgra_tile_%.lib: $(TILE_ECO_STAMPS)/final_views_% | $(TILE_ECO_DIR)/8_final.odb
	$(call tile_eco_run,final_views_$*,TILE_DIR=$(TILE_ECO_DIR) FLOW_CORNERS=$* VIEW_DB=$(TILE_ECO_DIR)/8_final.odb VIEW_DIR=$(TILE_ECO_FINAL) \
	  VIEW_PARASITICS=extracted $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/views.tcl)

$(TILE_ECO_FINAL)/cgra_tile_%.spef: $(TILE_ECO_FINAL)/cgra_tile_%.lib ;

$(TILE_ECO_FINAL)/cgra_tile.lef: $(TILE_ECO_FINAL)/cgra_tile_SS.lib ;

# The timing of each corner reads the SPEF that the finishing stage extracted.
.PRECIOUS: $(TILE_ECO_STAMPS)/timing_%
$(TILE_ECO_STAMPS)/timing_%: $(TILE_ECO_STAMPS)/8_finish FORCE
	@$(STAGE_HASH) $@ "$(OPENROAD_HASH) $*" $< flow/tile/eco_timing.tcl $(TILE_ECO_INPUTS)

$(TILE_ECO_REPORTS)/eco_timing_%.txt: $(TILE_ECO_STAMPS)/timing_% | $(TILE_ECO_DIR)/8_final.odb
	$(call tile_eco_run,timing_$*,TILE_DIR=$(TILE_ECO_DIR) FLOW_CORNERS=$* TIMING_DB=$(TILE_ECO_DIR)/8_final.odb \
	  TIMING_SPEF=$(TILE_ECO_DIR)/8_final.spef $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/eco_timing.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: tile-eco tile-eco-repair tile-eco-route tile-eco-finish tile-eco-final tile-eco-views tile-eco-timing

tile-eco: tile-eco-final tile-eco-views tile-eco-timing ## timing ECO of the routed tile to GDS, views and timing

tile-eco-repair: $(TILE_ECO_DIR)/eco_repair.odb ## repair on extracted parasitics and incremental global route

tile-eco-route: $(TILE_ECO_DIR)/7_route.odb ## detailed route of the ECO changes

tile-eco-finish: $(TILE_ECO_DIR)/8_final.odb ## fill, final database, netlist and SDC of the ECO

tile-eco-final: $(TILE_ECO_DIR)/8_final.gds ## GDS of the ECO

tile-eco-views: $(TILE_ECO_FINAL)/cgra_tile.lef \
  $(foreach corner,$(TILE_ECO_CORNERS),$(TILE_ECO_FINAL)/cgra_tile_$(corner).lib $(TILE_ECO_FINAL)/cgra_tile_$(corner).spef) \
  $(TILE_ECO_DIR)/8_final.v $(TILE_ECO_DIR)/8_final.sdc ## LEF, timing models, SPEF, netlist and SDC of the ECO

tile-eco-timing: $(foreach corner,$(TILE_ECO_CORNERS),$(TILE_ECO_REPORTS)/eco_timing_$(corner).txt) ## extracted timing of the ECO, one corner a session
