# MURPHI PROTOCOL MODELS

# this fragment must not take over the default goal of the including Makefile
model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2

# variant: source model, then constant overrides NAME=VALUE
MODEL_GOOD := stream_l8 stream_l4 pipeline_l8 pipeline_l4
stream_l8_MODEL := stream
stream_l8_SET := LANES=8
stream_l4_MODEL := stream
stream_l4_SET := LANES=4
pipeline_l8_MODEL := pipeline
pipeline_l8_SET := LANES=8
pipeline_l4_MODEL := pipeline
pipeline_l4_SET := LANES=4 VALUES=4

# faulty variants and the message that each one must report
MODEL_FAULTS := pipeline_l4_no_bank pipeline_l8_no_d2 pipeline_l4_no_d2 \
	stream_l4_short_ready stream_l8_no_drain stream_l8_short_queue stream_l8_clear_race \
	stream_l8_receiver_not_reset
pipeline_l4_no_bank_MODEL := pipeline
pipeline_l4_no_bank_SET := LANES=4 BUG_NO_BANK=true
pipeline_l4_no_bank_EXPECT := differs from the sequential reference
pipeline_l8_no_d2_MODEL := pipeline
pipeline_l8_no_d2_SET := LANES=8 BUG_NO_D2=true
pipeline_l8_no_d2_EXPECT := differs from the sequential reference
pipeline_l4_no_d2_MODEL := pipeline
pipeline_l4_no_d2_SET := LANES=4 BUG_NO_D2=true
pipeline_l4_no_d2_EXPECT := differs from the sequential reference
stream_l4_short_ready_MODEL := stream
stream_l4_short_ready_SET := LANES=4 BUG_SHORT_READY=true
stream_l4_short_ready_EXPECT := packet accepted into a busy slot
stream_l8_no_drain_MODEL := stream
stream_l8_no_drain_SET := BUG_NO_DRAIN=true
stream_l8_no_drain_EXPECT := packet left out of acceptance order
stream_l8_short_queue_MODEL := stream
stream_l8_short_queue_SET := QUEUE=3
stream_l8_short_queue_EXPECT := sweep stalled with e_pix_ready high
stream_l8_clear_race_MODEL := stream
stream_l8_clear_race_SET := READ_LATENCY=3 BUG_CLEAR_IGNORES_SWEEP=true
stream_l8_clear_race_EXPECT := resolved with another tile's clear color
stream_l8_receiver_not_reset_MODEL := stream
stream_l8_receiver_not_reset_SET := BUG_RECEIVER_KEEPS_STATE=true
stream_l8_receiver_not_reset_EXPECT := pixel pair out of address order

MODEL_VARIANTS := $(MODEL_GOOD) $(MODEL_FAULTS)

.PHONY: model model-faults

model: $(foreach v,$(MODEL_GOOD),$(MODEL_BUILD)/$(v).pass)

model-faults: $(foreach v,$(MODEL_FAULTS),$(MODEL_BUILD)/$(v).caught)

$(MODEL_BUILD):
	mkdir -p $@

# Each override must match one constant line, so a renamed constant fails here
# instead of silently checking the wrong variant.
define model_variant
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1)_MODEL).m mk/model.mk | $(MODEL_BUILD)
	sed $(foreach s,$($(1)_SET),-e 's/^\(  $(firstword $(subst =, ,$(s))) :\) [^;]*;/\1 $(lastword $(subst =, ,$(s)));/') $$< > $$@.tmp
	$(foreach s,$($(1)_SET),grep -q '^  $(firstword $(subst =, ,$(s))) : $(lastword $(subst =, ,$(s)));' $$@.tmp &&) mv $$@.tmp $$@
endef
$(foreach v,$(MODEL_VARIANTS),$(eval $(call model_variant,$(v))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	start=$$(date +%s); status=0; ./$< > $@.tmp 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.tmp; mv $@.tmp $@

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.log
	@if grep -q '^exit 0 ' $< && grep -q 'No error found' $<; then \
	  echo "$*: no error, $$(grep -o '[0-9]* states' $< | tail -1), $$(tail -1 $< | sed 's/.* after //')"; touch $@; \
	else \
	  echo "$*: FAILED, see $<"; grep -m 3 -i 'error\|failed\|deadlock' $<; exit 1; \
	fi

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.log
	@if ! grep -q '^exit 0 ' $< && grep -q 'error trace' $< && grep -q "$($*_EXPECT)" $<; then \
	  echo "$*: counterexample as expected, $$(grep -m 1 'Assertion failed\|read of undefined' $< | sed 's/.*: //')"; touch $@; \
	else \
	  echo "$*: expected a counterexample with '$($*_EXPECT)', see $<"; exit 1; \
	fi

.SECONDARY: $(foreach v,$(MODEL_VARIANTS),$(addprefix $(MODEL_BUILD)/$(v),.c .checker .log))

.DEFAULT_GOAL := $(model_saved_goal)
