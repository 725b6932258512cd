SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules
.DEFAULT_GOAL := all

TOP := rop
BUILD := build/$(TOP)
STAMPS := $(BUILD)/stamps

# Every tool gets this many threads, pinned so that runs repeat exactly.
THREADS := 4

# DESIGN SOURCES
# design.json holds the one list of RTL files. Without it, every file in rtl/ is read.
DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
  print(" ".join(f"{key}={item}" for key, item in value.items()) if isinstance(value, dict) else " ".join(value))')

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,files),$(sort $(wildcard rtl/*.sv)))
endif
ifeq ($(origin RTL_INCLUDES),undefined)
RTL_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,inc))
endif
ifeq ($(origin RTL_DEFINES),undefined)
RTL_DEFINES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,defines))
endif

# CONSTRAINTS
FUNC_SDC := constraints/rop_func.sdc
SHIFT_SDC := constraints/rop_shift.sdc
# The speed grade's constraints are read only by its own builds (mk/fast.mk).
SDC_SOURCES := $(filter-out constraints/rop_fast_%,$(sort $(wildcard constraints/*.sdc constraints/*.tcl)))
SDC_HELPER := /opt/signoff/sdc.tcl

# STAGE RESULTS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
MODULE_TABLE := $(SYNTH_DIR)/cells_by_module.txt
FLOORPLAN_RESULT := $(BUILD)/floorplan/$(TOP)_floorplan.odb
PLACE_DEF := $(BUILD)/place/$(TOP)_placed.def
PLACE_NETLIST := $(BUILD)/place/$(TOP)_placed.v
EQUIV_DIR := $(BUILD)/equivalence

# The last netlist of the CI flow is proved once the layout rules exist, the synthesized one until then.
EQUIV_NETLIST ?= $(if $(wildcard tools/layout.mk),$(PLACE_NETLIST),$(SYNTH_NETLIST))

# The layout rules read the same names.
LAYOUT_DIR := $(BUILD)
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC := $(FUNC_SDC)
LAYOUT_MODULE_AREAS := $(MODULE_TABLE)

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, never for a date alone. Its stamp
# lists the settings, the tool versions and a sha256 of each input. The stamp rule runs on every call but
# rewrites the file only when the list differs, and make looks at the date again after the rule, so an
# unchanged stamp stops there. Results are replaced only when their content differs, so that the stages
# after them see no new date either.
# Builds that run side by side may check the same stamp at once, so each writes its own next file.
# $(call write_stamp,FILES,SETTINGS[,COMMANDS THAT PRINT VERSIONS]) in the recipe of the stamp
define write_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; \
	{ printf '%s\n' '$(subst ','\'',$(strip $(2)))'; $(if $(3),$(3);) sha256sum $(1) < /dev/null; } > $$next; \
	if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; echo "$@: inputs changed"; fi
endef

# $(call replace_if_changed,NEW FILE,RESULT)
replace_if_changed = if cmp -s $(1) $(2); then rm -f $(1); else mv -f $(1) $(2); fi

# Every file below a folder, for stamps of stages that read whole folders.
files_below = $(shell find $(1) -type f 2>/dev/null | LC_ALL=C sort)

comma := ,

.PHONY: FORCE
FORCE:

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

# LAYOUT
ifeq ($(wildcard tools/layout.mk),)
$(FLOORPLAN_RESULT) $(PLACE_DEF) $(PLACE_NETLIST):
	@echo "$@: the layout rules (tools/layout.mk) are missing" >&2
	@exit 1
endif

# TARGETS
.PHONY: all synth floorplan place ci-flow equivalence model clean

# Later stages (routing, hand-off views) add their goals to LATER_STAGES.
all: ci-flow equivalence $(LATER_STAGES)

synth: $(SYNTH_NETLIST) $(MODULE_TABLE)

floorplan: $(FLOORPLAN_RESULT)

place: $(PLACE_DEF) $(PLACE_NETLIST)

ci-flow: place

equivalence: $(EQUIV_DIR)/passed.txt

ifeq ($(wildcard mk/model.mk),)
model:
	@echo "model: the model rules (mk/model.mk) are missing" >&2
	@exit 1
endif

clean:
	rm -rf $(BUILD)
