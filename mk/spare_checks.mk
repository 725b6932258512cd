# SPARE CELL CHECKS
# The check reads each outline's final DEF and chain file as they stand and never builds them, so a
# missing layout fails.
SPARE_CHECK_BUILDS = $(SPARE_BUILD) $(REVB_SPARE_BUILD)
SPARE_CHECK = python3 scripts/spare_check.py

.PHONY: spare-check spare-check-fault

# Both outlines are checked, and the target fails if either failed.
spare-check:
	@status=0; \
	for build in $(SPARE_CHECK_BUILDS); do \
	  mkdir -p $$build/reports; \
	  $(SPARE_CHECK) $$build/final/$(TOP).def --chains $$build/final/scan_chains.txt \
	    2>&1 | tee $$build/reports/spare_check.txt || status=1; echo; \
	done; \
	exit $$status

# FAULTS
# Each faulty copy of the base outline must fail, name its fault and still pass an item it leaves alone.
SPARE_FAULT_DIR = $(SPARE_BUILD)/reports/fault_spare
SPARE_FAULT_DEF = $(SPARE_BUILD)/final/$(TOP).def
SPARE_FAULT_CHAINS = $(SPARE_BUILD)/final/scan_chains.txt
SPARE_CLUSTER_FAULTS = "FAIL clusters: 41 clusters, the plan has 42" "missing spare_07" "PASS mix:" "PASS ties:" \
  "PASS area:"
SPARE_FLOATING_FAULTS = "FAIL ties:" "spare_03_inv_0/A open" "FAIL levels:" "spare_03_inv_0/Y" "PASS clusters:" \
  "PASS tie nets:"
SPARE_CROSSING_FAULTS = "FAIL tie nets:" "spare_05_low reaches spare_06_inv_0/A outside its cluster" \
  "spare_06_inv_0/A on spare_05_low of spare_05" "PASS outputs:" "PASS chains:"
SPARE_CHAIN_FAULTS = "FAIL chains:" "spares listed: 1 (spare_02_flop_0)" "PASS ties:" "PASS tie nets:"
SPARE_NO_NETS_FAULTS = "has no NETS section"
SPARE_MISSING_FAULTS = "missing.def is missing"

# $(call expect_spare_failure,NAME,DEF,CHAINS,MESSAGES)
define expect_spare_failure
	@if $(SPARE_CHECK) $(2) --chains $(3) > $(SPARE_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "spare-check-fault: $(1) passed a faulty input"; exit 1; fi
	@grep '^FAIL' $(SPARE_FAULT_DIR)/$(1).log | cut -c 1-160
	@for message in $(4); do \
	  grep -qF -- "$$message" $(SPARE_FAULT_DIR)/$(1).log \
	    || { echo "spare-check-fault: $(1) did not report: $$message"; exit 1; }; done
	@tail -n 1 $(SPARE_FAULT_DIR)/$(1).log | grep -q '^FAIL spare check: ' \
	  || { echo "spare-check-fault: $(1) does not end on the FAIL line"; exit 1; }
	@echo "spare-check-fault: $(1) failed and named its planted fault"
endef

spare-check-fault:
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	python3 tests/cases/spare_faults.py $(SPARE_FAULT_DEF) --chains $(SPARE_FAULT_CHAINS) --out $(SPARE_FAULT_DIR)
	$(call expect_spare_failure,cluster_removed,$(SPARE_FAULT_DIR)/cluster_removed.def,$(SPARE_FAULT_CHAINS),$(SPARE_CLUSTER_FAULTS))
	$(call expect_spare_failure,floating_input,$(SPARE_FAULT_DIR)/floating_input.def,$(SPARE_FAULT_CHAINS),$(SPARE_FLOATING_FAULTS))
	$(call expect_spare_failure,tie_net_crossing,$(SPARE_FAULT_DIR)/tie_net_crossing.def,$(SPARE_FAULT_CHAINS),$(SPARE_CROSSING_FAULTS))
	$(call expect_spare_failure,chained_spare,$(SPARE_FAULT_DEF),$(SPARE_FAULT_DIR)/chained_spare.txt,$(SPARE_CHAIN_FAULTS))
	$(call expect_spare_failure,no_nets,$(SPARE_FAULT_DIR)/no_nets.def,$(SPARE_FAULT_CHAINS),$(SPARE_NO_NETS_FAULTS))
	$(call expect_spare_failure,missing_def,$(SPARE_FAULT_DIR)/missing.def,$(SPARE_FAULT_CHAINS),$(SPARE_MISSING_FAULTS))
