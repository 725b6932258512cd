# POWER DIAGNOSIS
# Where release 1.4's sign-off power goes, by group and by unit, and how often the workload uses each
# macro. Both read finished sign-off folders of the base and revision B and never run the sign-off command.
POWER_SIGNOFF_BASE ?= build/signoff/metal
POWER_SIGNOFF_REVB ?= build/signoff/revb_metal
POWER_LIMITS := signoff/rop.limits.toml
POWER_DIR ?= build/power
POWER_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: power-diagnosis power-breakdown power-access power-diagnosis-fault

power-diagnosis: power-breakdown power-access

power-breakdown:
	mkdir -p $(POWER_DIR)
	$(POWER_PYTHON) scripts/power_breakdown.py --signoff base=$(POWER_SIGNOFF_BASE) \
	  --signoff revb=$(POWER_SIGNOFF_REVB) --limits $(POWER_LIMITS) --json $(POWER_DIR)/breakdown.json \
	  | tee $(POWER_DIR)/breakdown.txt

# The monitors count on release 1.4's RTL, whose workload run gave the activity of both layouts.
power-access-sim: $(METAL_SOURCE_DONE)

power-access: power-access-sim power-breakdown
	$(POWER_PYTHON) scripts/access_counts.py --log $(POWER_ACCESS_DIR)/sim.log --signoff $(POWER_SIGNOFF_BASE) \
	  --breakdown $(POWER_DIR)/breakdown.json --json $(POWER_DIR)/access.json | tee $(POWER_DIR)/access.txt

# FAULTS
# Each faulty copy must stop its script with the expected message.
POWER_FAULT_DIR := $(POWER_DIR)/fault
POWER_FAULTS := \
  "cut_line|power/instances.tsv:2: 4 fields, 6 expected" \
  "unknown_name|instance mystery_cell has a name of no unit" \
  "sum_off|the groups add up to" \
  "activity_line|activity/activity.tcl:2: unparsed line" \
  "no_activity|activity/activity.tcl is missing"
POWER_LOG_FAULTS := \
  "log_count.log|FAIL u_zs_b0_h0 reads: 3998 counted" \
  "log_missing.log|macros missing: u_color_b1_h1"

power-diagnosis-fault:
	@test -f $(POWER_ACCESS_DIR)/sim.log || { echo "$@: $(POWER_ACCESS_DIR)/sim.log is missing, run power-access first"; exit 1; }
	rm -rf $(POWER_FAULT_DIR)
	$(POWER_PYTHON) tests/cases/power_faults.py --signoff $(POWER_SIGNOFF_BASE) --log $(POWER_ACCESS_DIR)/sim.log \
	  --out $(POWER_FAULT_DIR)
	@for fault in $(POWER_FAULTS); do \
	  name=$${fault%%|*}; message=$${fault#*|}; \
	  if $(POWER_PYTHON) scripts/power_breakdown.py --signoff base=$(POWER_FAULT_DIR)/$$name \
	    --limits $(POWER_LIMITS) > $(POWER_FAULT_DIR)/$$name.txt 2>&1; then \
	    echo "$@: the breakdown passed $$name"; exit 1; fi; \
	  grep -qF -- "$$message" $(POWER_FAULT_DIR)/$$name.txt || { echo "$@: $$name: not reported: $$message"; \
	    cat $(POWER_FAULT_DIR)/$$name.txt; exit 1; }; \
	  echo "$$name: $$(tail -n 1 $(POWER_FAULT_DIR)/$$name.txt)"; done
	@for fault in $(POWER_LOG_FAULTS); do \
	  name=$${fault%%|*}; message=$${fault#*|}; \
	  if $(POWER_PYTHON) scripts/access_counts.py --log $(POWER_FAULT_DIR)/$$name --signoff $(POWER_SIGNOFF_BASE) \
	    > $(POWER_FAULT_DIR)/$$name.txt 2>&1; then \
	    echo "$@: the access counts passed $$name"; exit 1; fi; \
	  grep -qF -- "$$message" $(POWER_FAULT_DIR)/$$name.txt || { echo "$@: $$name: not reported: $$message"; \
	    cat $(POWER_FAULT_DIR)/$$name.txt; exit 1; }; \
	  echo "$$name: $$(grep -m 1 -F -- "$$message" $(POWER_FAULT_DIR)/$$name.txt)"; done
	@echo "power-diagnosis-fault: every planted fault stopped its script"
