# PIN COMPARISON
# Revision B must keep the base's west, east and south pins and the order and offsets of its north pins.
# The comparison reads the views as they stand and never builds them, and a missing view fails.
PIN_BASE_DEF ?= build/rop/final/rop.def
PIN_REVB_DEF ?= build/rop_revb/final/rop.def
PIN_BASE_LEF ?= build/rop/views/rop.lef
PIN_REVB_LEF ?= build/rop_revb/views/rop.lef
PIN_BASE_PINS ?= build/rop/views/rop_pins.txt
PIN_REVB_PINS ?= build/rop_revb/views/rop_pins.txt
PIN_REPORT_DIR ?= build/rop_revb/reports
PIN_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: pin-compare pin-compare-def pin-compare-lef pin-compare-pins pin-compare-fault

# All three run, and the target fails if any failed.
pin-compare:
	@mkdir -p $(PIN_REPORT_DIR)
	@status=0; \
	$(PIN_PYTHON) scripts/compare_pins.py $(PIN_BASE_DEF) $(PIN_REVB_DEF) 2>&1 \
	  | tee $(PIN_REPORT_DIR)/pin_compare_def.txt || status=1; echo; \
	$(PIN_PYTHON) scripts/compare_pins.py $(PIN_BASE_LEF) $(PIN_REVB_LEF) 2>&1 \
	  | tee $(PIN_REPORT_DIR)/pin_compare_lef.txt || status=1; echo; \
	$(PIN_PYTHON) scripts/compare_pins.py $(PIN_BASE_PINS) $(PIN_REVB_PINS) 2>&1 \
	  | tee $(PIN_REPORT_DIR)/pin_compare_pins.txt || status=1; \
	exit $$status

pin-compare-def:
	@mkdir -p $(PIN_REPORT_DIR)
	@$(PIN_PYTHON) scripts/compare_pins.py $(PIN_BASE_DEF) $(PIN_REVB_DEF) 2>&1 \
	  | tee $(PIN_REPORT_DIR)/pin_compare_def.txt

pin-compare-lef:
	@mkdir -p $(PIN_REPORT_DIR)
	@$(PIN_PYTHON) scripts/compare_pins.py $(PIN_BASE_LEF) $(PIN_REVB_LEF) 2>&1 \
	  | tee $(PIN_REPORT_DIR)/pin_compare_lef.txt

pin-compare-pins:
	@mkdir -p $(PIN_REPORT_DIR)
	@$(PIN_PYTHON) scripts/compare_pins.py $(PIN_BASE_PINS) $(PIN_REVB_PINS) 2>&1 \
	  | tee $(PIN_REPORT_DIR)/pin_compare_pins.txt

# FAULTS
# Revision B's views and pin order file get a west pin moved by one track and two north neighbours swapped.
# Each comparison must fail, print the exact lines that pin_faults.py writes with the coordinates of each
# fault, and still pass east and south.
PIN_FAULT_DIR = $(PIN_REPORT_DIR)/pin_fault
PIN_FAULTS = "FAIL west: w_quad_data[12] moved from" "FAIL north order: scan_in[3] and scan_out[3] swapped" \
  "PASS east:" "PASS south:"

# $(call expect_pin_failure,FORMAT,BASE VIEW)
define expect_pin_failure
	@if $(PIN_PYTHON) scripts/compare_pins.py $(2) $(PIN_FAULT_DIR)/pin_fault.$(1) \
	  > $(PIN_FAULT_DIR)/compare_$(1).log 2>&1; then \
	  echo "pin-compare-fault: the $(1) comparison passed a faulty view"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(PIN_FAULT_DIR)/messages_$(1).txt)" -eq 2 \
	  || { echo "pin-compare-fault: $(PIN_FAULT_DIR)/messages_$(1).txt does not list two faults"; exit 1; }
	@while read -r message; do \
	  grep -qxF -- "$$message" $(PIN_FAULT_DIR)/compare_$(1).log \
	    || { echo "pin-compare-fault: the $(1) comparison did not report: $$message"; exit 1; }; \
	done < $(PIN_FAULT_DIR)/messages_$(1).txt
	@for message in $(PIN_FAULTS); do \
	  grep -qF -- "$$message" $(PIN_FAULT_DIR)/compare_$(1).log \
	    || { echo "pin-compare-fault: the $(1) comparison did not report: $$message"; exit 1; }; done
	@echo "pin-compare-fault: the $(1) comparison failed and named both planted faults"
endef

pin-compare-fault:
	@rm -rf $(PIN_FAULT_DIR)
	@mkdir -p $(PIN_FAULT_DIR)
	@$(PIN_PYTHON) tests/cases/pin_faults.py $(PIN_FAULT_DIR) --def $(PIN_REVB_DEF) --lef $(PIN_REVB_LEF) \
	  --pins $(PIN_REVB_PINS)
	$(call expect_pin_failure,def,$(PIN_BASE_DEF))
	$(call expect_pin_failure,lef,$(PIN_BASE_LEF))
	$(call expect_pin_failure,pins,$(PIN_BASE_PINS))
