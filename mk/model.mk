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

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m | $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# $(call model_summary,LOG): states and run time as the verifier reports them
model_summary = grep -h 'states,' $(1) | sed 's/^[[:space:]]*//'

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
.PHONY: model model-protocol model-switch model-faults

model: model-protocol model-switch ## Murphi models of the protocol (outside CI)

model-protocol: $(MODEL_DIR)/cgra_protocol.verifier ## message model of link, epoch and reload

model-switch: $(MODEL_DIR)/cgra_switch_cycle.verifier ## cycle model of the switch

model-protocol model-switch:
	@log=$(MODEL_DIR)/$(basename $(notdir $<)).log; \
	status=0; \
	timeout $(MODEL_LIMIT_S) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, past $(MODEL_LIMIT_S) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log || ! grep -q 'states,' $$log; then \
	  grep -h -A2 'error trace for\|violated' $$log || tail -n 12 $$log; \
	  echo "$@: FAIL, see $$log"; \
	  exit 1; \
	fi; \
	echo "$@: PASS, $$($(call model_summary,$$log))"

# ----------------------------------------------------------------------------
# Broken rules
# ----------------------------------------------------------------------------
# Each entry names a model, a word of the error that the verifier must then
# report, and the switches to turn. The end-token and idle-cur faults show
# only with the ingress's end-token wait removed, and those two entries run
# scenarios 0 to 3 alone, because without that wait the generator scenarios
# fail first on a third live tag. The drain_new_column0 entry runs scenarios
# 0 to 7, so that its hang comes from the set that sends the column-0 packet
# first.
fault_end_token         := cgra_protocol     order     SCENARIOS=4 INGRESS_END_WAIT=false END_TOKEN_WAITS=false
fault_idle_cur          := cgra_protocol     tags      SCENARIOS=4 INGRESS_END_WAIT=false LIVE_IDLE_CUR=true
fault_ingress_end       := cgra_protocol     tags      INGRESS_END_WAIT=false
fault_merge             := cgra_protocol     order     BREAK_MERGE=true
fault_header            := cgra_protocol     held      BREAK_HEADER=true
fault_live_tag          := cgra_protocol     tags      BREAK_LIVE_TAG=true
fault_drain_pipe        := cgra_protocol     drained   BREAK_DRAIN_PIPE=true
fault_drain_new         := cgra_protocol     quiescent BREAK_DRAIN_NEW=true
fault_drain_new_column0 := cgra_protocol     quiescent SCENARIOS=8 BREAK_DRAIN_NEW=true
fault_store             := cgra_protocol     quiescent BREAK_STORE=true
fault_tied              := cgra_protocol     quiescent BREAK_TIED=true
fault_config_bypass     := cgra_protocol     quiescent CONFIG_BYPASS=false
fault_east_reserve      := cgra_protocol     quiescent EAST_RESERVE=false
fault_cycle_end_token   := cgra_switch_cycle order     END_TOKEN_WAITS=false
fault_cycle_lane        := cgra_switch_cycle tags      LANE_HOLDS_SENT=false
fault_cycle_credit      := cgra_switch_cycle credits   BREAK_CREDIT=true
fault_cycle_stale       := cgra_switch_cycle order     BREAK_STALE=true

MODEL_FAULTS := end_token idle_cur ingress_end merge header live_tag drain_pipe \
                drain_new drain_new_column0 store tied config_bypass east_reserve \
                cycle_end_token cycle_lane cycle_credit cycle_stale

# Switches of an entry as "NAME VALUE" pairs, and the word it must report
model_fault_switches = $(subst =, ,$(wordlist 3,$(words $(fault_$(1))),$(fault_$(1))))
model_fault_word     = $(word 2,$(fault_$(1)))

# $(call model_fault_rules,NAME): copy of the model with its switches
# turned. The copy is made on every run so that a changed entry is never
# checked with an old verifier. The word is looked for without a pipe into
# grep -q, because under pipefail an early match can fail the pipe.
define model_fault_rules
$(MODEL_DIR)/fault_$(1).m: $(MODEL_SRC)/$(word 1,$(fault_$(1))).m FORCE | $(MODEL_DIR)
	cp $$< $$@
	set -- $(call model_fault_switches,$(1)); \
	while [ $$$$# -ge 2 ]; do \
	  sed -i "s/^\(  $$$$1 *: *\)[A-Za-z0-9]*;/\1$$$$2;/" $$@; \
	  grep -q "^  $$$$1 *: *$$$$2;" $$@ || { echo "model: no switch $$$$1 in $$<"; exit 1; }; \
	  shift 2; \
	done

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
