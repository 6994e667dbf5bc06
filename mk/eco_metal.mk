# ============================================================================
# eco_metal.mk : metal-only ECOs on the released routed databases
# ============================================================================

# Make reads this file before tile.mk and array.mk, so nothing here that
# make expands at once may use their variables.

# An ECO is named LEVEL_NAME and lives in eco/LEVEL_NAME: rtl.patch and
# test.patch for a copy of the sources, and netlist.tcl, the change in gate
# terms (flow/common/eco_metal.tcl). It starts from the released routed
# database of its level in ECO_RELEASE, and builds in a folder of its own.
ECO          ?=
ECO_RELEASE  ?= build
ECO_LEVEL     = $(firstword $(subst _, ,$(ECO)))
ECO_SOURCE    = eco/$(ECO)
ECO_DIR       = $(ECO_RELEASE)/eco/$(ECO)
ECO_SRC       = $(ECO_DIR)/src
ECO_STAMPS    = $(ECO_DIR)/stamps
ECO_LOGS      = $(ECO_DIR)/logs

# Spares are searched within this Manhattan distance (um) of the logic that
# a gate joins. In the tile the farthest cell, in the middle of the
# crossbar where no cluster stands, lies 33.2 um from one (T18). In the
# array clusters are at most 40 um apart along the strips and channels.
ECO_REACH_tile  := 35
ECO_REACH_array := 45

# The router's passes before the held wires are put back
ECO_ROUTE_ITERATIONS := 3

ECO_START_tile  = $(ECO_RELEASE)/tile_eco/8_final.odb
ECO_START_array = $(ECO_RELEASE)/array/7_final.odb
ECO_ROUTED_tile  = $(ECO_DIR)/7_route.odb
ECO_ROUTED_array = $(ECO_DIR)/6_eco.odb

# Views of the released tile, which the array's ECOs read
ECO_TILE_VIEWS = $(ECO_RELEASE)/tile_eco/final
ECO_TILE_GDS   = $(ECO_RELEASE)/tile_eco/8_final.gds

# $(call eco_run,NAME,COMMAND): run an ECO step with its log and run time
eco_run = @mkdir -p $(ECO_LOGS); \
  echo "eco $(ECO): $(1)"; \
  SECONDS=0; \
  if ! $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
    tail -n 30 $(ECO_LOGS)/$(1).log; \
    echo "eco $(ECO): $(1) failed after $$SECONDS s, see $(ECO_LOGS)/$(1).log"; \
    exit 1; \
  fi; \
  echo "eco $(ECO): $(1) took $$SECONDS s" | tee -a $(ECO_LOGS)/$(1).log

eco_check = @test -n "$(ECO)" && test -d "$(ECO_SOURCE)" || { echo "eco: ECO=LEVEL_NAME must name a folder under eco/"; exit 1; }; \
  case "$(ECO_LEVEL)" in tile|array) ;; *) echo "eco: $(ECO) starts with neither tile_ nor array_"; exit 1;; esac

ECO_ARRAY_VIEWS_ENV = ARRAY_TILE_LEF=$(ECO_TILE_VIEWS)/cgra_tile.lef ARRAY_TILE_LIBS=$(ECO_TILE_VIEWS)/cgra_tile_SS.lib \
  ARRAY_TILE_CORNERS="$(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/cgra_tile_$(corner).lib)"

# ----------------------------------------------------------------------------
# Changed sources and their netlist
# ----------------------------------------------------------------------------
# The patches apply to a copy of rtl/ and tb/, and the design descriptions
# of both levels are written again with the copy's paths, for sign-off.
eco-sources:
	$(eco_check)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_SOURCE)/rtl.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_SOURCE)/test.patch
	@for level in tile array; do \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	    move = lambda path: src + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	    d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' designs/$$level.json $(ECO_SRC) $(ECO_DIR)/$$level.json || exit 1; \
	done
	@echo "eco $(ECO): sources patched in $(ECO_SRC)"

