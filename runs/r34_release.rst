r34: release 1.10, make signoff in release mode from a fresh clone
===================================================================

Run r34 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
81f37e0 with an empty build folder and an empty HOME, in a folder that had
the locked files beside it. The first attempt, on a clone of 16a83ca,
stopped after 343 s: the function runs and the first layout of the chain
both began to patch release 1.2's copy on the empty build folder. 81f37e0
makes the shared patched copies first, and the second attempt exited 0
after 23 minutes 7 seconds::

    signoff: layout ready-spare-layout built (74 s)
    signoff: layout fast-ready-spare-layout built (72 s)
    signoff: layout revb-ready-spare-layout built (101 s)
    signoff: layout compact-ready-spare-layout built (83 s)
    signoff: own checks function: 2 of 2 passed
    signoff: layout revb-fast-ready-spare-layout built (94 s)
    signoff: layout rr-layout-all built (204 s)
    signoff: layout fast-lp-layout-all built (149 s)
    signoff: own checks ready: 26 of 26 passed
    signoff: rop_fast_ready: SIGNOFF PASS rop_fast_ready: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (933 s)
    signoff: rop_ready: SIGNOFF PASS rop_ready: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1009 s)
    signoff: own checks pins: 3 of 3 passed
    signoff: own checks fast-ready: 14 of 14 passed
    signoff: rop_revb_ready: SIGNOFF PASS rop_revb_ready: 30 passed; not applicable: antenna, rebuilt, levels, faults (965 s)
    signoff: rop_compact_ready: SIGNOFF PASS rop_compact_ready: 30 passed; not applicable: antenna, rebuilt, levels, faults (981 s)
    signoff: rop_revb_fast_ready: SIGNOFF PASS rop_revb_fast_ready: 30 passed; not applicable: antenna, rebuilt, levels, faults (952 s)
    signoff: layouts, 5 runs and 45 own checks took 1385 s

Each report has ``release`` set, and the lock and record checks passed in
all five runs (the record check against run r33's rows of
``runs/signoff.csv``). In the clone after the run ``signoff lock`` gave::

    pass files: 0 of 59 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

All 45 own checks passed (``own-checks: PASS`` in
``build/signoff/own_checks.log``), among them the function runs of both
grades at eight and four lanes, the proof of each final netlist against its
RTL, and 0 pin differences in DEF, LEF and pin order file against release
1.9's and 1.7's layouts, which the chain built as references only.

Final DEFs
----------

Every final DEF is byte-identical to run r33's (sha256, first 16 hex
digits):

=========================  ================  ==========================  ================
release 1.10 layout        with spares       reference                   with spares
=========================  ================  ==========================  ================
943 ps base                dd3e3fc5e164a218  1.9 base                    01f6b88d1e35438d
943 ps revision B          c63456b9a9db23f3  1.9 revision B              c5a58e6f582157dd
943 ps compact             4d0470050b1f871f  1.9 compact                 66224facfaeea5f9
833 ps base                9cfa38b2bad709c5  1.7 base                    001bc0a15152fd6f
833 ps revision B          b63f868707a08609  1.7 revision B              63ad3f0c4b232b44
=========================  ================  ==========================  ================

The references are byte-identical to runs r31 and r27 as well. The GDS files
were not compared.

Tag ``v1.10`` is on 81f37e0.
