# GATE-LEVEL SIMULATION
# Poppy compiles and runs in one call, in four states. Netlists run with the kit's cell models and
# -nospecify, so every cell is a zero-delay model and every flop and macro word starts unknown.

SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= $(THREADS)
POPPY ?= poppy
POPPY_RUN = $(POPPY) sim -nospecify --threads $(SIM_THREADS)

FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
FINAL_CHAINS ?= $(BUILD)/final/scan_chains.txt

CELL_MODELS := $(SIM_DIR)/cells/asap7_cells.v
MACRO_MODEL := tb/models/fakeregfile_128x64.sv
RTL_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv $(MACRO_MODEL)
RTL_SIM_FILES = $(addprefix +incdir+,$(RTL_INCLUDES)) $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) $(RTL_MODELS)

# $(call need_file,STEP,FILE)
need_file = test -f $(2) || { echo "$(1): $(2) is missing" >&2; exit 1; }

# $(call poppy_log,LOG) after a run: the end of its log on failure
poppy_log = > $(1) 2>&1 || { tail -n 20 $(1) >&2; echo "$@: the simulator failed, see $(1)" >&2; exit 1; }

.PHONY: gate-cells scan-shift scan-shift-fault reset-x reset-x-rtl reset-x-synth reset-x-gate reset-x-fault

gate-cells: $(CELL_MODELS)

$(CELL_MODELS): scripts/gate_cells.py
	python3 scripts/gate_cells.py --kit $(KIT)/verilog/stdcell --out $@

# SCAN SHIFT
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(FINAL_CHAINS)
SCAN_DIR ?= $(SIM_DIR)/scan_shift
SCAN_FAULT_DIR ?= $(SIM_DIR)/scan_shift_fault
SCAN_FAULT_CASE := tests/cases/scan_shift_fault.txt
SCAN_FAULT_MESSAGES := "FAIL balance: chain lengths" "FAIL coverage:" "FAIL chain 2:" "FAIL chain 9:" \
  "FAIL chain 5: scan_out follows scan_in by" "FAIL order 2:" "FAIL order 9:" "PASS chain 0:"

# $(call scan_sim,NETLIST,CHAINS,FOLDER)
define scan_sim
	@$(call need_file,$@,$(1))
	@$(call need_file,$@,$(2))
	rm -rf $(3)
	mkdir -p $(3)
	python3 scripts/scan_shift.py header --chains $(2) --out $(3)/scan_chains.svh
	$(POPPY_RUN) $(CELL_MODELS) $(MACRO_MODEL) $(1) tb/gate/rop_scan_tb.sv +incdir+$(3) --top rop_scan_tb \
	  +dump=$(3)/dump.txt $(call poppy_log,$(3)/sim.log)
endef

scan-shift: $(CELL_MODELS)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR))
	python3 scripts/scan_shift.py check --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --dump $(SCAN_DIR)/dump.txt \
	  | tee $(SCAN_DIR)/check.txt

# The faulty copies must fail the check with every expected line, and the untouched chain 0 must pass.
scan-shift-fault: $(CELL_MODELS)
	@$(call need_file,$@,$(SCAN_NETLIST))
	@$(call need_file,$@,$(SCAN_CHAINS))
	rm -rf $(SCAN_FAULT_DIR)
	mkdir -p $(SCAN_FAULT_DIR)
	python3 scripts/scan_shift.py fault --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --case $(SCAN_FAULT_CASE) \
	  --out-netlist $(SCAN_FAULT_DIR)/rop_fault.v --out-chains $(SCAN_FAULT_DIR)/scan_chains_fault.txt
	$(call scan_sim,$(SCAN_FAULT_DIR)/rop_fault.v,$(SCAN_FAULT_DIR)/scan_chains_fault.txt,$(SCAN_FAULT_DIR)/run)
	@if python3 scripts/scan_shift.py check --chains $(SCAN_FAULT_DIR)/scan_chains_fault.txt \
	  --netlist $(SCAN_FAULT_DIR)/rop_fault.v --dump $(SCAN_FAULT_DIR)/run/dump.txt > $(SCAN_FAULT_DIR)/check.txt; then \
	  echo "scan-shift-fault: the check passed the faulty netlist"; exit 1; fi
	@grep -E '^(FAIL|scan-shift)' $(SCAN_FAULT_DIR)/check.txt
	@for message in $(SCAN_FAULT_MESSAGES); do \
	  grep -qF "$$message" $(SCAN_FAULT_DIR)/check.txt || { echo "scan-shift-fault: not reported: $$message"; exit 1; }; done
	@echo "scan-shift-fault: every planted fault reported"

