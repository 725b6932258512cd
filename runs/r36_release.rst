r36: release 1.10, make signoff in release mode from a fresh clone
===================================================================

Run r36 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
bef716a (the routability-driven compact layout of run r35 and its record)
with an empty build folder and an empty HOME, in a folder that had the
locked files beside it. It exited 0 after 21 minutes 13 seconds::

    signoff: layout ready-spare-layout built (64 s)
    signoff: layout fast-ready-spare-layout built (63 s)
    signoff: layout revb-ready-spare-layout built (84 s)
    signoff: layout compact-ready-spare-layout built (67 s)
    signoff: own checks function: 2 of 2 passed
    signoff: layout revb-fast-ready-spare-layout built (85 s)
    signoff: layout rr-layout-all built (189 s)
    signoff: layout fast-lp-layout-all built (133 s)
    signoff: own checks ready: 26 of 26 passed
    signoff: rop_ready: SIGNOFF PASS rop_ready: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (883 s)
    signoff: own checks pins: 3 of 3 passed
    signoff: rop_fast_ready: SIGNOFF PASS rop_fast_ready: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (861 s)
    signoff: own checks fast-ready: 14 of 14 passed
    signoff: rop_revb_ready: SIGNOFF PASS rop_revb_ready: 30 passed; not applicable: antenna, rebuilt, levels, faults (955 s)
    signoff: rop_compact_ready: SIGNOFF PASS rop_compact_ready: 30 passed; not applicable: antenna, rebuilt, levels, faults (912 s)
    signoff: rop_revb_fast_ready: SIGNOFF PASS rop_revb_fast_ready: 30 passed; not applicable: antenna, rebuilt, levels, faults (899 s)
    signoff: layouts, 5 runs and 45 own checks took 1272 s

The lock and record checks passed in all five runs (the record check against
run r33's rows of ``runs/signoff.csv`` and, for the compact layout, run
r35's). In the clone after the run ``signoff lock`` gave::

    pass files: 0 of 59 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

All 45 own checks passed, among them the function runs of both grades at
eight and four lanes, the proof of each final netlist against its RTL, and
0 pin differences in DEF, LEF and pin order file against release 1.9's and
1.7's layouts, which the chain built as references only. The compact
layout's route log gives 34 gcell edges over the adjusted capacity at the
first global route and 24 after repair, as in r35.

Final DEFs
----------

sha256, first 16 hex digits. The compact layout's is run r35's, and the
other four are run r33's and r34's:

=========================  ================  ==========================  ================
release 1.10 layout        with spares       reference                   with spares
=========================  ================  ==========================  ================
943 ps base                dd3e3fc5e164a218  1.9 base                    01f6b88d1e35438d
943 ps revision B          c63456b9a9db23f3  1.9 revision B              c5a58e6f582157dd
943 ps compact             d507b2e1f741645f  1.9 compact                 66224facfaeea5f9
833 ps base                9cfa38b2bad709c5  1.7 base                    001bc0a15152fd6f
833 ps revision B          b63f868707a08609  1.7 revision B              63ad3f0c4b232b44
=========================  ================  ==========================  ================

The references are byte-identical to runs r31 and r27. The GDS files were
not compared. Tag ``v1.10`` (81f37e0) holds the compact layout of run r33;
bef716a holds the one that this run released.
