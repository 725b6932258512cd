# OWN CHECKS ON A LAYOUT FAMILY BUILT AFRESH
# The speed grade (release 1.5), release 1.6 and release 1.7 have the same checks, on their own four builds. They
# read the spare layouts as they stand and never build them, so a missing layout fails. The fault targets of the
# scripts run once, on the standard grade's layouts. Each family's pins are held to an earlier release's spare
# builds in both outlines.
# $(call family_own_checks,TARGET PREFIX,VARIABLE PREFIX,EARLIER RELEASE,ITS VARIABLE PREFIX)
define family_own_checks
$(2)_OWN_CHECKS := $(1)-check-floorplan revb-$(1)-check-floorplan $(1)-scan-shift $(1)-reset-x $(1)-reports \
  revb-$(1)-scan-shift revb-$(1)-reset-x revb-$(1)-reports $(1)-chain-compare $(1)-clock-compare $(1)-pin-compare \
  $(1)-pins-against-$(3) $(1)-spare-check

.PHONY: $$($(2)_OWN_CHECKS) $(1)-own-checks

# The placed outline and the flow's settings against the floorplan and scan targets.
$(1)-check-floorplan:
	$$(MAKE) --no-print-directory $$($(2)_VARIABLES) check-floorplan

revb-$(1)-check-floorplan:
	$$(MAKE) --no-print-directory $$(REVB_$(2)_VARIABLES) check-floorplan

$(1)-scan-shift $(1)-reset-x $(1)-reports: $(1)-%:
	$$(MAKE) --no-print-directory $$($(2)_SPARE_VARIABLES) $$(if $$(filter reset-x,$$*),reset-x-gate,$$*)

revb-$(1)-scan-shift revb-$(1)-reset-x revb-$(1)-reports: revb-$(1)-%:
	$$(MAKE) --no-print-directory $$(REVB_$(2)_SPARE_VARIABLES) $$(if $$(filter reset-x,$$*),reset-x-gate,$$*)

$(2)_COMPARE_DIR = $$(REVB_$(2)_SPARE_BUILD)/reports

$(1)-chain-compare:
	@mkdir -p $$($(2)_COMPARE_DIR)
	python3 scripts/compare_chains.py $$($(2)_SPARE_BUILD)/final/scan_chains.txt $$(REVB_$(2)_SPARE_BUILD)/final/scan_chains.txt \
	  | tee $$($(2)_COMPARE_DIR)/chains.txt

$(1)-clock-compare:
	@mkdir -p $$($(2)_COMPARE_DIR)
	python3 scripts/compare_clocks.py $$($(2)_SPARE_BUILD)/reports/clock.txt $$($(2)_COMPARE_DIR)/clock.txt \
	  | tee $$($(2)_COMPARE_DIR)/clock_compare.txt

$(1)-pin-compare:
	$$(MAKE) --no-print-directory pin-compare PIN_REPORT_DIR=$$($(2)_COMPARE_DIR) \
	  PIN_BASE_DEF=$$($(2)_SPARE_BUILD)/final/rop.def PIN_REVB_DEF=$$(REVB_$(2)_SPARE_BUILD)/final/rop.def \
	  PIN_BASE_LEF=$$($(2)_SPARE_BUILD)/views/rop.lef PIN_REVB_LEF=$$(REVB_$(2)_SPARE_BUILD)/views/rop.lef \
	  PIN_BASE_PINS=$$($(2)_SPARE_BUILD)/views/rop_pins.txt PIN_REVB_PINS=$$(REVB_$(2)_SPARE_BUILD)/views/rop_pins.txt

# The earlier release against the build in each outline: the same size and every pin at the same place, in DEF,
# LEF and pin order file, so that the top takes either in one slot.
$(1)-pins-against-$(3):
	@status=0; \
	for pair in $$($(4)_BUILD):$$($(2)_SPARE_BUILD) $$(REVB_$(4)_BUILD):$$(REVB_$(2)_SPARE_BUILD); do \
	  before=$$$${pair%%:*}; after=$$$${pair##*:}; mkdir -p $$$$after/reports; \
	  for view in final/rop.def views/rop.lef views/rop_pins.txt; do \
	    report=$$$$after/reports/pins_against_$$(subst -,_,$(3))_$$$$(basename $$$$view).txt; \
	    echo "$$$$before/$$$$view against $$$$after/$$$$view"; \
	    $$(PIN_PYTHON) scripts/compare_pins.py $$$$before/$$$$view $$$$after/$$$$view > $$$$report 2>&1; \
	    result=$$$$?; tail -n 1 $$$$report; \
	    grep -qx 'PASS pin comparison: 0 differences' $$$$report && [ $$$$result -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$$$status

# Both outlines carry release 1.3's spare list, out of the chains and tied.
$(1)-spare-check:
	@status=0; \
	for build in $$($(2)_SPARE_BUILD) $$(REVB_$(2)_SPARE_BUILD); do \
	  mkdir -p $$$$build/reports; \
	  $$(SPARE_CHECK) $$$$build/final/$$(TOP).def --chains $$$$build/final/scan_chains.txt \
	    2>&1 | tee $$$$build/reports/spare_check.txt || status=1; echo; \
	done; \
	exit $$$$status

$(1)-own-checks:
	@status=0; \
	for check in $$($(2)_OWN_CHECKS); do \
	  $$(MAKE) --no-print-directory $$$$check || { status=1; echo "$(1)-own-checks: $$$$check failed"; }; done; \
	exit $$$$status
endef

$(eval $(call family_own_checks,fast,FAST,1-4,METAL))
$(eval $(call family_own_checks,lp,LP,1-4,METAL))
$(eval $(call family_own_checks,fast-lp,FAST_LP,1-5,FAST_SPARE))
