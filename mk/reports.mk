# LAYOUT REPORTS
# The reports read the DEF as it stands and never build it, so that a report on an older layout does
# not start the layout flow. A missing DEF fails.
REPORT_DEF ?= $(BUILD)/final/$(TOP).def
REPORT_NETLIST ?= $(SYNTH_NETLIST)
REPORT_REVISION ?= base
REPORT_SDC ?= $(FUNC_SDC)
REPORT_DIR ?= $(BUILD)/reports
REPORT_THREADS ?= $(or $(THREADS),4)
REPORT_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

# At most half of release 1.0's 2,700 hold buffers in the base outline. Revision B sets its own limit.
REPORT_HOLD_BUFFER_LIMIT ?= 1350

.PHONY: reports reports-fault

# All four run, and the target fails if any of them failed.
reports:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	ROP_REVISION=$(REPORT_REVISION) $(REPORT_PYTHON) scripts/utilization.py $(REPORT_DEF) --netlist $(REPORT_NETLIST) \
	  2>&1 | tee $(REPORT_DIR)/utilization.txt || status=1; echo; \
	$(REPORT_PYTHON) scripts/vt_share.py $(REPORT_DEF) 2>&1 | tee $(REPORT_DIR)/vt_share.txt || status=1; echo; \
	$(REPORT_PYTHON) scripts/clock_report.py $(REPORT_DEF) --sdc $(REPORT_SDC) --out $(REPORT_DIR)/clock --threads $(REPORT_THREADS) \
	  2>&1 | tee $(REPORT_DIR)/clock.txt || status=1; echo; \
	$(REPORT_PYTHON) scripts/hold_buffers.py $(REPORT_DEF) --max $(REPORT_HOLD_BUFFER_LIMIT) \
	  2>&1 | tee $(REPORT_DIR)/hold_buffers.txt || status=1; \
	exit $$status

# FAULTS
# Each report runs on a layout with planted faults, must fail, and must name every fault. The PASS
# lines show that a region or a count is not failed wholesale.
REPORT_FAULT_DIR = $(REPORT_DIR)/fault
UTILIZATION_FAULTS = "FAIL cells: mystery_cell has unknown master" "FAIL cells: floating_cell is not placed" \
  "FAIL west band" "PASS ZS0 | C0" "PASS C0 | ZS1" "FAIL ZS1 | C1" "FAIL east band" "FAIL whole core" \
  "left out: 43 fill and decap cells, 4 taps"
VT_SHARE_FAULTS = "FAIL masters: 1 cells of unknown master or Vt: cell_9 (INVx1_ASAP7_75t_XL" \
  "FAIL SLVT: 44.4% of the standard cells" "not counted: macros 1, taps, fill, decap and end caps 1"
CLOCK_FAULTS = "the clock port drives 3 clock pins" "clock pins that no clock reaches: 1, such as flop_loose/CLK" \
  "registers on the falling edge, which the report does not measure: 1" "no macro clock pin has a clock arrival" \
  "FAIL SS: clock pins held by a tie low cell outside the spares: 1, such as flop_tied/CLK" \
  "SS: spare flops with the clock pin held by their tie low cell, left out: 1, such as spare_00_flop_0/CLK"
HOLD_BUFFER_FAULTS = "FAIL hold buffers: 4, over the limit of 3" \
  "hold cells of a master that is not a buffer of the cell LEFs: hold5 (INVx1_ASAP7_75t_R)" \
  "share of the standard cells: 50.00% of 8 cells"
MISSING_FAULTS = "is missing"
NO_COMPONENTS_FAULTS = "has no COMPONENTS section"

# $(call expect_report_failure,NAME,COMMAND,MESSAGES)
define expect_report_failure
	@if $(2) > $(REPORT_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "reports-fault: $(1) passed a faulty input"; exit 1; fi
	@for message in $(3); do \
	  grep -qF -- "$$message" $(REPORT_FAULT_DIR)/$(1).log \
	    || { echo "reports-fault: $(1) did not report: $$message"; exit 1; }; done
	@echo "reports-fault: $(1) failed and named every planted fault"
endef

UTILIZATION_FAULT_RUN = ROP_REVISION=base $(REPORT_PYTHON) scripts/utilization.py \
  $(REPORT_FAULT_DIR)/utilization_fault.def
VT_SHARE_FAULT_RUN = $(REPORT_PYTHON) scripts/vt_share.py $(REPORT_FAULT_DIR)/vt_share_fault.v
CLOCK_FAULT_RUN = $(REPORT_PYTHON) scripts/clock_report.py $(REPORT_FAULT_DIR)/clock_fault.def \
  --sdc $(REPORT_FAULT_DIR)/clock_fault.sdc --corners SS --out $(REPORT_FAULT_DIR)/clock --threads $(REPORT_THREADS)
HOLD_BUFFER_FAULT_RUN = $(REPORT_PYTHON) scripts/hold_buffers.py $(REPORT_FAULT_DIR)/hold_buffer_fault.def --max 3
MISSING_FAULT_RUN = $(REPORT_PYTHON) scripts/utilization.py $(REPORT_FAULT_DIR)/missing.def
HOLD_MISSING_FAULT_RUN = $(REPORT_PYTHON) scripts/hold_buffers.py $(REPORT_FAULT_DIR)/missing.def --max 3
NO_COMPONENTS_FAULT_RUN = $(REPORT_PYTHON) scripts/hold_buffers.py $(REPORT_FAULT_DIR)/no_components.def --max 3

reports-fault:
	@rm -rf $(REPORT_FAULT_DIR)
	@mkdir -p $(REPORT_FAULT_DIR)
	@$(REPORT_PYTHON) tests/cases/report_faults.py $(REPORT_FAULT_DIR)
	$(call expect_report_failure,utilization,$(UTILIZATION_FAULT_RUN),$(UTILIZATION_FAULTS))
	$(call expect_report_failure,vt_share,$(VT_SHARE_FAULT_RUN),$(VT_SHARE_FAULTS))
	$(call expect_report_failure,clock_report,$(CLOCK_FAULT_RUN),$(CLOCK_FAULTS))
	$(call expect_report_failure,hold_buffers,$(HOLD_BUFFER_FAULT_RUN),$(HOLD_BUFFER_FAULTS))
	$(call expect_report_failure,missing_def,$(MISSING_FAULT_RUN),$(MISSING_FAULTS))
	$(call expect_report_failure,hold_missing_def,$(HOLD_MISSING_FAULT_RUN),$(MISSING_FAULTS))
	$(call expect_report_failure,no_components,$(NO_COMPONENTS_FAULT_RUN),$(NO_COMPONENTS_FAULTS))
