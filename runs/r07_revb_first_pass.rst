r07: revision B, first pass to sign-off
=======================================

Revision B was laid out for the first time by the stage scripts of commit
e54fb1b, without the limit on setup repair that this run led to, from the
base's stitched netlist (``make revb-layout-all``, 4 threads). The base was
rebuilt before and after the change and gave the same placed and final DEFs
byte for byte.

The layout closed at the first attempt: 0 router and DRC markers, setup
+35.9 ps at SS and hold +7.7 ps at FF in sign-off, 21,503 cells. The chains
traced at placement matched the base's flop for flop, and the scan shift and
four-state reset simulations of the routed netlist passed.

``signoff run signoff/rop_revb.toml``: SIGNOFF FAIL, 28 passed, with
``frozen`` and ``record`` failed::

    FAIL  frozen       1 of 2 items passed, 101 s
            fail logic: 94 changes: g_lane[1].u_lane.u_word[31] (its logic differs
            from g_lane[1].u_lane._0815_.Y on), g_lane[2].u_lane.u_word[27] (its logic
            differs from remap1612.Y, remap1613.Y on), ... and 89 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rop_revb

Diagnosis. Setup repair after the tree and at global route rebuilds cones of
logic (the ``remap*`` cells, 55 of them in the routed netlist) and swaps
pins. Equivalence still held, but the frozen logic check allows only sizes,
buffers, inverter pairs, cloned gates and swaps of like pins. The frozen
start was then the base's final netlist, whose own repair had rebuilt other
cones (62 ``remap*`` cells). Against the stitched netlist that revision B
starts from, the same layout showed 104 changes.

Fix (run r08): in revision B, setup repair runs with ``-skip_pin_swap``,
which also stops it rebuilding gates, and the frozen table compares against
the base's stitched netlist. The equivalence proof keeps the base's final
netlist as its reference. The record row is written by the first run with
``--record``.
