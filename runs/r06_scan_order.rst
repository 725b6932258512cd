r06: scan chains grouped by clock gate
======================================

Hold repair in r05 added about 3,650 buffers, 16% of the routed cells. Before
repair, most hold misses were shift paths whose two flops hang on different
gated branches of the tree: the capture flop's clock came up to 57 ps after
the launch flop's at FF, against 33 ps from clock to QN.

Fix: within each half of a chain's strip, the flops of one clock gate now
follow each other, groups in order of their mean height and flops by height.
Chains still run down the west half and up the east half of their strip, and
their lengths still differ by one at most. Commit 032e805 (the run used its
files), 8 threads.

.. image:: r06_routed.png

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - hold endpoints missing before repair (SI pins, others)
     - about 1,600, most SI
     - 36 SI, 650 others
   * - hold buffers (tree stage, global route)
     - 3,210 and 447
     - 2,371 and 329
   * - cells placed, cell area
     - 22,368, 3,435 um2
     - 21,436, 3,370 um2
   * - setup slack at SS
     - +29.8 ps
     - +33.7 ps
   * - hold slack at FF
     - +6.9 ps
     - +8.5 ps
   * - wire length
     - 166,150 um
     - 168,540 um
   * - power at TT on the workload
     - 80.8 mW
     - 80.7 mW

The other 650 misses are mostly the 352 ``w_quad_data`` inputs: their
registers sit behind the input clock gate about 20 ps after the mean
arrival, and the locked minimum input delay is 0. Margin was not the cause: a
trial with a hold margin of 4 ps in place of 8 added 2,318 buffers at the tree
stage against 2,313.

``signoff run signoff/rop.toml --record``: SIGNOFF PASS, 28 passed, no check
failed, ``runs/signoff.csv`` renewed. A ``make signoff`` from a clean clone of
the r05 commit took 13.5 minutes and passed as well, the record check
included.

Own checks on this layout: scan shift (16 chains of 291 and 292), four-state
reset, utilization (regions 53.2, 48.7, 48.4, 46.2 and 45.3% at the start;
63.6% of the free area in the layout), SLVT 1.0% (LVT 32.4%, RVT 66.7%), all
passed.

Clock report on the routed DEF, in ps::

    corner  registers     min    mean     max   skew   slew   macros     min    mean     max   slew
    SS          4,659   192.0   198.3   207.1   15.1   50.9       16   197.2   203.2   205.7   36.9
    TT          4,659   138.0   142.8   149.0   11.0   34.6       16   142.6   146.8   149.8   25.4
    FF          4,659   107.3   111.2   115.7    8.4   26.4       16   111.4   114.6   117.6   19.4

The 582 port registers lie between -2.2 and +5.0 ps of the mean at SS.

After the bench's draws were put in a fixed order (commit 36b55e2), the whole
sign-off ran again on the same layout: SIGNOFF PASS, 29 checks passed, the
record check among them (every figure within 2% of ``runs/signoff.csv``).
