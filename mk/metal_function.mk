# RELEASE 1.4 FUNCTIONAL PATCH
# Release 1.4's patches in eco/1.4/ apply on top of release 1.2's, in a copy of the frozen rtl/, tb/, model/ and
# tests/cases/. Between the two sets the model of 1.2 writes the cases that judge release 1.3's outputs, and
# after them the model of 1.4 writes the copy's own cases.
PYTHON ?= python3
METAL_SOURCE := build/metal/src
METAL_BASE_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_PATCHES := $(sort $(wildcard eco/1.4/*.patch))
METAL_COPIED := $(call files_below,rtl) $(call files_below,tb) $(call files_below,model) $(call files_below,tests/cases)
METAL_SOURCE_STAMP := build/metal/stamps/source.txt
METAL_SOURCE_DONE := $(METAL_SOURCE)/applied.txt
METAL_RTL_FILES := $(addprefix $(METAL_SOURCE)/,$(call design_field,files))

.PHONY: metal-source metal-function metal-mutants

metal-source: $(METAL_SOURCE_DONE)

$(METAL_SOURCE_STAMP): FORCE
	$(call write_stamp,$(METAL_BASE_PATCHES) $(METAL_PATCHES) $(filter-out %.pyc,$(METAL_COPIED)),patch -p1 --fuzz=0)

$(METAL_SOURCE_DONE): $(METAL_SOURCE_STAMP)
	@test -n "$(METAL_BASE_PATCHES)" || { echo "metal-source: no patch of release 1.2 in eco/" >&2; exit 1; }
	@test -n "$(METAL_PATCHES)" || { echo "metal-source: no patch in eco/1.4/" >&2; exit 1; }
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)/tests
	cp -r rtl tb model $(METAL_SOURCE)/
	cp -r tests/cases $(METAL_SOURCE)/tests/
	rm -rf $(METAL_SOURCE)/model/__pycache__
	for patch in $(METAL_BASE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) < $$patch; \
	done
	cd $(METAL_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py --out ../tests/cases_1_3
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) < $$patch; \
	done
	cd $(METAL_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py
	sha256sum $(METAL_BASE_PATCHES) $(METAL_PATCHES) > $@

# Mutants of the patched lines alone, as for release 1.2.
METAL_MUTANTS ?= tests/cases/metal_mutants.txt
METAL_MUTANT_DIR := build/metal/mutants

metal-mutants: $(METAL_SOURCE_DONE)
	$(PYTHON) eco/mutants.py --list $(METAL_MUTANTS) --design designs/rop_metal.json --source $(METAL_SOURCE) \
	  --out $(METAL_MUTANT_DIR) --jobs $(THREADS)

metal-function: $(METAL_SOURCE_DONE)
	$(SIGNOFF) run signoff/rop_metal.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/metal_function
	$(SIGNOFF) run signoff/rop_metal_lanes4.toml --only design,bench -j $(THREADS) --out build/signoff/metal_lanes4
	cd $(METAL_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest
	cd $(METAL_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py --check
	$(MAKE) --no-print-directory metal-mutants
