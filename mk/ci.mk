# CI AND SIGN-OFF
SIGNOFF ?= signoff
CI_STEPS ?= signoff-function cases-check ci-flow check-floorplan check-floorplan-fault equivalence signoff-early

.PHONY: ci signoff-function signoff-early

ci:
	scripts/ci_steps.sh $(CI_STEPS)

signoff-function:
	$(SIGNOFF) run signoff/rop.toml --only lock,design,bench,mutants --out build/signoff/function

signoff-early: ci-flow
	$(SIGNOFF) run signoff/rop.toml --early build/rop/place/rop_placed.def --out build/signoff/early
