# RELEASE 1.9 READ RULE
# Release 1.6's function with the read rule of eco/1.9/, synthesized and laid out afresh at 1.06 GHz in the base
# outline with the standard grade's constraints and the rr settings of flow/settings.tcl, which are release
# 1.6's lp settings with a wider search for the macro clock taps.
# Revision B and the compact outline start from the new base's scan-stitched netlist, as in releases 1.6 and 1.8.
# Release 1.3's spare list then goes into each final database.
RR_BUILD := build/$(TOP)_rr
REVB_RR_BUILD := build/$(TOP)_revb_rr
COMPACT_RR_BUILD := build/$(TOP)_compact_rr
RR_SPARE_BUILD := build/$(TOP)_rr_spare
REVB_RR_SPARE_BUILD := build/$(TOP)_revb_rr_spare
COMPACT_RR_SPARE_BUILD := build/$(TOP)_compact_rr_spare
RR_SYNTH_NETLIST := $(RR_BUILD)/synth/$(TOP).v
RR_SIGNOFF_DIR := build/signoff/rr
REVB_RR_SIGNOFF_DIR := build/signoff/revb_rr
COMPACT_RR_SIGNOFF_DIR := build/signoff/compact_rr

# The base and revision B outlines, seams, macro places and pins follow release 1.4's synthesized netlist and
# module areas, as release 1.6's do, so that the release fits the same slots.
RR_COMMON = RTL_FILES='$(RR_RTL_FILES)' LAYOUT_GRADE=rr \
  LAYOUT_SIZING_NETLIST=$(STANDARD_SYNTH_DIR)/$(TOP).v LAYOUT_MODULE_AREAS=$(STANDARD_SYNTH_DIR)/cells_by_module.txt
