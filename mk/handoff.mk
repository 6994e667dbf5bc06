# ============================================================================
# handoff.mk : views, bump map, grid, IR table and workload
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_ORIGIN  := $(HANDOFF_DIR)/.origin
HANDOFF_THREADS ?= 4
CLEAN_DIRS      += $(HANDOFF_DIR)

# The tile handed off is its last stage, the timing ECO, whose views and
# GDS the array merges (ARRAY_FINAL_VIEWS and ARRAY_FINAL_GDS). The two
# must name the same tile. Make reads this file before power.mk, so the
# power folder is named here in full.
HANDOFF_TILE         ?= $(TILE_ECO_DIR)
HANDOFF_TILE_DB      ?= $(HANDOFF_TILE)/8_final.odb
HANDOFF_TILE_GDS     ?= $(HANDOFF_TILE)/8_final.gds
HANDOFF_TILE_NETLIST ?= $(HANDOFF_TILE)/8_final.v
HANDOFF_TILE_VIEWS   ?= $(HANDOFF_TILE)/final
HANDOFF_ARRAY_DB     ?= $(ARRAY_BUILD)/7_final.odb
HANDOFF_ARRAY_GDS    ?= $(ARRAY_BUILD)/7_final.gds
HANDOFF_POWER        := build/power

# Routed databases are extracted. A placed database, named above to try the
# scripts before routing, takes placement estimates and gives no SPEF.
HANDOFF_PARASITICS ?= extracted

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

HANDOFF_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# $(call handoff_origin,FILE,SOURCE,MAKER): record where a hand-off file
# came from, for the manifest
handoff_origin = @mkdir -p $(dir $(HANDOFF_ORIGIN)/$(1)); echo "$(2) $(3)" > $(HANDOFF_ORIGIN)/$(1)

# $(call handoff_log,NAME,COMMAND): run a step with its log
handoff_log = @mkdir -p $(HANDOFF_DIR)/logs; \
  echo "handoff: $(1)"; \
  if ! $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
    tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; \
    echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; \
    exit 1; \
  fi

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The tile's views, SPEF, netlist and GDS are the tile flow's own, copied.
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_origin,$(1),$(2),$(3))
endef

HANDOFF_TILE_COPIES := tile/cgra_tile.gds:$(HANDOFF_TILE_GDS):def2stream.py \
                       tile/cgra_tile.v:$(HANDOFF_TILE_NETLIST):flow/tile/8_finish.tcl \
                       tile/cgra_tile.lef:$(HANDOFF_TILE_VIEWS)/cgra_tile.lef:flow/tile/views.tcl \
                       $(foreach corner,$(HANDOFF_CORNERS), \
                         tile/cgra_tile_$(corner).lib:$(HANDOFF_TILE_VIEWS)/cgra_tile_$(corner).lib:flow/tile/views.tcl) \
                       $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(foreach corner,$(HANDOFF_CORNERS), \
                         tile/cgra_tile_$(corner).spef:$(HANDOFF_TILE_VIEWS)/cgra_tile_$(corner).spef:flow/tile/views.tcl))

$(foreach copy,$(HANDOFF_TILE_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))),$(word 3,$(subst :, ,$(copy))))))

HANDOFF_TILE_SPEF = $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_TILE_VIEWS)/cgra_tile_SS.spef)

$(HANDOFF_DIR)/tile/cgra_tile_%.sdc: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_SPEF) flow/handoff/modes.tcl
	$(call handoff_log,tile_$*_sdc,MODE_LEVEL=tile MODE_NAME=$* MODE_DB=$(HANDOFF_TILE_DB) MODE_SPEF=$(HANDOFF_TILE_SPEF) \
	  MODE_SDC=$@ $(HANDOFF_OPENROAD) flow/handoff/modes.tcl)
	$(call handoff_origin,tile/cgra_tile_$*.sdc,$(HANDOFF_TILE_DB),flow/handoff/modes.tcl)

