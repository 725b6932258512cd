# RELEASE 1.9 READ RULE PATCH
# Release 1.9 makes a macro read only where its data is used (the specification, section Pipeline, Read rule).
# Its patches in eco/1.9/ apply on top of release 1.7's copy, build/fast_lp/src, which holds the RTL patches of
# releases 1.2, 1.4 and 1.6 and the bench patches of releases 1.2 to 1.7.
RR_SOURCE := build/rr/src
RR_PATCHES := $(sort $(wildcard eco/1.9/*.patch))
RR_SOURCE_STAMP := build/rr/stamps/source.txt
RR_SOURCE_DONE := $(RR_SOURCE)/applied.txt
# fast-lp-source's result, named here because mk/fast_lp_function.mk is read after this file
RR_BASE_DONE := build/fast_lp/src/applied.txt
RR_RTL_FILES := $(addprefix $(RR_SOURCE)/,$(call design_field,files))

.PHONY: rr-source rr-function rr-mutants

rr-source: $(RR_SOURCE_DONE)

$(RR_SOURCE_STAMP): FORCE
	$(call write_stamp,$(RR_PATCHES),patch -p1 --fuzz=0)

$(RR_SOURCE_DONE): $(RR_SOURCE_STAMP) $(RR_BASE_DONE)
	@test -n "$(RR_PATCHES)" || { echo "rr-source: no patch in eco/1.9/" >&2; exit 1; }
	rm -rf $(RR_SOURCE)
	mkdir -p $(RR_SOURCE)
	cp -r build/fast_lp/src/rtl build/fast_lp/src/tb build/fast_lp/src/model build/fast_lp/src/tests $(RR_SOURCE)/
	for patch in $(RR_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RR_SOURCE) < $$patch; \
	done
	sha256sum $(RR_BASE_DONE) $(RR_PATCHES) > $@

# Mutants of the patched lines alone, as for releases 1.2 to 1.7.
RR_MUTANTS ?= eco/1.9/mutants.txt
RR_MUTANT_DIR := build/rr/mutants

rr-mutants: $(RR_SOURCE_DONE)
	$(PYTHON) eco/mutants.py --list $(RR_MUTANTS) --design designs/rop_rr.json --source $(RR_SOURCE) \
	  --out $(RR_MUTANT_DIR) --jobs $(THREADS)

rr-function: $(RR_SOURCE_DONE)
	$(SIGNOFF) run signoff/rop_rr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/rr_function
	$(SIGNOFF) run signoff/rop_rr_lanes4.toml --only design,bench -j $(THREADS) --out build/signoff/rr_lanes4
	$(MAKE) --no-print-directory rr-mutants
