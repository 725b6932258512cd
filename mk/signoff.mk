# FULL SIGN-OFF
# From a clean checkout this builds every stage to GDS and the hand-off views, runs the sign-off command on
# the routed layouts, and the project's own checks of what the command does not measure.
SIGNOFF_DIR := build/signoff/full
REVB_SIGNOFF_DIR := build/signoff/revb
OWN_CHECKS := scan-shift scan-shift-fault reset-x reset-x-fault reports reports-fault
REVB_OWN_CHECKS := revb-check-floorplan revb-scan-shift revb-reset-x-gate revb-reports chain-compare chain-compare-fault \
  clock-compare clock-compare-fault pin-compare pin-compare-fault

.PHONY: signoff layout-all

layout-all: layout-final gds views pictures-final

# The layouts with gated macro clocks come first (releases 1.6, 1.8, 1.9 and 1.7), since their sign-off runs
# take longest, and then release 1.1's outlines, release 1.2's ECO on both, release 1.3's spares in those,
# release 1.4's metal-only change on them and the speed grade. The layouts are built one after another, since
# several share patched copies and synthesized netlists, while the sign-off runs and the project's own checks
# of every layout that stands already run beside them. Each run and check group goes on after a failure, and
# the target fails if any failed.
# A run takes about 90 minutes of processor time (run r29), the own checks took 105 minutes one after another
# beside the pool (run r28) and the layouts about 35 minutes at four threads alone, so by that count the
# fifteen cores are busy for about 130 minutes. Six jobs at a time keep them so: the layout chain at four
# threads and five runs at three threads, or runs and own check groups once the layouts stand. In the release
# run r30 the chain, one job among five runs and their checks, took 88 minutes against 26 alone, and every run
# waited for it. The runs and check groups therefore run at a lower priority (SIGNOFF_NICE), so that the chain
# keeps its four cores. Among the jobs that may start, the runs with gated macro clocks go first, and the own
# check groups last.
SIGNOFF_THREADS ?= 3
SIGNOFF_JOBS ?= 6
SIGNOFF_NICE ?= 10
SIGNOFF_LAYOUTS := lp-layout-all compact-layout-all rr-layout-all fast-lp-layout-all layout-all revb-layout-all \
  eco-layout-all spare-layout-all metal-layout-all fast-layout-all

# Each run as configuration:layout:variable that names its folder, longest first. Some of the folders and check
# lists are set in files read after this one, so the rules name the variables and expand them when they run.
SIGNOFF_RUNS := rop_compact_rr:rr-layout-all:COMPACT_RR_SIGNOFF_DIR rop_revb_rr:rr-layout-all:REVB_RR_SIGNOFF_DIR \
  rop_rr:rr-layout-all:RR_SIGNOFF_DIR \
  rop_compact:compact-layout-all:COMPACT_SIGNOFF_DIR rop_fast_lp:fast-lp-layout-all:FAST_LP_SIGNOFF_DIR \
  rop_lp:lp-layout-all:LP_SIGNOFF_DIR rop_revb_fast_lp:fast-lp-layout-all:REVB_FAST_LP_SIGNOFF_DIR \
  rop_revb_lp:lp-layout-all:REVB_LP_SIGNOFF_DIR rop_fast:fast-layout-all:FAST_SIGNOFF_DIR \
  rop_revb_fast:fast-layout-all:REVB_FAST_SIGNOFF_DIR rop_revb_metal:metal-layout-all:REVB_METAL_SIGNOFF_DIR \
  rop_revb_spare:spare-layout-all:REVB_SPARE_SIGNOFF_DIR rop_revb_eco:eco-layout-all:REVB_ECO_SIGNOFF_DIR \
  rop_metal:metal-layout-all:METAL_SIGNOFF_DIR rop_revb:revb-layout-all:REVB_SIGNOFF_DIR \
  rop_eco:eco-layout-all:ECO_SIGNOFF_DIR rop_spare:spare-layout-all:SPARE_SIGNOFF_DIR rop:layout-all:SIGNOFF_DIR

# Each group of own checks as name:layout:variable that lists its checks. A group waits for the last layout
# that its checks read: release 1.6's pins are held to release 1.4's and release 1.7's to release 1.5's.
STANDARD_OWN_CHECKS = $(OWN_CHECKS) $(REVB_OWN_CHECKS)
RR_ALL_OWN_CHECKS = $(RR_OWN_CHECKS) $(COMPACT_RR_OWN_CHECKS)
OWN_CHECK_GROUPS := standard:revb-layout-all:STANDARD_OWN_CHECKS eco:eco-layout-all:ECO_OWN_CHECKS \
  spare:spare-layout-all:SPARE_OWN_CHECKS metal:metal-layout-all:METAL_OWN_CHECKS fast:fast-layout-all:FAST_OWN_CHECKS \
  lp:metal-layout-all:LP_OWN_CHECKS fast-lp:fast-layout-all:FAST_LP_OWN_CHECKS compact:compact-layout-all:COMPACT_OWN_CHECKS \
  rr:rr-layout-all:RR_ALL_OWN_CHECKS
