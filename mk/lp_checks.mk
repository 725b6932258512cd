# OWN CHECKS ON RELEASE 1.6
# These read the spare layouts of release 1.6 as they stand and never build them, so a missing layout fails. The
# fault targets of the scripts run once, on the standard grade's layouts.
LP_OWN_CHECKS := lp-check-floorplan revb-lp-check-floorplan lp-scan-shift lp-reset-x lp-reports \
  revb-lp-scan-shift revb-lp-reset-x revb-lp-reports lp-chain-compare lp-clock-compare lp-pin-compare \
  lp-pins-against-1-4 lp-spare-check

.PHONY: $(LP_OWN_CHECKS) lp-own-checks

# The placed outline and the flow's settings against the floorplan and scan targets.
lp-check-floorplan:
	$(MAKE) --no-print-directory $(LP_VARIABLES) check-floorplan

revb-lp-check-floorplan:
	$(MAKE) --no-print-directory $(REVB_LP_VARIABLES) check-floorplan

lp-scan-shift lp-reset-x lp-reports: lp-%:
	$(MAKE) --no-print-directory $(LP_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

revb-lp-scan-shift revb-lp-reset-x revb-lp-reports: revb-lp-%:
	$(MAKE) --no-print-directory $(REVB_LP_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

LP_COMPARE_DIR = $(REVB_LP_SPARE_BUILD)/reports

lp-chain-compare:
	@mkdir -p $(LP_COMPARE_DIR)
	python3 scripts/compare_chains.py $(LP_SPARE_BUILD)/final/scan_chains.txt $(REVB_LP_SPARE_BUILD)/final/scan_chains.txt \
	  | tee $(LP_COMPARE_DIR)/chains.txt

lp-clock-compare:
	@mkdir -p $(LP_COMPARE_DIR)
	python3 scripts/compare_clocks.py $(LP_SPARE_BUILD)/reports/clock.txt $(LP_COMPARE_DIR)/clock.txt \
	  | tee $(LP_COMPARE_DIR)/clock_compare.txt

lp-pin-compare:
	$(MAKE) --no-print-directory pin-compare PIN_REPORT_DIR=$(LP_COMPARE_DIR) \
	  PIN_BASE_DEF=$(LP_SPARE_BUILD)/final/rop.def PIN_REVB_DEF=$(REVB_LP_SPARE_BUILD)/final/rop.def \
	  PIN_BASE_LEF=$(LP_SPARE_BUILD)/views/rop.lef PIN_REVB_LEF=$(REVB_LP_SPARE_BUILD)/views/rop.lef \
	  PIN_BASE_PINS=$(LP_SPARE_BUILD)/views/rop_pins.txt PIN_REVB_PINS=$(REVB_LP_SPARE_BUILD)/views/rop_pins.txt

# Release 1.4 against release 1.6 in each outline: the same size and every pin at the same place, in DEF, LEF
# and pin order file, so that the top takes either release in one slot.
lp-pins-against-1-4:
	@status=0; \
	for pair in $(METAL_BUILD):$(LP_SPARE_BUILD) $(REVB_METAL_BUILD):$(REVB_LP_SPARE_BUILD); do \
	  before=$${pair%%:*}; after=$${pair##*:}; mkdir -p $$after/reports; \
	  for view in final/rop.def views/rop.lef views/rop_pins.txt; do \
	    report=$$after/reports/pins_against_1_4_$$(basename $$view).txt; \
	    echo "$$before/$$view against $$after/$$view"; \
	    $(PIN_PYTHON) scripts/compare_pins.py $$before/$$view $$after/$$view > $$report 2>&1; \
	    result=$$?; tail -n 1 $$report; \
	    grep -qx 'PASS pin comparison: 0 differences' $$report && [ $$result -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

# Both outlines of release 1.6 carry release 1.3's spare list, out of the chains and tied.
lp-spare-check:
	@status=0; \
	for build in $(LP_SPARE_BUILD) $(REVB_LP_SPARE_BUILD); do \
	  mkdir -p $$build/reports; \
	  $(SPARE_CHECK) $$build/final/$(TOP).def --chains $$build/final/scan_chains.txt \
	    2>&1 | tee $$build/reports/spare_check.txt || status=1; echo; \
	done; \
	exit $$status

lp-own-checks:
	@status=0; \
	for check in $(LP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "lp-own-checks: $$check failed"; }; done; \
	exit $$status
