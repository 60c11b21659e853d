MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS = -std=c11 -O2 -mcx16
MODEL_RUMUR = rumur --quiet --threads $(MODEL_THREADS)
MODELS = messages pipeline
MUTANTS = messages_m1 messages_m2 messages_m3 pipeline_m1 pipeline_m2 pipeline_m3 pipeline_m4

# The message model proves its liveness property and counts only a state with no rule as a
# deadlock. The cycle model always has its clock rule, so a deadlock there is a state that
# every input leaves unchanged.
DEADLOCK_messages = stuck
DEADLOCK_pipeline = stuttering
model_name = $(firstword $(subst _m, ,$(1)))

.PHONY: model model-mutants
.SECONDARY:

# A verifier that errors, crashes or times out fails the target.
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# Every mutant must be caught, so here an error trace is the pass.
model-mutants: $(MUTANTS:%=$(MODEL_BUILD)/%.caught)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --deadlock-detection $(DEADLOCK_$(call model_name,$*)) --output $@ $<

# mutant N of a model is the model with MUTATION set to N
.SECONDEXPANSION:
$(MODEL_BUILD)/%.m: $(MODEL_DIR)/$$(call model_name,$$*).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  MUTATION: 0;/  MUTATION: $(lastword $(subst _m, ,$*));/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --deadlock-detection $(DEADLOCK_$(call model_name,$*)) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	grep -v 'states explored' $@.tmp | tail -n 4
	mv $@.tmp $@

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'error trace for' $(MODEL_BUILD)/$*.log
	grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@
