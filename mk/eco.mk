# RELEASE 1.2 ECO
# The sample disable mask is patched by hand into release 1.1's final database of each outline
# (flow/eco_sample_disable.tcl). rtl/ and flow/ still build those databases, which stay release 1.1.
# The patched RTL under build/eco is synthesized on its own, as the reference of the ECO's equivalence.
ECO_BUILD := build/$(TOP)_eco
REVB_ECO_BUILD := build/$(TOP)_revb_eco
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_STITCH := $(ECO_BUILD)/eco/stitch.txt
ECO_CHAINS := $(ECO_BUILD)/final/scan_chains.txt
ECO_SIGNOFF_DIR := build/signoff/eco
REVB_ECO_SIGNOFF_DIR := build/signoff/revb_eco

ECO_VARIABLES = BUILD=$(ECO_BUILD) LAYOUT_DIR=$(ECO_BUILD) LAYOUT_ECO_START=$(BUILD) RTL_FILES='$(ECO_RTL_FILES)' \
  REPORT_NETLIST=$(ECO_SYNTH_NETLIST)
# Revision B's ECO takes the base ECO's chain places, and its scan shift reads the base ECO's chain file.
REVB_ECO_VARIABLES = BUILD=$(REVB_ECO_BUILD) LAYOUT_DIR=$(REVB_ECO_BUILD) LAYOUT_ECO_START=$(REVB_BUILD) \
  LAYOUT_ECO_STITCH=$(ECO_STITCH) LAYOUT_REVISION=revb RTL_FILES='$(ECO_RTL_FILES)' REPORT_NETLIST=$(ECO_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(ECO_CHAINS)

.PHONY: eco-synth eco-layout revb-eco-layout eco-layout-all eco-pictures signoff-eco

eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_VARIABLES) synth

# Each ECO build makes the final database, the GDS, the hand-off views and two pictures from its start.
ECO_RESULTS := layout-final gds views eco-pictures

eco-layout: layout-final
	$(MAKE) --no-print-directory $(ECO_VARIABLES) $(ECO_RESULTS)

revb-eco-layout: eco-layout revb-layout-final
	$(MAKE) --no-print-directory $(REVB_ECO_VARIABLES) $(ECO_RESULTS)

eco-layout-all: eco-synth eco-layout revb-eco-layout

# The routed layout, and the ECO region with the added cells highlighted, which needs the viewer offscreen.
eco-pictures: $(BUILD)/pictures/routed.png $(BUILD)/pictures/eco_region.png

$(BUILD)/pictures/eco_region.png: $(FINAL_DEF) $(BUILD)/eco/change_list.txt flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) ROP_PICTURE_DEF=$(FINAL_DEF) ROP_PICTURE_KIND=eco \
	  ROP_PICTURE_CHANGES=$(BUILD)/eco/change_list.txt ROP_PICTURE=$@ \
	  openroad -gui flow/picture.tcl > $(@D)/eco_region.log 2>&1 || { tail -n 20 $(@D)/eco_region.log; exit 1; }
	test -s $@

$(BUILD)/eco/change_list.txt: $(FINAL_DEF)

