r16: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
faf5650, with an empty build folder and an empty HOME, 4 threads, on 15
cores with CI running beside it for 14 of its minutes. It built release
1.1's outlines from the RTL to GDS and the hand-off views, synthesized
release 1.2's patched RTL, applied the ECO to both outlines and built their
GDS, views and pictures, ran ``signoff run --release`` on the four
configurations one at a time, and then every own check on all four
layouts. It took 60 minutes 36 seconds and ended with exit code 0.

Result::

    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS hold buffers: 1204 of at most 1350
    PASS hold buffers: 983 of at most 1455
    chains: PASS, 16 chains and 4663 flops as in the base
    clocks: PASS, every arrival within 10 ps of the base
    eco-stage-fault: the faulty reset gate was reported

Nothing was open, and every own check passed on 1.1's and on the ECO'd
layouts: scan shift through all 16 chains, the four-state reset check,
utilization by region, SLVT share, the clock reports and hold buffer count,
revision B's chain, clock and pin comparisons (with their planted faults on
1.1's layouts), the pins of each outline against 1.1 (0 differences in DEF,
LEF and pin order file), and the ECO stage's planted fault.

The record check of each configuration held every main figure within 2% of
``runs/signoff.csv``. The final DEFs are byte-identical to those of runs r13
(1.1: sha256 c8875f74... base, 786508fb... revision B) and r15 (1.2:
1beaa9a7... base, 61f6eb23... revision B). The ECO stage of faf5650 differs
from the one that built r15's layouts only in its checks, which gave the
same DEFs.

Release 1.2 is tagged ``v1.2`` on faf5650. The figures are r15's (see that
record and the README).
