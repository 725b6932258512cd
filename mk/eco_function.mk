# RELEASE 1.2 FUNCTIONAL PATCH
# The frozen rtl/, tb/, model/ and tests/cases/ still build release 1.1. The patches in eco/ are applied to a
# copy of them, and the copy's model writes its case files again.
PYTHON ?= python3
ECO_SOURCE := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(call files_below,rtl) $(call files_below,tb) $(call files_below,model) $(call files_below,tests/cases)
ECO_SOURCE_STAMP := build/eco/stamps/source.txt
ECO_SOURCE_DONE := $(ECO_SOURCE)/applied.txt
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(call design_field,files))

.PHONY: eco-source eco-function eco-mutants

eco-source: $(ECO_SOURCE_DONE)

$(ECO_SOURCE_STAMP): FORCE
	$(call write_stamp,$(ECO_PATCHES) $(filter-out %.pyc,$(ECO_COPIED)),patch -p1 --fuzz=0)

$(ECO_SOURCE_DONE): $(ECO_SOURCE_STAMP)
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/" >&2; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	rm -rf $(ECO_SOURCE)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; \
	done
	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py
	sha256sum $(ECO_PATCHES) > $@

# Mutants of the patched lines alone, since the draw of the sign-off command over all modules may miss them.
ECO_MUTANTS ?= tests/cases/eco_mutants.txt
ECO_MUTANT_DIR := build/eco/mutants

eco-mutants: $(ECO_SOURCE_DONE)
	$(PYTHON) eco/mutants.py --list $(ECO_MUTANTS) --design designs/rop_eco.json --source $(ECO_SOURCE) \
	  --out $(ECO_MUTANT_DIR) --jobs $(THREADS)

eco-function: $(ECO_SOURCE_DONE)
	$(SIGNOFF) run signoff/rop_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/eco_function
	$(SIGNOFF) run signoff/rop_eco_lanes4.toml --only design,bench -j $(THREADS) --out build/signoff/eco_lanes4
	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest
	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py --check
	$(MAKE) --no-print-directory eco-mutants