HANDOFF_TILE_FILES := $(foreach copy,$(HANDOFF_TILE_COPIES),$(word 1,$(subst :, ,$(copy)))) \
                      $(foreach mode,$(HANDOFF_MODES),tile/cgra_tile_$(mode).sdc)

# ----------------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------------
# Each corner's model and SPEF come from a session of their own, because
# with several corners loaded every model gets the slow clock-to-output.
# The SS session also writes the abstract and the netlist.
HANDOFF_ARRAY_VIEW_INPUTS := $(HANDOFF_ARRAY_DB) $(HANDOFF_TILE_VIEWS)/cgra_tile.lef flow/handoff/array_views.tcl \
                             flow/array/load.tcl constraints/array.sdc constraints/array_func.sdc

$(HANDOFF_DIR)/array/cgra_array_%.lib: $(HANDOFF_ARRAY_VIEW_INPUTS) $(HANDOFF_TILE_VIEWS)/cgra_tile_%.lib
	$(call handoff_log,array_views_$*,FLOW_CORNERS=$* ARRAY_TILE_LEF=$(HANDOFF_TILE_VIEWS)/cgra_tile.lef \
	  ARRAY_TILE_LIBS=$(HANDOFF_TILE_VIEWS)/cgra_tile_$*.lib VIEW_DB=$(HANDOFF_ARRAY_DB) VIEW_DIR=$(@D) \
	  VIEW_WORK=$(HANDOFF_DIR)/work VIEW_PARASITICS=$(HANDOFF_PARASITICS) $(HANDOFF_OPENROAD) flow/handoff/array_views.tcl)
	$(call handoff_origin,array/cgra_array_$*.lib,$(HANDOFF_ARRAY_DB),flow/handoff/array_views.tcl)
	$(if $(filter extracted,$(HANDOFF_PARASITICS)),$(call handoff_origin,array/cgra_array_$*.spef,$(HANDOFF_ARRAY_DB),flow/handoff/array_views.tcl))
	$(if $(filter SS,$*),$(call handoff_origin,array/cgra_array.lef,$(HANDOFF_ARRAY_DB),flow/handoff/array_views.tcl))
	$(if $(filter SS,$*),$(call handoff_origin,array/cgra_array.v,$(HANDOFF_ARRAY_DB),flow/handoff/array_views.tcl))

$(HANDOFF_DIR)/array/cgra_array_%.spef: $(HANDOFF_DIR)/array/cgra_array_%.lib ;

$(HANDOFF_DIR)/array/cgra_array.lef $(HANDOFF_DIR)/array/cgra_array.v: $(HANDOFF_DIR)/array/cgra_array_SS.lib ;

HANDOFF_ARRAY_SPEF = $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/array/cgra_array_SS.spef)

$(HANDOFF_DIR)/array/cgra_array_%.sdc: $(HANDOFF_ARRAY_DB) $(HANDOFF_ARRAY_SPEF) $(HANDOFF_TILE_VIEWS)/cgra_tile_SS.lib \
                                       flow/handoff/modes.tcl
	$(call handoff_log,array_$*_sdc,MODE_LEVEL=array MODE_NAME=$* MODE_DB=$(HANDOFF_ARRAY_DB) MODE_SPEF=$(HANDOFF_ARRAY_SPEF) \
	  ARRAY_TILE_LEF=$(HANDOFF_TILE_VIEWS)/cgra_tile.lef ARRAY_TILE_LIBS=$(HANDOFF_TILE_VIEWS)/cgra_tile_SS.lib \
	  MODE_SDC=$@ $(HANDOFF_OPENROAD) flow/handoff/modes.tcl)
	$(call handoff_origin,array/cgra_array_$*.sdc,$(HANDOFF_ARRAY_DB),flow/handoff/modes.tcl)

$(eval $(call handoff_copy,array/cgra_array.gds,$(HANDOFF_ARRAY_GDS),flow/array/7_gds.py))