ECO_SYNTH_tile  = SYNTH_TOP=cgra_tile SYNTH_RTL="$(addprefix $(ECO_SRC)/,$(TILE_RTL))" $(YOSYS) -c flow/common/synth.tcl
ECO_SYNTH_array = SYNTH_TOP=cgra_array SYNTH_RTL="--blackboxed-module cgra_tile $(addprefix $(ECO_SRC)/,$(ARRAY_RTL) $(ARRAY_BLACKBOX_RTL))" \
  $(YOSYS) -c flow/array/1_synth.tcl

eco-synth: eco-sources
	$(call eco_run,1_synth,SYNTH_NETLIST=$(ECO_DIR)/1_synth.v SYNTH_REPORTS=$(ECO_DIR)/reports/synth SYNTH_PERIOD_PS=943 \
	  $(ECO_SYNTH_$(ECO_LEVEL)))

# ----------------------------------------------------------------------------
# Gates onto spares, routed
# ----------------------------------------------------------------------------
eco-map:
	$(eco_check)
	@test -f $(ECO_START_$(ECO_LEVEL)) || { echo "eco $(ECO): no released database $(ECO_START_$(ECO_LEVEL))"; exit 1; }
	$(call eco_run,map,ECO_LEVEL=$(ECO_LEVEL) ECO_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START_$(ECO_LEVEL)) \
	  ECO_PATCH=$(ECO_SOURCE)/netlist.tcl ECO_REACH=$(ECO_REACH_$(ECO_LEVEL)) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(if $(filter array,$(ECO_LEVEL)),$(ECO_ARRAY_VIEWS_ENV)) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/common/eco_map.tcl)

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------
# The level's own finishing stage runs on the ECO's folder. Every site is
# filled already, so it adds no filler.
eco-finish-tile:
	$(call eco_run,finish,TILE_DIR=$(ECO_DIR) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/8_finish.tcl)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(TILE_CELL_LEFS) --reference-dir $(ECO_DIR)
	$(call eco_run,gds,(cd $(ECO_DIR) && $(KLAYOUT) -zz \
	  -rd design_name=cgra_tile -rd in_def=8_final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=8_final.partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py))
	@if grep -i -E 'warning|error' $(ECO_LOGS)/gds.log | grep -v 'DEF UNITS does not match reader DBU'; then \
	  echo "eco $(ECO): the GDS stream reported the lines above"; exit 1; \
	fi
	@mv $(ECO_DIR)/8_final.partial.gds $(ECO_DIR)/8_final.gds
	@for corner in SS TT FF; do \
	  $(MAKE) --no-print-directory eco-view ECO=$(ECO) ECO_RELEASE=$(ECO_RELEASE) ECO_CORNER=$$corner || exit 1; \
	done
	@cmp -s $(ECO_DIR)/final/cgra_tile.lef $(ECO_TILE_VIEWS)/cgra_tile.lef \
	  || { echo "eco $(ECO): the tile's abstract differs from the released one"; exit 1; }

eco-view:
	$(call eco_run,final_views_$(ECO_CORNER),TILE_DIR=$(ECO_DIR) FLOW_CORNERS=$(ECO_CORNER) VIEW_DB=$(ECO_DIR)/8_final.odb \
	  VIEW_DIR=$(ECO_DIR)/final VIEW_PARASITICS=extracted $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tile/views.tcl)

eco-finish-array:
	$(call eco_run,finish,ARRAY_BUILD=$(ECO_DIR) $(ECO_ARRAY_VIEWS_ENV) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/array/7_finish.tcl)
	$(call eco_run,gds,$(KLAYOUT_PYTHON) flow/array/7_gds.py $(ECO_DIR)/7_final.def $(ECO_TILE_VIEWS)/cgra_tile.lef \
	  $(ECO_TILE_GDS) $(ECO_DIR)/7_final.gds)

# ----------------------------------------------------------------------------
# A changed tile in the array
# ----------------------------------------------------------------------------
# The array's released layout stays as it is. A metal-only tile ECO keeps
# the tile's abstract (checked above), so only the tile's timing models and
# GDS are swapped in: the array's database is copied, compared with the
# release's, and its GDS merged again with the changed tile.
ECO_ARRAY_DIR = $(ECO_DIR)/array

