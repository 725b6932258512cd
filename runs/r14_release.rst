r14: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
1f49798, with an empty build folder and an empty HOME, 4 threads, on 15
cores with CI running beside it for 8 of its minutes. It built both
outlines from the RTL to GDS and the hand-off views, ran ``signoff run
--release`` on ``signoff/rop.toml`` and ``signoff/rop_revb.toml``, and then
every own check on both. It took 27 minutes 47 seconds.

Result::

    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    PASS hold buffers: 1200 of at most 1350
    PASS hold buffers: 980 of at most 1455
    chains: PASS, 16 chains and 4659 flops as in the base
    clocks: PASS, every arrival within 10 ps of the base

Nothing was open, and every own check passed:

- scan shift through all 16 chains of both routed netlists;
- four-state reset;
- utilization by region and SLVT share;
- the clock reports and the hold buffer count;
- the chain, clock and pin comparisons with their planted faults.

The record check held every main figure within 2% of ``runs/signoff.csv``,
which run r13 wrote. The final DEFs of both outlines are byte-identical to
r13's (sha256 c8875f74... base, 786508fb... revision B). The only file that
differs from r13's commit, ``flow/settings.tcl``, changed in comments alone.

Release 1.1 is tagged ``v1.1`` on 1f49798. The figures are r13's (see that
record and the README).
