r28: release 1.7, make signoff in release mode from a fresh clone
==================================================================

Run r28 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
c7f6acc with an empty build folder and an empty HOME. It built release
1.1's two outlines from the checkout, applied 1.2's ECO, put 1.3's spares
into both, made 1.4's metal-only change on them, built the speed grade's
four layouts and those of releases 1.6 and 1.7 from the RTL with their
patch sets, signed off the fourteen configurations from a pool of five runs
at ``-j 3`` each, longest first, and ran every own check beside them. It
exited 0 after 146 minutes 2 seconds::

    signoff: rop_revb_metal: SIGNOFF PASS rop_revb_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (2501 s)
    signoff: rop_revb_lp: SIGNOFF PASS rop_revb_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (2565 s)
    signoff: rop_lp: SIGNOFF PASS rop_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults (2579 s)
    signoff: rop_revb_fast_lp: SIGNOFF PASS rop_revb_fast_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (2612 s)
    signoff: rop_fast_lp: SIGNOFF PASS rop_fast_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults (2653 s)
    signoff: rop_spare: SIGNOFF PASS rop_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (2261 s)
    signoff: rop_metal: SIGNOFF PASS rop_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (2344 s)
    signoff: rop_revb_spare: SIGNOFF PASS rop_revb_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (2430 s)
    signoff: rop_fast: SIGNOFF PASS rop_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults (2472 s)
    signoff: rop_revb_fast: SIGNOFF PASS rop_revb_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (2503 s)
    signoff: rop_eco: SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (2269 s)
    signoff: rop_revb: SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults (2317 s)
    signoff: rop: SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2229 s)
    signoff: rop_revb_eco: SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (2351 s)
    signoff: the fourteen runs took 7346 s

The record check passed in all fourteen configurations (17 of 17 items
each). All 119 own checks passed, the 13 of release 1.7's layouts among
them (``own-checks: PASS`` in ``build/signoff/own_checks.log``). The FAIL
lines in that log are those of the planted faults, each of which its
target requires.

The lock check
--------------

The clone stood in a folder with no copy of the locked files beside it, so
the first ten runs of the pool found nothing to compare and gave the lock check
as not applicable. The locked files were then put beside the clone while
the second wave ran, and the last four runs passed the lock check. In the
clone after the run ``signoff lock`` gave::

    pass files: 0 of 57 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

CI runs the lock check on every landing (``signoff-function``), and its
run on a clean clone of a4f5c2d, with the same locked files, passed (14
steps in 19 minutes 37 seconds on an idle machine). The
ten runs without it were not repeated.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - build
     - sha256 (first 16)
     - as in
   * - 1.1 base, revision B
     - c8875f74c1b38669, 786508fb914d7120
     - r13, r26
   * - 1.2 base, revision B
     - 1beaa9a757ec7fb9, 61f6eb23c63a1b35
     - r15, r26
   * - 1.3 base, revision B
     - bb257435cab31b2f, 9d4d7395b977073d
     - r17, r26
   * - 1.4 base, revision B
     - 7358af3ff35cd95a, a3c7b50d069be577
     - r19, r26
   * - 1.5 base, revision B (with spares)
     - d05df6ecc64f1873, 04d186dbe6029941
     - r22, r26
   * - 1.5 base, revision B (before the spares)
     - b30f98fc01782c3d, 65dd95816e8693c8
     - r22, r26
   * - 1.6 base, revision B (with spares)
     - ab3c5bfd02352e38, 304121191157f33a
     - r25, r26
   * - 1.6 base, revision B (before the spares)
     - 69bf0c29c0fd67da, 714d21543b6b9a2b
     - r25, r26
   * - 1.7 base, revision B (with spares)
     - 001bc0a15152fd6f, 63ad3f0c4b232b44
     - r27
   * - 1.7 base, revision B (before the spares)
     - 3f231bef8b3be0b0, c1666ff6d81dbece
     - r27

``make readme-picture`` on this run's release 1.6 base gave the README's
picture byte for byte.

Times
-----

The build of the twenty layouts, with their GDS, views and pictures, took
about 24 minutes at four threads. The pool took 122 minutes in three waves:
five runs of 42 to 44 minutes, five of 38 to 42 and four of 37 to 39. The
119 own checks ran beside the pool, one after another, in 105 minutes
(6,275 s of checks) and ended 18 minutes before it.

The run took 146 minutes, against the two hours that the release asked.
Five runs of three threads and the own checks' four threads asked for 19
cores of the 15, and every run took 7 to 11 minutes longer than in r26's
pool of four (30 to 33 minutes). A pool of four would have needed four
waves of about 31 minutes, so about the same time. The runs' own time sets
a floor near 110 minutes with the layouts, which a pool that packs the
cores more closely (seven runs of two threads, say) could approach. That
was not tried.
