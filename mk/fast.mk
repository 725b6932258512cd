# RELEASE 1.5 SPEED GRADE
# Release 1.4's function, from the same patched copy of the RTL (mk/metal_function.mk), synthesized and laid
# out afresh at 1.2 GHz in both outlines. The stages are the standard grade's, run with the fast constraints
# and the fast settings of flow/settings.tcl. Release 1.3's spare list then goes into each final database.
FAST_FUNC_SDC := constraints/rop_fast_func.sdc
FAST_FLOW_SDC := constraints/rop_fast_flow.sdc
FAST_SDC_SOURCES := $(filter-out constraints/rop_func.sdc constraints/rop_flow.sdc,\
  $(sort $(wildcard constraints/*.sdc constraints/*.tcl)))
FAST_BUILD := build/$(TOP)_fast
REVB_FAST_BUILD := build/$(TOP)_revb_fast
FAST_SPARE_BUILD := build/$(TOP)_fast_spare
REVB_FAST_SPARE_BUILD := build/$(TOP)_revb_fast_spare
FAST_SYNTH_NETLIST := $(FAST_BUILD)/synth/$(TOP).v
FAST_SIGNOFF_DIR := build/signoff/fast
REVB_FAST_SIGNOFF_DIR := build/signoff/revb_fast

# The outline, seams, macro places and pins follow the standard grade's synthesized netlist and module areas,
# so that both grades fit the same slot.
STANDARD_SYNTH_DIR := build/$(TOP)/synth
FAST_COMMON = RTL_FILES='$(METAL_RTL_FILES)' FUNC_SDC=$(FAST_FUNC_SDC) SDC_SOURCES='$(FAST_SDC_SOURCES)' \
  LAYOUT_FLOW_SDC=$(FAST_FLOW_SDC) LAYOUT_GRADE=fast REPORT_SDC=$(FAST_FUNC_SDC) \
  LAYOUT_SIZING_NETLIST=$(STANDARD_SYNTH_DIR)/$(TOP).v LAYOUT_MODULE_AREAS=$(STANDARD_SYNTH_DIR)/cells_by_module.txt
FAST_VARIABLES = BUILD=$(FAST_BUILD) LAYOUT_DIR=$(FAST_BUILD) $(FAST_COMMON)
# Revision B starts from the fast base's scan-stitched netlist and keeps its chains.
REVB_FAST_VARIABLES = BUILD=$(REVB_FAST_BUILD) LAYOUT_DIR=$(REVB_FAST_BUILD) LAYOUT_REVISION=revb $(FAST_COMMON) \
  LAYOUT_NETLIST=$(FAST_BUILD)/place/$(TOP)_stitched.v REPORT_NETLIST=$(FAST_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(FAST_BUILD)/place/scan_chains.txt

FAST_SPARE_VARIABLES = BUILD=$(FAST_SPARE_BUILD) LAYOUT_DIR=$(FAST_SPARE_BUILD) LAYOUT_SPARE_START=$(FAST_BUILD) \
  $(FAST_COMMON) REPORT_NETLIST=$(FAST_SYNTH_NETLIST)
# Revision B's scan shift reads the fast base's chain file.
REVB_FAST_SPARE_VARIABLES = BUILD=$(REVB_FAST_SPARE_BUILD) LAYOUT_DIR=$(REVB_FAST_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(REVB_FAST_BUILD) LAYOUT_REVISION=revb $(FAST_COMMON) REPORT_NETLIST=$(FAST_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(FAST_SPARE_BUILD)/final/scan_chains.txt

.PHONY: fast-synth fast-place fast-layout revb-fast-layout fast-spare-layout revb-fast-spare-layout fast-layout-all \
  signoff-fast

fast-synth: metal-source
	$(MAKE) --no-print-directory $(FAST_VARIABLES) synth

fast-place: fast-synth synth
	$(MAKE) --no-print-directory $(FAST_VARIABLES) place

# The layouts without spares keep their pictures; the hand-off views are those of the spare builds.
fast-layout: fast-synth synth
	$(MAKE) --no-print-directory $(FAST_VARIABLES) layout-final pictures-final

revb-fast-layout: fast-layout
	$(MAKE) --no-print-directory $(REVB_FAST_VARIABLES) layout-final pictures-final

FAST_SPARE_RESULTS := layout-final gds views spare-view spare-pictures

fast-spare-layout: fast-layout
	$(MAKE) --no-print-directory $(FAST_SPARE_VARIABLES) $(FAST_SPARE_RESULTS)

revb-fast-spare-layout: revb-fast-layout fast-spare-layout
	$(MAKE) --no-print-directory $(REVB_FAST_SPARE_VARIABLES) $(FAST_SPARE_RESULTS)

fast-layout-all: fast-spare-layout revb-fast-spare-layout

# Any other target of a standard build, for one of the four fast builds.
fast-spare-%: metal-source synth
	$(MAKE) --no-print-directory $(FAST_SPARE_VARIABLES) $*

revb-fast-spare-%: metal-source synth
	$(MAKE) --no-print-directory $(REVB_FAST_SPARE_VARIABLES) $*

fast-%: metal-source synth
	$(MAKE) --no-print-directory $(FAST_VARIABLES) $*

revb-fast-%: metal-source synth
	$(MAKE) --no-print-directory $(REVB_FAST_VARIABLES) $*

# SIGN-OFF OF THE SPEED GRADE
signoff-fast: fast-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop_fast.toml --out $(FAST_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_fast.toml --out $(REVB_FAST_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
