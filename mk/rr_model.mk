# RELEASE 1.9 PIPELINE MODEL
# The pipeline model of the patched copy, with the read rule (eco/1.9/read_rule_model.patch), at both lane
# counts, and its faulty variants, each of which must end in its counterexample. Each variant is
# name:lanes:values:the constant set true (none for a good variant).
RR_MODEL_SOURCE := $(RR_SOURCE)/model/murphi/pipeline.m
# The checkers are built and judged by the rules of mk/model.mk, in its folder.
RR_MODEL_BUILD := $(MODEL_BUILD)
RR_MODEL_GOOD := rr_pipeline_l8:8:2:none rr_pipeline_l4:4:4:none
RR_MODEL_FAULTS := rr_read_ignores_hits_l8:8:2:BUG_READ_IGNORES_HITS rr_read_ignores_hits_l4:4:4:BUG_READ_IGNORES_HITS \
  rr_tag_before_hits_l8:8:2:BUG_TAG_BEFORE_HITS rr_tag_before_hits_l4:4:4:BUG_TAG_BEFORE_HITS \
  rr_hit_untouched_l8:8:2:BUG_HIT_UNTOUCHED rr_hit_untouched_l4:4:4:BUG_HIT_UNTOUCHED \
  rr_read_untouched_l8:8:2:BUG_READ_UNTOUCHED rr_sweep_reads_cleared_l8:8:2:BUG_SWEEP_READS_CLEARED
rr_read_ignores_hits_l8_EXPECT := SRAM read whose data is not used
rr_read_ignores_hits_l4_EXPECT := SRAM read whose data is not used
rr_tag_before_hits_l8_EXPECT := U result differs from the sequential reference
rr_tag_before_hits_l4_EXPECT := U result differs from the sequential reference
rr_hit_untouched_l8_EXPECT := read of undefined value in
rr_hit_untouched_l4_EXPECT := read of undefined value in
rr_read_untouched_l8_EXPECT := SRAM read whose data is not used
rr_sweep_reads_cleared_l8_EXPECT := sweep read whose data is not used

rr_model_name = $(word 1,$(subst :, ,$(1)))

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

.SECONDARY: $(foreach v,$(RR_MODEL_GOOD) $(RR_MODEL_FAULTS),$(addprefix $(RR_MODEL_BUILD)/$(call rr_model_name,$(v)),.c .checker .log))