# FOUR-STATE RESET
GATE_NETLIST ?= $(FINAL_NETLIST)
RESET_X_DIR ?= $(SIM_DIR)/reset_x
RESET_X_CYCLES ?= 400
RESET_X_FAULT_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_FAULT_CASE := tests/cases/reset_x_fault.txt
RESET_X_FAULT_MESSAGES := "w_quad_ready is unknown" "RESET-X FAIL"
RESET_X_FILES := tb/rop_tb_pkg.sv tb/gate/rop_reset_x_tb.sv

# $(call reset_x_sim,DESIGN FILES,FOLDER)
define reset_x_sim
	mkdir -p $(2)
	$(POPPY_RUN) $(1) $(RESET_X_FILES) --top rop_reset_x_tb +cycles=$(RESET_X_CYCLES) $(call poppy_log,$(2)/sim.log)
	@grep -E 'rop_reset_x_tb: [0-9]+ cycles|RESET-X' $(2)/sim.log
	@grep -q '^RESET-X PASS' $(2)/sim.log
endef

reset-x: reset-x-rtl reset-x-synth reset-x-gate

reset-x-rtl:
	$(call reset_x_sim,$(RTL_SIM_FILES),$(RESET_X_DIR)/rtl)

reset-x-synth: $(CELL_MODELS)
	@$(call need_file,$@,$(SYNTH_NETLIST))
	$(call reset_x_sim,$(CELL_MODELS) $(MACRO_MODEL) $(SYNTH_NETLIST),$(RESET_X_DIR)/synth)

reset-x-gate: $(CELL_MODELS)
	@$(call need_file,$@,$(GATE_NETLIST))
	$(call reset_x_sim,$(CELL_MODELS) $(MACRO_MODEL) $(GATE_NETLIST),$(RESET_X_DIR)/gate)

reset-x-fault: $(CELL_MODELS)
	@$(call need_file,$@,$(RESET_X_FAULT_NETLIST))
	rm -rf $(RESET_X_DIR)/fault
	mkdir -p $(RESET_X_DIR)/fault
	python3 scripts/reset_fault.py --netlist $(RESET_X_FAULT_NETLIST) --case $(RESET_X_FAULT_CASE) \
	  --out $(RESET_X_DIR)/fault/rop_fault.v
	@if $(POPPY_RUN) $(CELL_MODELS) $(MACRO_MODEL) $(RESET_X_DIR)/fault/rop_fault.v $(RESET_X_FILES) \
	  --top rop_reset_x_tb +cycles=$(RESET_X_CYCLES) > $(RESET_X_DIR)/fault/sim.log 2>&1; then \
	  echo "reset-x-fault: the check passed the faulty netlist"; exit 1; fi
	@grep -m 3 'RESET-X ERROR' $(RESET_X_DIR)/fault/sim.log || true
	@for message in $(RESET_X_FAULT_MESSAGES); do \
	  grep -qF "$$message" $(RESET_X_DIR)/fault/sim.log || { echo "reset-x-fault: not reported: $$message"; exit 1; }; done
	@echo "reset-x-fault: the flop without reset was reported"

