# ============================================================================
# exercise.mk : metal-only ECO exercises on RTL and netlists
# ============================================================================

EXERCISE_SRC      = eco/$(EXERCISE)
EXERCISE_DIR      = build/exercise/$(EXERCISE)
EXERCISE_GATE_DIR ?= $(EXERCISE_DIR)/gate
EXERCISE_THREADS  ?= 4
CLEAN_DIRS        += build/exercise

# The level follows the exercise's name, and the test's top its file name
EXERCISE_LEVEL = $(firstword $(subst _, ,$(EXERCISE)))
EXERCISE_TOP   = $(if $(filter tile,$(EXERCISE_LEVEL)),cgra_tile,cgra_array)
EXERCISE_BENCH = $(shell sed -n 's#^+++ b/tb/\(.*\)\.sv.*#\1#p' $(EXERCISE_SRC)/test.patch)
EXERCISE_RTL   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(EXERCISE_LEVEL).json"))["files"]))')
TILE_RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')

# $(call exercise_copy,FOLDER,PATCHES): rtl/ and tb/ in FOLDER with PATCHES applied
define exercise_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch; done
endef

# $(call exercise_run,FOLDER): build the test on the RTL in FOLDER and run it.
# Registers start in a random state, as in the netlist runs.
define exercise_run
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(1)/obj --top-module $(EXERCISE_BENCH) -o test -j $(EXERCISE_THREADS) \
	  $(addprefix $(1)/,$(EXERCISE_RTL)) $(1)/tb/$(EXERCISE_BENCH).sv > $(1)/build.log 2>&1
	timeout 120 $(1)/obj/test +verilator+rand+reset+2 +verilator+seed+7 > $(1)/test.log 2>&1 || true
endef

exercise_verdict = $$({ grep -h -E '^EXERCISE (PASS|FAIL)' $(1)/test.log || true; } | head -n 1)

.PHONY: exercise-rtl exercise-gate exercise-check

exercise-check:
	@if [ -z "$(EXERCISE)" ] || [ ! -f $(EXERCISE_SRC)/rtl.patch ] || [ ! -f $(EXERCISE_SRC)/test.patch ]; then \
	  echo "exercise: EXERCISE=$(EXERCISE) names no folder of eco/ with rtl.patch and test.patch"; exit 1; \
	fi
	@if [ -z "$(EXERCISE_BENCH)" ]; then echo "exercise: $(EXERCISE_SRC)/test.patch adds no test in tb/"; exit 1; fi

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
exercise-rtl: exercise-check ## exercise test on the released RTL (must fail) and the changed RTL (must pass)
	$(call exercise_copy,$(EXERCISE_DIR)/rtl_released,$(EXERCISE_SRC)/test.patch)
	$(call exercise_copy,$(EXERCISE_DIR)/rtl_changed,$(EXERCISE_SRC)/test.patch $(EXERCISE_SRC)/rtl.patch)
	$(call exercise_run,$(EXERCISE_DIR)/rtl_released)
	$(call exercise_run,$(EXERCISE_DIR)/rtl_changed)
	@released="$(call exercise_verdict,$(EXERCISE_DIR)/rtl_released)"; \
	changed="$(call exercise_verdict,$(EXERCISE_DIR)/rtl_changed)"; \
	echo "exercise-rtl: released RTL: $${released:-no verdict}"; \
	echo "exercise-rtl: changed RTL:  $${changed:-no verdict}"; \
	case "$$released" in "EXERCISE FAIL"*) ;; *) echo "exercise-rtl: FAIL: the released RTL must fail the test"; exit 1;; esac; \
	if [ "$$changed" != "EXERCISE PASS" ]; then echo "exercise-rtl: FAIL: the changed RTL must pass the test"; exit 1; fi; \
	echo "exercise-rtl: PASS"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# An array netlist takes the tile as EXERCISE_TILE_NETLIST, or else as the
# released tile RTL.
exercise-gate: exercise-check ## exercise test on EXERCISE_NETLIST with EXERCISE_EXPECT=pass or fail
	@if [ -z "$(EXERCISE_NETLIST)" ] || [ "$(EXERCISE_EXPECT)" != pass -a "$(EXERCISE_EXPECT)" != fail ]; then \
	  echo "exercise-gate: set EXERCISE_NETLIST and EXERCISE_EXPECT=pass|fail"; exit 1; \
	fi
	$(call exercise_copy,$(EXERCISE_GATE_DIR),$(EXERCISE_SRC)/test.patch)
	$(PYTHON) scripts/exercise_gate.py --top $(EXERCISE_TOP) --expect $(EXERCISE_EXPECT) \
	  --bench $(EXERCISE_GATE_DIR)/tb/$(EXERCISE_BENCH).sv --bench-top $(EXERCISE_BENCH) \
	  --out $(EXERCISE_GATE_DIR) --threads $(EXERCISE_THREADS) \
	  $(if $(filter cgra_array,$(EXERCISE_TOP)),$(if $(EXERCISE_TILE_NETLIST),,--rtl-module cgra_tile --rtl $(TILE_RTL) --)) \
	  $(EXERCISE_NETLIST) $(EXERCISE_TILE_NETLIST)
