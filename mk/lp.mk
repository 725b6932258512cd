# RELEASE 1.6 POWER RECOVERY
# Release 1.4's function with a clock gate on each macro clock pin (eco/1.6/), synthesized and laid out afresh at
# 1.06 GHz in both outlines with the standard grade's constraints and the lp settings of flow/settings.tcl.
# Release 1.3's spare list then goes into each final database.
LP_BUILD := build/$(TOP)_lp
REVB_LP_BUILD := build/$(TOP)_revb_lp
LP_SPARE_BUILD := build/$(TOP)_lp_spare
REVB_LP_SPARE_BUILD := build/$(TOP)_revb_lp_spare
LP_SYNTH_NETLIST := $(LP_BUILD)/synth/$(TOP).v
LP_SIGNOFF_DIR := build/signoff/lp
REVB_LP_SIGNOFF_DIR := build/signoff/revb_lp

# The outline, seams, macro places and pins follow release 1.4's synthesized netlist and module areas, so that
# the release fits the same slot.
LP_COMMON = RTL_FILES='$(LP_RTL_FILES)' LAYOUT_GRADE=lp \
  LAYOUT_SIZING_NETLIST=$(STANDARD_SYNTH_DIR)/$(TOP).v LAYOUT_MODULE_AREAS=$(STANDARD_SYNTH_DIR)/cells_by_module.txt
LP_VARIABLES = BUILD=$(LP_BUILD) LAYOUT_DIR=$(LP_BUILD) $(LP_COMMON)
# Revision B starts from the base's scan-stitched netlist and keeps its chains.
REVB_LP_VARIABLES = BUILD=$(REVB_LP_BUILD) LAYOUT_DIR=$(REVB_LP_BUILD) LAYOUT_REVISION=revb $(LP_COMMON) \
  LAYOUT_NETLIST=$(LP_BUILD)/place/$(TOP)_stitched.v REPORT_NETLIST=$(LP_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(LP_BUILD)/place/scan_chains.txt

LP_SPARE_VARIABLES = BUILD=$(LP_SPARE_BUILD) LAYOUT_DIR=$(LP_SPARE_BUILD) LAYOUT_SPARE_START=$(LP_BUILD) \
  $(LP_COMMON) REPORT_NETLIST=$(LP_SYNTH_NETLIST)
# Revision B's scan shift reads the base's chain file.
REVB_LP_SPARE_VARIABLES = BUILD=$(REVB_LP_SPARE_BUILD) LAYOUT_DIR=$(REVB_LP_SPARE_BUILD) \
  LAYOUT_SPARE_START=$(REVB_LP_BUILD) LAYOUT_REVISION=revb $(LP_COMMON) REPORT_NETLIST=$(LP_SYNTH_NETLIST) \
  REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) SCAN_CHAINS=$(LP_SPARE_BUILD)/final/scan_chains.txt

.PHONY: lp-synth lp-place lp-layout revb-lp-layout lp-spare-layout revb-lp-spare-layout lp-layout-all signoff-lp

lp-synth: lp-source
	$(MAKE) --no-print-directory $(LP_VARIABLES) synth

lp-place: lp-synth synth
	$(MAKE) --no-print-directory $(LP_VARIABLES) place

# The layouts without spares keep their pictures; the hand-off views are those of the spare builds.
lp-layout: lp-synth synth
	$(MAKE) --no-print-directory $(LP_VARIABLES) layout-final pictures-final

revb-lp-layout: lp-layout
	$(MAKE) --no-print-directory $(REVB_LP_VARIABLES) layout-final pictures-final

LP_SPARE_RESULTS := layout-final gds views spare-view spare-pictures

lp-spare-layout: lp-layout
	$(MAKE) --no-print-directory $(LP_SPARE_VARIABLES) $(LP_SPARE_RESULTS)

revb-lp-spare-layout: revb-lp-layout lp-spare-layout
	$(MAKE) --no-print-directory $(REVB_LP_SPARE_VARIABLES) $(LP_SPARE_RESULTS)

lp-layout-all: lp-spare-layout revb-lp-spare-layout lp-gates-picture

# Any other target of a standard build, for one of the four builds.
lp-spare-%: lp-source synth
	$(MAKE) --no-print-directory $(LP_SPARE_VARIABLES) $*

revb-lp-spare-%: lp-source synth
	$(MAKE) --no-print-directory $(REVB_LP_SPARE_VARIABLES) $*

revb-lp-%: lp-source synth
	$(MAKE) --no-print-directory $(REVB_LP_VARIABLES) $*

# SIGN-OFF OF RELEASE 1.6
signoff-lp: lp-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop_lp.toml --out $(LP_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_lp.toml --out $(REVB_LP_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

lp-%: lp-source synth
	$(MAKE) --no-print-directory $(LP_VARIABLES) $*

# The placed base after the tree, with the macro clock gates and their feed buffers marked.
.PHONY: lp-gates-picture
lp-gates-picture: lp-layout
	$(MAKE) --no-print-directory $(LP_BUILD)/pictures/gates.png

$(LP_BUILD)/pictures/gates.png: $(LP_BUILD)/cts/$(TOP)_cts.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) ROP_PICTURE_DEF=$< ROP_PICTURE_KIND=gates ROP_PICTURE=$@ \
	  openroad -gui flow/picture.tcl > $(@D)/gates.log 2>&1 || { tail -n 20 $(@D)/gates.log; exit 1; }
	test -s $@
