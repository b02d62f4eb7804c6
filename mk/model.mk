# MURPHI MODELS
# Each run is one model with some of its constants changed. A run of the
# decided rules must end with no error, and a draft run must end with the
# error it is named for.

MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 900
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456 --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# RUNS OF THE DECIDED RULES
messages_main_MODEL := messages
messages_main_SET :=
messages_recovery_MODEL := messages
messages_recovery_SET := RETRY_LIMITED=false FATAL_NAKS=0 DUPLICATES=0 CHECK_PROGRESS=true

pipeline_context_MODEL := pipeline
pipeline_context_SET := REQUESTS=3 REPLAY_DETAIL=false NAK_EVENTS=false TIMEOUT_EVENTS=false READ_ONE_PSN=false
pipeline_ack_MODEL := pipeline
pipeline_ack_SET := REQUESTS=2 REPLAY_DETAIL=false
pipeline_replay_MODEL := pipeline
pipeline_replay_SET := REQUESTS=3 SEND_PIPE_DETAIL=false MAX_READ_PSNS=1 TIMEOUT_EVENTS=false FATAL_EVENTS=false READ_LIMIT=2
pipeline_progress_MODEL := pipeline
pipeline_progress_SET := REQUESTS=2 SEND_PIPE_DETAIL=false MAX_READ_PSNS=1 TIMEOUT_EVENTS=false FATAL_EVENTS=false CHECK_PROGRESS=true

MODEL_RUNS := messages_main messages_recovery pipeline_context pipeline_ack pipeline_replay pipeline_progress

# EARLIER DRAFTS
draft_no_ack_fence_MODEL := messages
draft_no_ack_fence_SET := READ_FENCE_ACK=false
draft_no_ack_fence_EXPECT := freed a READ with responses outstanding
draft_no_nak_fence_MODEL := messages
draft_no_nak_fence_SET := READ_FENCE_NAK=false
draft_no_nak_fence_EXPECT := freed a READ with responses outstanding
draft_skip_by_first_psn_MODEL := messages
draft_skip_by_first_psn_SET := $(messages_recovery_SET) SKIP_BY_LAST_PSN=false
draft_skip_by_first_psn_EXPECT := liveness property "quiescent state reachable" violated
draft_no_response_psn_check_MODEL := messages
draft_no_response_psn_check_SET := RESPONSE_PSN_CHECK=false
draft_no_response_psn_check_EXPECT := response opcode does not fit its PSN
draft_duplicate_accepted_MODEL := messages
draft_duplicate_accepted_SET := DROP_DUPLICATE_RESPONSE=false
draft_duplicate_accepted_EXPECT := more CplDs than the read asked for
draft_error_keeps_reads_MODEL := messages
draft_error_keeps_reads_SET := ERROR_COMPLETES_READS=false
draft_error_keeps_reads_EXPECT := deadlock
draft_psn_plus_one_MODEL := messages
draft_psn_plus_one_SET := PSN_ADVANCE_BY_COUNT=false
draft_psn_plus_one_EXPECT := READ response beyond the last sent PSN
draft_ack_backwards_MODEL := messages
draft_ack_backwards_SET := ACK_MONOTONIC=false
draft_ack_backwards_EXPECT := READ response with no READ outstanding

draft_one_send_forward_MODEL := pipeline
draft_one_send_forward_SET := $(pipeline_context_SET) SEND_FORWARD_BOTH=false
draft_one_send_forward_EXPECT := send pipe forward differs from the sequential model
draft_one_ack_forward_MODEL := pipeline
draft_one_ack_forward_SET := $(pipeline_ack_SET) ACK_FORWARD_BOTH=false
draft_one_ack_forward_EXPECT := ack pipe forward differs from the sequential model
draft_forward_by_cycles_MODEL := pipeline
draft_forward_by_cycles_SET := $(pipeline_context_SET) FORWARD_BY_WRITES=false FATAL_EVENTS=false
draft_forward_by_cycles_EXPECT := send pipe forward differs from the sequential model
draft_allocation_blind_MODEL := pipeline
draft_allocation_blind_SET := $(pipeline_context_SET) ALLOCATION_SEES_ERROR=false
draft_allocation_blind_EXPECT := no live READ on a QP in the error state
draft_sweep_blind_MODEL := pipeline
draft_sweep_blind_SET := $(pipeline_context_SET) SWEEP_SEES_RESPONSE=false
draft_sweep_blind_EXPECT := every READ completed once

MODEL_DRAFTS := draft_no_ack_fence draft_no_nak_fence draft_skip_by_first_psn \
	draft_no_response_psn_check draft_duplicate_accepted draft_error_keeps_reads \
	draft_psn_plus_one draft_ack_backwards draft_one_send_forward draft_one_ack_forward \
	draft_forward_by_cycles draft_allocation_blind draft_sweep_blind

# BUILD RULES
model_name = $(word 1,$(subst =, ,$1))
model_value = $(word 2,$(subst =, ,$1))
model_edits = -e '' $(foreach s,$($1_SET),-e 's/^  $(call model_name,$s): [^;]*;/  $(call model_name,$s): $(call model_value,$s);/')
model_deadlock = $(if $(filter messages,$($1_MODEL)),stuck,stuttering)

define model_verifier
$(MODEL_BUILD)/$1.m: $(MODEL_SOURCE)/$($1_MODEL).m mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $(call model_edits,$1) $$< > $$@
	@for setting in $($1_SET); do \
	  grep -q "^  $$$${setting%%=*}: $$$${setting#*=};" $$@ || { echo "$1: no constant $$$${setting%%=*}"; exit 1; }; \
	done

$(MODEL_BUILD)/$1: $(MODEL_BUILD)/$1.m
	rumur $(RUMUR_FLAGS) --deadlock-detection $(call model_deadlock,$1) --output $$@.c $$<
	cc $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

define model_run
$(MODEL_BUILD)/$1.pass: $(MODEL_BUILD)/$1
	@echo "model $1"
	@timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$1.log 2>&1 \
	  && grep -q "No error found" $(MODEL_BUILD)/$1.log \
	  || { grep -v "^	 thread\|further liveness" $(MODEL_BUILD)/$1.log | tail -60; echo "model $1 failed"; exit 1; }
	@grep "states, .* rules fired" $(MODEL_BUILD)/$1.log
	@touch $$@
endef

define model_draft
$(MODEL_BUILD)/$1.pass: $(MODEL_BUILD)/$1
	@echo "model $1"
	@if timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$1.log 2>&1; then \
	  echo "draft $1 passed, so the checks miss it"; exit 1; fi
	@grep -qF '$($1_EXPECT)' $(MODEL_BUILD)/$1.log \
	  || { echo 'draft $1 failed without: $($1_EXPECT)'; exit 1; }
	@echo '  rejected: $($1_EXPECT)'
	@touch $$@
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_DRAFTS),$(eval $(call model_verifier,$(run))))
$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
$(foreach run,$(MODEL_DRAFTS),$(eval $(call model_draft,$(run))))

.PHONY: model model-drafts
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)

model-drafts: $(foreach run,$(MODEL_DRAFTS),$(MODEL_BUILD)/$(run).pass)
