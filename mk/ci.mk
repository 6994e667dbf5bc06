# ============================================================================
# ci.mk : continuous integration checks on every landing
# ============================================================================

CI_DIR := build/ci
CLEAN_DIRS += $(CI_DIR)

# Two lanes run side by side: the sign-off bench runs and the flow, each in
# order. A failed step does not stop the ones after it, so that one run
# shows every fault. Steps that need a failed one fail too.
CI_CHECKS := array-synth \
             tile-bench \
             array-bench \
             floorplan-case
CI_FLOW   := tile-global \
             tile-early \
             tile-floorplan \
             array-place \
             array-early \
             array-floorplan
CI_STEPS  := $(CI_CHECKS) $(CI_FLOW)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci: ## lock, bench, placement and early sign-off checks, as CI runs them
	@mkdir -p $(CI_DIR); \
	rm -f $(CI_DIR)/*.status; \
	SECONDS=0; \
	lane() { \
	  for step in "$$@"; do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	      echo passed > $(CI_DIR)/$$step.status; \
	    else \
	      echo failed > $(CI_DIR)/$$step.status; \
	    fi; \
	    echo "ci: $$step $$(cat $(CI_DIR)/$$step.status) in $$((SECONDS - start)) s"; \
	  done; \
	}; \
	lane $(CI_CHECKS) & \
	lane $(CI_FLOW); \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: ---- $$step failed, last lines of $(CI_DIR)/$$step.log"; \
	    tail -n 30 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$SECONDS s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Lock, design and bench
# ----------------------------------------------------------------------------
ci-tile-bench:
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench

# Mutants are drawn over every RTL module, the tile's included, because the
# tile is tested where it stands in the array.
ci-array-bench:
	$(SIGNOFF) run signoff/array.toml --only lock,design,bench,mutants -j 8

# ----------------------------------------------------------------------------
# Flow through placement and early sign-off
# ----------------------------------------------------------------------------
# The tile runs through global placement. Its stages stop on an
# unconstrained endpoint, a query that matches nothing or an open supply in
# the grid. The array is placed against views written from the globally
# placed tile, so its slack is pessimistic by the tile's missing repair.
CI_TILE := TILE_VIEW_STAGE=5_global TILE_EARLY_STAGE=5_global

ci-tile-global:
	$(MAKE) --no-print-directory $(CI_TILE) tile-global

ci-tile-early:
	$(MAKE) --no-print-directory $(CI_TILE) tile-early

ci-array-synth:
	$(MAKE) --no-print-directory array-synth

# The array netlist comes from the other lane, which makes it while the
# tile is placed. Wait for that step, so that no two runs write it.
ci-array-place:
	@for second in $$(seq 600); do test -f $(CI_DIR)/array-synth.status && break; sleep 1; done
	$(MAKE) --no-print-directory $(CI_TILE) tile-views
	$(MAKE) --no-print-directory $(CI_TILE) array-place

# The placed array stands on views of the globally placed tile, whose
# chains are stitched only with its clock tree, so the array's segments
# behind the tiles' scan_out pins have no arrival there. The early run
# judges the array's synthesized netlist instead, and the full sign-off
# judges the placed segments on the routed tile's views.
ci-array-early:
	$(MAKE) --no-print-directory $(CI_TILE) array-synth
	$(SIGNOFF) run signoff/array.toml --early $(ARRAY_BUILD)/1_synth.v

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
