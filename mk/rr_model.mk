# RELEASE 1.9 PIPELINE MODEL
# The pipeline model of the patched copy, with the read rule (eco/1.9/read_rule_model.patch), at both lane
# counts, and its faulty variants, each of which must end in its counterexample. Each variant is
# name:lanes:values:the constant set true (none for a good variant).
RR_MODEL_SOURCE := $(RR_SOURCE)/model/murphi/pipeline.m
RR_MODEL_BUILD := build/rr/model
RR_MODEL_GOOD := rr_pipeline_l8:8:2:none rr_pipeline_l4:4:4:none
RR_MODEL_FAULTS := rr_read_ignores_hits_l8:8:2:BUG_READ_IGNORES_HITS rr_read_ignores_hits_l4:4:4:BUG_READ_IGNORES_HITS \
  rr_tag_before_hits_l8:8:2:BUG_TAG_BEFORE_HITS rr_tag_before_hits_l4:4:4:BUG_TAG_BEFORE_HITS \
  rr_hit_untouched_l8:8:2:BUG_HIT_UNTOUCHED rr_hit_untouched_l4:4:4:BUG_HIT_UNTOUCHED \
  rr_read_untouched_l8:8:2:BUG_READ_UNTOUCHED rr_sweep_reads_cleared_l8:8:2:BUG_SWEEP_READS_CLEARED
rr_read_ignores_hits_EXPECT := SRAM read whose data is not used
rr_tag_before_hits_EXPECT := U result differs from the sequential reference
rr_hit_untouched_EXPECT := read of undefined value in
rr_read_untouched_EXPECT := SRAM read whose data is not used
rr_sweep_reads_cleared_EXPECT := sweep read whose data is not used

rr_model_name = $(word 1,$(subst :, ,$(1)))
rr_model_expect = $($(patsubst %_l8,%,$(patsubst %_l4,%,$(1)))_EXPECT)

.PHONY: rr-model rr-model-faults

rr-model: $(foreach v,$(RR_MODEL_GOOD),$(RR_MODEL_BUILD)/$(call rr_model_name,$(v)).pass)

rr-model-faults: $(foreach v,$(RR_MODEL_FAULTS),$(RR_MODEL_BUILD)/$(call rr_model_name,$(v)).caught)

# Each override must match one constant line of the patched model, or the variant stops.
define rr_model_variant
$(RR_MODEL_BUILD)/$(call rr_model_name,$(1)).m: $(RR_SOURCE_DONE) mk/rr_model.mk
	mkdir -p $(RR_MODEL_BUILD)
	sed -e 's/^  LANES : [^;]*;/  LANES : $(word 2,$(subst :, ,$(1)));/' \
	  -e 's/^  VALUES : [^;]*;/  VALUES : $(word 3,$(subst :, ,$(1)));/' \
	  $(if $(filter none,$(word 4,$(subst :, ,$(1)))),,-e 's/^  $(word 4,$(subst :, ,$(1))) : false;/  $(word 4,$(subst :, ,$(1))) : true;/') \
	  $(RR_MODEL_SOURCE) > $$@.tmp
	grep -q '^  LANES : $(word 2,$(subst :, ,$(1)));' $$@.tmp
	grep -q '^  VALUES : $(word 3,$(subst :, ,$(1)));' $$@.tmp
	$(if $(filter none,$(word 4,$(subst :, ,$(1)))),,grep -q '^  $(word 4,$(subst :, ,$(1))) : true;' $$@.tmp)
	mv $$@.tmp $$@
endef
$(foreach v,$(RR_MODEL_GOOD) $(RR_MODEL_FAULTS),$(eval $(call rr_model_variant,$(v))))

$(RR_MODEL_BUILD)/%.c: $(RR_MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(RR_MODEL_BUILD)/%.checker: $(RR_MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(RR_MODEL_BUILD)/%.log: $(RR_MODEL_BUILD)/%.checker
	start=$$(date +%s); status=0; ./$< > $@.tmp 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.tmp; mv $@.tmp $@

$(RR_MODEL_BUILD)/%.pass: $(RR_MODEL_BUILD)/%.log
	@if grep -q '^exit 0 ' $< && grep -q 'No error found' $<; then \
	  echo "$*: no error, $$(grep -o '[0-9]* states' $< | tail -1), $$(tail -1 $< | sed 's/.* after //')"; touch $@; \
	else \
	  echo "$*: FAILED, see $<"; grep -m 3 -i 'error\|failed\|deadlock' $<; exit 1; \
	fi

$(RR_MODEL_BUILD)/%.caught: $(RR_MODEL_BUILD)/%.log
	@if ! grep -q '^exit 0 ' $< && grep -q 'error trace' $< && grep -qF "$(call rr_model_expect,$*)" $<; then \
	  echo "$*: counterexample as expected, $$(grep -m 1 'Assertion failed\|read of undefined' $< | sed 's/^[[:space:]]*//')"; touch $@; \
	else \
	  echo "$*: expected a counterexample with '$(call rr_model_expect,$*)', see $<"; exit 1; \
	fi

.SECONDARY: $(foreach v,$(RR_MODEL_GOOD) $(RR_MODEL_FAULTS),$(addprefix $(RR_MODEL_BUILD)/$(call rr_model_name,$(v)),.c .checker .log))
