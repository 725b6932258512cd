# RELEASE 1.7 GATED MACRO CLOCKS IN THE SPEED GRADE
# Release 1.6's function (the copy of mk/lp_function.mk, with a clock gate on each macro clock pin), synthesized and
# laid out afresh at 1.2 GHz in both outlines with the speed grade's constraints and the fast_lp settings of
# flow/settings.tcl. Release 1.3's spare list then goes into each final database.
FAST_LP_BUILD := build/$(TOP)_fast_lp
REVB_FAST_LP_BUILD := build/$(TOP)_revb_fast_lp
FAST_LP_SPARE_BUILD := build/$(TOP)_fast_lp_spare
REVB_FAST_LP_SPARE_BUILD := build/$(TOP)_revb_fast_lp_spare
FAST_LP_SYNTH_NETLIST := $(FAST_LP_BUILD)/synth/$(TOP).v
FAST_LP_SIGNOFF_DIR := build/signoff/fast_lp
REVB_FAST_LP_SIGNOFF_DIR := build/signoff/revb_fast_lp

# The outline, seams, macro places and pins follow the standard grade's synthesized netlist and module areas, as
# in release 1.5, so that every grade fits the same slot.
FAST_LP_COMMON = RTL_FILES='$(LP_RTL_FILES)' FUNC_SDC=$(FAST_FUNC_SDC) SDC_SOURCES='$(FAST_SDC_SOURCES)' \
  LAYOUT_FLOW_SDC=$(FAST_FLOW_SDC) LAYOUT_GRADE=fast_lp REPORT_SDC=$(FAST_FUNC_SDC) \
  LAYOUT_SIZING_NETLIST=$(STANDARD_SYNTH_DIR)/$(TOP).v LAYOUT_MODULE_AREAS=$(STANDARD_SYNTH_DIR)/cells_by_module.txt
FAST_LP_VARIABLES = BUILD=$(FAST_LP_BUILD) LAYOUT_DIR=$(FAST_LP_BUILD) $(FAST_LP_COMMON)
# Revision B starts from the base's scan-stitched netlist and keeps its chains.
REVB_FAST_LP_VARIABLES = BUILD=$(REVB_FAST_LP_BUILD) LAYOUT_DIR=$(REVB_FAST_LP_BUILD) LAYOUT_REVISION=revb \
  $(FAST_LP_COMMON) LAYOUT_NETLIST=$(FAST_LP_BUILD)/place/$(TOP)_stitched.v REPORT_NETLIST=$(FAST_LP_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(FAST_LP_BUILD)/place/scan_chains.txt

FAST_LP_SPARE_VARIABLES = BUILD=$(FAST_LP_SPARE_BUILD) LAYOUT_DIR=$(FAST_LP_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(FAST_LP_BUILD) $(FAST_LP_COMMON) REPORT_NETLIST=$(FAST_LP_SYNTH_NETLIST)
# Revision B's scan shift reads the base's chain file.
REVB_FAST_LP_SPARE_VARIABLES = BUILD=$(REVB_FAST_LP_SPARE_BUILD) LAYOUT_DIR=$(REVB_FAST_LP_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(REVB_FAST_LP_BUILD) LAYOUT_REVISION=revb $(FAST_LP_COMMON) REPORT_NETLIST=$(FAST_LP_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) \
  SCAN_CHAINS=$(FAST_LP_SPARE_BUILD)/final/scan_chains.txt

.PHONY: fast-lp-synth fast-lp-place fast-lp-layout revb-fast-lp-layout fast-lp-spare-layout revb-fast-lp-spare-layout \
  fast-lp-layout-all signoff-fast-lp

fast-lp-synth: lp-source
	$(MAKE) --no-print-directory $(FAST_LP_VARIABLES) synth

fast-lp-place: fast-lp-synth synth
	$(MAKE) --no-print-directory $(FAST_LP_VARIABLES) place

# The layouts without spares keep their pictures; the hand-off views are those of the spare builds.
fast-lp-layout: fast-lp-synth synth
	$(MAKE) --no-print-directory $(FAST_LP_VARIABLES) layout-final pictures-final

revb-fast-lp-layout: fast-lp-layout
	$(MAKE) --no-print-directory $(REVB_FAST_LP_VARIABLES) layout-final pictures-final

FAST_LP_SPARE_RESULTS := layout-final gds views spare-view spare-pictures

fast-lp-spare-layout: fast-lp-layout
	$(MAKE) --no-print-directory $(FAST_LP_SPARE_VARIABLES) $(FAST_LP_SPARE_RESULTS)

revb-fast-lp-spare-layout: revb-fast-lp-layout fast-lp-spare-layout
	$(MAKE) --no-print-directory $(REVB_FAST_LP_SPARE_VARIABLES) $(FAST_LP_SPARE_RESULTS)

fast-lp-layout-all: fast-lp-spare-layout revb-fast-lp-spare-layout

# Any other target of a standard build, for one of the four builds.
fast-lp-spare-%: lp-source synth
	$(MAKE) --no-print-directory $(FAST_LP_SPARE_VARIABLES) $*

revb-fast-lp-spare-%: lp-source synth
	$(MAKE) --no-print-directory $(REVB_FAST_LP_SPARE_VARIABLES) $*

revb-fast-lp-%: lp-source synth
	$(MAKE) --no-print-directory $(REVB_FAST_LP_VARIABLES) $*

fast-lp-%: lp-source synth
	$(MAKE) --no-print-directory $(FAST_LP_VARIABLES) $*

# SIGN-OFF OF RELEASE 1.7
signoff-fast-lp: fast-lp-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop_fast_lp.toml --out $(FAST_LP_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_fast_lp.toml --out $(REVB_FAST_LP_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