# BENCH IN BOTH SIMULATORS
# Every run of design.json on the RTL, here and under the sign-off command, must give the same summary.
BENCH_REFERENCE ?= build/signoff/function/bench
BENCH_COMPARE_DIR ?= $(SIM_DIR)/bench
BENCH_FAULT_DIR ?= $(SIM_DIR)/bench_fault
BENCH_FAULT_MESSAGES := "FAIL run.test=workload.log: 'rop_tb: 5284 cycles" "FAIL run.test=cases.log:" "PASS run.test=expand.log"

.PHONY: bench-simulators bench-simulators-fault

bench-simulators:
	@test -d $(BENCH_REFERENCE) || { echo "$@: $(BENCH_REFERENCE) is missing, run signoff-function first"; exit 1; }
	rm -rf $(BENCH_COMPARE_DIR)
	mkdir -p $(BENCH_COMPARE_DIR)
	python3 scripts/compare_bench.py runs --design $(DESIGN_JSON) | while read -r name plusargs; do \
	  $(POPPY_RUN) $(RTL_SIM_FILES) tb/rop_tb_pkg.sv tb/rop_tb.sv --top rop_tb $$plusargs > $(BENCH_COMPARE_DIR)/$$name 2>&1 || true; \
	done
	python3 scripts/compare_bench.py compare --design $(DESIGN_JSON) --reference $(BENCH_REFERENCE) --other $(BENCH_COMPARE_DIR)

# One run's cycle count is raised by one and another's summary removed, and both must be reported.
bench-simulators-fault:
	@test -d $(BENCH_COMPARE_DIR) || { echo "$@: $(BENCH_COMPARE_DIR) is missing, run bench-simulators first"; exit 1; }
	rm -rf $(BENCH_FAULT_DIR)
	cp -r $(BENCH_COMPARE_DIR) $(BENCH_FAULT_DIR)
	sed -i 's/^rop_tb: 5284 cycles/rop_tb: 5285 cycles/' $(BENCH_FAULT_DIR)/run.test=workload.log
	sed -i '/^rop_tb: .* cycles, /d' $(BENCH_FAULT_DIR)/run.test=cases.log
	@if python3 scripts/compare_bench.py compare --design $(DESIGN_JSON) --reference $(BENCH_REFERENCE) \
	  --other $(BENCH_FAULT_DIR) > $(BENCH_FAULT_DIR)/check.txt; then \
	  echo "bench-simulators-fault: the comparison passed the edited logs"; exit 1; fi
	@for message in $(BENCH_FAULT_MESSAGES); do \
	  grep -qF -- "$$message" $(BENCH_FAULT_DIR)/check.txt || { echo "bench-simulators-fault: not reported: $$message"; exit 1; }; done
	@echo "bench-simulators-fault: both edited runs reported"

# MACRO ACCESSES OF THE WORKLOAD
# The locked bench runs unchanged. The monitors are bound into the design from outside the bench and print
# their counts when the run ends.
POWER_ACCESS_DIR ?= build/power/access
POWER_MONITORS := scripts/rop_macro_monitor.sv scripts/rop_operand_monitor.sv
POWER_WORKLOAD ?= +test=workload
# Release 1.4's copy by default; release 1.9's counts name its copy's RTL and bench (mk/rr.mk).
POWER_ACCESS_FILES ?= $(METAL_RTL_FILES) $(RTL_MODELS) $(METAL_SOURCE)/tb/rop_tb_pkg.sv $(METAL_SOURCE)/tb/rop_tb.sv

.PHONY: power-access-sim

power-access-sim:
	rm -rf $(POWER_ACCESS_DIR)
	mkdir -p $(POWER_ACCESS_DIR)
	$(POPPY_RUN) $(POWER_ACCESS_FILES) \
	  $(POWER_MONITORS) --top rop_tb $(POWER_WORKLOAD) $(call poppy_log,$(POWER_ACCESS_DIR)/sim.log)
	@grep -E '^(rop_tb: [0-9]+ cycles|BENCH)' $(POWER_ACCESS_DIR)/sim.log
	@grep -qx 'BENCH PASS' $(POWER_ACCESS_DIR)/sim.log
