# CI AND SIGN-OFF
SIGNOFF ?= signoff
CI_STEPS ?= ci-flow signoff-function ci-bench signoff-lanes4 cases-check check-floorplan check-floorplan-fault equivalence signoff-early \
  ci-gate reports-fault ci-revb release-checks

.PHONY: ci signoff-function signoff-lanes4 signoff-early ci-gate ci-bench ci-revb ci-fast ci-compact ci-ready ci-fast-ready \
  release-functions release-checks

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# The die-area goal is judged on the placed outline, which the placement check measures.
signoff-function: ci-flow
	$(SIGNOFF) run signoff/rop.toml --only lock,design,bench,coverage,mutants,placement,goals \
	  -D layout_def=$(PLACE_DEF) --out build/signoff/function

# The four-lane build runs the same bench; its goals are not judged, since the locked throughput is that of eight lanes.
signoff-lanes4:
	$(SIGNOFF) run signoff/rop_lanes4.toml --only design,bench --out build/signoff/lanes4

signoff-early: ci-flow
	$(SIGNOFF) run signoff/rop.toml --early build/rop/place/rop_placed.def --out build/signoff/early

# The gate-level checks run on the placed netlist, the last one that the CI flow builds.
ci-gate: ci-flow
	$(MAKE) --no-print-directory scan-shift scan-shift-fault SCAN_NETLIST=$(PLACE_NETLIST) SCAN_CHAINS=$(BUILD)/place/scan_chains.txt
	$(MAKE) --no-print-directory reset-x reset-x-fault GATE_NETLIST=$(PLACE_NETLIST)

# The bench runs of signoff-function, repeated in the other simulator, must give the same summaries.
ci-bench:
	$(MAKE) --no-print-directory bench-simulators bench-simulators-fault

# Revision B through placement: its floorplan check, its chains against the base's and its pins against the
# base's on the placed outlines.
ci-revb: ci-flow
	$(MAKE) --no-print-directory revb-check-floorplan
	$(MAKE) --no-print-directory chain-compare chain-compare-fault
	$(MAKE) --no-print-directory pin-compare-def PIN_BASE_DEF=$(PLACE_DEF) PIN_REVB_DEF=build/$(TOP)_revb/place/$(TOP)_placed.def

# ci-fast and ci-compact place releases 1.5 and 1.8, which no longer ship; CI ran them up to v1.9 (0dee97e).
# The speed grade's base through placement: its floorplan check, the equivalence of its placed netlist with
# release 1.4's RTL, and the early sign-off of its placed DEF, which runs the lock too.
ci-fast:
	$(MAKE) --no-print-directory fast-place
	$(MAKE) --no-print-directory fast-check-floorplan
	$(MAKE) --no-print-directory fast-equivalence
	$(SIGNOFF) run signoff/rop_fast.toml --early $(FAST_BUILD)/place/$(TOP)_placed.def --out build/signoff/fast_early

# Release 1.8's compact outline through placement: its floorplan check, the equivalence of its placed netlist with
# release 1.6's RTL, and the early sign-off of its placed DEF.
ci-compact:
	$(MAKE) --no-print-directory compact-place
	$(MAKE) --no-print-directory compact-check-floorplan
	$(MAKE) --no-print-directory compact-equivalence
	$(SIGNOFF) run signoff/rop_compact.toml --early $(COMPACT_BUILD)/place/$(TOP)_placed.def --out build/signoff/compact_early

# The shipped release of each grade (1.10) through placement: the floorplan check, the equivalence of its placed
# netlist with its RTL and the early sign-off of its placed DEF, in the base and, for the standard grade, in the
# compact outline.
ci-ready:
	$(MAKE) --no-print-directory ready-place
	$(MAKE) --no-print-directory ready-check-floorplan
	$(MAKE) --no-print-directory ready-equivalence
	$(SIGNOFF) run signoff/rop_ready.toml --early $(READY_BUILD)/place/$(TOP)_placed.def --out build/signoff/ready_early
	$(MAKE) --no-print-directory compact-ready-place
	$(MAKE) --no-print-directory compact-ready-check-floorplan
	$(MAKE) --no-print-directory compact-ready-equivalence
	$(SIGNOFF) run signoff/rop_compact_ready.toml --early $(COMPACT_READY_BUILD)/place/$(TOP)_placed.def \
	  --out build/signoff/compact_ready_early

ci-fast-ready:
	$(MAKE) --no-print-directory fast-ready-place
	$(MAKE) --no-print-directory fast-ready-check-floorplan
	$(MAKE) --no-print-directory fast-ready-equivalence
	$(SIGNOFF) run signoff/rop_fast_ready.toml --early $(FAST_READY_BUILD)/place/$(TOP)_placed.def \
	  --out build/signoff/fast_ready_early

# The function runs of releases 1.6, 1.7, 1.9 and 1.10 work on their own copies and sign-off folders, so they run
# side by side to keep CI under 20 minutes. Those of the ECO and metal-only releases 1.2 and 1.4, whose changes
# the later copies hold, run at v1.9 (0dee97e).
release-functions:
	$(MAKE) --no-print-directory -j 5 --output-sync=target lp-function fast-lp-function rr-function ready-function \
	  fast-ready-function

# The function runs and the placed releases work in folders of their own, so they run side by side to keep CI
# under 20 minutes. The patched copies that they share are made first, so that no two builds make one at once.
release-checks:
	$(MAKE) --no-print-directory eco-source metal-source lp-source fast-lp-source rr-source ready-source fast-ready-source
	$(MAKE) --no-print-directory -j 3 --output-sync=target release-functions ci-ready ci-fast-ready