eco-tile-in-array:
	$(eco_check)
	@rm -rf $(ECO_ARRAY_DIR)
	@mkdir -p $(ECO_ARRAY_DIR)
	cp $(ECO_RELEASE)/array/1_synth.v $(ECO_RELEASE)/array/7_final.odb $(ECO_RELEASE)/array/7_final.def \
	  $(ECO_RELEASE)/array/7_final.v $(ECO_ARRAY_DIR)/
	@cmp -s $(ECO_ARRAY_DIR)/7_final.odb $(ECO_RELEASE)/array/7_final.odb \
	  || { echo "eco $(ECO): the array's database differs from the released one"; exit 1; }
	$(call eco_run,array_gds,$(KLAYOUT_PYTHON) flow/array/7_gds.py $(ECO_ARRAY_DIR)/7_final.def $(ECO_DIR)/final/cgra_tile.lef \
	  $(ECO_DIR)/8_final.gds $(ECO_ARRAY_DIR)/7_final.gds)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each ECO has a configuration of its own, signoff/ECO.toml, and a tile
# ECO a second one for the array with the changed tile, signoff/ECO_array.toml.
eco-signoff:
	$(eco_check)
	$(SIGNOFF) run signoff/$(ECO).toml $(SIGNOFF_RUN_FLAGS) -D eco_dir=$(ECO_DIR) -D release=$(ECO_RELEASE) \
	  --out $(ECO_RELEASE)/signoff/$(ECO)
	$(if $(filter tile,$(ECO_LEVEL)),$(SIGNOFF) run signoff/$(ECO)_array.toml $(SIGNOFF_RUN_FLAGS) \
	  -D eco_dir=$(ECO_DIR) -D release=$(ECO_RELEASE) --out $(ECO_RELEASE)/signoff/$(ECO)_array)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco-metal eco-sources eco-synth eco-map eco-finish-tile eco-finish-array eco-view eco-tile-in-array eco-signoff

eco-metal: ## metal-only ECO=LEVEL_NAME from ECO_RELEASE: sources, spares, route, GDS, views
	$(eco_check)
	$(MAKE) --no-print-directory eco-synth eco-map eco-finish-$(ECO_LEVEL) ECO=$(ECO) ECO_RELEASE=$(ECO_RELEASE)
	$(if $(filter tile,$(ECO_LEVEL)),$(MAKE) --no-print-directory eco-tile-in-array ECO=$(ECO) ECO_RELEASE=$(ECO_RELEASE))

# ----------------------------------------------------------------------------
# Layout pictures of a release
# ----------------------------------------------------------------------------
# Drawn from the final databases as they stand, without any stage rule, so
# that no stamp is rewritten in a release folder. The tile's picture shows
# the spare clusters highlighted.
IMAGE_DIR := $(ECO_RELEASE)/images
IMAGE_WIDTH := 360

release-images: ## layout pictures of the routed tile and array in ECO_RELEASE, scaled for the README
	@test -f $(ECO_RELEASE)/tile_eco/8_final.odb && test -f $(ECO_RELEASE)/array/7_final.gds \
	  || { echo "release-images: no final tile database or array GDS in $(ECO_RELEASE)"; exit 1; }
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen TILE_DIR=$(ECO_RELEASE)/tile_eco IMAGE_DB=$(ECO_RELEASE)/tile_eco/8_final.odb \
	  IMAGE_PATH=$(IMAGE_DIR)/tile_full.png $(OPENROAD) -no_init -no_splash -gui -exit flow/tile/image.tcl > $(IMAGE_DIR)/tile.log 2>&1
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/array/image.py $(ECO_RELEASE)/array/7_final.gds $(IMAGE_DIR)/array_routed.png \
	  $(IMAGE_WIDTH) > $(IMAGE_DIR)/array.log 2>&1
	convert $(IMAGE_DIR)/tile_full.png -resize $(IMAGE_WIDTH)x $(IMAGE_DIR)/tile_routed.png
	@echo "release-images: $(IMAGE_DIR)/tile_routed.png and $(IMAGE_DIR)/array_routed.png"

.PHONY: release-images

# ----------------------------------------------------------------------------
# Stop on a gate without a spare
# ----------------------------------------------------------------------------
# The case's only NAND2 spare lies 87.9 um from the gate that needs it, so
# the ECO stage must stop and name the gate, as tests/cases/eco_spares/fails
# gives it.
ECO_CASE := build/cases/eco_spares

