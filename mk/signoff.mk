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

# Release 1.1's outlines are built first, release 1.2's ECO applied to both and release 1.3's spares put
# into those. The six configurations are then signed off, two at a time with pinned threads, and the
# project's own checks run on 1.1's, the ECO'd and the spare layouts.
SIGNOFF_THREADS ?= 7
SIGNOFF_PAIRS = "rop $(SIGNOFF_DIR) rop_revb $(REVB_SIGNOFF_DIR)" \
  "rop_eco $(ECO_SIGNOFF_DIR) rop_revb_eco $(REVB_ECO_SIGNOFF_DIR)" \
  "rop_spare $(SPARE_SIGNOFF_DIR) rop_revb_spare $(REVB_SPARE_SIGNOFF_DIR)"

signoff: layout-all revb-layout-all eco-layout-all spare-layout-all
	@status=0; \
	run() { mkdir -p $$(dirname $$2); $(SIGNOFF) run signoff/$$1.toml --out $$2 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $$2.log 2>&1; }; \
	for pair in $(SIGNOFF_PAIRS); do \
	  set -- $$pair; \
	  run $$1 $$2 & first=$$!; run $$3 $$4 & second=$$!; \
	  wait $$first || status=1; wait $$second || status=1; \
	  tail -n 1 $$2.log $$4.log; \
	done; \
	for check in $(OWN_CHECKS) $(REVB_OWN_CHECKS) $(ECO_OWN_CHECKS) $(SPARE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check failed"; }; done; \
	exit $$status
