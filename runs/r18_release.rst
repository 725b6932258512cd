r18: release 1.3
================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
0cf67ec, with an empty build folder and an empty HOME, 4 threads for the
flow, on 15 cores with CI running beside it for its first 12 minutes. It
built release 1.1's outlines from the RTL to GDS and the hand-off views,
synthesized release 1.2's patched RTL, applied the ECO to both outlines, put
release 1.3's spares into those, and built their GDS, views, spare lists and
pictures (8 minutes 16 seconds in all). It then ran ``signoff run
--release`` on the six configurations, two at a time at ``-j 7`` each (14
minutes to 14 minutes 39 seconds a pair), and every own check on all six
layouts (20 minutes). It took 71 minutes 21 seconds and ended with exit code
0.

Result::

    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS spare check: 42 clusters, 798 cells, 84.5 um2, worst register 13.18 um from its nearest cluster
    PASS spare check: 42 clusters, 798 cells, 84.5 um2, worst register 12.82 um from its nearest cluster
    eco-hold-bound-fault: reported: eco: u_coverage.s1_covered\[0\]$_DFF_P_/D hold slack -378.1 ps is under the margin of 12 ps after 3 hold buffers
    spare-moved-fault: reported: Error: spare_cells.tcl, 253 spare: 1 cells of the start changed: {_3083_ moved or resized}

Nothing was open in the sign-off command's terms; ``tb/pending`` holds the
project's own row for the missed target of nets routed again. Every own
check passed on 1.1's, the ECO'd and the spare layouts: scan shift through
all 16 chains (the spare layouts with 42 spare flops left out), the
four-state reset check, utilization by region, SLVT share, clock reports and
hold buffer counts, revision B's chain, clock and pin comparisons with their
planted faults, the pins of each outline against the release before (21
comparisons, 0 differences), the spare check of both outlines and its six
planted faults, and the planted faults of the ECO stage (five) and the
spare stage (four).

The record check of each configuration held every main figure within 2% of
``runs/signoff.csv``. The final DEFs are byte-identical to those of runs
r13 (1.1: sha256 c8875f74... base, 786508fb... revision B), r15 (1.2:
1beaa9a7..., 61f6eb23...) and r17 (1.3: bb257435..., 9d4d7395...). CI on a
clean clone of 0cf67ec passed 13 of 13 steps in 11 minutes 43 seconds.

A first release run, from a clean clone of 96ba36b, stopped after 54
minutes: the first four configurations gave SIGNOFF PASS, and then the
recipe failed with ``$4: unbound variable``. The list of configuration pairs
was expanded where ``mk/signoff.mk`` is read, before ``mk/spare.mk`` names
the spare sign-off folders, so the third pair had no folders. Commit
0cf67ec expands it when the recipe runs, and the run above followed.

Release 1.3 is tagged ``v1.3`` on 0cf67ec. The figures are r17's (see that
record and the README).