# SIGN-OFF OF THE ECO
# Both ECO configurations, one at a time, after both outlines are patched.
signoff-eco: eco-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop_eco.toml --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_eco.toml --out $(REVB_ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# OWN CHECKS ON THE ECO'D LAYOUTS
# Scan shift, the four-state reset and the layout reports of each outline; revision B's chains, clocks and
# pins against the base ECO; and the pins of each outline against release 1.1.
ECO_OWN_CHECKS := eco-scan-shift eco-reset-x eco-reports revb-eco-scan-shift revb-eco-reset-x revb-eco-reports \
  eco-chain-compare eco-clock-compare eco-pin-compare eco-pins-unchanged eco-stage-fault eco-hold-bound-fault \
  eco-patch-setup-fault eco-worst-setup-fault eco-worst-hold-fault eco-reset-slew-fault eco-capacitance-fault \
  eco-fanout-fault

.PHONY: $(ECO_OWN_CHECKS) eco-own-checks

eco-scan-shift eco-reset-x eco-reports: eco-%:
	$(MAKE) --no-print-directory $(ECO_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

revb-eco-scan-shift revb-eco-reset-x revb-eco-reports: revb-eco-%:
	$(MAKE) --no-print-directory $(REVB_ECO_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

ECO_COMPARE_DIR := $(REVB_ECO_BUILD)/reports

eco-chain-compare:
	@mkdir -p $(ECO_COMPARE_DIR)
	python3 scripts/compare_chains.py $(ECO_CHAINS) $(REVB_ECO_BUILD)/final/scan_chains.txt | tee $(ECO_COMPARE_DIR)/chains.txt

eco-clock-compare:
	@mkdir -p $(ECO_COMPARE_DIR)
	python3 scripts/compare_clocks.py $(ECO_BUILD)/reports/clock.txt $(ECO_COMPARE_DIR)/clock.txt \
	  | tee $(ECO_COMPARE_DIR)/clock_compare.txt

eco-pin-compare:
	$(MAKE) --no-print-directory pin-compare PIN_REPORT_DIR=$(ECO_COMPARE_DIR) \
	  PIN_BASE_DEF=$(ECO_BUILD)/final/rop.def PIN_REVB_DEF=$(REVB_ECO_BUILD)/final/rop.def \
	  PIN_BASE_LEF=$(ECO_BUILD)/views/rop.lef PIN_REVB_LEF=$(REVB_ECO_BUILD)/views/rop.lef \
	  PIN_BASE_PINS=$(ECO_BUILD)/views/rop_pins.txt PIN_REVB_PINS=$(REVB_ECO_BUILD)/views/rop_pins.txt

# Release 1.1 against 1.2 in each outline: every pin at the same place, in DEF, LEF and pin order file.
eco-pins-unchanged:
	@status=0; \
	for pair in $(BUILD):$(ECO_BUILD) $(REVB_BUILD):$(REVB_ECO_BUILD); do \
	  before=$${pair%%:*}; after=$${pair##*:}; mkdir -p $$after/reports; \
	  for view in final/rop.def views/rop.lef views/rop_pins.txt; do \
	    report=$$after/reports/pins_against_1_1_$$(basename $$view).txt; \
	    echo "$$before/$$view against $$after/$$view"; \
	    $(PIN_PYTHON) scripts/compare_pins.py $$before/$$view $$after/$$view > $$report 2>&1; \
	    result=$$?; tail -n 1 $$report; \
	    grep -qx 'PASS pin comparison: 0 differences' $$report && [ $$result -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "eco-own-checks: $$check failed"; }; done; \
	exit $$status

# ECO STAGE FAULTS
# Each planted start or limit must stop the ECO stage with its own message, matched as an extended regular
# expression on the stage's log. A case script writes the start from the base build's final database, and
# the stage runs on it, or on that database itself, in a folder of its own. A planted limit reaches the
# stage through its ROP_FAULT_MAX_* variable alone.
ECO_FAULT_DIR := build/eco_fault
ECO_STAGE_FAULTS := eco-stage-fault eco-hold-bound-fault eco-patch-setup-fault eco-worst-setup-fault \
  eco-worst-hold-fault eco-reset-slew-fault eco-capacitance-fault eco-fanout-fault

# A state copy whose reset gate takes STATE bit 114
eco-stage-fault: ECO_FAULT_CASE = eco_start_fault.tcl
eco-stage-fault: ECO_FAULT_MESSAGE = is not NOR\(~bit 113, reset\)

# Eight hold buffers on the clock pin of the lane 0 coverage register
eco-hold-bound-fault: ECO_FAULT_CASE = eco_chain_fault.tcl
eco-hold-bound-fault: ECO_FAULT_SETTINGS = ROP_FAULT_PIN=CLK
eco-hold-bound-fault: ECO_FAULT_MESSAGE = eco: u_coverage\.s1_covered\\\[0\\\][^ ]*/D hold slack -?[0-9.]+ ps is under the margin of 12 ps after 3 hold buffers

# The same chain on its D pin
eco-patch-setup-fault: ECO_FAULT_CASE = eco_chain_fault.tcl
eco-patch-setup-fault: ECO_FAULT_SETTINGS = ROP_FAULT_PIN=D
eco-patch-setup-fault: ECO_FAULT_MESSAGE = eco: the patch misses timing at .*s1_covered\\\[0\\\][^ ]*/D

# The design's worst setup path in RVT
eco-worst-setup-fault: ECO_FAULT_CASE = eco_path_fault.tcl
eco-worst-setup-fault: ECO_FAULT_MESSAGE = eco: the patch misses timing at \{the design.s worst setup slack\}$$

# The state copy's reset net driven by INVxp67
eco-reset-slew-fault: ECO_FAULT_CASE = eco_driver_fault.tcl
eco-reset-slew-fault: ECO_FAULT_MESSAGE = eco: the patch misses timing at \{max slew \([0-9]+ violations\)\}$$

# A hold buffer between the state copy's clock gate and its registers. The start holds (4.0 ps at
# alpha_to_coverage/SI), and the routed mask registers on the weak buffer's net take that end to -37 ps.
eco-worst-hold-fault: ECO_FAULT_CASE = eco_clock_fault.tcl
eco-worst-hold-fault: ECO_FAULT_MESSAGE = eco: the patch misses timing at \{the design.s worst hold slack\}$$

# The scan enable net of the state copy (net14) goes from 24.9 to 30.5 fF with the four new SE pins. The
# planted limit lies between, and clear of every other net that the patch's routing changes, so that the
# count after exceeds the count before by that net (305 before).
eco-capacitance-fault: ECO_FAULT_LIMITS = ROP_FAULT_MAX_CAPACITANCE=26.6
eco-capacitance-fault: ECO_FAULT_MESSAGE = eco: the patch misses timing at \{max capacitance \([0-9]+ violations\)\}$$

# The same net goes from 20 to 24 loads, past the planted limit of 22 (313 drivers over it before).
eco-fanout-fault: ECO_FAULT_LIMITS = ROP_FAULT_MAX_FANOUT=22
eco-fanout-fault: ECO_FAULT_MESSAGE = eco: the patch misses timing at \{max fanout \([0-9]+ violations\)\}$$

.PHONY: $(ECO_STAGE_FAULTS)
$(ECO_STAGE_FAULTS): layout-final
	rm -rf $(ECO_FAULT_DIR)/$@
	mkdir -p $(ECO_FAULT_DIR)/$@/logs
	$(if $(ECO_FAULT_CASE),ROP_FAULT_START=$(BUILD) ROP_FAULT_OUT=$(ECO_FAULT_DIR)/$@/start NUM_THREADS=$(NUM_THREADS) \
	  $(ECO_FAULT_SETTINGS) $(LAYOUT_TOOL) -exit tests/cases/$(ECO_FAULT_CASE) > $(ECO_FAULT_DIR)/$@/logs/fault.log 2>&1 \
	  || { tail -n 20 $(ECO_FAULT_DIR)/$@/logs/fault.log; exit 1; })
	@if $(ECO_FAULT_LIMITS) $(MAKE) --no-print-directory BUILD=$(ECO_FAULT_DIR)/$@/eco LAYOUT_DIR=$(ECO_FAULT_DIR)/$@/eco \
	  LAYOUT_ECO_START=$(if $(ECO_FAULT_CASE),$(ECO_FAULT_DIR)/$@/start,$(BUILD)) layout-final \
	  > $(ECO_FAULT_DIR)/$@/logs/eco.log 2>&1; then \
	  echo "$@: the ECO stage passed a planted fault"; exit 1; fi
	@grep -E '$(ECO_FAULT_MESSAGE)' $(ECO_FAULT_DIR)/$@/eco/logs/eco_sample_disable.log > $(ECO_FAULT_DIR)/$@/logs/message.txt \
	  || { echo "$@: not reported: $(ECO_FAULT_MESSAGE)"; exit 1; }
	@echo "$@: reported: $$(cut -d ' ' -f 4- $(ECO_FAULT_DIR)/$@/logs/message.txt)"
