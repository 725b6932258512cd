# LAYOUT STAGES
# Each stage is one Tcl script run by laypnr; settings come from flow/settings.tcl,
# and the ROP_* variables below move a run to other inputs or folders.

LAYOUT_TOOL ?= laypnr
NUM_THREADS ?= $(if $(THREADS),$(THREADS),8)
LAYOUT_DIR ?= build/rop
LAYOUT_NETLIST ?= build/rop/synth/rop.v
LAYOUT_SIZING_NETLIST ?= $(LAYOUT_NETLIST)
LAYOUT_SDC ?= constraints/rop_func.sdc
LAYOUT_MODULE_AREAS ?= build/rop/synth/cells_by_module.txt
LAYOUT_REVISION ?= base
LAYOUT_FLOW_SDC ?= constraints/rop_flow.sdc
LAYOUT_SHIFT_SDC ?= constraints/rop_shift.sdc
LAYOUT_GRADE ?= standard

LAYOUT_ENV = ROP_BUILD_DIR=$(LAYOUT_DIR) ROP_NETLIST=$(LAYOUT_NETLIST) ROP_SIZING_NETLIST=$(LAYOUT_SIZING_NETLIST) \
  ROP_SDC=$(LAYOUT_SDC) ROP_FLOW_SDC=$(LAYOUT_FLOW_SDC) ROP_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) ROP_GRADE=$(LAYOUT_GRADE) \
  ROP_MODULE_AREAS=$(LAYOUT_MODULE_AREAS) \
  ROP_REVISION=$(LAYOUT_REVISION) NUM_THREADS=$(NUM_THREADS) ROP_TOOL_OPTIONS=tools/layout_options.tcl \
  $(if $(LAYOUT_PLACE_ROUTABILITY),ROP_PLACE_ROUTABILITY=$(LAYOUT_PLACE_ROUTABILITY))

# Runs one stage script and keeps its log; on failure the end of the log is shown.
define run_layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }
endef

# A stage is redone when the content of its script, settings or inputs changes (write_stamp in the Makefile).
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps
LAYOUT_SDC_FILES := $(or $(SDC_SOURCES),$(LAYOUT_SDC))
LAYOUT_COMMON := flow/settings.tcl tools/layout_options.tcl $(LAYOUT_SDC_FILES)

$(LAYOUT_STAMPS)/floorplan.inputs: $(LAYOUT_NETLIST) FORCE
	$(call write_stamp,flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SIZING_NETLIST) $(wildcard $(LAYOUT_MODULE_AREAS)),$(LAYOUT_ENV),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/floorplan/rop_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.inputs
	$(call run_layout_stage,floorplan)

$(LAYOUT_STAMPS)/scan.inputs: $(LAYOUT_DIR)/floorplan/rop_floorplan.odb FORCE
	$(call write_stamp,flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_STAMPS)/floorplan.inputs,$(LAYOUT_ENV))

$(LAYOUT_DIR)/scan/rop_scan.odb: $(LAYOUT_STAMPS)/scan.inputs
	$(call run_layout_stage,scan_swap)

$(LAYOUT_STAMPS)/pdn.inputs: $(LAYOUT_DIR)/scan/rop_scan.odb FORCE
	$(call write_stamp,flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_STAMPS)/scan.inputs,$(LAYOUT_ENV))

$(LAYOUT_DIR)/pdn/rop_pdn.odb: $(LAYOUT_STAMPS)/pdn.inputs
	$(call run_layout_stage,pdn)

$(LAYOUT_STAMPS)/place.inputs: $(LAYOUT_DIR)/pdn/rop_pdn.odb FORCE
	$(call write_stamp,flow/place.tcl flow/port_buffers.tcl $(LAYOUT_COMMON) $(LAYOUT_STAMPS)/pdn.inputs,$(LAYOUT_ENV))

