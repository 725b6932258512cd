# KIT VIEWS
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM

# LVT comes first, as it gives the flops and the clock tree. All are slow corner views, and the macro's
# typical view comes last.
SYNTH_VTS := LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(KIT_LIBS)/fakeregfile_128x64.lib
SYNTH_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT)/lef/fakeregfile_128x64.lef
SYNTH_RC := $(KIT)/setRC.tcl

# SYNTHESIS
SLVT_LIMIT := 0.32

SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SDC_SOURCES) $(SDC_HELPER) \
  $(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS) $(SYNTH_RC)
SYNTH_SETTINGS = top=$(TOP) rtl=$(RTL_FILES) include=$(RTL_INCLUDES) define=$(RTL_DEFINES) sdc=$(FUNC_SDC) \
  libraries=$(CELL_LIBS) $(MACRO_LIBS) slvt_limit=$(SLVT_LIMIT)

$(STAMPS)/synth.inputs: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),gatesyn --version)

$(SYNTH_DIR)/synth.log: $(STAMPS)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl > $@"
	@TOP='$(TOP)' SYNTH_DIR='$(SYNTH_DIR)' THREADS='$(THREADS)' \
	  NETLIST='$(SYNTH_NETLIST).next' MODULE_TABLE='$(MODULE_TABLE).next' \
	  RTL_FILES='$(RTL_FILES)' RTL_INCLUDES='$(RTL_INCLUDES)' RTL_DEFINES='$(RTL_DEFINES)' \
	  SYNTH_SDC='$(FUNC_SDC)' SDC_HELPER_DIR='$(dir $(SDC_HELPER))' \
	  CELL_LIBS='$(strip $(CELL_LIBS))' MACRO_LIBS='$(MACRO_LIBS)' LEFS='$(SYNTH_LEFS)' RC_FILE='$(SYNTH_RC)' \
	  SLVT_LIMIT='$(SLVT_LIMIT)' \
	  gatesyn tools/synth.tcl > $@.next 2>&1 || { tail -n 30 $@.next >&2; exit 1; }
	$(call replace_if_changed,$(SYNTH_NETLIST).next,$(SYNTH_NETLIST))
	$(call replace_if_changed,$(MODULE_TABLE).next,$(MODULE_TABLE))
	mv -f $@.next $@
	@grep -E 'FLOW-04[012]|PROOF-001' $@ || true
	@cat $(SYNTH_DIR)/vt_mix.txt

# A result that is unchanged keeps its date, so its own rule runs after each synthesis and does nothing.
$(SYNTH_NETLIST) $(MODULE_TABLE): $(SYNTH_DIR)/synth.log
	@test -f $@ || { rm -f $<; $(MAKE) --no-print-directory $@; }

# EQUIVALENCE
# The scan outputs are taken off the reference and off a copy of the netlist, and scan_en is held at 0.
SCAN_OUTPUTS := scan_out
without_output = -e '/^module /,/\);/ s/\<$(1)\>,? ?//' -e 's/^( *)output( \[[0-9]+:[0-9]+\])? $(1);/\1wire\2 $(1);/'
EQCHECK_BUDGET_S := 1800

# $(call eqcheck_job,GOLDEN X,NAME OF REPORT AND LOG)
eqcheck_job = sed -e 's|@TOP@|$(TOP)|g' -e 's|@GOLDEN_X@|$(1)|' -e 's|@NAME@|$(2)|g' \
  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
  -e 's|@LIBERTY@|$(subst $() ,$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))|' tools/eqcheck.yaml

EQCHECK_INPUTS = tools/eqcheck.yaml $(RTL_FILES) $(EQUIV_NETLIST) \
  $(call files_below,$(SYNTH_DIR)/stages) $(CELL_LIBS) $(MACRO_LIBS)
EQCHECK_SETTINGS = top=$(TOP) rtl=$(RTL_FILES) include=$(RTL_INCLUDES) define=$(RTL_DEFINES) \
  netlist=$(EQUIV_NETLIST) scan_outputs=$(SCAN_OUTPUTS) budget=$(EQCHECK_BUDGET_S)

$(STAMPS)/eqcheck.inputs: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(EQCHECK_INPUTS),$(EQCHECK_SETTINGS),gatesyn --version; eqcheck --version)

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with
# its inputs in in/. The netlist must first agree whatever value an x of the reference takes. Only if that
# fails and the RTL leaves values open (x, z, undriven nets, full_case, parallel_case) is the check run
# again with those values as don't cares, which proves less.
$(EQUIV_DIR)/passed.txt: $(STAMPS)/eqcheck.inputs
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	  $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log >&2; exit 1; }
	sed -E $(foreach port,$(SCAN_OUTPUTS),$(call without_output,$(port))) \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call eqcheck_job,free,eqcheck) > $(EQUIV_DIR)/job.yaml
	$(call eqcheck_job,dont_care,eqcheck_open_values) > $(EQUIV_DIR)/job_open_values.yaml
	cd $$(realpath $(EQUIV_DIR)); \
	if eqcheck --config job.yaml > eqcheck.out 2>&1; then \
	  result=eqcheck.out; \
	elif grep -qE '^(x|z|undriven|full_case|parallel_case) ' in/findings.txt; then \
	  grep -E 'Verdict' eqcheck.out >&2 || true; \
	  echo "eqcheck: again with the open values of the RTL as don't cares (in/findings.txt)" >&2; \
	  eqcheck --config job_open_values.yaml > eqcheck_open_values.out 2>&1 \
	    || { grep -E 'Verdict|diagnosis' eqcheck_open_values.out >&2 || tail -n 20 eqcheck_open_values.out >&2; exit 1; }; \
	  result=eqcheck_open_values.out; \
	else \
	  grep -E 'Verdict|diagnosis' eqcheck.out >&2 || tail -n 20 eqcheck.out >&2; \
	  exit 1; \
	fi; \
	grep -E 'Verdict' $$result > passed.txt
	cat $@
