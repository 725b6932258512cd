# RELEASE 1.3 SPARE CELLS
# Spare clusters go into release 1.2's final database of each outline (flow/spare_cells.tcl, with the mix
# and grid of flow/spare_plan.tcl). rtl/, flow/ and eco/ still build releases 1.1 and 1.2.
SPARE_BUILD := build/$(TOP)_spare
REVB_SPARE_BUILD := build/$(TOP)_revb_spare
SPARE_CHAINS := $(SPARE_BUILD)/final/scan_chains.txt
SPARE_SIGNOFF_DIR := build/signoff/spare
REVB_SPARE_SIGNOFF_DIR := build/signoff/revb_spare

SPARE_VARIABLES = BUILD=$(SPARE_BUILD) LAYOUT_DIR=$(SPARE_BUILD) LAYOUT_SPARE_START=$(ECO_BUILD) \
  RTL_FILES='$(ECO_RTL_FILES)' REPORT_NETLIST=$(ECO_SYNTH_NETLIST)
# Revision B's scan shift reads the base's chain file, as in release 1.2.
REVB_SPARE_VARIABLES = BUILD=$(REVB_SPARE_BUILD) LAYOUT_DIR=$(REVB_SPARE_BUILD) LAYOUT_SPARE_START=$(REVB_ECO_BUILD) \
  LAYOUT_REVISION=revb RTL_FILES='$(ECO_RTL_FILES)' REPORT_NETLIST=$(ECO_SYNTH_NETLIST) REPORT_REVISION=revb \
  REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(SPARE_CHAINS)

.PHONY: spare-layout revb-spare-layout spare-layout-all spare-view spare-pictures signoff-spare

# Each spare build makes the final database, the GDS, the hand-off views with the spare list, and pictures.
SPARE_RESULTS := layout-final gds views spare-view spare-pictures

spare-layout: eco-layout
	$(MAKE) --no-print-directory $(SPARE_VARIABLES) $(SPARE_RESULTS)

revb-spare-layout: revb-eco-layout spare-layout
	$(MAKE) --no-print-directory $(REVB_SPARE_VARIABLES) $(SPARE_RESULTS)

spare-layout-all: eco-synth spare-layout revb-spare-layout

spare-view: $(BUILD)/views/rop_spares.txt

$(BUILD)/views/rop_spares.txt: $(BUILD)/spare/spare_list.txt
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/spare/spare_list.txt: $(FINAL_DEF)

# The routed layout, and the placed one without wiring, with the spare clusters highlighted.
spare-pictures: $(BUILD)/pictures/routed.png $(BUILD)/pictures/spares.png

$(BUILD)/pictures/spares.png: $(FINAL_DEF) $(BUILD)/spare/change_list.txt flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) ROP_PICTURE_DEF=$(FINAL_DEF) ROP_PICTURE_KIND=spares \
	  ROP_PICTURE_CHANGES=$(BUILD)/spare/change_list.txt ROP_PICTURE=$@ \
	  openroad -gui flow/picture.tcl > $(@D)/spares.log 2>&1 || { tail -n 20 $(@D)/spares.log; exit 1; }
	test -s $@

$(BUILD)/spare/change_list.txt: $(FINAL_DEF)