HANDOFF_ARRAY_FILES := array/cgra_array.gds array/cgra_array.lef array/cgra_array.v \
                       $(foreach corner,$(HANDOFF_CORNERS),array/cgra_array_$(corner).lib) \
                       $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(foreach corner,$(HANDOFF_CORNERS),array/cgra_array_$(corner).spef)) \
                       $(foreach mode,$(HANDOFF_MODES),array/cgra_array_$(mode).sdc)

# ----------------------------------------------------------------------------
# Bump map and grid
# ----------------------------------------------------------------------------
# The grid is complete from the grid stage on, but the map handed off is
# read from the final database.
BUMP_DB ?= $(HANDOFF_ARRAY_DB)

$(HANDOFF_DIR)/bump_map.txt: $(BUMP_DB) flow/handoff/bump_map.tcl flow/array/config.mk
	$(call handoff_log,bump_map,BUMP_DB=$(BUMP_DB) BUMP_MAP=$@ BUMP_SHAPES=$(HANDOFF_DIR)/work/bump_shapes.txt \
	  BUMP_SOURCE="$(BUMP_DB) at commit $$(git rev-parse --short HEAD)" $(HANDOFF_OPENROAD) flow/handoff/bump_map.tcl)
	@grep '^bump map:' $(HANDOFF_DIR)/logs/bump_map.log
	$(call handoff_origin,bump_map.txt,$(BUMP_DB),flow/handoff/bump_map.tcl)

$(HANDOFF_DIR)/bump_map.png: $(HANDOFF_DIR)/bump_map.txt flow/handoff/bump_image.py
	$(call handoff_log,bump_image,QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/handoff/bump_image.py \
	  $< $(HANDOFF_DIR)/work/bump_shapes.txt $@)

GRID_TILE_DB  ?= $(HANDOFF_TILE_DB)
GRID_ARRAY_DB ?= $(HANDOFF_ARRAY_DB)

$(HANDOFF_DIR)/grid_tile.txt: $(GRID_TILE_DB) flow/handoff/grid.tcl
	$(call handoff_log,grid_tile,GRID_DB=$(GRID_TILE_DB) GRID_REPORT=$@ $(HANDOFF_OPENROAD) flow/handoff/grid.tcl)
	$(call handoff_origin,grid_tile.txt,$(GRID_TILE_DB),flow/handoff/grid.tcl)

$(HANDOFF_DIR)/grid_array.txt: $(GRID_ARRAY_DB) flow/handoff/grid.tcl
	$(call handoff_log,grid_array,GRID_DB=$(GRID_ARRAY_DB) GRID_REPORT=$@ $(HANDOFF_OPENROAD) flow/handoff/grid.tcl)
	@if grep -q '^landings alike on every instance: no' $@; then echo "handoff: tiles see different M7 landings, see $@"; exit 1; fi
	$(call handoff_origin,grid_array.txt,$(GRID_ARRAY_DB),flow/handoff/grid.tcl)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each level's spares with master, place and cluster, and the figures of
# their reach, from the final database. The array's session reads the
# tile's abstract for the tile instances.
$(HANDOFF_DIR)/spares_tile.csv: $(HANDOFF_TILE_DB) flow/common/spare_report.tcl flow/common/spares.tcl
	$(call handoff_log,spares_tile,SPARE_DB=$(HANDOFF_TILE_DB) SPARE_LIST=$@ SPARE_FIGURES=$(HANDOFF_DIR)/spares_tile.txt \
	  $(HANDOFF_OPENROAD) flow/common/spare_report.tcl)
	$(call handoff_origin,spares_tile.csv,$(HANDOFF_TILE_DB),flow/common/spare_report.tcl)
	$(call handoff_origin,spares_tile.txt,$(HANDOFF_TILE_DB),flow/common/spare_report.tcl)

