# REVISION B
# The same stage scripts lay out revision B in a build folder of its own, from the base's scan-stitched
# netlist. The outline still follows the synthesized netlist, so both revisions share their seams and pins.
REVB_BUILD := build/$(TOP)_revb
STITCHED_NETLIST := $(BUILD)/place/$(TOP)_stitched.v
BASE_CHAINS := $(BUILD)/place/scan_chains.txt
# At most half of release 1.0's 2,910 hold buffers in revision B
REVB_HOLD_BUFFER_LIMIT := 1455
REVB_VARIABLES := BUILD=$(REVB_BUILD) LAYOUT_DIR=$(REVB_BUILD) LAYOUT_REVISION=revb LAYOUT_NETLIST=$(STITCHED_NETLIST) \
  LAYOUT_SIZING_NETLIST=$(SYNTH_NETLIST) LAYOUT_MODULE_AREAS=$(MODULE_TABLE) REPORT_NETLIST=$(SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(BASE_CHAINS)

# Any target of the base run for revision B, such as revb-layout-all or revb-reports. Revision B's scan shift
# reads the base's chain file, so that its routed chains are held to the base's order.
revb-%: $(STITCHED_NETLIST)
	$(MAKE) --no-print-directory $(REVB_VARIABLES) $*

# CHAIN COMPARISON
REVB_REPORT_DIR := $(REVB_BUILD)/reports
CHAIN_FAULT_MESSAGES := "FAIL chain 3: position 10 holds" "FAIL chain 7: 290 flops, the base has 291" \
  "FAIL chain 8: 1 flops are not in the base's chain" "PASS chain 0:"

.PHONY: chain-compare chain-compare-fault

chain-compare:
	@mkdir -p $(REVB_REPORT_DIR)
	python3 scripts/compare_chains.py $(BASE_CHAINS) $(REVB_BUILD)/place/scan_chains.txt | tee $(REVB_REPORT_DIR)/chains.txt

chain-compare-fault:
	@mkdir -p $(REVB_REPORT_DIR)/fault
	python3 tests/cases/chain_faults.py $(REVB_BUILD)/place/scan_chains.txt $(REVB_REPORT_DIR)/fault/scan_chains.txt
	@if python3 scripts/compare_chains.py $(BASE_CHAINS) $(REVB_REPORT_DIR)/fault/scan_chains.txt \
	  > $(REVB_REPORT_DIR)/fault/chains.txt 2>&1; then echo "chain-compare-fault: the comparison passed"; exit 1; fi
	@for message in $(CHAIN_FAULT_MESSAGES); do \
	  grep -qF -- "$$message" $(REVB_REPORT_DIR)/fault/chains.txt \
	    || { echo "chain-compare-fault: not reported: $$message"; exit 1; }; done
	@echo "chain-compare-fault: the swap and the moved flop were reported"

# CLOCK INSERTION DELAY
# Revision B's mean register arrival and port register arrivals stay within 10 ps of the base's at every corner.
# The fault case puts the SS mean 12 ps after the base's.

.PHONY: clock-compare clock-compare-fault

clock-compare:
	@mkdir -p $(REVB_REPORT_DIR)
	python3 scripts/compare_clocks.py $(BUILD)/reports/clock.txt $(REVB_REPORT_DIR)/clock.txt \
	  | tee $(REVB_REPORT_DIR)/clock_compare.txt

clock-compare-fault:
	@mkdir -p $(REVB_REPORT_DIR)/fault
	python3 tests/cases/clock_faults.py $(BUILD)/reports/clock.txt $(REVB_REPORT_DIR)/clock.txt $(REVB_REPORT_DIR)/fault/clock.txt
	@if python3 scripts/compare_clocks.py $(BUILD)/reports/clock.txt $(REVB_REPORT_DIR)/fault/clock.txt \
	  > $(REVB_REPORT_DIR)/fault/clock_compare.txt 2>&1; then echo "clock-compare-fault: the comparison passed"; exit 1; fi
	@grep -qE '^SS +mean .*FAIL$$' $(REVB_REPORT_DIR)/fault/clock_compare.txt \
	  || { echo "clock-compare-fault: the SS mean was not reported"; exit 1; }
	@grep -qE '^FF +mean .*PASS$$' $(REVB_REPORT_DIR)/fault/clock_compare.txt \
	  || { echo "clock-compare-fault: the FF mean was not passed"; exit 1; }
	@echo "clock-compare-fault: the later SS arrival was reported"
