r30: release 1.8, make signoff in release mode from a fresh clone
==================================================================

Run r30 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
48dddb4 with an empty build folder and an empty HOME, in a folder that had
the locked files beside it. It built release 1.1's two outlines from the
checkout, applied 1.2's ECO, put 1.3's spares into both, made 1.4's
metal-only change on them, built the speed grade's four layouts, those of
releases 1.6 and 1.7 from the RTL with their patch sets and release 1.8's
compact layout from 1.6's base, one after another. Each of the fifteen
sign-off runs (``-j 3``) and each of the eight groups of own checks started
once its layout stood, six jobs at a time. It exited 0 after 138 minutes
47 seconds::

    signoff: rop: SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2116 s)
    signoff: rop_revb: SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults (2057 s)
    signoff: rop_revb_eco: SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (2089 s)
    signoff: rop_eco: SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (2162 s)
    signoff: rop_revb_spare: SIGNOFF PASS rop_revb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (2260 s)
    signoff: rop_spare: SIGNOFF PASS rop_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (2252 s)
    signoff: rop_metal: SIGNOFF PASS rop_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (2225 s)
    signoff: rop_revb_metal: SIGNOFF PASS rop_revb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults (2309 s)
    signoff: rop_fast: SIGNOFF PASS rop_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2557 s)
    signoff: rop_revb_fast: SIGNOFF PASS rop_revb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults (2454 s)
    signoff: rop_lp: SIGNOFF PASS rop_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2464 s)
    signoff: rop_revb_lp: SIGNOFF PASS rop_revb_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults (2417 s)
    signoff: rop_fast_lp: SIGNOFF PASS rop_fast_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2495 s)
    signoff: rop_revb_fast_lp: SIGNOFF PASS rop_revb_fast_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults (2406 s)
    signoff: rop_compact: SIGNOFF PASS rop_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults (1990 s)
    signoff: layouts, fifteen runs and 127 own checks took 8326 s

The lock check passed in all fifteen runs, and so did the record check,
which compares each run's figures with ``runs/signoff.csv``. In the clone
after the run ``signoff lock`` gave::

    pass files: 0 of 59 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

All 127 own checks passed, the 8 of the compact layout among them
(``own-checks: PASS`` in ``build/signoff/own_checks.log``, gathered from
the eight groups' logs). The planted faults that some checks run are
required to fail by their targets.

Final DEFs
----------

Every final DEF of releases 1.1 to 1.7 (twenty builds) is byte-identical
to r28's, and the compact layout's are those of r29's attempt 3, which r29
signed off:

.. list-table::
   :header-rows: 1

   * - build
     - sha256 (first 16)
     - as in
   * - 1.1 to 1.7, twenty builds
     - as listed in r28's record
     - r28
   * - 1.8 compact (with spares)
     - fb73b9ca122cc9d6
     - r29, attempt 3
   * - 1.8 compact (before the spares)
     - e5df2004a6b01892
     - r29, attempt 3

Times
-----

=====================  ==========================================================
step                   end, minutes after the start
=====================  ==========================================================
layouts 1.1 to 1.4     2, 4, 6, 10 (ECO and spares), 29 (metal-only)
layouts 1.5 to 1.8     45 (speed grade), 52 (1.6), 84 (1.7), 88 (compact)
own check groups       14, 22, 27, 61, 75, 77, 105, 107
sign-off runs          37 to 42 (1.1, 1.2), 64 to 79 (1.3, 1.4), 95 to 102
                       (1.5), 118 to 128 (1.6, 1.7), 138 (compact)
=====================  ==========================================================

The runs took 33 to 43 minutes each (1,990 to 2,557 s), against 37 to 44
in r28's pool. The run took 138 minutes for fifteen configurations,
against 146 minutes for fourteen in r28, and not the two hours asked. The
cause is the layout chain, which ran as one job of the pool. Alone, the
twenty layouts of 1.1 to 1.7 took 22 minutes in r29's rebuild and the
compact layout about 4 more; here each step waited for a free job slot and
then shared the cores, so the chain ended after 88 minutes, and 1.6's to
1.8's layouts stood only after 52 to 88 minutes. The compact run started
at 105 minutes, 17 minutes after its layout stood, while the six slots held
other runs and check groups, and ended the run. Two changes would shorten it and were not tried: run the chain outside the pool's job slots,
and build 1.6's base and the compact layout right after 1.1's base, since
they need nothing else and their runs are among the longest.
