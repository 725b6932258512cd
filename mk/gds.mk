# GDS MERGE
# KLayout streams the final DEF with the kit's cell layouts. The register-file macros have no layout and
# stay black boxes. The technology file is made for the run with absolute LEF paths, since the platform's
# own counts them from the DEF's folder. The merge stops on any warning but the two that every ASAP7 merge
# gives (the platform's finer database unit, and the macros left without a layout).
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach flavor,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: gds
gds: $(FINAL_GDS)

$(FINAL_DIR)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(abspath $(@D))

$(FINAL_GDS): $(FINAL_DEF) $(FINAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_128x64' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(FINAL_DEF) -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(FINAL_DIR)/next.gds \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	@if grep -i "warning\|error" $(FINAL_DIR)/gds.log | grep -v -F -f tests/fixtures/gds_expected_warnings.txt; then \
	  echo "gds: the merge reported the lines above"; rm -f $(FINAL_DIR)/next.gds; exit 1; fi
	mv -f $(FINAL_DIR)/next.gds $@