$(LAYOUT_DIR)/place/rop_placed.odb $(LAYOUT_DIR)/place/rop_placed.def $(LAYOUT_DIR)/place/rop_placed.v \
    $(LAYOUT_DIR)/place/rop_stitched.v &: \
    $(LAYOUT_STAMPS)/place.inputs
	$(call run_layout_stage,place)

.PHONY: layout-floorplan layout-scan layout-pdn layout-place check-floorplan check-floorplan-fault

layout-floorplan: $(LAYOUT_DIR)/floorplan/rop_floorplan.odb
layout-scan: $(LAYOUT_DIR)/scan/rop_scan.odb
layout-pdn: $(LAYOUT_DIR)/pdn/rop_pdn.odb
layout-place: $(LAYOUT_DIR)/place/rop_placed.odb

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_DIR)/place/rop_placed.def
	ROP_REVISION=$(LAYOUT_REVISION) python3 scripts/check_floorplan.py \
	  --def $(LAYOUT_DIR)/place/rop_placed.def --netlist $(LAYOUT_SIZING_NETLIST)

# The planted faults must each be reported, and the check must fail.
FLOORPLAN_FAULTS = "FAIL layers: signal_layers" "FAIL layers: signal wiring above M7" \
  "FAIL macros: u_color_b1_h0 MY" "FAIL halos" "FAIL utilization" \
  "FAIL pins" "FAIL scan: chain lengths"

check-floorplan-fault:
	@mkdir -p $(LAYOUT_DIR)/logs
	@if ROP_REVISION=base python3 scripts/check_floorplan.py --def tests/cases/floorplan_fault.def \
	  --settings tests/cases/floorplan_fault_settings.tcl > $(LAYOUT_DIR)/logs/floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a faulty floorplan"; exit 1; fi
	@for fault in $(FLOORPLAN_FAULTS); do \
	  grep -q "$$fault" $(LAYOUT_DIR)/logs/floorplan_fault.log \
	    || { echo "check-floorplan-fault: not reported: $$fault"; exit 1; }; done
	@echo "check-floorplan-fault: every planted fault reported"

# CLOCK TREE, ROUTING AND ECO
$(LAYOUT_STAMPS)/cts.inputs: $(LAYOUT_DIR)/place/rop_placed.odb FORCE
	$(call write_stamp,flow/cts.tcl flow/clock_offsets.tcl flow/read_corners.tcl $(LAYOUT_COMMON) $(LAYOUT_STAMPS)/place.inputs,$(LAYOUT_ENV))

$(LAYOUT_DIR)/cts/rop_cts.odb: $(LAYOUT_STAMPS)/cts.inputs
	$(call run_layout_stage,cts)

$(LAYOUT_STAMPS)/route.inputs: $(LAYOUT_DIR)/cts/rop_cts.odb FORCE
	$(call write_stamp,flow/route.tcl flow/port_buffers.tcl flow/read_corners.tcl $(LAYOUT_COMMON) $(LAYOUT_STAMPS)/cts.inputs,$(LAYOUT_ENV))

$(LAYOUT_DIR)/route/rop_routed.odb: $(LAYOUT_STAMPS)/route.inputs
	$(call run_layout_stage,route)

# The ECO, spare and metal-only stages read planted faults from ROP_FAULT_* variables in their own tests; any
# such variable in the environment enters the stage's stamp, so a real build never keeps a planted result.
LAYOUT_FAULT_STAMP = $(foreach name,$(sort $(filter ROP_FAULT_%,$(.VARIABLES))), $(name)=$($(name)))

