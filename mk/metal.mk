# RELEASE 1.4 METAL-ONLY CHANGE
# The alpha-to-coverage order is wired from spares of release 1.3's final database of each outline
# (flow/metal_alpha_order.tcl), in the metal layers alone. The RTL with both patches (mk/metal_function.mk)
# is synthesized on its own, as the reference of the change's equivalence.
METAL_BUILD := build/$(TOP)_metal
REVB_METAL_BUILD := build/$(TOP)_revb_metal
METAL_SYNTH_NETLIST := $(METAL_BUILD)/synth/$(TOP).v
METAL_PLAN := $(METAL_BUILD)/metal/plan.txt
METAL_CHAINS := $(METAL_BUILD)/final/scan_chains.txt
METAL_SIGNOFF_DIR := build/signoff/metal
REVB_METAL_SIGNOFF_DIR := build/signoff/revb_metal

METAL_VARIABLES = BUILD=$(METAL_BUILD) LAYOUT_DIR=$(METAL_BUILD) LAYOUT_METAL_START=$(SPARE_BUILD) \
  RTL_FILES='$(METAL_RTL_FILES)' REPORT_NETLIST=$(METAL_SYNTH_NETLIST)
# Revision B takes the base's spares and chain place, and its scan shift reads the base's chain file.
REVB_METAL_VARIABLES = BUILD=$(REVB_METAL_BUILD) LAYOUT_DIR=$(REVB_METAL_BUILD) LAYOUT_METAL_START=$(REVB_SPARE_BUILD) \
  LAYOUT_METAL_PLAN=$(METAL_PLAN) LAYOUT_REVISION=revb RTL_FILES='$(METAL_RTL_FILES)' \
  REPORT_NETLIST=$(METAL_SYNTH_NETLIST) REPORT_REVISION=revb REPORT_HOLD_BUFFER_LIMIT=$(REVB_HOLD_BUFFER_LIMIT) \
  SCAN_CHAINS=$(METAL_CHAINS)

.PHONY: metal-synth metal-layout revb-metal-layout metal-layout-all metal-view metal-pictures signoff-metal

metal-synth: metal-source
	$(MAKE) --no-print-directory $(METAL_VARIABLES) synth

# Each metal-only build makes the final database, the GDS, the hand-off views with the change list and the
# spare list, and pictures.
METAL_RESULTS := layout-final gds views metal-view metal-pictures

metal-layout: spare-layout
	$(MAKE) --no-print-directory $(METAL_VARIABLES) $(METAL_RESULTS)

revb-metal-layout: revb-spare-layout metal-layout
	$(MAKE) --no-print-directory $(REVB_METAL_VARIABLES) $(METAL_RESULTS)

metal-layout-all: metal-synth metal-layout revb-metal-layout

metal-view: $(BUILD)/views/rop_metal_changes.txt $(BUILD)/views/rop_spares_free.txt

$(BUILD)/views/rop_metal_changes.txt: $(BUILD)/metal/change_list.txt
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/rop_spares_free.txt: $(BUILD)/metal/change_list.txt
	mkdir -p $(@D)
	cp $(BUILD)/metal/spares_unused.txt $@

$(BUILD)/metal/change_list.txt: $(FINAL_DEF)

metal-pictures: $(BUILD)/pictures/routed.png $(BUILD)/pictures/metal.png

$(BUILD)/pictures/metal.png: $(FINAL_DEF) $(BUILD)/metal/change_list.txt flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) ROP_PICTURE_DEF=$(FINAL_DEF) ROP_PICTURE_KIND=metal \
	  ROP_PICTURE_CHANGES=$(BUILD)/metal/change_list.txt ROP_PICTURE=$@ \
	  openroad -gui flow/picture.tcl > $(@D)/metal.log 2>&1 || { tail -n 20 $(@D)/metal.log; exit 1; }
	test -s $@

# SIGN-OFF OF THE METAL-ONLY LAYOUTS
signoff-metal: metal-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop_metal.toml --out $(METAL_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_metal.toml --out $(REVB_METAL_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
