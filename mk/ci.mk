# CI AND SIGN-OFF
SIGNOFF ?= signoff
CI_STEPS ?= signoff-function signoff-lanes4 cases-check ci-flow check-floorplan check-floorplan-fault equivalence signoff-early

.PHONY: ci signoff-function signoff-lanes4 signoff-early

ci:
	scripts/ci_steps.sh $(CI_STEPS)

signoff-function:
	$(SIGNOFF) run signoff/rop.toml --only lock,design,bench,coverage,mutants,goals --out build/signoff/function

# The four-lane build runs the same bench; its goals are not judged, since the locked throughput is that of eight lanes.
signoff-lanes4:
	$(SIGNOFF) run signoff/rop_lanes4.toml --only design,bench --out build/signoff/lanes4

signoff-early: ci-flow
	$(SIGNOFF) run signoff/rop.toml --early build/rop/place/rop_placed.def --out build/signoff/early