ifneq ($(LAYOUT_METAL_START),)
# METAL-ONLY CHANGE
# A metal-only build, like a spare build, has no stages of its own before the final one: the cut points are
# found by function in the start's netlist (scripts/metal_cut_points.py), and flow/metal_alpha_order.tcl
# rewires spares of the final database named by LAYOUT_METAL_START. Revision B repeats the base's plan,
# given by LAYOUT_METAL_PLAN.
LAYOUT_METAL_ENV = $(LAYOUT_ENV) ROP_METAL_START=$(LAYOUT_METAL_START) ROP_METAL_PLAN=$(LAYOUT_METAL_PLAN) \
  ROP_METAL_CUTS=$(LAYOUT_DIR)/metal/cut_points.tcl
LAYOUT_METAL_INPUTS = flow/metal_alpha_order.tcl flow/stage_procs.tcl flow/spare_plan.tcl flow/read_corners.tcl $(LAYOUT_COMMON) \
  scripts/metal_cut_points.py scripts/compare_layers.py rtl/rop_pkg.sv model/rop_model.py $(CELL_LIBS) \
  $(addprefix $(LAYOUT_METAL_START)/final/,rop.odb rop.def rop.v rop.spef scan_chains.txt) $(LAYOUT_METAL_PLAN)

$(LAYOUT_STAMPS)/metal_alpha_order.inputs: FORCE
	@for file in $(LAYOUT_METAL_INPUTS); do test -f $$file || { echo "metal: $$file is missing"; exit 1; }; done
	$(call write_stamp,$(LAYOUT_METAL_INPUTS),$(LAYOUT_METAL_ENV)$(LAYOUT_FAULT_STAMP),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/final/rop.odb $(LAYOUT_DIR)/final/rop.def $(LAYOUT_DIR)/final/rop.v $(LAYOUT_DIR)/final/scan_chains.txt \
    $(LAYOUT_DIR)/metal/change_list.txt $(LAYOUT_DIR)/metal/plan.txt &: $(LAYOUT_STAMPS)/metal_alpha_order.inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/metal
	@echo "layout: metal_alpha_order from $(LAYOUT_METAL_START)"
	@python3 scripts/metal_cut_points.py --netlist $(LAYOUT_METAL_START)/final/rop.v --package rtl/rop_pkg.sv \
	  --out $(LAYOUT_DIR)/metal/cut_points.tcl $(CELL_LIBS) > $(LAYOUT_DIR)/logs/metal_cut_points.log 2>&1 \
	  || { cat $(LAYOUT_DIR)/logs/metal_cut_points.log; exit 1; }
	@$(LAYOUT_METAL_ENV) $(LAYOUT_TOOL) -exit flow/metal_alpha_order.tcl > $(LAYOUT_DIR)/logs/metal_alpha_order.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/metal_alpha_order.log; echo "layout: metal_alpha_order failed, see $(LAYOUT_DIR)/logs/metal_alpha_order.log"; exit 1; }
else ifneq ($(LAYOUT_SPARE_START),)
# SPARE CELLS
# A spare build, like an ECO build, has no stages of its own before the final one: flow/spare_cells.tcl
# puts the spare clusters into the final database of the build named by LAYOUT_SPARE_START.
LAYOUT_SPARE_ENV = $(LAYOUT_ENV) ROP_SPARE_START=$(LAYOUT_SPARE_START) ROP_SPARE_PLAN=$(LAYOUT_SPARE_PLAN)
LAYOUT_SPARE_PLAN ?= flow/spare_plan.tcl
LAYOUT_SPARE_INPUTS = flow/spare_cells.tcl flow/stage_procs.tcl $(LAYOUT_SPARE_PLAN) flow/read_corners.tcl $(LAYOUT_COMMON) \
  $(addprefix $(LAYOUT_SPARE_START)/final/,rop.odb rop.spef scan_chains.txt)

