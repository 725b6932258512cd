# RELEASE 1.10 READY IN RESET
# Release 1.9's function in the standard grade and release 1.7's in the speed grade, each with the ready clear of
# eco/1.10/, synthesized and laid out afresh in the same outlines with the settings of the release that it mends
# (flow/settings.tcl: rr, and fast_ready, which is 1.7's fast_lp with revision B's tree clusters of 24 sinks).
# Revision B and the compact outline start from their base's scan-stitched netlist, and release 1.3's spare list
# then goes into each final database. The compact layout is placed with routability-driven placement
# (LAYOUT_PLACE_ROUTABILITY, flow/settings.tcl) and takes three spare clusters in its east channel and three in
# its west one (flow/spare_plan_compact_east.tcl).
READY_BUILD := build/$(TOP)_ready
REVB_READY_BUILD := build/$(TOP)_revb_ready
COMPACT_READY_BUILD := build/$(TOP)_compact_ready
READY_SPARE_BUILD := build/$(TOP)_ready_spare
REVB_READY_SPARE_BUILD := build/$(TOP)_revb_ready_spare
COMPACT_READY_SPARE_BUILD := build/$(TOP)_compact_ready_spare
READY_SYNTH_NETLIST := $(READY_BUILD)/synth/$(TOP).v
READY_SIGNOFF_DIR := build/signoff/ready
REVB_READY_SIGNOFF_DIR := build/signoff/revb_ready
COMPACT_READY_SIGNOFF_DIR := build/signoff/compact_ready

FAST_READY_BUILD := build/$(TOP)_fast_ready
REVB_FAST_READY_BUILD := build/$(TOP)_revb_fast_ready
FAST_READY_SPARE_BUILD := build/$(TOP)_fast_ready_spare
REVB_FAST_READY_SPARE_BUILD := build/$(TOP)_revb_fast_ready_spare
FAST_READY_SYNTH_NETLIST := $(FAST_READY_BUILD)/synth/$(TOP).v
FAST_READY_SIGNOFF_DIR := build/signoff/fast_ready
REVB_FAST_READY_SIGNOFF_DIR := build/signoff/revb_fast_ready

READY_SPARE_RESULTS := layout-final gds views spare-view spare-pictures

# STANDARD GRADE
# The base and revision B are sized from release 1.4's synthesized netlist and the compact outline from release
# 1.6's, as in release 1.9, so that each keeps its slot.
READY_COMMON = RTL_FILES='$(READY_RTL_FILES)' LAYOUT_GRADE=rr \
  LAYOUT_SIZING_NETLIST=$(STANDARD_SYNTH_DIR)/$(TOP).v LAYOUT_MODULE_AREAS=$(STANDARD_SYNTH_DIR)/cells_by_module.txt