$(HANDOFF_DIR)/spares_array.csv: $(HANDOFF_ARRAY_DB) flow/common/spare_report.tcl flow/common/spares.tcl
	$(call handoff_log,spares_array,SPARE_DB=$(HANDOFF_ARRAY_DB) SPARE_MACRO_LEF=$(HANDOFF_TILE_VIEWS)/cgra_tile.lef \
	  SPARE_LIST=$@ SPARE_FIGURES=$(HANDOFF_DIR)/spares_array.txt $(HANDOFF_OPENROAD) flow/common/spare_report.tcl)
	$(call handoff_origin,spares_array.csv,$(HANDOFF_ARRAY_DB),flow/common/spare_report.tcl)
	$(call handoff_origin,spares_array.txt,$(HANDOFF_ARRAY_DB),flow/common/spare_report.tcl)

$(HANDOFF_DIR)/spares_%.txt: $(HANDOFF_DIR)/spares_%.csv ;

# ----------------------------------------------------------------------------
# IR table
# ----------------------------------------------------------------------------
# check-ir-sum writes the table whether or not every instance passes, and
# the table carries the verdict. Missing inputs leave no table, which stops
# the hand-off.
$(HANDOFF_DIR)/ir_table.txt: FORCE
	-@$(MAKE) --no-print-directory check-ir-sum
	@test -s $(HANDOFF_POWER)/ir_table.txt || { echo "handoff: check-ir-sum wrote no table"; exit 1; }
	@mkdir -p $(@D)
	cp $(HANDOFF_POWER)/ir_table.txt $@
	$(call handoff_origin,ir_table.txt,build/signoff/array/ir,scripts/ir_sum.tcl)

# ----------------------------------------------------------------------------
# Grid datasheet table
# ----------------------------------------------------------------------------
# doc/power_grid.rst includes the drop table of every tile instance that
# this target writes from the IR table and the two sign-off reports that it
# was summed from. The runs that made them are named on the command line,
# for example DOC_IR_RUN=C3 DOC_IR_TILE_RUN=S26 DOC_IR_ARRAY_RUN=S27.
DOC_IR_TABLE        ?= $(HANDOFF_POWER)/ir_table.txt
DOC_IR_TILE_REPORT  ?= build/signoff/tile/report.json
DOC_IR_ARRAY_REPORT ?= build/signoff/array/report.json
DOC_IR_FRAGMENT     ?= doc/power_grid_instances.inc

.PHONY: doc-ir-table

doc-ir-table: ## drop table of every tile instance for doc/power_grid.rst, from the IR table and both sign-offs
	@test -n "$(DOC_IR_RUN)" && test -n "$(DOC_IR_TILE_RUN)" && test -n "$(DOC_IR_ARRAY_RUN)" \
	  || { echo "doc-ir-table: name the runs in DOC_IR_RUN, DOC_IR_TILE_RUN and DOC_IR_ARRAY_RUN"; exit 1; }
	$(PYTHON) scripts/ir_doc_table.py --table $(DOC_IR_TABLE) --tile-report $(DOC_IR_TILE_REPORT) \
	  --array-report $(DOC_IR_ARRAY_REPORT) --run $(DOC_IR_RUN) --tile-run $(DOC_IR_TILE_RUN) \
	  --array-run $(DOC_IR_ARRAY_RUN) --out $(DOC_IR_FRAGMENT)

# C3's table must be refused with the array report of run P2, and taken
# with its own (S27).
DOC_IR_CASES := tests/cases/ir_doc

.PHONY: doc-ir-table-case