$(LAYOUT_STAMPS)/spare_cells.inputs: FORCE
	@for file in $(LAYOUT_SPARE_INPUTS); do test -f $$file || { echo "spare: $$file is missing"; exit 1; }; done
	$(call write_stamp,$(LAYOUT_SPARE_INPUTS),$(LAYOUT_SPARE_ENV)$(LAYOUT_FAULT_STAMP),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/final/rop.odb $(LAYOUT_DIR)/final/rop.def $(LAYOUT_DIR)/final/rop.v $(LAYOUT_DIR)/final/scan_chains.txt \
    $(LAYOUT_DIR)/spare/spare_list.txt &: $(LAYOUT_STAMPS)/spare_cells.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: spare_cells from $(LAYOUT_SPARE_START)"
	@$(LAYOUT_SPARE_ENV) $(LAYOUT_TOOL) -exit flow/spare_cells.tcl > $(LAYOUT_DIR)/logs/spare_cells.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/spare_cells.log; echo "layout: spare_cells failed, see $(LAYOUT_DIR)/logs/spare_cells.log"; exit 1; }
else ifeq ($(LAYOUT_ECO_START),)
$(LAYOUT_STAMPS)/eco.inputs: $(LAYOUT_DIR)/route/rop_routed.odb FORCE
	$(call write_stamp,flow/eco.tcl flow/read_corners.tcl $(LAYOUT_COMMON) $(LAYOUT_STAMPS)/route.inputs,$(LAYOUT_ENV))

$(LAYOUT_DIR)/final/rop.odb $(LAYOUT_DIR)/final/rop.def $(LAYOUT_DIR)/final/rop.v &: $(LAYOUT_STAMPS)/eco.inputs
	$(call run_layout_stage,eco)
else
# FUNCTIONAL ECO
# An ECO build has no stages of its own before the final one: flow/eco_sample_disable.tcl patches the final
# database of the build named by LAYOUT_ECO_START, which must already stand. Revision B's ECO reads the base
# ECO's choice of chain places from LAYOUT_ECO_STITCH.
LAYOUT_ECO_ENV = $(LAYOUT_ENV) ROP_ECO_START=$(LAYOUT_ECO_START) ROP_ECO_STITCH=$(LAYOUT_ECO_STITCH)
LAYOUT_ECO_INPUTS = flow/eco_sample_disable.tcl flow/stage_procs.tcl flow/read_corners.tcl $(LAYOUT_COMMON) \
  $(addprefix $(LAYOUT_ECO_START)/final/,rop.odb rop.spef scan_chains.txt) $(LAYOUT_ECO_STITCH)

$(LAYOUT_STAMPS)/eco_sample_disable.inputs: FORCE
	@for file in $(LAYOUT_ECO_INPUTS); do test -f $$file || { echo "eco: $$file is missing"; exit 1; }; done
	$(call write_stamp,$(LAYOUT_ECO_INPUTS),$(LAYOUT_ECO_ENV)$(LAYOUT_FAULT_STAMP),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/final/rop.odb $(LAYOUT_DIR)/final/rop.def $(LAYOUT_DIR)/final/rop.v $(LAYOUT_DIR)/final/scan_chains.txt \
    $(LAYOUT_DIR)/eco/stitch.txt &: $(LAYOUT_STAMPS)/eco_sample_disable.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: eco_sample_disable from $(LAYOUT_ECO_START)"
	@$(LAYOUT_ECO_ENV) $(LAYOUT_TOOL) -exit flow/eco_sample_disable.tcl > $(LAYOUT_DIR)/logs/eco_sample_disable.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/eco_sample_disable.log; echo "layout: eco_sample_disable failed, see $(LAYOUT_DIR)/logs/eco_sample_disable.log"; exit 1; }
endif

.PHONY: layout-cts layout-route layout-final
layout-cts: $(LAYOUT_DIR)/cts/rop_cts.odb
layout-route: $(LAYOUT_DIR)/route/rop_routed.odb
layout-final: $(LAYOUT_DIR)/final/rop.def

# HAND-OFF VIEWS
# Liberty at each corner and the SDC of each mode come from a session of their own. The LEF abstract and
# the pin order are written with the slow corner.
VIEW_DIR := $(LAYOUT_DIR)/views

