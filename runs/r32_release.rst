r32: release 1.9, make signoff in release mode from a fresh clone
==================================================================

Run r32 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
0dee97e with an empty build folder and an empty HOME, in a folder that had
the locked files beside it. It built the layouts in the order of
``SIGNOFF_LAYOUTS`` at that commit: releases 1.6 and 1.8, release 1.9's six
builds, release 1.7, then release 1.1's two outlines, 1.2's ECO, 1.3's
spares, 1.4's metal-only change and the speed grade, one after another. Each
of the eighteen sign-off runs (``-j 3``) and each of the nine groups of own
checks started once its layout stood, six jobs at a time, at a lower
priority than the layout chain. It exited 0 after 136 minutes 38 seconds::

    signoff: rop_revb_lp: SIGNOFF PASS rop_revb_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults (2342 s)
    signoff: rop_lp: SIGNOFF PASS rop_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2349 s)
    signoff: rop_compact: SIGNOFF PASS rop_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults (2357 s)
    signoff: rop_revb_rr: SIGNOFF PASS rop_revb_rr: 30 passed; not applicable: antenna, rebuilt, levels, faults (2284 s)
    signoff: rop_rr: SIGNOFF PASS rop_rr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2331 s)
    signoff: rop_compact_rr: SIGNOFF PASS rop_compact_rr: 30 passed; not applicable: antenna, rebuilt, levels, faults (2347 s)
    signoff: rop_revb_fast_lp: SIGNOFF PASS rop_revb_fast_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults (1779 s)
    signoff: rop_fast_lp: SIGNOFF PASS rop_fast_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1849 s)
    signoff: rop: SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1704 s)
    signoff: rop_revb: SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults (1709 s)
    signoff: rop_revb_eco: SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (1693 s)
    signoff: rop_eco: SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (1735 s)
    signoff: rop_spare: SIGNOFF PASS rop_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1594 s)
    signoff: rop_revb_spare: SIGNOFF PASS rop_revb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1605 s)
    signoff: rop_revb_metal: SIGNOFF PASS rop_revb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (1648 s)
    signoff: rop_metal: SIGNOFF PASS rop_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (1626 s)
    signoff: rop_fast: SIGNOFF PASS rop_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1628 s)
    signoff: rop_revb_fast: SIGNOFF PASS rop_revb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults (1569 s)
    signoff: layouts, 18 runs and 148 own checks took 8196 s

The lock check and the record check passed in all eighteen runs, every
verdict with ``release`` set. In the clone after the run ``signoff lock``
gave::

    pass files: 0 of 59 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

All 148 own checks passed, the 21 of release 1.9's three layouts among
them (``own-checks: PASS`` in ``build/signoff/own_checks.log``). The planted
faults that some checks run are required to fail by their targets.

Final DEFs
----------

Every final DEF of releases 1.1 to 1.7 (twenty builds) is byte-identical to
r28's, the compact layout's to r29's and r30's, and release 1.9's six builds
to run r31's, which ``signoff run --record`` signed off:

.. list-table::
   :header-rows: 1

   * - build
     - sha256 (first 16)
     - as in
   * - 1.1 to 1.7, twenty builds
     - as listed in r28's record
     - r28
   * - 1.8 compact (with spares, before them)
     - fb73b9ca122cc9d6, e5df2004a6b01892
     - r29, r30
   * - 1.9 base (with spares, before them)
     - 01f6b88d1e35438d, f110d0109d5e1aba
     - r31
   * - 1.9 revision B (with spares, before them)
     - c5a58e6f582157dd, b211038181a1199d
     - r31
   * - 1.9 compact (with spares, before them)
     - 66224facfaeea5f9, 88d027650041583f
     - r31

Times
-----

=====================  ==========================================================
step                   end, minutes after the start
=====================  ==========================================================
layouts                5 (1.6), 8 (1.8), 16 (1.9), 49 (1.7), 56, 57, 59, 61
                       (1.1 to 1.3), 91 (1.4), 95 (1.5)
own check groups       12, 56, 64, 88, 94, 102, 110, 112, 119
sign-off runs          43 to 47 (1.6, 1.8), 54 to 55 (1.9), 78 to 79 (1.7),
                       84 to 93 (1.1, 1.2), 105 to 120 (1.3, 1.4), 132 to
                       136 (1.5)
=====================  ==========================================================

The runs took 26 to 39 minutes each (1,569 to 2,357 s), against 33 to 43
in r30's pool. The run took 137 minutes for eighteen configurations and 148
own checks, against 139 for fifteen and 127 in r30, and within the two and
a half hours asked. The lower priority let the chain build release 1.9's
three outlines with their spares in 8 minutes, but the chain was still a job
of the pool: release 1.7's layouts started only at minute 44, when release
1.6's runs left two slots, 28 minutes after release 1.9's were built,
release 1.1's at minute 55 and release 1.4's at about minute 86, 25 minutes
after release 1.3's. Alone the layouts take about 35 minutes. Commit
bf2820c, after this run, takes the chain out of the pool (the README and
``tools/README.rst``); it has not run in a release run yet.
