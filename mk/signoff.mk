# FULL SIGN-OFF
# From a clean checkout, make signoff builds the layouts to GDS and the hand-off views, runs the sign-off command
# on the routed layouts and the project's own checks of what the command does not measure.

# Release 1.1's sign-off folders and own checks, which the targets of the earlier releases read.
SIGNOFF_DIR := build/signoff/full
REVB_SIGNOFF_DIR := build/signoff/revb
OWN_CHECKS := scan-shift scan-shift-fault reset-x reset-x-fault reports reports-fault
REVB_OWN_CHECKS := revb-check-floorplan revb-scan-shift revb-reset-x-gate revb-reports chain-compare chain-compare-fault \
  clock-compare clock-compare-fault pin-compare pin-compare-fault

.PHONY: signoff layout-all

layout-all: layout-final gds views pictures-final

# The run builds the layouts that ship, release 1.10 of each grade in its outlines, and then, as references for
# the pin comparisons alone, the layouts that they replace (release 1.9 of the standard grade, 1.7 of the speed
# grade), which it does not sign off. The layouts, sign-off runs and own checks of releases 1.1 to 1.9 keep their
# targets in mk/ and run at v1.9 (0dee97e), where make signoff builds and signs off all of them.
# The layouts are built one after another, since several share patched copies and synthesized netlists, while the
# sign-off runs, the function runs and the project's own checks of every layout that stands run beside them. Each
# run and check group goes on after a failure, and the target fails if any failed.
# Five sign-off runs at three threads took about 17 minutes each side by side, and the whole target 21 minutes
# (run r33). The runs and the check groups keep the fifteen cores busy beside the layout chain at four, which
# runs at a higher priority (SIGNOFF_NICE). The function runs need no layout and start at once; the sign-off runs
# are listed in the order of their layouts.
SIGNOFF_THREADS ?= 3
SIGNOFF_JOBS ?= 6
SIGNOFF_NICE ?= 10
SIGNOFF_LAYOUTS := ready-spare-layout fast-ready-spare-layout revb-ready-spare-layout compact-ready-spare-layout \
  revb-fast-ready-spare-layout rr-layout-all fast-lp-layout-all

# Each run as configuration:layout:variable that names its folder, in the order of the layouts. Some of the
# folders and check lists are set in files read after this one, so the rules name the variables and expand
# them when they run.
SIGNOFF_RUNS := rop_ready:ready-spare-layout:READY_SIGNOFF_DIR rop_fast_ready:fast-ready-spare-layout:FAST_READY_SIGNOFF_DIR \
  rop_revb_ready:revb-ready-spare-layout:REVB_READY_SIGNOFF_DIR \
  rop_compact_ready:compact-ready-spare-layout:COMPACT_READY_SIGNOFF_DIR \
  rop_revb_fast_ready:revb-fast-ready-spare-layout:REVB_FAST_READY_SIGNOFF_DIR

# Each group of own checks as name:layout:variable that lists its checks; a group waits for the last layout that
# its checks read, and the function runs (layout none) wait for none. The pins of each new layout are held to
# those of the layout that it replaces once the references stand.
PIN_REFERENCE_CHECKS := ready-pins-against-1-9 compact-ready-pins-against-1-9 fast-ready-pins-against-1-7
READY_ALL_OWN_CHECKS = $(filter-out $(PIN_REFERENCE_CHECKS),$(READY_OWN_CHECKS) $(COMPACT_READY_OWN_CHECKS)) \
  ready-final-equivalence revb-ready-final-equivalence compact-ready-final-equivalence $(READY_FAULT_CHECKS)
FAST_READY_ALL_OWN_CHECKS = $(filter-out $(PIN_REFERENCE_CHECKS),$(FAST_READY_OWN_CHECKS)) \
  fast-ready-final-equivalence revb-fast-ready-final-equivalence
FUNCTION_CHECKS := ready-function fast-ready-function
OWN_CHECK_GROUPS := function:none:FUNCTION_CHECKS ready:compact-ready-spare-layout:READY_ALL_OWN_CHECKS \
  fast-ready:revb-fast-ready-spare-layout:FAST_READY_ALL_OWN_CHECKS pins:fast-lp-layout-all:PIN_REFERENCE_CHECKS