doc-ir-table-case:
	@mkdir -p $(HANDOFF_DIR)/cases
	@if $(PYTHON) scripts/ir_doc_table.py --table $(DOC_IR_CASES)/ir_table.txt --tile-report $(DOC_IR_CASES)/tile.json \
	     --array-report $(DOC_IR_CASES)/array_other_run.json --run C3 --tile-run S26 --array-run S27 \
	     --out $(HANDOFF_DIR)/cases/ir_doc_other.inc > $(HANDOFF_DIR)/cases/ir_doc_other.log 2>&1; then \
	  echo "doc-ir-table-case: the table was taken with another run's array report"; exit 1; \
	fi
	@cat $(HANDOFF_DIR)/cases/ir_doc_other.log
	@grep -q "the table's array drop 8.065 mV is not .*'s 8.207 mV" $(HANDOFF_DIR)/cases/ir_doc_other.log \
	  || { echo "doc-ir-table-case: the wrong drop was not named"; exit 1; }
	@$(PYTHON) scripts/ir_doc_table.py --table $(DOC_IR_CASES)/ir_table.txt --tile-report $(DOC_IR_CASES)/tile.json \
	  --array-report $(DOC_IR_CASES)/array.json --run C3 --tile-run S26 --array-run S27 \
	  --out $(HANDOFF_DIR)/cases/ir_doc_same.inc
	@echo "doc-ir-table-case: PASS, the generator refuses a report of another run"

# ----------------------------------------------------------------------------
# Peak workload
# ----------------------------------------------------------------------------
# The workload run of the testbench with a SAIF dump, split into one
# activity file per tile instance (power-activity), its figures, and each
# instance's power on the placed tile (power-tiles).
HANDOFF_ACTIVITY := $(foreach row,0 1 2 3,$(foreach column,0 1,g_row_$(row)__g_col_$(column)__u_tile.saif))

# $(call handoff_workload,FOLDER,POWER,BENCH,TESTBENCH): figures, tile
# powers and activity files of one workload window
define handoff_workload
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@{ echo "# $(3), written by mk/handoff.mk at commit $$(git rev-parse --short HEAD)"; \
	   grep '^FIGURE' $(2)/bench/workload.log; \
	   echo "# power per tile instance in mW at TT over the window $$(cat $(2)/bench/window.txt), from $(POWER_TILES_DB)"; \
	   grep -v '^#' $(2)/tiles.tsv; } > $(HANDOFF_DIR)/$(1)/figures.txt
	@cat $(HANDOFF_DIR)/$(1)/figures.txt
	$(call handoff_origin,$(1)/figures.txt,$(2)/bench/workload.log,$(4))
	@for file in $(HANDOFF_ACTIVITY); do \
	  cp $(2)/activity/$$file $(HANDOFF_DIR)/$(1)/$$file; \
	  mkdir -p $(HANDOFF_ORIGIN)/$(1); \
	  echo "$(2)/bench/window.saif flow/tile/power_saif.tcl" > $(HANDOFF_ORIGIN)/$(1)/$$file; \
	done
endef

$(HANDOFF_DIR)/workload/figures.txt: $(HANDOFF_POWER)/activity/toggles.tsv $(HANDOFF_POWER)/tiles.tsv
	$(call handoff_workload,workload,$(HANDOFF_POWER),Peak workload (+test=workload),tb/cgra_array_tb.sv)

# The workload bench's window holds a whole reload of one PE while every
# link stays busy. Its tile powers and IR table are handed off beside the
# steady window's, which sign-off reads.
HANDOFF_RELOAD_POWER := build/power_reload

$(HANDOFF_DIR)/workload_reload/figures.txt: FORCE
	$(MAKE) --no-print-directory power-reload
	$(call handoff_workload,workload_reload,$(HANDOFF_RELOAD_POWER),Peak workload with a reload (cgra_workload_tb +seed=1),tb/cgra_workload_tb.sv)

