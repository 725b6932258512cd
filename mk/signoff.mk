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

# Release 1.1's outlines are built first and release 1.2's ECO applied to both, then the four configurations
# are signed off one at a time, then the project's own checks run on 1.1's and on the ECO'd layouts.
signoff: layout-all revb-layout-all eco-layout-all
	@status=0; \
	$(SIGNOFF) run signoff/rop.toml --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb.toml --out $(REVB_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_eco.toml --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rop_revb_eco.toml --out $(REVB_ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS) $(REVB_OWN_CHECKS) $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check failed"; }; done; \
	exit $$status
