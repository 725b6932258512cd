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
# those and release 1.4's metal-only change made on them. The eight configurations are then signed off four
# at a time with pinned threads, and the project's own checks run on every layout.
SIGNOFF_THREADS ?= 4
SIGNOFF_GROUPS = "rop $(SIGNOFF_DIR) rop_revb $(REVB_SIGNOFF_DIR) rop_eco $(ECO_SIGNOFF_DIR) rop_revb_eco $(REVB_ECO_SIGNOFF_DIR)" \
  "rop_spare $(SPARE_SIGNOFF_DIR) rop_revb_spare $(REVB_SPARE_SIGNOFF_DIR) rop_metal $(METAL_SIGNOFF_DIR) rop_revb_metal $(REVB_METAL_SIGNOFF_DIR)"

signoff: layout-all revb-layout-all eco-layout-all spare-layout-all metal-layout-all
	@status=0; \
	run() { mkdir -p $$(dirname $$2); $(SIGNOFF) run signoff/$$1.toml --out $$2 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $$2.log 2>&1; }; \
	for group in $(SIGNOFF_GROUPS); do \
	  set -- $$group; start=$$(date +%s); pids=""; logs=""; \
	  while [ $$# -ge 2 ]; do run $$1 $$2 & pids="$$pids $$!"; logs="$$logs $$2.log"; shift 2; done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  tail -n 1 $$logs; echo "signoff: group of four took $$(( $$(date +%s) - start )) s"; \
	done; \
	for check in $(OWN_CHECKS) $(REVB_OWN_CHECKS) $(ECO_OWN_CHECKS) $(SPARE_OWN_CHECKS) $(METAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check failed"; }; done; \
	exit $$status
