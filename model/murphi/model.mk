# keep the including makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_TIMEOUT := 300
MODEL_CC := gcc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_RUMUR := rumur

.PHONY: model model-handshake model-accumulate model-mutants

model: model-handshake model-accumulate model-mutants

# verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/mutant/%.c: $(MODEL_BUILD)/mutant/%.m
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only if the verifier exits cleanly within the time limit and
# reports no error
model-handshake model-accumulate: model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $* failed"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log \
	  || { echo "model $* did not report a clean run"; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1

# mutants: each breaks one rule and must fail with the given message
# arguments: name, model, sed script, expected message
define model_mutant
MODEL_MUTANT_LOGS += $(MODEL_BUILD)/mutant/$(1).log

$(MODEL_BUILD)/mutant/$(1).m: $(MODEL_SOURCE)/$(2).m
	@mkdir -p $$(@D)
	sed -e '$(3)' $$< > $$@.edit
	! cmp -s $$< $$@.edit
	mv $$@.edit $$@

$(MODEL_BUILD)/mutant/$(1).log: $(MODEL_BUILD)/mutant/$(1).verifier
	@echo "mutant $(1)"
	@! timeout $(MODEL_TIMEOUT) $$< > $$@.run 2>&1
	@grep -q '$(4)' $$@.run \
	  || { tail -n 30 $$@.run; echo "mutant $(1) did not fail as expected"; exit 1; }
	@mv $$@.run $$@
endef

$(eval $(call model_mutant,ready-ignores-busy,handshake,s/READY_WAITS_FOR_BUSY: true/READY_WAITS_FOR_BUSY: false/,a command was accepted while the core holds one))
$(eval $(call model_mutant,ring-sync-reset,handshake,s/RING_SYNC_RESET: false/RING_SYNC_RESET: true/,the ring aborted a command that the core runs))
$(eval $(call model_mutant,held-set-reset,handshake,s/HELD_SET_RESET: false/HELD_SET_RESET: true/,the core took operands other than))
$(eval $(call model_mutant,no-seen-low,handshake,s/SEEN_LOW_RULE: true/SEEN_LOW_RULE: false/;s/CORE_RESET_EDGES: 7/CORE_RESET_EDGES: 4/,the core took a request that no accepted command raised))
$(eval $(call model_mutant,short-core-reset,handshake,s/CORE_RESET_EDGES: 7/CORE_RESET_EDGES: 3/,the ring aborted a command that the core runs))
$(eval $(call model_mutant,short-ring-reset,handshake,s/RING_RESET_EDGES: 6/RING_RESET_EDGES: 2/,a command was accepted while the core holds one))
$(eval $(call model_mutant,slow-core,handshake,s/CORE_LAG: 1;/CORE_LAG: 2;/,the acknowledge carries the returned words of another command))
$(eval $(call model_mutant,no-abort,handshake,s/ABORT_ON_CORE_RESET: true/ABORT_ON_CORE_RESET: false/;/cover "command aborted"/d,liveness property "the ring can accept a command" violated))
$(eval $(call model_mutant,no-forward,accumulate,s/FORWARD_RESULT: true/FORWARD_RESULT: false/,an accumulate adds to a stale sum))
$(eval $(call model_mutant,no-parity,accumulate,s/ACCUMULATE_PARITY: true/ACCUMULATE_PARITY: false/,an accumulate adds to a stale sum))
$(eval $(call model_mutant,no-parity-collision,accumulate,s/ACCUMULATE_PARITY: true/ACCUMULATE_PARITY: false/;s/& (input0 = 0 | ready(0))/\& input0 = 0/;s/& (!stream_input | mode = OPEN & stream < 2)/\& !stream_input/;/adds to a stale sum/d;/accumulator\[e\] = accepted\[e\]/d;/!dirty\[e\] & accepted/d;/counted twice/d,accumulator SRAM read and written at one edge))
$(eval $(call model_mutant,one-pointer,accumulate,s/TWO_POINTERS: true/TWO_POINTERS: false/,an accumulate head waits too long for its bank))
$(eval $(call model_mutant,short-drain,accumulate,s/DRAIN_EDGES: 16/DRAIN_EDGES: 8/,a stage holds a request when the command starts))
$(eval $(call model_mutant,tight-close-limit,accumulate,s/CLOSE_LIMIT: 10/CLOSE_LIMIT: 9/,the skid buffers do not empty after the lanes close))

model-mutants: $(MODEL_MUTANT_LOGS)
	@echo "$(words $(MODEL_MUTANT_LOGS)) mutants failed as expected"

.DEFAULT_GOAL := $(model_default_goal)
