# RELEASE 1.7 BENCH PATCH
# Release 1.7 lays out release 1.6's function, so its copy is build/lp/src with the bench patches of eco/1.7/ on
# top. The RTL of the copy must stay that of build/lp/src.
FAST_LP_SOURCE := build/fast_lp/src
FAST_LP_PATCHES := $(sort $(wildcard eco/1.7/*.patch))
FAST_LP_SOURCE_STAMP := build/fast_lp/stamps/source.txt
FAST_LP_SOURCE_DONE := $(FAST_LP_SOURCE)/applied.txt
# lp-source's result, named here because mk/lp_function.mk is read after this file
FAST_LP_BASE_DONE := build/lp/src/applied.txt

.PHONY: fast-lp-source fast-lp-function fast-lp-mutants

fast-lp-source: $(FAST_LP_SOURCE_DONE)

$(FAST_LP_SOURCE_STAMP): FORCE
	$(call write_stamp,$(FAST_LP_PATCHES),patch -p1 --fuzz=0)

$(FAST_LP_SOURCE_DONE): $(FAST_LP_SOURCE_STAMP) $(FAST_LP_BASE_DONE)
	@test -n "$(FAST_LP_PATCHES)" || { echo "fast-lp-source: no patch in eco/1.7/" >&2; exit 1; }
	rm -rf $(FAST_LP_SOURCE)
	mkdir -p $(FAST_LP_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(LP_SOURCE)/model $(LP_SOURCE)/tests $(FAST_LP_SOURCE)/
	for patch in $(FAST_LP_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAST_LP_SOURCE) < $$patch; \
	done
	@diff -r $(LP_SOURCE)/rtl $(FAST_LP_SOURCE)/rtl || \
	  { echo "fast-lp-source: the patches of eco/1.7/ change the RTL of $(LP_SOURCE)" >&2; exit 1; }
	sha256sum $(FAST_LP_BASE_DONE) $(FAST_LP_PATCHES) > $@

# The RTL files are those of build/lp/src, which designs/rop_fast_lp.json names, and the bench is the copy's.
FAST_LP_MUTANTS ?= eco/1.7/mutants.txt
FAST_LP_MUTANT_DIR := build/fast_lp/mutants

fast-lp-mutants: $(FAST_LP_SOURCE_DONE)
	$(PYTHON) eco/mutants.py --list $(FAST_LP_MUTANTS) --design designs/rop_fast_lp.json --source $(LP_SOURCE) \
	  --out $(FAST_LP_MUTANT_DIR) --jobs $(THREADS)

fast-lp-function: $(FAST_LP_SOURCE_DONE)
	$(SIGNOFF) run signoff/rop_fast_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/fast_lp_function
	$(SIGNOFF) run signoff/rop_fast_lp_lanes4.toml --only design,bench -j $(THREADS) --out build/signoff/fast_lp_lanes4
	$(MAKE) --no-print-directory fast-lp-mutants