$(HANDOFF_DIR)/ir_table_reload.txt: FORCE
	-@$(MAKE) --no-print-directory ir-sum-reload
	@test -s $(HANDOFF_RELOAD_POWER)/ir_table.txt || { echo "handoff: ir-sum-reload wrote no table"; exit 1; }
	@mkdir -p $(@D)
	cp $(HANDOFF_RELOAD_POWER)/ir_table.txt $@
	$(call handoff_origin,ir_table_reload.txt,build/signoff/array/ir,scripts/ir_sum.tcl)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_FILES := $(HANDOFF_TILE_FILES) $(HANDOFF_ARRAY_FILES) bump_map.txt grid_tile.txt grid_array.txt ir_table.txt \
                 spares_tile.csv spares_tile.txt spares_array.csv spares_array.txt \
                 workload/figures.txt $(addprefix workload/,$(HANDOFF_ACTIVITY)) \
                 ir_table_reload.txt workload_reload/figures.txt $(addprefix workload_reload/,$(HANDOFF_ACTIVITY))

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $@ $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-tile handoff-array bump-map bump-image grid-description ir-table spare-lists workload-activity workload

# The array is built by array-final on the final tile's views, and the
# files are then collected with the same views named, so that make finds
# every stage of the array up to date instead of building it again on the
# placed tile's views.
HANDOFF_FINAL = HANDOFF_TILE=$(patsubst %/,%,$(dir $(ARRAY_FINAL_GDS))) HANDOFF_TILE_VIEWS=$(ARRAY_FINAL_VIEWS) \
  ARRAY_TILE_LEF=$(ARRAY_FINAL_VIEWS)/cgra_tile.lef ARRAY_TILE_LIBS=$(ARRAY_FINAL_VIEWS)/cgra_tile_SS.lib \
  ARRAY_TILE_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(ARRAY_FINAL_VIEWS)/cgra_tile_$(corner).lib)" \
  ARRAY_TILE_GDS=$(ARRAY_FINAL_GDS)

handoff: ## GDS, views, bump map, grid, IR table and workload of both levels, with a manifest
	$(MAKE) --no-print-directory array-final
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/manifest.txt $(HANDOFF_FINAL)

handoff-tile: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TILE_FILES)) ## tile GDS, LEF, Liberty, SPEF, netlist and SDC by mode

handoff-array: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_ARRAY_FILES)) ## array GDS, LEF, Liberty, SPEF, netlist and SDC by mode

bump-map: $(HANDOFF_DIR)/bump_map.txt ## bump sites, nets, pads and the M9 straps that each feeds

bump-image: $(HANDOFF_DIR)/bump_map.png ## picture of the bump map over the array

grid-description: $(HANDOFF_DIR)/grid_tile.txt $(HANDOFF_DIR)/grid_array.txt ## straps, vias and tile landings as built

ir-table: $(HANDOFF_DIR)/ir_table.txt ## array and scaled tile drop of every tile instance, both rails

spare-lists: $(foreach level,tile array,$(HANDOFF_DIR)/spares_$(level).csv) ## spare cells of both levels with their reach

workload-activity: power-activity ## peak workload run: SAIF of every tile instance, for power and IR

workload: $(HANDOFF_DIR)/workload/figures.txt ## peak workload figures, activity files and power of every tile instance

# The made-up folder holds one file with its origin, one without, and
# misses a third. The manifest must refuse it with exactly those two.
.PHONY: handoff-manifest-case

handoff-manifest-case: ## the manifest on a made-up hand-off with missing files
	@mkdir -p $(HANDOFF_DIR)/cases
	@if tclsh flow/handoff/manifest.tcl tests/cases/handoff $(HANDOFF_DIR)/cases/manifest.txt present.txt orphan.txt absent.txt \
	     > $(HANDOFF_DIR)/cases/manifest.log 2>&1; then \
	  cat $(HANDOFF_DIR)/cases/manifest.log; echo "handoff-manifest-case: the manifest accepted missing files"; exit 1; \
	fi
	@grep 'is missing' $(HANDOFF_DIR)/cases/manifest.log > $(HANDOFF_DIR)/cases/manifest.fails || true
	@diff -u tests/cases/handoff/fails $(HANDOFF_DIR)/cases/manifest.fails \
	  || { echo "handoff-manifest-case: other findings than expected"; exit 1; }
	@echo "handoff-manifest-case: PASS, the manifest fails as it must"
