r09: release sign-off from a fresh clone
========================================

A fresh clone of commit 10e999b, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--release`` on 4 threads a tool. It
built both outlines from synthesis to GDS and views, ran
``signoff run --release`` on ``signoff/rop.toml`` and on
``signoff/rop_revb.toml``, and then the own checks of both outlines. It took
22 minutes 41 seconds and ended with exit code 0::

    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both runs, so every main figure lies within 2% of
``runs/signoff.csv`` (a slack within 2% of the period), which holds the
figures of run r08 that the README gives. The layouts were in fact the same
as r08's: the placed and final DEFs, the final netlists and the chain file of
both outlines had the same sha256 as the builds of r08 (base final DEF
d8ed5046..., revision B final DEF 43b04d01...).

Every own check passed on both outlines: scan shift through all 16 chains,
four-state reset, floorplan check of revision B, utilization by region, SLVT
share, clock report, and the chain, clock and pin comparisons (DEF, LEF and
pin order file), and each fault target reported its planted faults.

Release 1.0 is tagged on the commit that completes these records. It differs from
10e999b only in documents: the README, the specification's revision B
section, the integration notes, ``tools/README.rst``, a log excerpt in
``tools/`` and ``runs/``.
