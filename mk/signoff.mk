# FULL SIGN-OFF
# From a clean checkout this builds every stage to GDS and the hand-off views, runs the sign-off command on
# the routed layout, and then the project's own checks of what the command does not measure. Each runs
# even when an earlier one failed, and the target fails if any did.
SIGNOFF_DIR := build/signoff/full
REVB_SIGNOFF_DIR := build/signoff/revb
OWN_CHECKS := scan-shift scan-shift-fault reset-x reset-x-fault reports reports-fault
REVB_OWN_CHECKS := revb-check-floorplan revb-scan-shift revb-reset-x-gate revb-reports chain-compare chain-compare-fault \
  clock-compare clock-compare-fault pin-compare pin-compare-fault

.PHONY: signoff layout-all

layout-all: layout-final gds views pictures-final

# Release 1.1's outlines are built first, release 1.2's ECO applied to both, release 1.3's spares put into
# those and release 1.4's metal-only change made on them; the speed grade's four layouts, those of releases
# 1.6 and 1.7 and release 1.8's compact layout come last. The fifteen configurations are then signed off from a
# pool of runs with pinned threads, while the project's own checks run beside them on every layout. Each run and
# check goes on after a failure, and the target fails if any failed.
# Five runs at three threads fill the fifteen cores, and fifteen runs make three even waves. The runs with gated
# macro clocks go first, since they took longest in the release run r28 (43 to 44 min in its first wave against
# 38 to 42 and 37 to 39 min in the later two); the compact layout is taken as one of them.
SIGNOFF_THREADS ?= 3
SIGNOFF_PARALLEL ?= 5
SIGNOFF_RUNS = rop_compact:$(COMPACT_SIGNOFF_DIR) rop_fast_lp:$(FAST_LP_SIGNOFF_DIR) rop_lp:$(LP_SIGNOFF_DIR) \
  rop_revb_fast_lp:$(REVB_FAST_LP_SIGNOFF_DIR) rop_revb_lp:$(REVB_LP_SIGNOFF_DIR) rop_fast:$(FAST_SIGNOFF_DIR) \
  rop_revb_fast:$(REVB_FAST_SIGNOFF_DIR) rop_revb_metal:$(REVB_METAL_SIGNOFF_DIR) rop_revb_spare:$(REVB_SPARE_SIGNOFF_DIR) \
  rop_revb_eco:$(REVB_ECO_SIGNOFF_DIR) rop_metal:$(METAL_SIGNOFF_DIR) rop_revb:$(REVB_SIGNOFF_DIR) \
  rop_eco:$(ECO_SIGNOFF_DIR) rop_spare:$(SPARE_SIGNOFF_DIR) rop:$(SIGNOFF_DIR)
ALL_OWN_CHECKS = $(OWN_CHECKS) $(REVB_OWN_CHECKS) $(ECO_OWN_CHECKS) $(SPARE_OWN_CHECKS) $(METAL_OWN_CHECKS) $(FAST_OWN_CHECKS) \
  $(LP_OWN_CHECKS) $(FAST_LP_OWN_CHECKS) $(COMPACT_OWN_CHECKS)
OWN_CHECK_LOG := build/signoff/own_checks.log

.PHONY: own-checks
own-checks:
	@status=0; \
	for check in $(ALL_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "own-checks: $$result $$check ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status

signoff: layout-all revb-layout-all eco-layout-all spare-layout-all metal-layout-all fast-layout-all lp-layout-all \
  fast-lp-layout-all fast-lp-source compact-layout-all
	@mkdir -p build/signoff
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory own-checks > $(OWN_CHECK_LOG) 2>&1 & checks=$$!; \
	printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_PARALLEL) -I RUN sh -c 'config=$${1%%:*}; out=$${1#*:}; \
	  begin=$$(date +%s); mkdir -p $$(dirname $$out); \
	  $(SIGNOFF) run signoff/$$config.toml --out $$out -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $$out.log 2>&1; result=$$?; \
	  echo "signoff: $$config: $$(tail -n 1 $$out.log) ($$(( $$(date +%s) - begin )) s)"; exit $$result' sh RUN \
	  || status=1; \
	echo "signoff: the fifteen runs took $$(( $$(date +%s) - start )) s"; \
	wait $$checks || status=1; \
	grep -E '^own-checks: ' $(OWN_CHECK_LOG); \
	echo "signoff: runs and own checks took $$(( $$(date +%s) - start )) s"; \
	exit $$status
