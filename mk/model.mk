# ============================================================================
# model.mk : Murphi models of the link and reload protocol
# ============================================================================

MODEL_SRC   := model
MODEL_DIR   := build/model
CLEAN_DIRS  += $(MODEL_DIR)

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16

# The verifier takes its thread count when it is generated. Deadlock is
# checked by the liveness property of each model, which also covers states
# that only loop on themselves.
MODEL_THREADS := 4
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off

# A model that runs past five minutes must be cut down, so the run is
# stopped and fails at that point.
MODEL_LIMIT_S := 300

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# $(call model_summary,LOG): states and run time as the verifier reports them
model_summary = grep -h 'states,' $(1) | sed 's/^[[:space:]]*//'

# $(call model_copy,NAME,MODEL,SWITCHES): copy of a model with its
# switches, given as NAME=VALUE words, turned. The copy is made on every run
# so that a changed entry is never checked with an old verifier.
define model_copy
$(MODEL_DIR)/$(1).m: $(MODEL_SRC)/$(2).m FORCE | $(MODEL_DIR)
	cp $$< $$@
	set -- $(subst =, ,$(3)); \
	while [ $$$$# -ge 2 ]; do \
	  sed -i "s/^\(  $$$$1 *: *\)[A-Za-z0-9]*;/\1$$$$2;/" $$@; \
	  grep -q "^  $$$$1 *: *$$$$2;" $$@ || { echo "model: no switch $$$$1 in $$<"; exit 1; }; \
	  shift 2; \
	done
endef

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Each run names a model and the switches to turn. The message model is
# verified in two parts split by scenario, and the cycle model without and
# with its reload, because each model in one run came too close to the
# limit or passed it.
PROTOCOL_PART_1 := FIRST_SCENARIO=0 SCENARIOS=7
PROTOCOL_PART_2 := FIRST_SCENARIO=7 SCENARIOS=12

run_protocol_part_1 := cgra_protocol     $(PROTOCOL_PART_1)
run_protocol_part_2 := cgra_protocol     $(PROTOCOL_PART_2)
run_switch          := cgra_switch_cycle
run_switch_reload   := cgra_switch_cycle RELOAD=true

PROTOCOL_RUNS := protocol_part_1 protocol_part_2
SWITCH_RUNS   := switch switch_reload

define model_run_rules
$(call model_copy,run_$(1),$(firstword $(run_$(1))),$(wordlist 2,$(words $(run_$(1))),$(run_$(1))))

.PHONY: model-run-$(1)
model-run-$(1): $(MODEL_DIR)/run_$(1).verifier
	@log=$(MODEL_DIR)/run_$(1).log; \
	status=0; \
	timeout $(MODEL_LIMIT_S) $$< > $$$$log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then \
	  echo "model-run-$(1): FAIL, past $(MODEL_LIMIT_S) s"; \
	  exit 1; \
	fi; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$$$log || ! grep -q 'states,' $$$$log; then \
	  grep -h -A2 'error trace for\|violated' $$$$log || tail -n 12 $$$$log; \
	  echo "model-run-$(1): FAIL, see $$$$log"; \
	  exit 1; \
	fi; \
	echo "model-run-$(1): PASS, $$$$($(call model_summary,$$$$log))"
endef

$(foreach run,$(PROTOCOL_RUNS) $(SWITCH_RUNS),$(eval $(call model_run_rules,$(run))))

.PHONY: model model-protocol model-switch model-faults

model: model-protocol model-switch ## Murphi models of the protocol (outside CI)

model-protocol: $(addprefix model-run-,$(PROTOCOL_RUNS)) ## message model of link, epoch and reload

model-switch: $(addprefix model-run-,$(SWITCH_RUNS)) ## cycle model of the switch

# ----------------------------------------------------------------------------
# Broken rules
# ----------------------------------------------------------------------------
# Each entry names a model, a word of the error that the verifier must then
# report, and the switches to turn. The end-token and idle-cur faults show
# only with the ingress's end-token wait removed, and those two entries run
# scenarios 0 to 3 alone, because without that wait the generator scenarios
# fail first on a third live tag. An entry whose error is a hang runs the
# part of the message model that holds the failing scenario, and the
# drain_new_column0 entry runs scenario 7 alone, so that its hang comes from
# the set that sends the column-0 packet first.
fault_end_token          := cgra_protocol     order     SCENARIOS=4 INGRESS_END_WAIT=false END_TOKEN_WAITS=false
fault_idle_cur           := cgra_protocol     tags      SCENARIOS=4 INGRESS_END_WAIT=false LIVE_IDLE_CUR=true
fault_ingress_end        := cgra_protocol     tags      INGRESS_END_WAIT=false
fault_merge              := cgra_protocol     order     BREAK_MERGE=true
fault_header             := cgra_protocol     held      BREAK_HEADER=true
fault_live_tag           := cgra_protocol     tags      BREAK_LIVE_TAG=true
fault_drain_pipe         := cgra_protocol     drained   BREAK_DRAIN_PIPE=true
fault_drain_new          := cgra_protocol     quiescent $(PROTOCOL_PART_2) BREAK_DRAIN_NEW=true
fault_drain_new_column0  := cgra_protocol     quiescent FIRST_SCENARIO=7 SCENARIOS=8 BREAK_DRAIN_NEW=true
fault_store              := cgra_protocol     quiescent $(PROTOCOL_PART_1) BREAK_STORE=true
fault_tied               := cgra_protocol     quiescent $(PROTOCOL_PART_1) BREAK_TIED=true
fault_config_bypass      := cgra_protocol     quiescent $(PROTOCOL_PART_1) CONFIG_BYPASS=false
fault_east_reserve       := cgra_protocol     quiescent $(PROTOCOL_PART_1) EAST_RESERVE=false
fault_held_wait          := cgra_protocol     order     HELD_END_WAIT=false
fault_discard            := cgra_protocol     lost      DISCARD_AT_COMMIT=true
fault_union_until_end    := cgra_protocol     quiescent $(PROTOCOL_PART_2) UNION_UNTIL_END=true
fault_union_while_queued := cgra_protocol     order     UNION_WHILE_QUEUED=true
fault_cycle_end_token    := cgra_switch_cycle order     END_TOKEN_WAITS=false
fault_cycle_lane         := cgra_switch_cycle tags      LANE_HOLDS_SENT=false
fault_cycle_credit       := cgra_switch_cycle credits   BREAK_CREDIT=true
fault_cycle_stale        := cgra_switch_cycle order     BREAK_STALE=true
fault_cycle_held_wait    := cgra_switch_cycle order     RELOAD=true HELD_END_WAIT=false

MODEL_FAULTS := end_token idle_cur ingress_end merge header live_tag drain_pipe \
                drain_new drain_new_column0 store tied config_bypass east_reserve \
                held_wait discard union_until_end union_while_queued \
                cycle_end_token cycle_lane cycle_credit cycle_stale cycle_held_wait

model_fault_word     = $(word 2,$(fault_$(1)))
model_fault_switches = $(wordlist 3,$(words $(fault_$(1))),$(fault_$(1)))

# $(call model_fault_rules,NAME): the copy and run of one entry. The word is
# looked for without a pipe into grep -q, because under pipefail an early
# match can fail the pipe.
define model_fault_rules
$(call model_copy,fault_$(1),$(firstword $(fault_$(1))),$(call model_fault_switches,$(1)))

.PHONY: model-fault-$(1)
model-fault-$(1): $(MODEL_DIR)/fault_$(1).verifier
	@log=$(MODEL_DIR)/fault_$(1).log; \
	status=0; \
	timeout $(MODEL_LIMIT_S) $$< > $$$$log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -q 'error trace for\|violated' $$$$log && awk '/further liveness/ { next } /$(call model_fault_word,$(1))/ { found = 1 } END { exit !found }' $$$$log; then \
	  echo "model-fault-$(1): caught, $$$$($(call model_summary,$$$$log))"; \
	else \
	  echo "model-fault-$(1): FAIL, $(call model_fault_switches,$(1)) was not caught (exit $$$$status), see $$$$log"; \
	  exit 1; \
	fi
endef

$(foreach fault,$(MODEL_FAULTS),$(eval $(call model_fault_rules,$(fault))))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS)) ## each model must fail on every entry of the fault list