ALL_OWN_CHECKS = $(FUNCTION_CHECKS) $(READY_ALL_OWN_CHECKS) $(FAST_READY_ALL_OWN_CHECKS) $(PIN_REFERENCE_CHECKS)
OWN_CHECK_LOG := build/signoff/own_checks.log

# THE PLANTED FAULTS
# The scripts of the own checks run on planted faults in the release's layouts as well: the four-state reset
# and the layout reports on the standard grade's base, and the clock and pin comparisons on its revision B
# against the base, after the reports that the clock comparison reads. Each target fails unless the check
# failed and named every fault. The planted faults of the scan shift and the chain comparison are written for
# release 1.0's chains (their expected messages name its chain lengths), so they run in CI on release 1.0's
# placed layouts (ci-gate, ci-revb) and not here: on release 1.10's chains both fail for want of those messages
# (run r33).
READY_FAULT_CHECKS := ready-reset-x-fault ready-reports-fault ready-clock-compare-fault ready-pin-compare-fault
READY_SPARE_REVB_NAMES = BUILD=$(READY_SPARE_BUILD) REVB_BUILD=$(REVB_READY_SPARE_BUILD)

.PHONY: $(READY_FAULT_CHECKS)

ready-reset-x-fault ready-reports-fault: ready-%-fault:
	$(MAKE) --no-print-directory $(READY_SPARE_VARIABLES) $(if $(filter reset-x,$*),reset-x-fault \
	  RESET_X_FAULT_NETLIST=$(READY_SYNTH_NETLIST),$*-fault)

ready-clock-compare-fault:
	$(MAKE) --no-print-directory $(READY_SPARE_REVB_NAMES) clock-compare-fault

ready-pin-compare-fault:
	$(MAKE) --no-print-directory pin-compare-fault PIN_REPORT_DIR=$(REVB_READY_SPARE_BUILD)/reports \
	  PIN_BASE_DEF=$(READY_SPARE_BUILD)/final/rop.def PIN_REVB_DEF=$(REVB_READY_SPARE_BUILD)/final/rop.def \
	  PIN_BASE_LEF=$(READY_SPARE_BUILD)/views/rop.lef PIN_REVB_LEF=$(REVB_READY_SPARE_BUILD)/views/rop.lef \
	  PIN_BASE_PINS=$(READY_SPARE_BUILD)/views/rop_pins.txt PIN_REVB_PINS=$(REVB_READY_SPARE_BUILD)/views/rop_pins.txt

word_of = $(word $(1),$(subst :, ,$(2)))
run_name = $(call word_of,1,$(1))

.PHONY: own-checks signoff signoff-pool layout-chain

