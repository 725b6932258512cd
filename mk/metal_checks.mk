# OWN CHECKS ON THE METAL-ONLY LAYOUTS
# These read the layouts as they stand and never build them, so a missing layout fails.
METAL_STAGE_FAULTS := metal-moved-fault metal-floating-fault metal-end-setup-fault metal-setup-fault \
  metal-hold-fault metal-hold-bound-fault metal-electrical-fault metal-wiring-fault metal-cut-points-fault \
  metal-high-net-fault metal-drc-fault metal-route-fault metal-check-fault

METAL_OWN_CHECKS := metal-scan-shift metal-scan-shift-fault metal-reset-x metal-reports revb-metal-scan-shift \
  revb-metal-reset-x revb-metal-reports metal-chain-compare metal-clock-compare metal-pin-compare metal-pins-unchanged \
  metal-spare-check metal-spare-check-fault metal-layers-fault $(METAL_STAGE_FAULTS)

.PHONY: $(METAL_OWN_CHECKS) metal-own-checks

metal-scan-shift metal-reset-x metal-reports: metal-%:
	$(MAKE) --no-print-directory $(METAL_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

revb-metal-scan-shift revb-metal-reset-x revb-metal-reports: revb-metal-%:
	$(MAKE) --no-print-directory $(REVB_METAL_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

# A spare flop in a chain counts with the functional flops only while its clock has left the tie: the base's
# chain file loses the new register and gains a spare flop still on its ties, and both must be reported.
METAL_SCAN_FAULT_MESSAGES = "FAIL coverage:" "1 not in the chain file" "spare_03_flop_0" \
  "1 of them with the clock on a spare net" "spare_05_flop_0" "FAIL chain 7:" "FAIL chain 8:" "PASS chain 0:"

metal-scan-shift-fault:
	$(MAKE) --no-print-directory $(METAL_VARIABLES) scan-shift-fault SCAN_FAULT_CASE=tests/cases/metal_scan_shift_fault.txt \
	  SCAN_FAULT_MESSAGES='$(METAL_SCAN_FAULT_MESSAGES)'

METAL_COMPARE_DIR = $(REVB_METAL_BUILD)/reports

metal-chain-compare:
	@mkdir -p $(METAL_COMPARE_DIR)
	python3 scripts/compare_chains.py $(METAL_CHAINS) $(REVB_METAL_BUILD)/final/scan_chains.txt \
	  | tee $(METAL_COMPARE_DIR)/chains.txt

metal-clock-compare:
	@mkdir -p $(METAL_COMPARE_DIR)
	python3 scripts/compare_clocks.py $(METAL_BUILD)/reports/clock.txt $(METAL_COMPARE_DIR)/clock.txt \
	  | tee $(METAL_COMPARE_DIR)/clock_compare.txt

metal-pin-compare:
	$(MAKE) --no-print-directory pin-compare PIN_REPORT_DIR=$(METAL_COMPARE_DIR) \
	  PIN_BASE_DEF=$(METAL_BUILD)/final/rop.def PIN_REVB_DEF=$(REVB_METAL_BUILD)/final/rop.def \
	  PIN_BASE_LEF=$(METAL_BUILD)/views/rop.lef PIN_REVB_LEF=$(REVB_METAL_BUILD)/views/rop.lef \
	  PIN_BASE_PINS=$(METAL_BUILD)/views/rop_pins.txt PIN_REVB_PINS=$(REVB_METAL_BUILD)/views/rop_pins.txt

# Release 1.3 against 1.4 in each outline: every pin at the same place, in DEF, LEF and pin order file.
metal-pins-unchanged:
	@status=0; \
	for pair in $(SPARE_BUILD):$(METAL_BUILD) $(REVB_SPARE_BUILD):$(REVB_METAL_BUILD); do \
	  before=$${pair%%:*}; after=$${pair##*:}; mkdir -p $$after/reports; \
	  for view in final/rop.def views/rop.lef views/rop_pins.txt; do \
	    report=$$after/reports/pins_against_1_3_$$(basename $$view).txt; \
	    echo "$$before/$$view against $$after/$$view"; \
	    $(PIN_PYTHON) scripts/compare_pins.py $$before/$$view $$after/$$view > $$report 2>&1; \
	    result=$$?; tail -n 1 $$report; \
	    grep -qx 'PASS pin comparison: 0 differences' $$report && [ $$result -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

metal-own-checks:
	@status=0; \
	for check in $(METAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "metal-own-checks: $$check failed"; }; done; \
	exit $$status

# SPARE CHECK WITH THE TAKEN SPARES
# The spares of each outline's change list are checked apart from the free ones, and the distance from the
# farthest register to a complete cluster is reported for the next change, with no limit.
.PHONY: metal-spare-check metal-spare-check-fault

metal-spare-check:
	@status=0; \
	for build in $(METAL_BUILD) $(REVB_METAL_BUILD); do \
	  mkdir -p $$build/reports; \
	  $(SPARE_CHECK) $$build/final/$(TOP).def --chains $$build/final/scan_chains.txt \
	    --taken $$build/metal/change_list.txt 2>&1 | tee $$build/reports/spare_check.txt || status=1; echo; \
	done; \
	exit $$status

# Each faulty copy of the base's change list must fail, name its fault and still pass an item it leaves alone.
METAL_SPARE_FAULT_DIR = $(METAL_BUILD)/reports/fault_spare
METAL_SPARE_FAULT_DEF = $(METAL_BUILD)/final/$(TOP).def
METAL_SPARE_FAULT_CHAINS = $(METAL_BUILD)/final/scan_chains.txt
METAL_TIED_FAULTS = "FAIL taken:" "spare_05_inv_0/A still on spare_05_low" "spare_05_inv_0/Y drives nothing" \
  "PASS ties:" "PASS chains:"
METAL_CHAINED_FAULTS = "FAIL chains:" "spares listed: 1 (spare_03_flop_0)" "FAIL ties:" "spare_03_flop_0/CLK on" \
  "PASS taken: 19 spares"
METAL_SHORT_FAULTS = "short_line.txt:3: cannot read the change list line"
METAL_MISSING_FAULTS = "change list $(METAL_SPARE_FAULT_DIR)/missing.txt is missing"

# $(call expect_taken_failure,NAME,CHANGE LIST,MESSAGES)
define expect_taken_failure
	@if $(SPARE_CHECK) $(METAL_SPARE_FAULT_DEF) --chains $(METAL_SPARE_FAULT_CHAINS) --taken $(2) \
	  > $(METAL_SPARE_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "metal-spare-check-fault: $(1) passed a faulty input"; exit 1; fi
	@grep '^FAIL' $(METAL_SPARE_FAULT_DIR)/$(1).log | cut -c 1-160
	@for message in $(3); do \
	  grep -qF -- "$$message" $(METAL_SPARE_FAULT_DIR)/$(1).log \
	    || { echo "metal-spare-check-fault: $(1) did not report: $$message"; exit 1; }; done
	@tail -n 1 $(METAL_SPARE_FAULT_DIR)/$(1).log | grep -q '^FAIL spare check: ' \
	  || { echo "metal-spare-check-fault: $(1) does not end on the FAIL line"; exit 1; }
	@echo "metal-spare-check-fault: $(1) failed and named its planted fault"
endef

metal-spare-check-fault:
	rm -rf $(METAL_SPARE_FAULT_DIR)
	mkdir -p $(METAL_SPARE_FAULT_DIR)
	python3 tests/cases/metal_spare_faults.py $(METAL_BUILD)/metal/change_list.txt --out $(METAL_SPARE_FAULT_DIR)
	$(call expect_taken_failure,taken_tied,$(METAL_SPARE_FAULT_DIR)/taken_tied.txt,$(METAL_TIED_FAULTS))
	$(call expect_taken_failure,chained_untaken,$(METAL_SPARE_FAULT_DIR)/chained_untaken.txt,$(METAL_CHAINED_FAULTS))
	$(call expect_taken_failure,short_line,$(METAL_SPARE_FAULT_DIR)/short_line.txt,$(METAL_SHORT_FAULTS))
	$(call expect_taken_failure,missing_list,$(METAL_SPARE_FAULT_DIR)/missing.txt,$(METAL_MISSING_FAULTS))

# LAYER COMPARISON
# The base's final DEF with one M6 segment moved by a pitch must fail the comparison with 1.3 on that layer.
METAL_LAYERS := M1,M2,M3,M4,M5
METAL_FAULT_BUILD := build/metal_fault

.PHONY: metal-layers-fault
metal-layers-fault:
	@for file in $(SPARE_BUILD)/final/rop.def $(METAL_BUILD)/final/rop.def; do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	rm -rf $(METAL_FAULT_BUILD)/$@
	mkdir -p $(METAL_FAULT_BUILD)/$@
	python3 tests/cases/metal_layers_fault.py $(METAL_BUILD)/final/rop.def --out $(METAL_FAULT_BUILD)/$@/rop.def
	@if python3 scripts/compare_layers.py --start $(SPARE_BUILD)/final/rop.def --final $(METAL_FAULT_BUILD)/$@/rop.def \
	  --allowed $(METAL_LAYERS) --report $(METAL_FAULT_BUILD)/$@/layers.txt > $(METAL_FAULT_BUILD)/$@/compare.log 2>&1; then \
	  echo "$@: the comparison passed a moved M6 wire"; exit 1; fi
	@grep -qE 'outside [^ ]+: M6 2 elements$$' $(METAL_FAULT_BUILD)/$@/compare.log \
	  || { echo "$@: not reported: M6 2 elements"; cat $(METAL_FAULT_BUILD)/$@/compare.log; exit 1; }
	@echo "$@: reported: $$(cat $(METAL_FAULT_BUILD)/$@/compare.log)"

# STAGE FAULTS
# Each planted input must stop the metal-only stage with its own message, matched as an extended regular
# expression on the stage's log (the cut-point search's log for the netlist case). A case script writes
# the start from the base 1.3 build's final database, a netlist case replaces only the start's netlist,
# and a hook of the stage (ROP_FAULT_*) plants what no start can hold.

# The stage places no cell, so no start can make it move one; the hook moves a decap by one site after the
# start's places are taken, as a placement step added to the stage would.
metal-moved-fault: METAL_FAULT_HOOKS = ROP_FAULT_MOVE=FILLER_0_112
metal-moved-fault: METAL_FAULT_MESSAGE = metal: 1 cells of the start changed: \{FILLER_0_112 moved or resized\}

# The spare OAI21's B input of group 0 is taken off its tie and joined to nothing.
metal-floating-fault: METAL_FAULT_HOOKS = ROP_FAULT_OPEN=spare_03_oai21_0/B
metal-floating-fault: METAL_FAULT_MESSAGE = metal: 1 inputs are left floating: spare_03_oai21_0/B$$

# Eight hold buffers ahead of the coverage input of release 1.2's AND at lane 0, which stays a new end
metal-end-setup-fault: METAL_FAULT_CASE = metal_chain_fault.tcl
metal-end-setup-fault: METAL_FAULT_SETTINGS = ROP_FAULT_REGISTER='u_coverage.s1_covered[0]' ROP_FAULT_PIN=coverage
metal-end-setup-fault: METAL_FAULT_MESSAGE = metal: the change misses timing at .*s1_covered\\\[0\\\][^ ]*/D

# The design's worst setup path in RVT
metal-setup-fault: METAL_FAULT_CASE = metal_path_fault.tcl
metal-setup-fault: METAL_FAULT_MESSAGE = metal: the change misses timing at \{the design.s worst setup slack\}$$

# Two hold buffers ahead of the clock pin of a register away from the change, whose D pin has 18 ps of hold
# slack and whose QN paths about 800 ps of setup slack in 1.3, so that only the design's hold is missed
metal-hold-fault: METAL_FAULT_CASE = metal_chain_fault.tcl
metal-hold-fault: METAL_FAULT_SETTINGS = ROP_FAULT_REGISTER='u_forward.u_order[5]' ROP_FAULT_PIN=CLK ROP_FAULT_BUFFERS=2
metal-hold-fault: METAL_FAULT_MESSAGE = metal: the change misses timing at \{the design.s worst hold slack\}$$

# The same chain ahead of the clock pin of the lane 0 coverage register, which three hold buffers at its D
# pin cannot repair
metal-hold-bound-fault: METAL_FAULT_CASE = metal_chain_fault.tcl
metal-hold-bound-fault: METAL_FAULT_SETTINGS = ROP_FAULT_REGISTER='u_coverage.s1_covered[0]' ROP_FAULT_PIN=CLK
metal-hold-bound-fault: METAL_FAULT_MESSAGE = metal: u_coverage\.s1_covered\\\[0\\\][^ ]*/D hold slack -?[0-9.]+ ps is under the margin of [0-9.]+ ps after 3 hold buffers

# Limits below the loads of the routed layout, set for the count after the change only, since the count
# before stands for release 1.3
metal-electrical-fault: METAL_FAULT_HOOKS = ROP_FAULT_LIMITS='slew 20 capacitance 1 fanout 4'
metal-electrical-fault: METAL_FAULT_MESSAGE = metal: the change misses timing at \{max slew \([0-9]+ violations\)\} \{max capacitance \([0-9]+ violations\)\} \{max fanout \([0-9]+ violations\)\}$$

# M1 to M4 as the allowed layers of the final comparison, so that the new nets' M5 wires count as outside
metal-wiring-fault: METAL_FAULT_HOOKS = ROP_FAULT_LAYERS=M1,M2,M3,M4
metal-wiring-fault: METAL_FAULT_MESSAGE = metal: wiring outside M1,M2,M3,M4 changed: compare_layers: [0-9]+ nets routed again; outside [^ ]+: M5 [0-9]+ elements

# The gate that gives lane 1 its coverage with two inputs exchanged
metal-cut-points-fault: METAL_FAULT_NETLIST = metal_netlist_fault.py
metal-cut-points-fault: METAL_FAULT_LOG = metal_cut_points
metal-cut-points-fault: METAL_FAULT_MESSAGE = metal_cut_points: the coverage input of s1_covered\[1\] differs from the RTL.s raster, shader and mask

# The QN net of the register behind the reset inverter climbs to M6 in the start, as the reset net itself
# does in the base. The new register's reset copy must join that net, which the router would route again
# whole above M5, so the stage must stop before routing.
metal-high-net-fault: METAL_FAULT_CASE = metal_wire_fault.tcl
metal-high-net-fault: METAL_FAULT_SETTINGS = ROP_FAULT_REGISTER='u_reset.reset[1]' ROP_FAULT_PIN=QN ROP_FAULT_WIRE=stack
metal-high-net-fault: METAL_FAULT_MESSAGE = metal: 1 nets change pins and have wiring above M5: [^ ]+$$

# The QN net of u_reset.reset[2], next to the reset copy's spare, gains a copy of the nearest M6 segment of
# another net, so that the two short on M6. Neither net changes pins and both are held, and the router
# reports the short of the two held nets all the same.
metal-drc-fault: METAL_FAULT_CASE = metal_wire_fault.tcl
metal-drc-fault: METAL_FAULT_SETTINGS = ROP_FAULT_REGISTER='u_reset.reset[2]' ROP_FAULT_PIN=QN ROP_FAULT_WIRE=short
metal-drc-fault: METAL_FAULT_MESSAGE = metal: [0-9]+ routing violations in the router.s report with the nets above M5 held \(.*/route_drc\.rpt\)$$

# Obstructions on M1 and M2 over the bounding box of the B input of group 0's spare OAI21, which also covers
# its A1 and A2 inputs. All three join new nets there, so the router must wire them through the obstructions.
metal-route-fault: METAL_FAULT_HOOKS = ROP_FAULT_BLOCK=spare_03_oai21_0/B
metal-route-fault: METAL_FAULT_MESSAGE = metal: [0-9]+ routing violations in the router.s report with the nets above M5 held \(.*/route_drc\.rpt\)$$

# The same obstructions put in after the router's report is read, over the wires that it left at those pins
metal-check-fault: METAL_FAULT_HOOKS = ROP_FAULT_BLOCK_AFTER=spare_03_oai21_0/B
metal-check-fault: METAL_FAULT_MESSAGE = metal: [0-9]+ routing violations with every net given back \(.*/check_drc\.rpt\)$$

METAL_FAULT_LOG ?= metal_alpha_order
METAL_FAULT_START = $(if $(METAL_FAULT_CASE)$(METAL_FAULT_NETLIST),$(METAL_FAULT_BUILD)/$@/start,$(SPARE_BUILD))

.PHONY: $(METAL_STAGE_FAULTS) metal-stage-faults
metal-stage-faults: $(METAL_STAGE_FAULTS)

$(METAL_STAGE_FAULTS):
	@for file in $(addprefix $(SPARE_BUILD)/final/,rop.odb rop.def rop.v rop.spef scan_chains.txt); do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	rm -rf $(METAL_FAULT_BUILD)/$@
	mkdir -p $(METAL_FAULT_BUILD)/$@/logs
	$(if $(METAL_FAULT_CASE),ROP_FAULT_START=$(SPARE_BUILD) ROP_FAULT_OUT=$(METAL_FAULT_BUILD)/$@/start \
	  NUM_THREADS=$(NUM_THREADS) $(METAL_FAULT_SETTINGS) $(LAYOUT_TOOL) -exit tests/cases/$(METAL_FAULT_CASE) \
	  > $(METAL_FAULT_BUILD)/$@/logs/fault.log 2>&1 || { tail -n 20 $(METAL_FAULT_BUILD)/$@/logs/fault.log; exit 1; })
	$(if $(METAL_FAULT_NETLIST),mkdir -p $(METAL_FAULT_BUILD)/$@/start/final; \
	  for file in rop.odb rop.def rop.spef scan_chains.txt; do \
	    ln -s $(abspath $(SPARE_BUILD))/final/$$file $(METAL_FAULT_BUILD)/$@/start/final/$$file; done; \
	  python3 tests/cases/$(METAL_FAULT_NETLIST) $(SPARE_BUILD)/final/rop.v --out $(METAL_FAULT_BUILD)/$@/start/final/rop.v)
	@if $(METAL_FAULT_HOOKS) $(MAKE) --no-print-directory BUILD=$(METAL_FAULT_BUILD)/$@/metal \
	  LAYOUT_DIR=$(METAL_FAULT_BUILD)/$@/metal LAYOUT_METAL_START=$(METAL_FAULT_START) layout-final \
	  > $(METAL_FAULT_BUILD)/$@/logs/metal.log 2>&1; then \
	  echo "$@: the metal-only stage passed a faulty input"; exit 1; fi
	@grep -E '$(METAL_FAULT_MESSAGE)' $(METAL_FAULT_BUILD)/$@/metal/logs/$(METAL_FAULT_LOG).log \
	  > $(METAL_FAULT_BUILD)/$@/logs/message.txt || { echo "$@: not reported: $(METAL_FAULT_MESSAGE)"; exit 1; }
	@echo "$@: reported: $$(head -n 1 $(METAL_FAULT_BUILD)/$@/logs/message.txt | sed -E 's/^Error: [^ ]+ [0-9]+ //' | cut -c 1-160)"
