# ============================================================================
# ci.mk : continuous integration checks on every landing
# ============================================================================

CI_DIR := build/ci
CLEAN_DIRS += $(CI_DIR)

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
# Every step runs as soon as the steps that it needs have passed, with at
# most CI_JOBS recipes at once. A failed step stops only the steps that need
# it, so one run shows every independent fault.
CI_STEPS := tile-global \
            tile-views \
            array-synth \
            array-place \
            array-floorplan \
            tile-early \
            tile-floorplan \
            array-early \
            array-mutants \
            array-bench \
            tile-bench \
            floorplan-case

CI_JOBS := 8

ci-step-tile-views:      ci-step-tile-global
ci-step-tile-early:      ci-step-tile-global
ci-step-tile-floorplan:  ci-step-tile-global
ci-step-array-place:     ci-step-tile-views ci-step-array-synth
ci-step-array-early:     ci-step-tile-views ci-step-array-synth
ci-step-array-floorplan: ci-step-array-place

# Cores of the bench runs. The flow holds 8 of the 15 cores through the
# placement chain, and the mutant run, the longest bench step, takes most of
# the rest.
CI_MUTANT_CORES := 6
CI_BENCH_CORES  := 2

# The tile and array placement chain sets the length of a CI run, and the
# sign-off runs beside it have time to spare. They run at a lower priority,
# so that on a busy machine the placement keeps its 8 threads.
CI_LOW := nice -n 10

.PHONY: ci $(addprefix ci-,$(CI_STEPS)) $(addprefix ci-step-,$(CI_STEPS))

ci: ## lock, bench, coverage, mutants, placement and early sign-off checks, as CI runs them
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.status
	@SECONDS=0; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)) || true; \
	total=$$SECONDS; \
	passed=0; \
	failed=0; \
	skipped=0; \
	echo "ci: ---- steps"; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.status ]; then \
	    read -r verdict seconds < $(CI_DIR)/$$step.status; \
	  else \
	    verdict="not run"; \
	    seconds=-; \
	  fi; \
	  printf 'ci: %-16s %-8s %5s s\n' "$$step" "$$verdict" "$$seconds"; \
	  case $$verdict in \
	    passed) passed=$$((passed + 1)) ;; \
	    failed) failed=$$((failed + 1)) ;; \
	    *)      skipped=$$((skipped + 1)) ;; \
	  esac; \
	done; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.status ] && [ "$$(cut -d ' ' -f 1 $(CI_DIR)/$$step.status)" = failed ]; then \
	    echo "ci: ---- $$step failed, last lines of $(CI_DIR)/$$step.log"; \
	    tail -n 30 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$total s in all"; \
	echo "ci: $$passed passed, $$failed failed, $$skipped not run after a failed step"; \
	test $$failed -eq 0 && test $$skipped -eq 0

# Each step writes its own log and leaves its verdict and run time in a
# status file. A step whose prerequisite failed leaves none.
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@echo "ci: $* started"
	@SECONDS=0; \
	if $(MAKE) --no-print-directory ci-$* > $(CI_DIR)/$*.log 2>&1; then \
	  verdict=passed; \
	else \
	  verdict=failed; \
	fi; \
	echo "$$verdict $$SECONDS" > $(CI_DIR)/$*.status; \
	echo "ci: $* $$verdict in $$SECONDS s"; \
	test $$verdict = passed

# ----------------------------------------------------------------------------
# Lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------
ci-tile-bench:
	$(CI_LOW) $(SIGNOFF) run signoff/tile.toml --only lock,design,bench,coverage -j $(CI_BENCH_CORES)

ci-array-bench:
	$(CI_LOW) $(SIGNOFF) run signoff/array.toml --only lock,design,bench,coverage -j $(CI_BENCH_CORES)

# Mutants are drawn over every RTL module, the tile's included, because the
# tile is tested where it stands in the array. The run writes to a folder of
# its own, because the array's bench run beside it empties the default one.
ci-array-mutants:
	$(CI_LOW) $(SIGNOFF) run signoff/array.toml --only mutants -j $(CI_MUTANT_CORES) --out build/signoff/array.mutants

# ----------------------------------------------------------------------------
# Flow through placement and early sign-off
# ----------------------------------------------------------------------------
# The tile runs through global placement. Its stages stop on an
# unconstrained endpoint, a query that matches nothing or an open supply in
# the grid. The array is placed against views written from the globally
# placed tile, so its slack is pessimistic by the tile's missing repair.
# Placement repeats exactly only at one thread count, so it is set here
# rather than taken from the environment.
CI_FLOW := THREADS=8 ARRAY_THREADS=8 TILE_VIEW_STAGE=5_global TILE_EARLY_STAGE=5_global

ci-tile-global:
	$(MAKE) --no-print-directory $(CI_FLOW) tile-global

ci-tile-views:
	$(MAKE) --no-print-directory $(CI_FLOW) tile-views

ci-tile-early:
	$(CI_LOW) $(MAKE) --no-print-directory $(CI_FLOW) tile-early

ci-array-synth:
	$(MAKE) --no-print-directory $(CI_FLOW) array-synth

ci-array-place:
	$(MAKE) --no-print-directory $(CI_FLOW) array-place

# The placed array stands on views of the globally placed tile, whose
# chains are stitched only with its clock tree, so the array's segments
# behind the tiles' scan_out pins have no arrival there. The early run
# judges the array's synthesized netlist instead, and the full sign-off
# judges the placed segments on the routed tile's views. The run waits for
# the tile views, so that paths through the tiles are judged on their
# timing models.
ci-array-early:
	$(CI_LOW) $(SIGNOFF) run signoff/array.toml --early $(ARRAY_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
ci-tile-floorplan:
	CHECK_LEVEL=tile CHECK_STAGE=global CHECK_DB=$(TILE_DIR)/5_global.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-array-floorplan:
	CHECK_LEVEL=array CHECK_DB=$(ARRAY_BUILD)/4_place.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a floorplan that breaks every target it holds,
# and name each broken one.
ci-floorplan-case:
	@CHECK_LEVEL=array CHECK_DEF=tests/cases/floorplan/array_broken.def CHECK_LEFS=tests/cases/floorplan/tile_stub.lef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_case.txt 2>&1 \
	  && { echo "check_floorplan passed a broken floorplan"; exit 1; } || true
	@missing=0; \
	while read -r item; do \
	  if ! grep -q "^FAIL $$item:" $(CI_DIR)/floorplan_case.txt; then \
	    echo "check_floorplan did not fail $$item"; missing=1; \
	  fi; \
	done < tests/cases/floorplan/array_broken.fails; \
	grep -E "^(PASS|FAIL) " $(CI_DIR)/floorplan_case.txt; \
	test $$missing -eq 0