own-checks:
	@status=0; \
	for check in $(ALL_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "own-checks: $$result $$check ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status

# THE LAYOUT CHAIN
# The chain runs beside the pool, in a make of its own, so that it never waits for a job slot: in the pool, each
# step waited behind the runs that its predecessor had made ready, 5 to 28 minutes a step (run r32). Each step
# builds alone and leaves a mark, done or failed, which the pool's jobs wait for. A failed step stops the
# chain, so that every later layout is marked failed too.
SIGNOFF_MARKS := build/signoff/marks
SIGNOFF_POLL_S ?= 10

# $(call wait_for_layout,LAYOUT) in a recipe: wait for the layout's mark, and fail if it failed
wait_for_layout = until [ -f $(SIGNOFF_MARKS)/$(1).done ]; do \
  if [ -f $(SIGNOFF_MARKS)/$(1).failed ]; then echo "signoff: layout $(1) failed" >&2; exit 1; fi; \
  sleep $(SIGNOFF_POLL_S); done

layout-chain:
	@mkdir -p $(SIGNOFF_MARKS); failed=; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  if [ -n "$$failed" ]; then touch $(SIGNOFF_MARKS)/$$layout.failed; continue; fi; \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j1 $$layout $$( [ $$layout = fast-lp-layout-all ] && echo fast-lp-source) \
	    > build/signoff/layout_$$layout.log 2>&1; then \
	    echo "signoff: layout $$layout built ($$(( $$(date +%s) - begin )) s)"; touch $(SIGNOFF_MARKS)/$$layout.done; \
	  else \
	    tail -n 30 build/signoff/layout_$$layout.log; failed=$$layout; touch $(SIGNOFF_MARKS)/$$layout.failed; \
	  fi; \
	done; \
	test -z "$$failed"

# THE POOL
define signoff_run_rule
signoff-run-$(call word_of,1,$(1)):
	@$(call wait_for_layout,$(call word_of,2,$(1)))
	@out=$$($(call word_of,3,$(1))); begin=$$$$(date +%s); mkdir -p $$$$(dirname $$$$out); \
	nice -n $$(SIGNOFF_NICE) $$(SIGNOFF) run signoff/$(call word_of,1,$(1)).toml --out $$$$out -j $$(SIGNOFF_THREADS) \
	  $$(SIGNOFF_FLAGS) > $$$$out.log 2>&1; \
	result=$$$$?; echo "signoff: $(call word_of,1,$(1)): $$$$(tail -n 1 $$$$out.log) ($$$$(( $$$$(date +%s) - begin )) s)"; \
	exit $$$$result
endef
$(foreach run,$(SIGNOFF_RUNS),$(eval $(call signoff_run_rule,$(run))))

define own_check_group_rule
own-check-group-$(call word_of,1,$(1)):
	@$(if $(filter-out none,$(call word_of,2,$(1))),$(call wait_for_layout,$(call word_of,2,$(1))),true)
	@status=0; \
	for check in $$($(call word_of,3,$(1))); do \
	  start=$$$$(date +%s); \
	  if nice -n $$(SIGNOFF_NICE) $$(MAKE) --no-print-directory -j1 $$$$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "own-checks: $$$$result $$$$check ($$$$(( $$$$(date +%s) - start )) s)"; \
	done > build/signoff/own_checks_$(call word_of,1,$(1)).log 2>&1; \
	echo "signoff: own checks $(call word_of,1,$(1)): $$$$(grep -c '^own-checks: PASS' build/signoff/own_checks_$(call word_of,1,$(1)).log) of $$(words $$($(call word_of,3,$(1)))) passed"; \
	exit $$$$status
endef
$(foreach group,$(OWN_CHECK_GROUPS),$(eval $(call own_check_group_rule,$(group))))

# The function runs take the first slot, since they need no layout, then the sign-off runs and the other groups.
signoff-pool: own-check-group-function $(foreach run,$(SIGNOFF_RUNS),signoff-run-$(call run_name,$(run))) \
  $(foreach group,$(filter-out function:%,$(OWN_CHECK_GROUPS)),own-check-group-$(call word_of,1,$(group)))

# The patched copies that the chain and the function runs share are made first, so that no two of them make one
# at once: on an empty build folder the function runs and the first layout both began to patch release 1.2's
# copy (run r34). Then the chain and the pool start together. The pool's jobs wait for their layouts' marks, so
# the first jobs hold their slots idle until the first layouts stand, a few minutes.
SIGNOFF_SOURCES := ready-source fast-ready-source

signoff:
	@mkdir -p build/signoff
	@rm -rf build/signoff/own_checks_*.log $(SIGNOFF_MARKS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_SOURCES) > build/signoff/sources.log 2>&1 \
	  || { tail -n 30 build/signoff/sources.log; exit 1; }; \
	$(MAKE) --no-print-directory layout-chain & chain=$$!; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-pool || status=1; \
	wait $$chain || status=1; \
	cat build/signoff/own_checks_*.log | grep -E '^own-checks: ' > $(OWN_CHECK_LOG) || status=1; \
	cat $(OWN_CHECK_LOG); \
	test $$(grep -c '^own-checks: PASS' $(OWN_CHECK_LOG)) -eq $(words $(ALL_OWN_CHECKS)) || status=1; \
	echo "signoff: layouts, $(words $(SIGNOFF_RUNS)) runs and $(words $(ALL_OWN_CHECKS)) own checks took $$(( $$(date +%s) - start )) s"; \
	exit $$status
