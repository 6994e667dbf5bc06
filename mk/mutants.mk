# ============================================================================
# mutants.mk : tile bench, mutant proofs and catching tests
# ============================================================================

MUTANT_DIR  := build/mutants
CLEAN_DIRS  += $(MUTANT_DIR)
MUTANT_RTL   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')
MUTANT_TABLE := formal/mutants/survivors.tsv
MUTANT_CASE  := tests/cases/mutant_proofs/false_claims.tsv
MUTANT_THREADS ?= 2

TILE_UNIT_TESTS := short_packet reset_reload stale_token reload_series

.PHONY: tile-unit-bench mutant-proofs mutant-proofs-case

# ----------------------------------------------------------------------------
# Tile bench on the RTL
# ----------------------------------------------------------------------------
tile-unit-bench: ## directed tile bench at the tile's ports, on the RTL
	@mkdir -p $(MUTANT_DIR)/tile_bench
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(MUTANT_DIR)/tile_bench/obj --top-module cgra_tile_tb -o bench -j $(MUTANT_THREADS) -Irtl \
	  $(MUTANT_RTL) tb/cgra_tile_tb.sv > $(MUTANT_DIR)/tile_bench/build.log 2>&1
	@status=0; \
	for test in $(TILE_UNIT_TESTS); do \
	  log=$(MUTANT_DIR)/tile_bench/$$test.log; \
	  timeout 300 $(MUTANT_DIR)/tile_bench/obj/bench +test=$$test > $$log 2>&1 || true; \
	  echo "tile-unit-bench: $$test: $$(grep -h -m 1 -E '^BENCH (PASS|FAIL)' $$log || echo 'no verdict')"; \
	  if ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Elaborated tile, as sign-off's mutant check reads it
# ----------------------------------------------------------------------------
$(MUTANT_DIR)/tile.json: $(MUTANT_RTL) designs/tile.json formal/mutants/elaborate.ys
	@mkdir -p $(MUTANT_DIR)
	$(YOSYS) -q -l $(MUTANT_DIR)/elaborate.log -p "read_slang --top cgra_tile -j 1 --single-unit --compat vcs \
	  --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 -Irtl $(MUTANT_RTL); \
	  script formal/mutants/elaborate.ys; write_json $@" > /dev/null

# ----------------------------------------------------------------------------
# Survivors and the broken case
# ----------------------------------------------------------------------------
mutant-proofs: $(MUTANT_DIR)/tile.json ## prove or catch every tile mutant survivor
	$(PYTHON) formal/mutants/check_survivors.py $(MUTANT_DIR)/tile.json $(MUTANT_TABLE) $(MUTANT_DIR)/survivors \
	  --threads $(MUTANT_THREADS)

# Each row of the case makes a claim that is false, so every one must fail
mutant-proofs-case: $(MUTANT_DIR)/tile.json ## the mutant checks must reject false claims
	@$(PYTHON) formal/mutants/check_survivors.py $(MUTANT_DIR)/tile.json $(MUTANT_CASE) $(MUTANT_DIR)/case \
	  --threads $(MUTANT_THREADS) --limit 300 | tee $(MUTANT_DIR)/case.log || true
	@rows=$$(grep -c '^check_survivors: mutant' $(MUTANT_DIR)/case.log || true); \
	held=$$(grep -c '^check_survivors: mutant.* holds:' $(MUTANT_DIR)/case.log || true); \
	if [ "$$rows" -eq 0 ] || [ "$$held" -ne 0 ]; then \
	  echo "mutant-proofs-case: $$held of $$rows false claims held"; exit 1; \
	fi; \
	echo "mutant-proofs-case: all $$rows false claims rejected, as they must be"
