r26: release 1.6, make signoff in release mode from a fresh clone
==================================================================

Run r26 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
b529057 with an empty build folder and an empty HOME. It built release
1.1's two outlines from the checkout, applied 1.2's ECO, put 1.3's spares
into both, made 1.4's metal-only change on them, built the speed grade's
four layouts and release 1.6's four from the RTL with their patch sets,
signed off the twelve configurations from a pool of four runs at ``-j 3``
each, longest first, and ran every own check beside them. It exited 0 after
114 minutes 40 seconds::

    signoff: rop_spare: SIGNOFF PASS rop_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1810 s)
    signoff: rop_revb_metal: SIGNOFF PASS rop_revb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (1848 s)
    signoff: rop_revb_spare: SIGNOFF PASS rop_revb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1852 s)
    signoff: rop_metal: SIGNOFF PASS rop_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (1857 s)
    signoff: rop_eco: SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (1811 s)
    signoff: rop_revb: SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults (1822 s)
    signoff: rop_lp: SIGNOFF PASS rop_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1981 s)
    signoff: rop_revb_lp: SIGNOFF PASS rop_revb_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults (1985 s)
    signoff: rop: SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1779 s)
    signoff: rop_revb_eco: SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (1810 s)
    signoff: rop_revb_fast: SIGNOFF PASS rop_revb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults (1803 s)
    signoff: rop_fast: SIGNOFF PASS rop_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1860 s)
    signoff: the twelve runs took 5652 s

The record check passed in all twelve configurations. All 106 own checks
passed, the 13 of release 1.6's layouts and the two new planted faults of
the metal-only stage among them (``own-checks: PASS`` in
``build/signoff/own_checks.log``). The FAIL lines in that log are those of
the planted faults, each of which its target requires.

The final DEFs are byte-identical to the earlier runs:

.. list-table::
   :header-rows: 1

   * - build
     - sha256 (first 16)
     - as in
   * - 1.1 base, revision B
     - c8875f74c1b38669, 786508fb914d7120
     - r13, r23
   * - 1.2 base, revision B
     - 1beaa9a757ec7fb9, 61f6eb23c63a1b35
     - r15, r23
   * - 1.3 base, revision B
     - bb257435cab31b2f, 9d4d7395b977073d
     - r17, r23
   * - 1.4 base, revision B
     - 7358af3ff35cd95a, a3c7b50d069be577
     - r19, r23
   * - 1.5 base, revision B (with spares)
     - d05df6ecc64f1873, 04d186dbe6029941
     - r22, r23
   * - 1.5 base, revision B (before the spares)
     - b30f98fc01782c3d, 65dd95816e8693c8
     - r22, r23
   * - 1.6 base, revision B (with spares)
     - ab3c5bfd02352e38, 304121191157f33a
     - r25
   * - 1.6 base, revision B (before the spares)
     - 69bf0c29c0fd67da, 714d21543b6b9a2b
     - r25

Times
-----

The build of the sixteen layouts, with their GDS, views and pictures, took
about 21 minutes at four threads. The pool took 94 minutes, three waves of
four runs of 30 to 33 minutes each (the two release 1.6 runs 33), with the
runs taken longest first, so no run was left alone at the end as in r23.
The 106 own checks ran beside the pool, one after
another, in 67 minutes (3,994 s of checks) and ended 27 minutes before it.
The release asked for a run near two hours.
