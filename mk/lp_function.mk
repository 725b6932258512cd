# RELEASE 1.6 FUNCTIONAL PATCH
# Release 1.6's patches in eco/1.6/ apply on top of release 1.2's and 1.4's, in a copy of the frozen rtl/, tb/,
# model/ and tests/cases/. The model is release 1.4's, so its case files are written as for 1.4.
PYTHON ?= python3
LP_SOURCE := build/lp/src
LP_BASE_PATCHES := $(sort $(wildcard eco/*.patch))
LP_METAL_PATCHES := $(sort $(wildcard eco/1.4/*.patch))
LP_PATCHES := $(sort $(wildcard eco/1.6/*.patch))
LP_COPIED := $(call files_below,rtl) $(call files_below,tb) $(call files_below,model) $(call files_below,tests/cases)
LP_SOURCE_STAMP := build/lp/stamps/source.txt
LP_SOURCE_DONE := $(LP_SOURCE)/applied.txt
LP_RTL_FILES := $(addprefix $(LP_SOURCE)/,$(call design_field,files))

.PHONY: lp-source lp-function lp-mutants

lp-source: $(LP_SOURCE_DONE)

$(LP_SOURCE_STAMP): FORCE
	$(call write_stamp,$(LP_BASE_PATCHES) $(LP_METAL_PATCHES) $(LP_PATCHES) $(filter-out %.pyc,$(LP_COPIED)),patch -p1 --fuzz=0)

$(LP_SOURCE_DONE): $(LP_SOURCE_STAMP)
	@test -n "$(LP_BASE_PATCHES)" || { echo "lp-source: no patch of release 1.2 in eco/" >&2; exit 1; }
	@test -n "$(LP_METAL_PATCHES)" || { echo "lp-source: no patch in eco/1.4/" >&2; exit 1; }
	@test -n "$(LP_PATCHES)" || { echo "lp-source: no patch in eco/1.6/" >&2; exit 1; }
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)/tests
	cp -r rtl tb model $(LP_SOURCE)/
	cp -r tests/cases $(LP_SOURCE)/tests/
	rm -rf $(LP_SOURCE)/model/__pycache__
	for patch in $(LP_BASE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch; \
	done
	cd $(LP_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py --out ../tests/cases_1_3
	for patch in $(LP_METAL_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch; \
	done
	cd $(LP_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py
	for patch in $(LP_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch; \
	done
	sha256sum $(LP_BASE_PATCHES) $(LP_METAL_PATCHES) $(LP_PATCHES) > $@

# Mutants of the patched lines alone, as for releases 1.2 and 1.4.
LP_MUTANTS ?= tests/cases/lp_mutants.txt
LP_MUTANT_DIR := build/lp/mutants

lp-mutants: $(LP_SOURCE_DONE)
	$(PYTHON) eco/mutants.py --list $(LP_MUTANTS) --design designs/rop_lp.json --source $(LP_SOURCE) \
	  --out $(LP_MUTANT_DIR) --jobs $(THREADS)

# The model is release 1.4's, which metal-function tests, so only the bench and the mutants run here.
lp-function: $(LP_SOURCE_DONE)
	$(SIGNOFF) run signoff/rop_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/lp_function
	$(SIGNOFF) run signoff/rop_lp_lanes4.toml --only design,bench -j $(THREADS) --out build/signoff/lp_lanes4
	$(MAKE) --no-print-directory lp-mutants
