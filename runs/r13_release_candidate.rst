r13: release 1.1 layouts signed off
===================================

``make signoff SIGNOFF_FLAGS=--record`` at commit a739314 built both
outlines from 1.0's placement to GDS and views, ran ``signoff run`` on
``signoff/rop.toml`` and then on ``signoff/rop_revb.toml``, and then every
own check on both. It took 27 minutes with 4 threads on 15 cores, with CI
running beside it for 8 of them.

The layout is trial t14 of r10:

- hold repair with the kit's hold buffers (RVT), keeping 8 ps after the
  tree and 12 ps on global routes, with no padding beyond that;
- the tree built for the flops and clock gates as in 1.0;
- each macro's clock pins on a BUFx12f, fed through a BUFx4 from the latest
  net that drives buffers alone and brings them at least 50 ps early.

The flops moved by up to 2.8 ps (base) and 4.2 ps (revision B) when the
macros joined. The macro clock pins came 28 to 67 ps before the mean flop
arrival at SS in the base and 34 to 77 ps in revision B (11 to 36 ps at
FF). No input needed the port buffer that the route stage adds after hold
repair.

Result::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS hold buffers: 1200 of at most 1350
    PASS hold buffers: 980 of at most 1455
    chains: PASS, 16 chains and 4659 flops as in the base
    clocks: PASS, every arrival within 10 ps of the base

Every other own check passed as well:

- scan shift through all 16 chains of both routed netlists, revision B's in
  the base's order;
- the four-state reset check;
- utilization by region;
- the SLVT share (1.0% and 0.9%);
- the clock reports;
- the pin comparison, with 0 differences on DEF, LEF and pin order file;
- each planted fault failed where it should.

``runs/signoff.csv`` holds this run's figures.

Before and after
----------------

Release 1.0 is run r08 (power from ``signoff run --only power`` on 1.0's
final layouts, rebuilt from 2253a25 in r10). Hold buffers by group come
from ``make hold-diagnosis`` on each final layout. Power is at TT on the
workload; the macros' share rests on their typical-only view plus the
specified 3 mW each, so it is an estimate, as are slacks at macro pins.

.. list-table:: Base outline
   :header-rows: 1

   * - figure
     - 1.0 (r08)
     - 1.1 (r13)
   * - hold buffers: west, shift, macro, reg2reg, other inputs, scan_en
     - 1,080, 252, 1,181, 180, 5, 2
     - 682, 322, 89, 104, 2, 1
   * - hold buffers, total
     - 2,700: 1,532 BUFx4, 1,166 BUFx2 and 2 LVT buffers (241.5 um2)
     - 1,200: 793 HB1xp67, 18 HB2xp67, 61 HB3xp67, 307 HB4xp67, 21 BUFx2 (85.8 um2)
   * - cells placed
     - 21,436
     - 19,917
   * - standard cell area
     - 3,370.0 um2
     - 3,214.8 um2
   * - power, standard cells
     - 9.90 mW (clock 3.00)
     - 9.58 mW (clock 3.00)
   * - power, total (macros)
     - 80.73 mW (70.84)
     - 80.41 mW (70.84)
   * - setup slack at SS, func
     - +33.7 ps
     - +38.4 ps
   * - hold slack at FF, both modes
     - +8.5 ps
     - +8.0 ps (a shift link)
   * - routed utilization of the free area
     - 63.6%
     - 60.6%
   * - wire length
     - 168,542 um
     - 165,827 um
   * - mean flop arrival at SS, skew
     - 198.3 ps, 15.8 ps
     - 199.3 ps, 12.1 ps

.. list-table:: Revision B
   :header-rows: 1

   * - figure
     - 1.0 (r08)
     - 1.1 (r13)
   * - hold buffers: west, shift, macro, reg2reg, other inputs, scan_en
     - 1,051, 283, 1,463, 109, 2, 2
     - 516, 295, 29, 138, 2, 0
   * - hold buffers, total
     - 2,910
     - 980: 604 HB1xp67, 5 HB2xp67, 44 HB3xp67, 323 HB4xp67, 4 BUFx2/BUFx4 (72.7 um2)
   * - cells placed
     - 21,565
     - 19,610
   * - standard cell area
     - 3,371.5 um2
     - 3,182.1 um2
   * - power, standard cells
     - 9.92 mW (clock 2.98)
     - 9.17 mW (clock 2.57)
   * - power, total (macros)
     - 80.74 mW (70.82)
     - 79.99 mW (70.83)
   * - setup slack at SS, func
     - +35.6 ps
     - +41.9 ps
   * - hold slack at FF, both modes
     - +8.1 ps
     - +5.7 ps (a macro write-data pin, estimate)
   * - routed utilization of the free area
     - 69.8%
     - 65.9%
   * - wire length
     - 165,830 um
     - 161,805 um
   * - mean flop arrival at SS, skew
     - 192.6 ps, 17.2 ps
     - 195.0 ps, 17.3 ps

Both outlines meet every target of release 1.0, with the following results:

- hold buffers at 44% and 34% of 1.0's;
- standard cell area 4.6% and 5.6% lower;
- standard cell power 3.3% and 7.5% lower.

Clock slew at TT was 34.5 and 39.9 ps (limit 60), static IR drop 0.80% on
VDD and 0.76% on VSS in both, and there were 0 router and DRC markers.

The west inputs still need one hold buffer each. They go straight into
registers clocked at the mean, against a minimum input delay of 0 from it.
The shift links between gated branches need about 300 more. Both needs are
set by the constraints and the chains, which this release keeps.

.. image:: r13_base_routed.png
