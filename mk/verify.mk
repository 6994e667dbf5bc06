# ============================================================================
# verify.mk : four-state reset simulation and known bench failures
# ============================================================================

IVERILOG ?= iverilog
VVP      ?= vvp

VERIFY_DIR := build/verify
CLEAN_DIRS += $(VERIFY_DIR)

# The RTL list is the one that sign-off reads
VERIFY_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/array.json"))["files"]))')

# Icarus has no concurrent assertions, so they are left out. Its notes on
# constant selects in always_comb only widen the sensitivity lists.
IVERILOG_FLAGS := -g2012 -gno-assertions

RESET_X_CASES := both stream

# $(call reset_x_run,FOLDER,RTL): build the testbench in FOLDER on RTL, run
# every reset case, and keep each log
define reset_x_run
	@mkdir -p $(1)
	@rm -f $(1)/reset_x.vvp
	$(IVERILOG) $(IVERILOG_FLAGS) -o $(1)/reset_x.vvp -s reset_x_tb $(2) tb/reset_x_tb.sv \
	  2>&1 | { grep -v 'constant selects in always_' || true; } | tee $(1)/compile.log
	@test -s $(1)/reset_x.vvp
	@for reset in $(RESET_X_CASES); do \
	  timeout 300 $(VVP) -n $(1)/reset_x.vvp +reset=$$reset > $(1)/reset_$$reset.log 2>&1; \
	  echo "reset-x: reset $$reset: $$(grep -h -m 1 -E '^RESET-X (PASS|FAIL)' $(1)/reset_$$reset.log || echo 'no verdict')"; \
	done
endef

.PHONY: reset-x reset-x-case

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
reset-x: ## four-state simulation: no control output unknown after reset
	$(call reset_x_run,$(VERIFY_DIR)/reset_x,$(VERIFY_RTL))
	@status=0; \
	for reset in $(RESET_X_CASES); do \
	  log=$(VERIFY_DIR)/reset_x/reset_$$reset.log; \
	  if ! tail -n 3 $$log | grep -q '^RESET-X PASS$$' || grep -q 'RESET-X FAIL' $$log; then \
	    grep -h 'RESET-X FAIL' $$log | head -n 10; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Broken case
# ----------------------------------------------------------------------------
# The egress valid register loses its reset in a patched copy of the RTL.
# The check must fail on it and name each output listed in the case.
RESET_X_CASE_DIR := $(VERIFY_DIR)/reset_x_case
RESET_X_PATCH    := tests/cases/reset_x/egress_valid_no_reset.patch
RESET_X_FAILS    := tests/cases/reset_x/egress_valid_no_reset.fails

reset-x-case: ## the reset simulation must fail on RTL with a register left unreset
	@rm -rf $(RESET_X_CASE_DIR)
	@mkdir -p $(RESET_X_CASE_DIR)
	cp -r rtl $(RESET_X_CASE_DIR)/rtl
	patch -d $(RESET_X_CASE_DIR) -p1 --no-backup-if-mismatch < $(RESET_X_PATCH)
	$(call reset_x_run,$(RESET_X_CASE_DIR),$(addprefix $(RESET_X_CASE_DIR)/,$(VERIFY_RTL)))
	@missing=0; \
	while read -r output; do \
	  for reset in $(RESET_X_CASES); do \
	    if ! grep -q "^RESET-X FAIL: .*: $$output is" $(RESET_X_CASE_DIR)/reset_$$reset.log; then \
	      echo "reset-x-case: reset $$reset passed $$output"; \
	      missing=1; \
	    fi; \
	  done; \
	done < $(RESET_X_FAILS); \
	test $$missing -eq 0 && echo "reset-x-case: the check fails on the broken case, as it must"

# ----------------------------------------------------------------------------
# Reloads under traffic
# ----------------------------------------------------------------------------
# Runs kept outside the sign-off bench, which holds its twelve runs.
# reload_idle reloads an idle PE onto an output that still merges the old
# epoch, which lost a merged end token before the route union was taken at
# the commit, and programs_traffic sends every reload of the random programs
# while the old epochs drain. Each entry is test,seed.
VERILATOR      ?= verilator
BENCH_RELOAD_DIR := $(VERIFY_DIR)/bench_reload
BENCH_RELOADS   := reload_idle,1 programs_traffic,1 programs_traffic,2

.PHONY: bench-reload

bench-reload: ## reloads of idle PEs and random reloads under traffic
	@mkdir -p $(BENCH_RELOAD_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(BENCH_RELOAD_DIR)/obj --top-module cgra_array_tb -o bench -j 4 -Itb -Irtl \
	  $(VERIFY_RTL) tb/cgra_model.sv tb/cgra_array_tb.sv > $(BENCH_RELOAD_DIR)/build.log 2>&1
	@status=0; \
	for run in $(BENCH_RELOADS); do \
	  test=$${run%,*}; seed=$${run#*,}; \
	  log=$(BENCH_RELOAD_DIR)/$${test}_$$seed.log; \
	  timeout 300 $(BENCH_RELOAD_DIR)/obj/bench +test=$$test +seed=$$seed +period_ns=0.943 > $$log 2>&1 || true; \
	  echo "bench-reload: $$test seed $$seed: $$(grep -h -m 1 -E '^BENCH (PASS|FAIL)' $$log || echo 'no verdict')"; \
	  if ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	test $$status -eq 0
