r08: both outlines signed off
=============================

``make signoff SIGNOFF_FLAGS=--record`` at commit 6e84bb0 (4 threads) built
the base and revision B to GDS and views, ran ``signoff run`` on
``signoff/rop.toml`` and then on ``signoff/rop_revb.toml``, and then the
project's own checks on both. It took 24 minutes, of which the two sign-off
runs took about 9 minutes each.

In revision B, setup repair now skips pin swaps and so rebuilds no gates
(r07 failed the frozen logic check), and the frozen table compares against
the base's stitched netlist. The base's placed and final DEFs, final netlist
and chain file were byte-identical to those built before the revision B
change (sha256 of ``place/rop_placed.def`` 67baf6fe..., ``final/rop.def``
d8ed5046..., ``final/rop.v`` 4b57c33c..., ``place/scan_chains.txt``
50265352...).

.. image:: r08_revb_placed.png

Result::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 94 s

.. list-table:: Sign-off figures (SS unless stated)
   :header-rows: 1

   * - figure
     - base
     - revision B
   * - die
     - 120.528 x 75.330 um, 9,079 um2
     - 120.528 x 71.280 um, 8,591 um2
   * - setup slack, func
     - +33.7 ps
     - +35.6 ps
   * - hold slack at FF, both modes
     - +8.5 ps
     - +8.1 ps
   * - setup slack, shift
     - +4,542 ps
     - +4,541 ps
   * - cells placed, cell area
     - 21,436, 3,370 um2
     - 21,565, 3,371 um2
   * - hold buffers (``hold*`` cells in the final netlist)
     - 2,700
     - 2,910
   * - utilization at the start, routed (of the free area)
     - 48.9%, 63.6%
     - 53.7%, 69.8%
   * - wire length
     - 168,542 um
     - 165,830 um
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - clock latency, skew, slew at TT
     - 203.1 ps, 15.8 ps, 34.7 ps
     - 196.3 ps, 17.2 ps, 35.6 ps
   * - static IR drop, VDD and VSS
     - 0.80% and 0.76%
     - 0.80% and 0.76%
   * - power at TT on the workload
     - 80.7 mW
     - 80.7 mW

Revision B has 9% less free area and about 200 more hold buffers. Its
congestion map after routing is below: the band above the macros is the
most used, and detailed routing finished with no marker at the first
attempt, so no fix was needed.

.. image:: r08_revb_congestion.png

Own checks, all passed:

- scan shift through all 16 chains of each routed netlist; revision B's with
  the base's chain file, so each of its 4,659 flops held its bit in the
  base's order;
- four-state reset of the RTL, the synthesized netlist and both routed
  netlists;
- chain comparison: ``chains: PASS, 16 chains and 4659 flops as in the
  base``;
- pin comparison on the final DEFs and LEF abstracts: west 354, east 107 and
  north 72 pins unchanged, no south pins, supply pins (21 VDD, 22 VSS) at the
  same x;
- utilization by region at the start, revision B against 54%: 57.4, 53.7,
  52.9, 50.8 and 51.5%; the base against 49%: 53.2, 48.7, 48.4, 46.2 and
  45.3%;
- SLVT share 1.0% (base) and 0.8% (revision B);
- clock comparison, revision B against the base, mean register arrival and
  port register range::

      corner  arrival                     base   rev B  change
      SS      mean                       198.3   192.6    -5.7  PASS
      SS      earliest port register     196.1   188.7    -7.4  PASS
      SS      latest port register       203.3   194.3    -9.0  PASS
      FF      mean                       111.2   107.9    -3.3  PASS
      FF      earliest port register     110.9   105.5    -5.4  PASS
      FF      latest port register       114.6   110.3    -4.3  PASS

Three own checks failed in this run and were fixed afterwards, none of them
in the layout:

- ``clock-compare-fault`` passed its planted fault. The fault delayed
  revision B's SS mean by 12 ps from its own value, which left it 5.8 ps
  from the base's. The fault now puts the mean 12 ps after the base's, and
  the comparison fails on it.
- ``pin-compare`` and ``pin-compare-fault`` failed to read the pin order
  files: the pin order file gained its order and position columns during
  the run, and the views had been written in the old format. With the views
  written again, both passed on all three formats (DEF, LEF, pin order).

Not checked here: the timing views against each other port by port (a later
probe is in the integration notes); each
outline ships its own.
