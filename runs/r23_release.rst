r23: release 1.5, make signoff in release mode from a fresh clone
==================================================================

Run r23 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
74ab27e with an empty build folder and an empty HOME. It built release
1.1's two outlines from the checkout, applied 1.2's ECO, put 1.3's spares
into both, made 1.4's metal-only change on them, built the speed grade's
four layouts from the RTL with both patch sets, signed off the ten
configurations from a pool of four runs at ``-j 3`` each, and ran every own
check beside them. It exited 0 after 104 minutes 9 seconds::

    signoff: rop: SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1802 s)
    signoff: rop_revb_eco: SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (1811 s)
    signoff: rop_eco: SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (1818 s)
    signoff: rop_revb: SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults (1823 s)
    signoff: rop_spare: SIGNOFF PASS rop_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1901 s)
    signoff: rop_revb_spare: SIGNOFF PASS rop_revb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1923 s)
    signoff: rop_metal: SIGNOFF PASS rop_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (1988 s)
    signoff: rop_revb_metal: SIGNOFF PASS rop_revb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (2014 s)
    signoff: rop_revb_fast: SIGNOFF PASS rop_revb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults (1533 s)
    signoff: rop_fast: SIGNOFF PASS rop_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1575 s)
    signoff: the ten runs took 5278 s

The record check passed in all ten configurations. All 91 own checks
passed, the 13 of the fast layouts among them (``own-checks: PASS`` in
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
     - r13
   * - 1.2 base, revision B
     - 1beaa9a757ec7fb9, 61f6eb23c63a1b35
     - r15
   * - 1.3 base, revision B
     - bb257435cab31b2f, 9d4d7395b977073d
     - r17
   * - 1.4 base, revision B
     - 7358af3ff35cd95a, a3c7b50d069be577
     - r19
   * - 1.5 base, revision B (with spares)
     - d05df6ecc64f1873, 04d186dbe6029941
     - r22
   * - 1.5 base, revision B (before the spares)
     - b30f98fc01782c3d, 65dd95816e8693c8
     - r22

Times
-----

The build of the twelve layouts, with their GDS, views and pictures, took
16 minutes at four threads. The pool of sign-off runs took 88 minutes: two
waves of four at about 30 to 34 minutes and the two fast configurations at
about 26 minutes, while only six of the 15 cores were busy. The 91 own checks
ran beside the pool, one after another, in 55 minutes (3,279 s of checks)
and ended 33 minutes before it. The release asked for a run near two hours.

``make ci`` on a clean clone of bf76d92 passed its 15 steps in 21 minutes 15
seconds while the two record runs of r22 and this run's builds used most of
the cores (``ci-fast`` 157 s of it), and a clean clone of 9139856 on the idle
machine after this run passed them in 13 minutes 51 seconds.