$(VIEW_DIR)/rop_%.lib: $(LAYOUT_DIR)/final/rop.odb flow/views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) ROP_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT_TOOL) -exit flow/views.tcl \
	  > $(LAYOUT_DIR)/logs/views_$*.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/views_$*.log; exit 1; }

$(VIEW_DIR)/rop.lef $(VIEW_DIR)/rop_pins.txt: $(VIEW_DIR)/rop_ss.lib

$(VIEW_DIR)/rop_func.sdc $(VIEW_DIR)/rop_shift.sdc: $(VIEW_DIR)/rop_%.sdc: $(LAYOUT_DIR)/final/rop.odb flow/mode_sdc.tcl \
    flow/read_corners.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) ROP_VIEW_MODE=$* $(LAYOUT_TOOL) -exit flow/mode_sdc.tcl \
	  > $(LAYOUT_DIR)/logs/sdc_$*.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/sdc_$*.log; exit 1; }

.PHONY: views
views: $(VIEW_DIR)/rop_ss.lib $(VIEW_DIR)/rop_tt.lib $(VIEW_DIR)/rop_ff.lib $(VIEW_DIR)/rop.lef $(VIEW_DIR)/rop_pins.txt \
  $(VIEW_DIR)/rop_func.sdc $(VIEW_DIR)/rop_shift.sdc

# SETUP DIAGNOSIS
# The ends under 50 ps by path class and the worst paths (flow/setup_diagnosis.tcl), on the placed database
# with ideal clocks and on the final one with its extraction. Like the hold diagnosis it builds nothing.
.PHONY: setup-diagnosis
setup-diagnosis:
	@for file in $(LAYOUT_DIR)/place/rop_placed.odb $(LAYOUT_DIR)/final/rop.odb $(LAYOUT_DIR)/final/rop.spef; do \
	  test -s $$file || { echo "setup-diagnosis: $$file is missing"; exit 1; }; done
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) ROP_DIAGNOSIS_DIR=$(LAYOUT_DIR)/setup_diagnosis/place $(LAYOUT_TOOL) -exit flow/setup_diagnosis.tcl \
	  > $(LAYOUT_DIR)/logs/setup_diagnosis_place.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/setup_diagnosis_place.log; exit 1; }
	$(LAYOUT_ENV) ROP_DIAGNOSIS_DIR=$(LAYOUT_DIR)/setup_diagnosis/final ROP_DIAGNOSIS_DB=$(LAYOUT_DIR)/final/rop.odb \
	  ROP_DIAGNOSIS_SPEF=$(LAYOUT_DIR)/final/rop.spef ROP_DIAGNOSIS_CLOCK=propagated $(LAYOUT_TOOL) -exit flow/setup_diagnosis.tcl \
	  > $(LAYOUT_DIR)/logs/setup_diagnosis_final.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/setup_diagnosis_final.log; exit 1; }
	@cat $(LAYOUT_DIR)/setup_diagnosis/place/classes.txt $(LAYOUT_DIR)/setup_diagnosis/final/classes.txt

# HOLD DIAGNOSIS
# What each hold buffer of the final layout protects, and the hold paths with those buffers taken out
# (flow/hold_diagnosis.tcl). It reads the final database and never builds it, so that a diagnosis of an
# older layout does not start the flow; a missing database fails.
.PHONY: hold-diagnosis
hold-diagnosis:
	@test -s $(LAYOUT_DIR)/final/rop.odb || { echo "hold-diagnosis: $(LAYOUT_DIR)/final/rop.odb is missing"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/hold_diagnosis.tcl > $(LAYOUT_DIR)/logs/hold_diagnosis.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/hold_diagnosis.log; exit 1; }
	@cat $(LAYOUT_DIR)/hold_diagnosis/hold_buffers_by_group.txt $(LAYOUT_DIR)/hold_diagnosis/hold_ends_before_repair.txt