READY_VARIABLES = BUILD=$(READY_BUILD) LAYOUT_DIR=$(READY_BUILD) $(READY_COMMON)
REVB_READY_VARIABLES = BUILD=$(REVB_READY_BUILD) LAYOUT_DIR=$(REVB_READY_BUILD) LAYOUT_REVISION=revb $(READY_COMMON) \
  LAYOUT_NETLIST=$(READY_BUILD)/place/$(TOP)_stitched.v REPORT_NETLIST=$(READY_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(READY_BUILD)/place/scan_chains.txt
READY_SPARE_VARIABLES = BUILD=$(READY_SPARE_BUILD) LAYOUT_DIR=$(READY_SPARE_BUILD) LAYOUT_SPARE_START=$(READY_BUILD) \
  $(READY_COMMON) REPORT_NETLIST=$(READY_SYNTH_NETLIST)
REVB_READY_SPARE_VARIABLES = BUILD=$(REVB_READY_SPARE_BUILD) LAYOUT_DIR=$(REVB_READY_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(REVB_READY_BUILD) LAYOUT_REVISION=revb $(READY_COMMON) REPORT_NETLIST=$(READY_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) \
  SCAN_CHAINS=$(READY_SPARE_BUILD)/final/scan_chains.txt

COMPACT_READY_COMMON = RTL_FILES='$(READY_RTL_FILES)' LAYOUT_GRADE=rr LAYOUT_REVISION=compact \
  LAYOUT_SIZING_NETLIST=$(LP_SYNTH_NETLIST) LAYOUT_MODULE_AREAS=$(LP_BUILD)/synth/cells_by_module.txt \
  REPORT_NETLIST=$(READY_SYNTH_NETLIST) REPORT_REVISION=compact REPORT_HOLD_BUFFER_LIMIT=$(COMPACT_HOLD_BUFFER_LIMIT)
COMPACT_READY_VARIABLES = BUILD=$(COMPACT_READY_BUILD) LAYOUT_DIR=$(COMPACT_READY_BUILD) $(COMPACT_READY_COMMON) \
  LAYOUT_NETLIST=$(READY_BUILD)/place/$(TOP)_stitched.v SCAN_CHAINS=$(READY_BUILD)/place/scan_chains.txt \
  LAYOUT_PLACE_ROUTABILITY=1
COMPACT_READY_SPARE_VARIABLES = BUILD=$(COMPACT_READY_SPARE_BUILD) LAYOUT_DIR=$(COMPACT_READY_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(COMPACT_READY_BUILD) LAYOUT_SPARE_PLAN=flow/spare_plan_compact_east.tcl $(COMPACT_READY_COMMON) \
  SCAN_CHAINS=$(COMPACT_READY_SPARE_BUILD)/final/scan_chains.txt

.PHONY: ready-synth ready-place ready-layout revb-ready-layout compact-ready-place compact-ready-layout \
  ready-spare-layout revb-ready-spare-layout compact-ready-spare-layout ready-layout-all

ready-synth: ready-source
	$(MAKE) --no-print-directory $(READY_VARIABLES) synth

ready-place: ready-synth synth
	$(MAKE) --no-print-directory $(READY_VARIABLES) place

ready-layout: ready-synth synth
	$(MAKE) --no-print-directory $(READY_VARIABLES) layout-final pictures-final

revb-ready-layout: ready-layout
	$(MAKE) --no-print-directory $(REVB_READY_VARIABLES) layout-final pictures-final

compact-ready-place: ready-place lp-synth
	$(MAKE) --no-print-directory $(COMPACT_READY_VARIABLES) layout-place

compact-ready-layout: ready-layout lp-synth
	$(MAKE) --no-print-directory $(COMPACT_READY_VARIABLES) layout-final pictures-final

ready-spare-layout: ready-layout
	$(MAKE) --no-print-directory $(READY_SPARE_VARIABLES) $(READY_SPARE_RESULTS)

revb-ready-spare-layout: revb-ready-layout ready-spare-layout
	$(MAKE) --no-print-directory $(REVB_READY_SPARE_VARIABLES) $(READY_SPARE_RESULTS)

compact-ready-spare-layout: compact-ready-layout
	$(MAKE) --no-print-directory $(COMPACT_READY_SPARE_VARIABLES) $(READY_SPARE_RESULTS)

ready-layout-all: ready-spare-layout revb-ready-spare-layout compact-ready-spare-layout

# SPEED GRADE
# Both outlines are sized from the standard grade's synthesized netlist, as in release 1.7.
FAST_READY_COMMON = RTL_FILES='$(FAST_READY_RTL_FILES)' FUNC_SDC=$(FAST_FUNC_SDC) SDC_SOURCES='$(FAST_SDC_SOURCES)' \
  LAYOUT_FLOW_SDC=$(FAST_FLOW_SDC) LAYOUT_GRADE=fast_ready REPORT_SDC=$(FAST_FUNC_SDC) \
  LAYOUT_SIZING_NETLIST=$(STANDARD_SYNTH_DIR)/$(TOP).v LAYOUT_MODULE_AREAS=$(STANDARD_SYNTH_DIR)/cells_by_module.txt
FAST_READY_VARIABLES = BUILD=$(FAST_READY_BUILD) LAYOUT_DIR=$(FAST_READY_BUILD) $(FAST_READY_COMMON)
REVB_FAST_READY_VARIABLES = BUILD=$(REVB_FAST_READY_BUILD) LAYOUT_DIR=$(REVB_FAST_READY_BUILD) LAYOUT_REVISION=revb \
  $(FAST_READY_COMMON) LAYOUT_NETLIST=$(FAST_READY_BUILD)/place/$(TOP)_stitched.v \
  REPORT_NETLIST=$(FAST_READY_SYNTH_NETLIST) REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) \
  SCAN_CHAINS=$(FAST_READY_BUILD)/place/scan_chains.txt
FAST_READY_SPARE_VARIABLES = BUILD=$(FAST_READY_SPARE_BUILD) LAYOUT_DIR=$(FAST_READY_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(FAST_READY_BUILD) $(FAST_READY_COMMON) REPORT_NETLIST=$(FAST_READY_SYNTH_NETLIST)
REVB_FAST_READY_SPARE_VARIABLES = BUILD=$(REVB_FAST_READY_SPARE_BUILD) LAYOUT_DIR=$(REVB_FAST_READY_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(REVB_FAST_READY_BUILD) LAYOUT_REVISION=revb $(FAST_READY_COMMON) \
  REPORT_NETLIST=$(FAST_READY_SYNTH_NETLIST) REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) \
  SCAN_CHAINS=$(FAST_READY_SPARE_BUILD)/final/scan_chains.txt

.PHONY: fast-ready-synth fast-ready-place fast-ready-layout revb-fast-ready-layout fast-ready-spare-layout \
  revb-fast-ready-spare-layout fast-ready-layout-all

fast-ready-synth: fast-ready-source
	$(MAKE) --no-print-directory $(FAST_READY_VARIABLES) synth

fast-ready-place: fast-ready-synth synth
	$(MAKE) --no-print-directory $(FAST_READY_VARIABLES) place

fast-ready-layout: fast-ready-synth synth
	$(MAKE) --no-print-directory $(FAST_READY_VARIABLES) layout-final pictures-final

revb-fast-ready-layout: fast-ready-layout
	$(MAKE) --no-print-directory $(REVB_FAST_READY_VARIABLES) layout-final pictures-final

fast-ready-spare-layout: fast-ready-layout
	$(MAKE) --no-print-directory $(FAST_READY_SPARE_VARIABLES) $(READY_SPARE_RESULTS)

revb-fast-ready-spare-layout: revb-fast-ready-layout fast-ready-spare-layout
	$(MAKE) --no-print-directory $(REVB_FAST_READY_SPARE_VARIABLES) $(READY_SPARE_RESULTS)

fast-ready-layout-all: fast-ready-spare-layout revb-fast-ready-spare-layout

# Any other target of a standard build, for one of the ten builds.
compact-ready-spare-%: ready-source synth
	$(MAKE) --no-print-directory $(COMPACT_READY_SPARE_VARIABLES) $*

revb-fast-ready-spare-%: fast-ready-source synth
	$(MAKE) --no-print-directory $(REVB_FAST_READY_SPARE_VARIABLES) $*

revb-ready-spare-%: ready-source synth
	$(MAKE) --no-print-directory $(REVB_READY_SPARE_VARIABLES) $*

fast-ready-spare-%: fast-ready-source synth
	$(MAKE) --no-print-directory $(FAST_READY_SPARE_VARIABLES) $*

ready-spare-%: ready-source synth
	$(MAKE) --no-print-directory $(READY_SPARE_VARIABLES) $*

compact-ready-%: ready-source synth
	$(MAKE) --no-print-directory $(COMPACT_READY_VARIABLES) $*

revb-fast-ready-%: fast-ready-source synth
	$(MAKE) --no-print-directory $(REVB_FAST_READY_VARIABLES) $*

revb-ready-%: ready-source synth
	$(MAKE) --no-print-directory $(REVB_READY_VARIABLES) $*

fast-ready-%: fast-ready-source synth
	$(MAKE) --no-print-directory $(FAST_READY_VARIABLES) $*

ready-%: ready-source synth
	$(MAKE) --no-print-directory $(READY_VARIABLES) $*

# OWN CHECKS
# Each grade's base and revision B have release 1.9's checks, with their pins held to the release that they mend.
# The compact layout's chains and pin order are held to the new base and its pins to release 1.9's compact layout.
$(eval $(call family_own_checks,ready,READY,1-9,RR_SPARE))
$(eval $(call family_own_checks,fast-ready,FAST_READY,1-7,FAST_LP_SPARE))

COMPACT_READY_OWN_CHECKS := compact-ready-check-floorplan compact-ready-scan-shift compact-ready-reset-x \
  compact-ready-reports compact-ready-chain-compare compact-ready-pin-order compact-ready-pins-against-1-9 \
  compact-ready-spare-check
COMPACT_READY_REPORT_DIR = $(COMPACT_READY_SPARE_BUILD)/reports

.PHONY: $(COMPACT_READY_OWN_CHECKS) compact-ready-own-checks

compact-ready-check-floorplan:
	$(MAKE) --no-print-directory $(COMPACT_READY_VARIABLES) check-floorplan

compact-ready-scan-shift compact-ready-reset-x compact-ready-reports: compact-ready-%:
	$(MAKE) --no-print-directory $(COMPACT_READY_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

compact-ready-chain-compare:
	@mkdir -p $(COMPACT_READY_REPORT_DIR)
	python3 scripts/compare_chains.py $(READY_SPARE_BUILD)/final/scan_chains.txt \
	  $(COMPACT_READY_SPARE_BUILD)/final/scan_chains.txt | tee $(COMPACT_READY_REPORT_DIR)/chains.txt

compact-ready-pin-order:
	$(MAKE) --no-print-directory pin-order-compare PIN_ORDER_BEFORE=$(READY_SPARE_BUILD)/views/rop_pins.txt \
	  PIN_ORDER_AFTER=$(COMPACT_READY_SPARE_BUILD)/views/rop_pins.txt \
	  PIN_ORDER_REPORT=$(COMPACT_READY_REPORT_DIR)/pin_order.txt

compact-ready-pins-against-1-9:
	@status=0; mkdir -p $(COMPACT_READY_REPORT_DIR); \
	for view in final/rop.def views/rop.lef views/rop_pins.txt; do \
	  report=$(COMPACT_READY_REPORT_DIR)/pins_against_1_9_$$(basename $$view).txt; \
	  echo "$(COMPACT_RR_SPARE_BUILD)/$$view against $(COMPACT_READY_SPARE_BUILD)/$$view"; \
	  $(PIN_PYTHON) scripts/compare_pins.py $(COMPACT_RR_SPARE_BUILD)/$$view $(COMPACT_READY_SPARE_BUILD)/$$view \
	    > $$report 2>&1; \
	  result=$$?; tail -n 1 $$report; \
	  grep -qx 'PASS pin comparison: 0 differences' $$report && [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

compact-ready-spare-check:
	@mkdir -p $(COMPACT_READY_REPORT_DIR)
	$(SPARE_CHECK) $(COMPACT_READY_SPARE_BUILD)/final/$(TOP).def \
	  --chains $(COMPACT_READY_SPARE_BUILD)/final/scan_chains.txt 2>&1 | tee $(COMPACT_READY_REPORT_DIR)/spare_check.txt

compact-ready-own-checks:
	@status=0; \
	for check in $(COMPACT_READY_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "compact-ready-own-checks: $$check failed"; }; done; \
	exit $$status

# The final netlist of each layout against its grade's release 1.10 RTL, proved in full by the project's own
# equivalence check (the sign-off's proof leaves some compare points to random cycles), each in its layout's
# folder. Revision B and the compact outline start from the base's netlist, which the sign-off's frozen check
# compares them with.
READY_FINAL_EQUIVALENCE := ready-final-equivalence revb-ready-final-equivalence compact-ready-final-equivalence \
  fast-ready-final-equivalence revb-fast-ready-final-equivalence

.PHONY: $(READY_FINAL_EQUIVALENCE)

# $(call final_equivalence,BASE VARIABLES,SPARE BUILD)
final_equivalence = $(MAKE) --no-print-directory $(1) STAMPS=$(2)/stamps EQUIV_NETLIST=$(2)/final/$(TOP).v \
  EQUIV_DIR=$(2)/equivalence equivalence

ready-final-equivalence:
	$(call final_equivalence,$(READY_VARIABLES),$(READY_SPARE_BUILD))

revb-ready-final-equivalence:
	$(call final_equivalence,$(READY_VARIABLES),$(REVB_READY_SPARE_BUILD))

compact-ready-final-equivalence:
	$(call final_equivalence,$(READY_VARIABLES),$(COMPACT_READY_SPARE_BUILD))

fast-ready-final-equivalence:
	$(call final_equivalence,$(FAST_READY_VARIABLES),$(FAST_READY_SPARE_BUILD))

revb-fast-ready-final-equivalence:
	$(call final_equivalence,$(FAST_READY_VARIABLES),$(REVB_FAST_READY_SPARE_BUILD))
