# RELEASE 1.10 READY IN RESET PATCH
# Release 1.10 clears w_quad_ready at the first edge that samples rst_n low (the specification, section Reset).
# The patches of eco/1.10/ apply to release 1.9's copy for the standard grade and to release 1.7's copy for the
# speed grade, each into a copy of its own.
READY_PATCHES := $(sort $(wildcard eco/1.10/*.patch))
READY_SOURCE := build/ready/src
READY_SOURCE_STAMP := build/ready/stamps/source.txt
READY_SOURCE_DONE := $(READY_SOURCE)/applied.txt
READY_RTL_FILES := $(addprefix $(READY_SOURCE)/,$(call design_field,files))
FAST_READY_SOURCE := build/fast_ready/src
FAST_READY_SOURCE_STAMP := build/fast_ready/stamps/source.txt
FAST_READY_SOURCE_DONE := $(FAST_READY_SOURCE)/applied.txt
FAST_READY_RTL_FILES := $(addprefix $(FAST_READY_SOURCE)/,$(call design_field,files))
# the results of rr-source and fast-lp-source, named here because their files are read after this one
READY_BASE_DONE := build/rr/src/applied.txt
FAST_READY_BASE_DONE := build/fast_lp/src/applied.txt

.PHONY: ready-source fast-ready-source ready-function fast-ready-function ready-mutants fast-ready-mutants

ready-source: $(READY_SOURCE_DONE)

fast-ready-source: $(FAST_READY_SOURCE_DONE)

$(READY_SOURCE_STAMP) $(FAST_READY_SOURCE_STAMP): FORCE
	$(call write_stamp,$(READY_PATCHES),patch -p1 --fuzz=0)

# $(call ready_copy,EARLIER COPY,NEW COPY)
define ready_copy
	@test -n "$(READY_PATCHES)" || { echo "$@: no patch in eco/1.10/" >&2; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(1)/model $(1)/tests $(2)/
	for patch in $(READY_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) < $$patch; \
	done
endef

$(READY_SOURCE_DONE): $(READY_SOURCE_STAMP) $(READY_BASE_DONE)
	$(call ready_copy,build/rr/src,$(READY_SOURCE))
	sha256sum $(READY_BASE_DONE) $(READY_PATCHES) > $@

$(FAST_READY_SOURCE_DONE): $(FAST_READY_SOURCE_STAMP) $(FAST_READY_BASE_DONE)
	$(call ready_copy,build/fast_lp/src,$(FAST_READY_SOURCE))
	sha256sum $(FAST_READY_BASE_DONE) $(READY_PATCHES) > $@

# Mutants of the patched lines alone, tried on both copies.
READY_MUTANTS ?= eco/1.10/mutants.txt

ready-mutants: $(READY_SOURCE_DONE)
	$(PYTHON) eco/mutants.py --list $(READY_MUTANTS) --design designs/rop_ready.json --source $(READY_SOURCE) \
	  --out build/ready/mutants --jobs $(THREADS)

fast-ready-mutants: $(FAST_READY_SOURCE_DONE)
	$(PYTHON) eco/mutants.py --list $(READY_MUTANTS) --design designs/rop_fast_ready.json --source $(FAST_READY_SOURCE) \
	  --out build/fast_ready/mutants --jobs $(THREADS)

ready-function: $(READY_SOURCE_DONE)
	$(SIGNOFF) run signoff/rop_ready.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ready_function
	$(SIGNOFF) run signoff/rop_ready_lanes4.toml --only design,bench -j $(THREADS) --out build/signoff/ready_lanes4
	$(MAKE) --no-print-directory ready-mutants

fast-ready-function: $(FAST_READY_SOURCE_DONE)
	$(SIGNOFF) run signoff/rop_fast_ready.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/fast_ready_function
	$(SIGNOFF) run signoff/rop_fast_ready_lanes4.toml --only design,bench -j $(THREADS) \
	  --out build/signoff/fast_ready_lanes4
	$(MAKE) --no-print-directory fast-ready-mutants
