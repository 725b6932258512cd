# RELEASE 1.8 COMPACT OUTLINE
# Release 1.6's base scan-stitched netlist laid out in the compact slot at 1.06 GHz with the lp settings of
# flow/settings.tcl: the same cells, connections and chains, with placement, repair and hold buffers, the clock
# tree, routing, fill and the spare clusters redone, as for revision B. The outline comes from the slot's area
# (compact_die_area in flow/settings.tcl), and the starting utilization from release 1.6's synthesized netlist.
# Release 1.3's spare list then goes into the final database.
COMPACT_BUILD := build/$(TOP)_compact
COMPACT_SPARE_BUILD := build/$(TOP)_compact_spare
COMPACT_SIGNOFF_DIR := build/signoff/compact
# The base outline's limit: at most half of release 1.0's 2,700 hold buffers.
COMPACT_HOLD_BUFFER_LIMIT := 1350

COMPACT_COMMON = RTL_FILES='$(LP_RTL_FILES)' LAYOUT_GRADE=lp LAYOUT_REVISION=compact \
  LAYOUT_SIZING_NETLIST=$(LP_SYNTH_NETLIST) LAYOUT_MODULE_AREAS=$(LP_BUILD)/synth/cells_by_module.txt \
  REPORT_NETLIST=$(LP_SYNTH_NETLIST) REPORT_REVISION=compact REPORT_HOLD_BUFFER_LIMIT=$(COMPACT_HOLD_BUFFER_LIMIT)
COMPACT_VARIABLES = BUILD=$(COMPACT_BUILD) LAYOUT_DIR=$(COMPACT_BUILD) $(COMPACT_COMMON) \
  LAYOUT_NETLIST=$(LP_BUILD)/place/$(TOP)_stitched.v SCAN_CHAINS=$(LP_BUILD)/place/scan_chains.txt
# The compact layout's scan shift reads the base's chain file through its own final one, as revision B's does.
COMPACT_SPARE_VARIABLES = BUILD=$(COMPACT_SPARE_BUILD) LAYOUT_DIR=$(COMPACT_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(COMPACT_BUILD) $(COMPACT_COMMON) SCAN_CHAINS=$(COMPACT_SPARE_BUILD)/final/scan_chains.txt

.PHONY: compact-place compact-layout compact-spare-layout compact-layout-all signoff-compact

# Placement alone, for a trial of the outline and for CI.
compact-place: lp-place
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) layout-place

compact-layout: lp-layout
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) layout-final pictures-final

compact-spare-layout: compact-layout
	$(MAKE) --no-print-directory $(COMPACT_SPARE_VARIABLES) layout-final gds views spare-view spare-pictures

compact-layout-all: compact-spare-layout

signoff-compact: compact-layout-all
	$(SIGNOFF) run signoff/rop_compact.toml --out $(COMPACT_SIGNOFF_DIR) $(SIGNOFF_FLAGS)

# The congestion map of the placed trial, from a global route of the placed DEF in the picture's session.
.PHONY: compact-placed-congestion
compact-placed-congestion: $(COMPACT_BUILD)/pictures/placed_congestion.png

$(COMPACT_BUILD)/pictures/placed_congestion.png: $(COMPACT_BUILD)/place/$(TOP)_placed.def flow/picture.tcl
	$(call draw_picture,$<,congestion)

# Any other target of a standard build, for either compact build.
compact-spare-%: lp-source synth
	$(MAKE) --no-print-directory $(COMPACT_SPARE_VARIABLES) $*

compact-%: lp-source synth
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) $*

# OWN CHECKS
# They read the compact layouts as they stand and never build them, so a missing layout fails. The chains and
# the pin order are held to release 1.6's base.
COMPACT_OWN_CHECKS := compact-check-floorplan compact-scan-shift compact-reset-x compact-reports compact-chain-compare \
  compact-pin-order pin-order-fault compact-spare-check
COMPACT_REPORT_DIR = $(COMPACT_SPARE_BUILD)/reports

.PHONY: $(COMPACT_OWN_CHECKS) compact-own-checks

compact-check-floorplan:
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) check-floorplan

compact-scan-shift compact-reset-x compact-reports: compact-%:
	$(MAKE) --no-print-directory $(COMPACT_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

compact-chain-compare:
	@mkdir -p $(COMPACT_REPORT_DIR)
	python3 scripts/compare_chains.py $(LP_SPARE_BUILD)/final/scan_chains.txt $(COMPACT_SPARE_BUILD)/final/scan_chains.txt \
	  | tee $(COMPACT_REPORT_DIR)/chains.txt

compact-pin-order:
	$(MAKE) --no-print-directory pin-order-compare PIN_ORDER_BEFORE=$(LP_SPARE_BUILD)/views/rop_pins.txt \
	  PIN_ORDER_AFTER=$(COMPACT_SPARE_BUILD)/views/rop_pins.txt PIN_ORDER_REPORT=$(COMPACT_REPORT_DIR)/pin_order.txt

compact-spare-check:
	@mkdir -p $(COMPACT_REPORT_DIR)
	$(SPARE_CHECK) $(COMPACT_SPARE_BUILD)/final/$(TOP).def --chains $(COMPACT_SPARE_BUILD)/final/scan_chains.txt \
	  2>&1 | tee $(COMPACT_REPORT_DIR)/spare_check.txt

compact-own-checks:
	@status=0; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "compact-own-checks: $$check failed"; }; done; \
	exit $$status
