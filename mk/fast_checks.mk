# OWN CHECKS ON THE FAST LAYOUTS
# These read the fast spare layouts as they stand and never build them, so a missing layout fails. The fault
# targets of the scripts run once, on the standard grade's layouts.
FAST_OWN_CHECKS := fast-check-floorplan revb-fast-check-floorplan fast-scan-shift fast-reset-x fast-reports \
  revb-fast-scan-shift revb-fast-reset-x revb-fast-reports fast-chain-compare fast-clock-compare fast-pin-compare \
  fast-pins-against-1-4 fast-spare-check

.PHONY: $(FAST_OWN_CHECKS) fast-own-checks

# The placed outline and the flow's settings against the floorplan and scan targets.
fast-check-floorplan:
	$(MAKE) --no-print-directory $(FAST_VARIABLES) check-floorplan

revb-fast-check-floorplan:
	$(MAKE) --no-print-directory $(REVB_FAST_VARIABLES) check-floorplan

fast-scan-shift fast-reset-x fast-reports: fast-%:
	$(MAKE) --no-print-directory $(FAST_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

revb-fast-scan-shift revb-fast-reset-x revb-fast-reports: revb-fast-%:
	$(MAKE) --no-print-directory $(REVB_FAST_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

FAST_COMPARE_DIR = $(REVB_FAST_SPARE_BUILD)/reports

fast-chain-compare:
	@mkdir -p $(FAST_COMPARE_DIR)
	python3 scripts/compare_chains.py $(FAST_SPARE_BUILD)/final/scan_chains.txt $(REVB_FAST_SPARE_BUILD)/final/scan_chains.txt \
	  | tee $(FAST_COMPARE_DIR)/chains.txt

fast-clock-compare:
	@mkdir -p $(FAST_COMPARE_DIR)
	python3 scripts/compare_clocks.py $(FAST_SPARE_BUILD)/reports/clock.txt $(FAST_COMPARE_DIR)/clock.txt \
	  | tee $(FAST_COMPARE_DIR)/clock_compare.txt

fast-pin-compare:
	$(MAKE) --no-print-directory pin-compare PIN_REPORT_DIR=$(FAST_COMPARE_DIR) \
	  PIN_BASE_DEF=$(FAST_SPARE_BUILD)/final/rop.def PIN_REVB_DEF=$(REVB_FAST_SPARE_BUILD)/final/rop.def \
	  PIN_BASE_LEF=$(FAST_SPARE_BUILD)/views/rop.lef PIN_REVB_LEF=$(REVB_FAST_SPARE_BUILD)/views/rop.lef \
	  PIN_BASE_PINS=$(FAST_SPARE_BUILD)/views/rop_pins.txt PIN_REVB_PINS=$(REVB_FAST_SPARE_BUILD)/views/rop_pins.txt

# Release 1.4 against the speed grade in each outline: the same size and every pin at the same place, in DEF,
# LEF and pin order file, so that the top can take either grade in one slot.
fast-pins-against-1-4:
	@status=0; \
	for pair in $(METAL_BUILD):$(FAST_SPARE_BUILD) $(REVB_METAL_BUILD):$(REVB_FAST_SPARE_BUILD); do \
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

# Both fast outlines carry release 1.3's spare list, out of the chains and tied.
fast-spare-check:
	@status=0; \
	for build in $(FAST_SPARE_BUILD) $(REVB_FAST_SPARE_BUILD); do \
	  mkdir -p $$build/reports; \
	  $(SPARE_CHECK) $$build/final/$(TOP).def --chains $$build/final/scan_chains.txt \
	    2>&1 | tee $$build/reports/spare_check.txt || status=1; echo; \
	done; \
	exit $$status

fast-own-checks:
	@status=0; \
	for check in $(FAST_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "fast-own-checks: $$check failed"; }; done; \
	exit $$status
