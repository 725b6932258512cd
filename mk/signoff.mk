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
# fifteen cores are busy for about 140 minutes. Six runs or check groups at three threads keep them so, beside
# the layout chain at four, which runs at a higher priority (SIGNOFF_NICE). The runs are listed in the order
# of their layouts, so that the first six start as soon as their layouts stand, and the check groups last.
SIGNOFF_THREADS ?= 3
SIGNOFF_JOBS ?= 6
SIGNOFF_NICE ?= 10
SIGNOFF_LAYOUTS := lp-layout-all compact-layout-all rr-layout-all fast-lp-layout-all layout-all revb-layout-all \
  eco-layout-all spare-layout-all metal-layout-all fast-layout-all

# Each run as configuration:layout:variable that names its folder, in the order of the layouts. Some of the
# folders and check lists are set in files read after this one, so the rules name the variables and expand
# them when they run.
SIGNOFF_RUNS := rop_lp:lp-layout-all:LP_SIGNOFF_DIR rop_revb_lp:lp-layout-all:REVB_LP_SIGNOFF_DIR \
  rop_compact:compact-layout-all:COMPACT_SIGNOFF_DIR rop_rr:rr-layout-all:RR_SIGNOFF_DIR \
  rop_revb_rr:rr-layout-all:REVB_RR_SIGNOFF_DIR rop_compact_rr:rr-layout-all:COMPACT_RR_SIGNOFF_DIR \
  rop_fast_lp:fast-lp-layout-all:FAST_LP_SIGNOFF_DIR rop_revb_fast_lp:fast-lp-layout-all:REVB_FAST_LP_SIGNOFF_DIR \
  rop:layout-all:SIGNOFF_DIR rop_revb:revb-layout-all:REVB_SIGNOFF_DIR rop_eco:eco-layout-all:ECO_SIGNOFF_DIR \
  rop_revb_eco:eco-layout-all:REVB_ECO_SIGNOFF_DIR rop_spare:spare-layout-all:SPARE_SIGNOFF_DIR \
  rop_revb_spare:spare-layout-all:REVB_SPARE_SIGNOFF_DIR rop_metal:metal-layout-all:METAL_SIGNOFF_DIR \
  rop_revb_metal:metal-layout-all:REVB_METAL_SIGNOFF_DIR rop_fast:fast-layout-all:FAST_SIGNOFF_DIR \
  rop_revb_fast:fast-layout-all:REVB_FAST_SIGNOFF_DIR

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
	@$(call wait_for_layout,$(call word_of,2,$(1)))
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

# The chain and the pool start together. The pool's jobs wait for their layouts' marks, so the first jobs hold
# their slots idle until the first layouts stand, a few minutes.
signoff:
	@mkdir -p build/signoff
	@rm -rf build/signoff/own_checks_*.log $(SIGNOFF_MARKS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory layout-chain & chain=$$!; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-pool || status=1; \
	wait $$chain || status=1; \
	cat build/signoff/own_checks_*.log | grep -E '^own-checks: ' > $(OWN_CHECK_LOG) || status=1; \
	cat $(OWN_CHECK_LOG); \
	test $$(grep -c '^own-checks: PASS' $(OWN_CHECK_LOG)) -eq $(words $(ALL_OWN_CHECKS)) || status=1; \
	echo "signoff: layouts, $(words $(SIGNOFF_RUNS)) runs and $(words $(ALL_OWN_CHECKS)) own checks took $$(( $$(date +%s) - start )) s"; \
	exit $$status