# SIGN-OFF OF THE SPARE LAYOUTS
signoff-spare: spare-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop_spare.toml --out $(SPARE_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_spare.toml --out $(REVB_SPARE_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# SPARE STAGE FAULTS
# Each planted start, plan or limit must stop the spare stage with its own message, matched as an extended
# regular expression on the stage's log. A case script writes the start from the base 1.2 build's final
# database; a plan case replaces the spare plan. The ECO's planted starts serve for the timing stops. A
# planted limit reaches the stage through its ROP_FAULT_MAX_* variable alone.
SPARE_FAULT_BUILD := build/spare_fault
SPARE_STAGE_FAULTS := spare-moved-fault spare-floating-fault spare-setup-fault spare-hold-fault spare-slew-fault \
  spare-capacitance-fault spare-fanout-fault

# A cell half a site off its place and left unlocked
spare-moved-fault: SPARE_FAULT_CASE = spare_start_fault.tcl
spare-moved-fault: SPARE_FAULT_MESSAGE = spare: 1 cells of the start changed: .* moved or resized

# The AOI21's B input left out of the plan's tie list
spare-floating-fault: SPARE_FAULT_PLAN = tests/cases/spare_plan_floating.tcl
spare-floating-fault: SPARE_FAULT_MESSAGE = spare: 42 spare inputs are not tied in their cluster: \{spare_00_aoi21_0/B open\}

# The design's worst setup path in RVT
spare-setup-fault: SPARE_FAULT_CASE = eco_path_fault.tcl
spare-setup-fault: SPARE_FAULT_MESSAGE = spare: the layout with spares misses the design.s worst setup slack \(-[0-9.]+ ps\)$$

# Eight hold buffers ahead of the clock pin of the lane 0 coverage register
spare-hold-fault: SPARE_FAULT_CASE = eco_chain_fault.tcl
spare-hold-fault: SPARE_FAULT_SETTINGS = ROP_FAULT_PIN=CLK
spare-hold-fault: SPARE_FAULT_MESSAGE = spare: the layout with spares misses .*the design.s worst hold slack \(-[0-9.]+ ps\)

# The stage times its result with the start's parasitics on every net whose pins it left alone, and its
# tie nets carry constants, which the electrical checks pass by, so no limit alone can fire on the real
# plan. The planted plan puts each spare flop's QN on its cluster's high tie net, which gives 42 live nets
# of 12 loads and 12.3 to 13.4 fF, and the outputs of the gates on them 6 to 22 ps of slew. Each planted
# limit lies below the most loaded net of the start and below these 42 nets or pins, so that the count
# after exceeds the count before by 42.
spare-slew-fault: SPARE_FAULT_PLAN = tests/cases/spare_plan_driven_tie.tcl
spare-slew-fault: SPARE_FAULT_LIMITS = ROP_FAULT_MAX_SLEW=15
spare-slew-fault: SPARE_FAULT_MESSAGE = spare: the layout with spares misses max slew \([0-9]+ violations, [0-9]+ before\)$$

spare-capacitance-fault: SPARE_FAULT_PLAN = tests/cases/spare_plan_driven_tie.tcl
spare-capacitance-fault: SPARE_FAULT_LIMITS = ROP_FAULT_MAX_CAPACITANCE=11
spare-capacitance-fault: SPARE_FAULT_MESSAGE = spare: the layout with spares misses max capacitance \([0-9]+ violations, [0-9]+ before\)$$

spare-fanout-fault: SPARE_FAULT_PLAN = tests/cases/spare_plan_driven_tie.tcl
spare-fanout-fault: SPARE_FAULT_LIMITS = ROP_FAULT_MAX_FANOUT=10
spare-fanout-fault: SPARE_FAULT_MESSAGE = spare: the layout with spares misses max fanout \([0-9]+ violations, [0-9]+ before\)$$

.PHONY: $(SPARE_STAGE_FAULTS) spare-stage-faults
spare-stage-faults: $(SPARE_STAGE_FAULTS)

$(SPARE_STAGE_FAULTS): eco-layout
	rm -rf $(SPARE_FAULT_BUILD)/$@
	mkdir -p $(SPARE_FAULT_BUILD)/$@/logs
	$(if $(SPARE_FAULT_CASE),ROP_FAULT_START=$(ECO_BUILD) ROP_FAULT_OUT=$(SPARE_FAULT_BUILD)/$@/start \
	  NUM_THREADS=$(NUM_THREADS) $(SPARE_FAULT_SETTINGS) $(LAYOUT_TOOL) -exit tests/cases/$(SPARE_FAULT_CASE) \
	  > $(SPARE_FAULT_BUILD)/$@/logs/fault.log 2>&1 || { tail -n 20 $(SPARE_FAULT_BUILD)/$@/logs/fault.log; exit 1; })
	@if $(SPARE_FAULT_LIMITS) $(MAKE) --no-print-directory BUILD=$(SPARE_FAULT_BUILD)/$@/spare LAYOUT_DIR=$(SPARE_FAULT_BUILD)/$@/spare \
	  LAYOUT_SPARE_START=$(if $(SPARE_FAULT_CASE),$(SPARE_FAULT_BUILD)/$@/start,$(ECO_BUILD)) \
	  $(if $(SPARE_FAULT_PLAN),LAYOUT_SPARE_PLAN=$(SPARE_FAULT_PLAN)) layout-final > $(SPARE_FAULT_BUILD)/$@/logs/spare.log 2>&1; then \
	  echo "$@: the spare stage passed a faulty input"; exit 1; fi
	@grep -E '$(SPARE_FAULT_MESSAGE)' $(SPARE_FAULT_BUILD)/$@/spare/logs/spare_cells.log > $(SPARE_FAULT_BUILD)/$@/logs/message.txt \
	  || { echo "$@: not reported: $(SPARE_FAULT_MESSAGE)"; exit 1; }
	@echo "$@: reported: $$(head -n 1 $(SPARE_FAULT_BUILD)/$@/logs/message.txt | cut -c 1-160)"

# OWN CHECKS ON THE SPARE LAYOUTS
# Scan shift, the four-state reset and the layout reports of each outline; revision B's chains, clocks and
# pins against the base; each outline's pins against release 1.2; the spare check and the planted faults.
SPARE_OWN_CHECKS := spare-scan-shift spare-reset-x spare-reports revb-spare-scan-shift revb-spare-reset-x \
  revb-spare-reports spare-chain-compare spare-clock-compare spare-pin-compare spare-pins-unchanged spare-check \
  spare-check-fault $(SPARE_STAGE_FAULTS)

.PHONY: $(SPARE_OWN_CHECKS) spare-own-checks

spare-scan-shift spare-reset-x spare-reports: spare-%:
	$(MAKE) --no-print-directory $(SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

revb-spare-scan-shift revb-spare-reset-x revb-spare-reports: revb-spare-%:
	$(MAKE) --no-print-directory $(REVB_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

SPARE_COMPARE_DIR := $(REVB_SPARE_BUILD)/reports

spare-chain-compare:
	@mkdir -p $(SPARE_COMPARE_DIR)
	python3 scripts/compare_chains.py $(SPARE_CHAINS) $(REVB_SPARE_BUILD)/final/scan_chains.txt | tee $(SPARE_COMPARE_DIR)/chains.txt

spare-clock-compare:
	@mkdir -p $(SPARE_COMPARE_DIR)
	python3 scripts/compare_clocks.py $(SPARE_BUILD)/reports/clock.txt $(SPARE_COMPARE_DIR)/clock.txt \
	  | tee $(SPARE_COMPARE_DIR)/clock_compare.txt

spare-pin-compare:
	$(MAKE) --no-print-directory pin-compare PIN_REPORT_DIR=$(SPARE_COMPARE_DIR) \
	  PIN_BASE_DEF=$(SPARE_BUILD)/final/rop.def PIN_REVB_DEF=$(REVB_SPARE_BUILD)/final/rop.def \
	  PIN_BASE_LEF=$(SPARE_BUILD)/views/rop.lef PIN_REVB_LEF=$(REVB_SPARE_BUILD)/views/rop.lef \
	  PIN_BASE_PINS=$(SPARE_BUILD)/views/rop_pins.txt PIN_REVB_PINS=$(REVB_SPARE_BUILD)/views/rop_pins.txt

# Release 1.2 against 1.3 in each outline: every pin at the same place, in DEF, LEF and pin order file.
spare-pins-unchanged:
	@status=0; \
	for pair in $(ECO_BUILD):$(SPARE_BUILD) $(REVB_ECO_BUILD):$(REVB_SPARE_BUILD); do \
	  before=$${pair%%:*}; after=$${pair##*:}; mkdir -p $$after/reports; \
	  for view in final/rop.def views/rop.lef views/rop_pins.txt; do \
	    report=$$after/reports/pins_against_1_2_$$(basename $$view).txt; \
	    echo "$$before/$$view against $$after/$$view"; \
	    $(PIN_PYTHON) scripts/compare_pins.py $$before/$$view $$after/$$view > $$report 2>&1; \
	    result=$$?; tail -n 1 $$report; \
	    grep -qx 'PASS pin comparison: 0 differences' $$report && [ $$result -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

spare-own-checks:
	@status=0; \
	for check in $(SPARE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "spare-own-checks: $$check failed"; }; done; \
	exit $$status