ALL_OWN_CHECKS = $(OWN_CHECKS) $(REVB_OWN_CHECKS) $(ECO_OWN_CHECKS) $(SPARE_OWN_CHECKS) $(METAL_OWN_CHECKS) $(FAST_OWN_CHECKS) \
  $(LP_OWN_CHECKS) $(FAST_LP_OWN_CHECKS) $(COMPACT_OWN_CHECKS) $(RR_OWN_CHECKS) $(COMPACT_RR_OWN_CHECKS)
OWN_CHECK_LOG := build/signoff/own_checks.log

word_of = $(word $(1),$(subst :, ,$(2)))
run_name = $(call word_of,1,$(1))

.PHONY: own-checks signoff signoff-pool $(addprefix layout-step-,$(SIGNOFF_LAYOUTS))

own-checks:
	@status=0; \
	for check in $(ALL_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "own-checks: $$result $$check ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status

# THE LAYOUT CHAIN
# Each step waits for the one before it and builds alone, without the pool's job slots.
define layout_step_rule
layout-step-$(call word_of,1,$(1)): $(filter-out layout-step-none,layout-step-$(call word_of,2,$(1)))
	@mkdir -p build/signoff; begin=$$$$(date +%s); \
	$$(MAKE) --no-print-directory -j1 $(call word_of,1,$(1)) $(if $(filter fast-lp-layout-all,$(call word_of,1,$(1))),fast-lp-source) \
	  > build/signoff/layout_$(call word_of,1,$(1)).log 2>&1 \
	  || { tail -n 30 build/signoff/layout_$(call word_of,1,$(1)).log; exit 1; }; \
	echo "signoff: layout $(call word_of,1,$(1)) built ($$$$(( $$$$(date +%s) - begin )) s)"
endef
# Each step as layout:the step before it.
SIGNOFF_LAYOUT_STEPS = $(wordlist 1,$(words $(SIGNOFF_LAYOUTS)),$(join $(SIGNOFF_LAYOUTS),$(addprefix :,none $(SIGNOFF_LAYOUTS))))
$(foreach step,$(SIGNOFF_LAYOUT_STEPS),$(eval $(call layout_step_rule,$(step))))

# THE POOL
define signoff_run_rule
signoff-run-$(call word_of,1,$(1)): layout-step-$(call word_of,2,$(1))
	@out=$$($(call word_of,3,$(1))); begin=$$$$(date +%s); mkdir -p $$$$(dirname $$$$out); \
	nice -n $$(SIGNOFF_NICE) $$(SIGNOFF) run signoff/$(call word_of,1,$(1)).toml --out $$$$out -j $$(SIGNOFF_THREADS) \
	  $$(SIGNOFF_FLAGS) > $$$$out.log 2>&1; \
	result=$$$$?; echo "signoff: $(call word_of,1,$(1)): $$$$(tail -n 1 $$$$out.log) ($$$$(( $$$$(date +%s) - begin )) s)"; \
	exit $$$$result
endef
$(foreach run,$(SIGNOFF_RUNS),$(eval $(call signoff_run_rule,$(run))))

define own_check_group_rule
own-check-group-$(call word_of,1,$(1)): layout-step-$(call word_of,2,$(1))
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

signoff-pool: $(foreach run,$(SIGNOFF_RUNS),signoff-run-$(call run_name,$(run))) \
  $(foreach group,$(OWN_CHECK_GROUPS),own-check-group-$(call word_of,1,$(group)))

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/own_checks_*.log
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-pool || status=1; \
	cat build/signoff/own_checks_*.log | grep -E '^own-checks: ' > $(OWN_CHECK_LOG) || status=1; \
	cat $(OWN_CHECK_LOG); \
	test $$(grep -c '^own-checks: PASS' $(OWN_CHECK_LOG)) -eq $(words $(ALL_OWN_CHECKS)) || status=1; \
	echo "signoff: layouts, $(words $(SIGNOFF_RUNS)) runs and $(words $(ALL_OWN_CHECKS)) own checks took $$(( $$(date +%s) - start )) s"; \
	exit $$status