eco-spares-case: ## the ECO stage must stop on a gate that no spare within reach provides
	@rm -rf $(ECO_CASE)
	@mkdir -p $(ECO_CASE)
	@ECO_CASE_DB=$(ECO_CASE)/start.odb THREADS=1 $(OPENROAD) -no_init -exit tests/cases/eco_spares/make_db.tcl \
	  > $(ECO_CASE)/make_db.log 2>&1 || { tail -n 20 $(ECO_CASE)/make_db.log; exit 1; }
	@ECO_LEVEL=tile ECO_DIR=$(ECO_CASE) ECO_START_DB=$(ECO_CASE)/start.odb ECO_PATCH=tests/cases/eco_spares/netlist.tcl \
	  ECO_REACH=$(ECO_REACH_tile) ECO_ROUTE_ITERATIONS=1 THREADS=1 $(OPENROAD) -no_init -exit flow/common/eco_map.tcl \
	  > $(ECO_CASE)/map.log 2>&1 && { echo "eco-spares-case: FAIL, the ECO stage mapped a gate beyond reach"; exit 1; } || true
	@grep '^eco:' $(ECO_CASE)/map.log || true
	@grep -q -F -f tests/cases/eco_spares/fails $(ECO_CASE)/map.log \
	  || { echo "eco-spares-case: FAIL, the stage did not stop on the gate as tests/cases/eco_spares/fails gives it"; exit 1; }
	@echo "eco-spares-case: PASS, the ECO stage stops on the gate as it must"

.PHONY: eco-spares-case

# ----------------------------------------------------------------------------
# Exercises
# ----------------------------------------------------------------------------
# Both exercises from the release folder, side by side, each in its own
# folder: the metal-only ECO, its sign-off (the tile's at both levels), and
# its test on the released netlist, which must fail, and on the ECO's,
# which must pass. A failed step does not stop the ones after it.
EXERCISES := tile_packet_discard array_first_set

exercise_netlist_tile  = tile_eco/8_final.v
exercise_netlist_array = array/7_final.v
exercise_changed_tile  = 8_final.v
exercise_changed_array = 7_final.v

exercises: ## both exercises from ECO_RELEASE: metal-only ECO, sign-off and gate-level tests
	@mkdir -p $(ECO_RELEASE)/eco; \
	summary=$(ECO_RELEASE)/eco/exercises.txt; \
	: > $$summary; \
	for eco in $(EXERCISES); do \
	  ( level=$${eco%%_*}; \
	    dir=$(ECO_RELEASE)/eco/$$eco; \
	    mkdir -p $$dir; \
	    for step in eco-metal eco-signoff gate-released gate-changed; do \
	      case $$step in \
	        gate-released) command="exercise-gate EXERCISE=$$eco EXERCISE_EXPECT=fail EXERCISE_GATE_DIR=$$dir/gate_released \
	                         EXERCISE_NETLIST=$(ECO_RELEASE)/$$([ $$level = tile ] && echo $(exercise_netlist_tile) || echo $(exercise_netlist_array))";; \
	        gate-changed)  command="exercise-gate EXERCISE=$$eco EXERCISE_EXPECT=pass EXERCISE_GATE_DIR=$$dir/gate_changed \
	                         EXERCISE_NETLIST=$$dir/$$([ $$level = tile ] && echo $(exercise_changed_tile) || echo $(exercise_changed_array))";; \
	        *)             command="$$step ECO=$$eco ECO_RELEASE=$(ECO_RELEASE)";; \
	      esac; \
	      SECONDS=0; \
	      if $(MAKE) --no-print-directory $$command > $$dir/$$step.log 2>&1; then state=passed; else state=failed; fi; \
	      printf '%-22s %-14s %-8s %6s s\n' $$eco $$step $$state $$SECONDS | tee -a $$summary; \
	    done ) & \
	done; \
	wait; \
	test $$(wc -l < $$summary) -eq $$(( 4 * $(words $(EXERCISES)) )) && ! grep -q ' failed ' $$summary

.PHONY: exercises
