# Murphi model checks of the ordering rules and the ordering pipeline

MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME ?= 300

# name = source model and constant overrides
MODEL_RUNS := order pipe pipe_one_bank pipe_one_bank_depth2
MODEL_FAULTS := order_no_guard pipe_no_guard pipe_no_hold pipe_no_bypass \
	pipe_no_compare pipe_one_bank_no_mask pipe_read3 \
	order_no_settle_bound pipe_no_settle_bound pipe_no_lower_bypass \
	pipe_no_highest_bypass pipe_no_resync_bypass pipe_no_settle_recheck \
	pipe_no_settled_ready

order_SOURCE := rab_order
pipe_SOURCE := rab_pipe
pipe_one_bank_SOURCE := rab_pipe
pipe_one_bank_SET := BANKS=1 WQ_DEPTH=1 WAIT_BOUND=8 SETTLING=0 RESYNC=0
pipe_one_bank_depth2_SOURCE := rab_pipe
pipe_one_bank_depth2_SET := BANKS=1 WAIT_BOUND=8 SETTLING=0 RESYNC=0
order_no_guard_SOURCE := rab_order
order_no_guard_SET := TIMER_HOLD=0 LATE_CHECK=0
pipe_no_guard_SOURCE := rab_pipe
pipe_no_guard_SET := TIMER_HOLD=0 LATE_CHECK=0
pipe_no_hold_SOURCE := rab_pipe
pipe_no_hold_SET := TIMER_HOLD=0
pipe_no_bypass_SOURCE := rab_pipe
pipe_no_bypass_SET := SYNC_BYPASS=0
pipe_no_compare_SOURCE := rab_pipe
pipe_no_compare_SET := STAGE2_COMPARE=0
pipe_one_bank_no_mask_SOURCE := rab_pipe
pipe_one_bank_no_mask_SET := BANKS=1 BANK_MASK=0 SETTLING=0 RESYNC=0
pipe_read3_SOURCE := rab_pipe
pipe_read3_SET := READ_DELAY=3

# Settling and resynchronization guards. A fault named with an _ERROR pattern
# must stop on a matching property.
order_no_settle_bound_SOURCE := rab_order
order_no_settle_bound_SET := SETTLE_BOUND=0
order_no_settle_bound_ERROR := valid slot|head slot
pipe_no_settle_bound_SOURCE := rab_pipe
pipe_no_settle_bound_SET := SETTLE_BOUND=0
pipe_no_settle_bound_ERROR := valid slot|head slot
pipe_no_lower_bypass_SOURCE := rab_pipe
pipe_no_lower_bypass_SET := LOWER_BYPASS=0
pipe_no_highest_bypass_SOURCE := rab_pipe
pipe_no_highest_bypass_SET := HIGHEST_BYPASS=0
pipe_no_resync_bypass_SOURCE := rab_pipe
pipe_no_resync_bypass_SET := RESYNC_BYPASS=0
pipe_no_settle_recheck_SOURCE := rab_pipe
pipe_no_settle_recheck_SET := SETTLE_RECHECK=0
pipe_no_settled_ready_SOURCE := rab_pipe
pipe_no_settled_ready_SET := SETTLED_READY=0

model_set = $(foreach item,$($(1)_SET),-e 's/^\(\s*$(word 1,$(subst =, ,$(item)))\s*:\s*\)[0-9]*;/\1$(word 2,$(subst =, ,$(item)));/')

.PHONY: model-check model-faults

model-check: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_DIR)/%.caught)

.SECONDARY:
.SECONDEXPANSION:

$(MODEL_DIR)/%.m: model/$$($$*_SOURCE).m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e '' $(call model_set,$*) $< > $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	cc -std=c11 -O2 -mcx16 -pthread -o $@ $@.c

# A run passes only on the verifier's own closing line. A time-out, a crash
# or a missing verifier fails the run.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIME) $< > $(MODEL_DIR)/$*.log 2>&1 || (tail -40 $(MODEL_DIR)/$*.log; false)
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E '^\s+[0-9]+ states' $(MODEL_DIR)/$*.log | tee $@

# A fault run must end with an error trace, never with a pass or a time-out.
$(MODEL_DIR)/%.caught: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIME) $< > $(MODEL_DIR)/$*.log 2>&1; test $$? -eq 1
	grep -m1 'failed' $(MODEL_DIR)/$*.log > $@.line
	grep -E '$(or $($*_ERROR),.)' $@.line
	mv $@.line $@