RR_VARIABLES = BUILD=$(RR_BUILD) LAYOUT_DIR=$(RR_BUILD) $(RR_COMMON)
REVB_RR_VARIABLES = BUILD=$(REVB_RR_BUILD) LAYOUT_DIR=$(REVB_RR_BUILD) LAYOUT_REVISION=revb $(RR_COMMON) \
  LAYOUT_NETLIST=$(RR_BUILD)/place/$(TOP)_stitched.v REPORT_NETLIST=$(RR_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(RR_BUILD)/place/scan_chains.txt
RR_SPARE_VARIABLES = BUILD=$(RR_SPARE_BUILD) LAYOUT_DIR=$(RR_SPARE_BUILD) LAYOUT_SPARE_START=$(RR_BUILD) \
  $(RR_COMMON) REPORT_NETLIST=$(RR_SYNTH_NETLIST)
REVB_RR_SPARE_VARIABLES = BUILD=$(REVB_RR_SPARE_BUILD) LAYOUT_DIR=$(REVB_RR_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(REVB_RR_BUILD) LAYOUT_REVISION=revb $(RR_COMMON) REPORT_NETLIST=$(RR_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(RR_SPARE_BUILD)/final/scan_chains.txt

# The compact outline is release 1.8's: it is sized from release 1.6's synthesized netlist and module areas, as
# release 1.8's was, so that its die, seams, macro places and pins stay the same.
COMPACT_RR_COMMON = RTL_FILES='$(RR_RTL_FILES)' LAYOUT_GRADE=rr LAYOUT_REVISION=compact \
  LAYOUT_SIZING_NETLIST=$(LP_SYNTH_NETLIST) LAYOUT_MODULE_AREAS=$(LP_BUILD)/synth/cells_by_module.txt \
  REPORT_NETLIST=$(RR_SYNTH_NETLIST) REPORT_REVISION=compact REPORT_HOLD_BUFFER_LIMIT=$(COMPACT_HOLD_BUFFER_LIMIT)
COMPACT_RR_VARIABLES = BUILD=$(COMPACT_RR_BUILD) LAYOUT_DIR=$(COMPACT_RR_BUILD) $(COMPACT_RR_COMMON) \
  LAYOUT_NETLIST=$(RR_BUILD)/place/$(TOP)_stitched.v SCAN_CHAINS=$(RR_BUILD)/place/scan_chains.txt
COMPACT_RR_SPARE_VARIABLES = BUILD=$(COMPACT_RR_SPARE_BUILD) LAYOUT_DIR=$(COMPACT_RR_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(COMPACT_RR_BUILD) $(COMPACT_RR_COMMON) SCAN_CHAINS=$(COMPACT_RR_SPARE_BUILD)/final/scan_chains.txt

RR_SPARE_RESULTS := layout-final gds views spare-view spare-pictures

.PHONY: rr-synth rr-place rr-layout revb-rr-layout compact-rr-place compact-rr-layout rr-spare-layout \
  revb-rr-spare-layout compact-rr-spare-layout rr-layout-all signoff-rr

rr-synth: rr-source
	$(MAKE) --no-print-directory $(RR_VARIABLES) synth

rr-place: rr-synth synth
	$(MAKE) --no-print-directory $(RR_VARIABLES) place

rr-layout: rr-synth synth
	$(MAKE) --no-print-directory $(RR_VARIABLES) layout-final pictures-final

revb-rr-layout: rr-layout
	$(MAKE) --no-print-directory $(REVB_RR_VARIABLES) layout-final pictures-final

# The compact outline needs release 1.6's synthesized netlist for its size.
compact-rr-place: rr-place lp-synth
	$(MAKE) --no-print-directory $(COMPACT_RR_VARIABLES) layout-place

compact-rr-layout: rr-layout lp-synth
	$(MAKE) --no-print-directory $(COMPACT_RR_VARIABLES) layout-final pictures-final

rr-spare-layout: rr-layout
	$(MAKE) --no-print-directory $(RR_SPARE_VARIABLES) $(RR_SPARE_RESULTS)

revb-rr-spare-layout: revb-rr-layout rr-spare-layout
	$(MAKE) --no-print-directory $(REVB_RR_SPARE_VARIABLES) $(RR_SPARE_RESULTS)

compact-rr-spare-layout: compact-rr-layout
	$(MAKE) --no-print-directory $(COMPACT_RR_SPARE_VARIABLES) $(RR_SPARE_RESULTS)

rr-layout-all: rr-spare-layout revb-rr-spare-layout compact-rr-spare-layout

signoff-rr: rr-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop_rr.toml --out $(RR_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_rr.toml --out $(REVB_RR_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_compact_rr.toml --out $(COMPACT_RR_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Any other target of a standard build, for one of the six builds.
rr-spare-%: rr-source synth
	$(MAKE) --no-print-directory $(RR_SPARE_VARIABLES) $*

revb-rr-spare-%: rr-source synth
	$(MAKE) --no-print-directory $(REVB_RR_SPARE_VARIABLES) $*

compact-rr-spare-%: rr-source synth
	$(MAKE) --no-print-directory $(COMPACT_RR_SPARE_VARIABLES) $*

revb-rr-%: rr-source synth
	$(MAKE) --no-print-directory $(REVB_RR_VARIABLES) $*

compact-rr-%: rr-source synth
	$(MAKE) --no-print-directory $(COMPACT_RR_VARIABLES) $*

rr-%: rr-source synth
	$(MAKE) --no-print-directory $(RR_VARIABLES) $*

# OWN CHECKS
# The base and revision B have the checks of releases 1.6 and 1.7, with their pins held to release 1.6's. The
# compact layout has release 1.8's, with its chains held to the new base and its pins to release 1.8's.
$(eval $(call family_own_checks,rr,RR,1-6,LP_SPARE))

COMPACT_RR_OWN_CHECKS := compact-rr-check-floorplan compact-rr-scan-shift compact-rr-reset-x compact-rr-reports \
  compact-rr-chain-compare compact-rr-pin-order compact-rr-pins-against-1-8 compact-rr-spare-check
COMPACT_RR_REPORT_DIR = $(COMPACT_RR_SPARE_BUILD)/reports

.PHONY: $(COMPACT_RR_OWN_CHECKS) compact-rr-own-checks

compact-rr-check-floorplan:
	$(MAKE) --no-print-directory $(COMPACT_RR_VARIABLES) check-floorplan

compact-rr-scan-shift compact-rr-reset-x compact-rr-reports: compact-rr-%:
	$(MAKE) --no-print-directory $(COMPACT_RR_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-gate,$*)

compact-rr-chain-compare:
	@mkdir -p $(COMPACT_RR_REPORT_DIR)
	python3 scripts/compare_chains.py $(RR_SPARE_BUILD)/final/scan_chains.txt $(COMPACT_RR_SPARE_BUILD)/final/scan_chains.txt \
	  | tee $(COMPACT_RR_REPORT_DIR)/chains.txt

compact-rr-pin-order:
	$(MAKE) --no-print-directory pin-order-compare PIN_ORDER_BEFORE=$(RR_SPARE_BUILD)/views/rop_pins.txt \
	  PIN_ORDER_AFTER=$(COMPACT_RR_SPARE_BUILD)/views/rop_pins.txt PIN_ORDER_REPORT=$(COMPACT_RR_REPORT_DIR)/pin_order.txt

# Release 1.8's compact layout against release 1.9's: the same size and every pin at the same place.
compact-rr-pins-against-1-8:
	@status=0; mkdir -p $(COMPACT_RR_REPORT_DIR); \
	for view in final/rop.def views/rop.lef views/rop_pins.txt; do \
	  report=$(COMPACT_RR_REPORT_DIR)/pins_against_1_8_$$(basename $$view).txt; \
	  echo "$(COMPACT_SPARE_BUILD)/$$view against $(COMPACT_RR_SPARE_BUILD)/$$view"; \
	  $(PIN_PYTHON) scripts/compare_pins.py $(COMPACT_SPARE_BUILD)/$$view $(COMPACT_RR_SPARE_BUILD)/$$view > $$report 2>&1; \
	  result=$$?; tail -n 1 $$report; \
	  grep -qx 'PASS pin comparison: 0 differences' $$report && [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

compact-rr-spare-check:
	@mkdir -p $(COMPACT_RR_REPORT_DIR)
	$(SPARE_CHECK) $(COMPACT_RR_SPARE_BUILD)/final/$(TOP).def --chains $(COMPACT_RR_SPARE_BUILD)/final/scan_chains.txt \
	  2>&1 | tee $(COMPACT_RR_REPORT_DIR)/spare_check.txt

compact-rr-own-checks:
	@status=0; \
	for check in $(COMPACT_RR_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "compact-rr-own-checks: $$check failed"; }; done; \
	exit $$status

# READS BY CLASS
# Run r24's monitors on the patched copy's workload run: the macro reads made and the beats of each class.
RR_ACCESS_DIR := build/rr/access
RR_BENCH_FILES = tb/models/ICGx1_ASAP7_75t_L.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rop_rr.json"))["bench"]["files"]))')

.PHONY: rr-read-counts
rr-read-counts: $(RR_SOURCE_DONE)
	$(MAKE) --no-print-directory power-access-sim POWER_ACCESS_DIR=$(RR_ACCESS_DIR) \
	  POWER_ACCESS_FILES='$(RR_RTL_FILES) $(RR_BENCH_FILES)'
	grep -E '^(macro clocks|OPERAND|SWEEP)' $(RR_ACCESS_DIR)/sim.log | tee $(RR_ACCESS_DIR)/counts.txt
