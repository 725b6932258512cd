r27: release 1.7, the macro clock gates in the speed grade
==========================================================

Run r27 synthesized release 1.6's RTL (1.4's with a clock gate at each
macro clock pin) with the speed grade's constraints at 833 ps and laid it
out in both outlines, each without and with release 1.3's spare list
(``make fast-lp-layout-all``, four threads). The flow settings are the
``fast_lp`` grade of the floorplan notes, section Macro clock gates at
833 ps. Synthesis gave 17,101 cells (1.5: 17,165) with the 16 macro gates.
The outline, seams and pins come from the standard grade's synthesized
netlist, as in 1.5. The bench patch of this release (``eco/1.7/``) ran in
the same run and is recorded in the verification notes, section Release
1.7 bench. The layouts, records and sign-off use the files of commit
0b412b2.

.. image:: r27_fast_lp_routed.png

The routed base with spares, without the M8 and M9 grid.

Attempts
--------

==================================================  ======================================  ==============================
attempt                                             result                                  decided
==================================================  ======================================  ==============================
1. base, tap reach 80 um as in 1.5 and 1.6          ``u_color_b1_h1`` 7.1 ps before the     the reach goes to 90 um
                                                    mean flop arrival at SS
2. both outlines, reach 90 um, revision B with      revision B's latest port register       revision B's root buffer
   1.6's clusters of 24 sinks                       +10.3 ps from the base's                moves toward the port
3. as 2, revision B's root buffer within 21 um of   revision B's earliest port register     revision B takes the builder's
   the clock port                                   -10.3 ps from the base's                own clusters
4. as 3, revision B with the builder's own          every own check and both sign-offs      signed off (this record)
   clusters                                         pass
==================================================  ======================================  ==============================

- **Reach.** In attempt 1 the first pass put all eight taps on the root
  net ``clknet_0_clk`` (50 to 53 ps, aimed at 81.1 ps). In the second pass
  ``u_color_b1_h1`` measured 136 ps from its tap to its later pin, which put
  its aim before the root net. The root buffer stood 80.0 um from the
  macro's east gate, just out of the 80 um reach, and the fallback took the
  level-2 net ``clknet_2_1__f_clk`` at 88.5 ps. That macro came only 7.1 ps
  before the flops, the others 33.3 to 48.4 ps. At 90 um the base's eight
  taps all stay on the root net, 25.7 to 48.3 ps early, and no flop moves by
  more than 3.5 ps. The base's final DEF was the same in attempts 2 to 4.
- **Revision B's root buffer.** The clock comparison failed in attempt 2::

      SS      mean                       189.3   198.0    +8.7  PASS
      SS      latest port register       192.3   202.6   +10.3  FAIL
      clocks: FAIL, 1 arrivals moved by more than 10 ps

  The tree builder had put revision B's root buffer 38.0 um from the clock
  port, against 20.6 um in the base. The port's weak driver reached it at
  24.3 ps against 16.1 ps, and the whole tree came about that much later
  (``clknet_0_clk`` at 61.3 ps against 52.6 ps, in a timing of the tree
  stage's databases). Trials of the tree stage alone on attempt 2's
  placement gave a mean flop arrival at SS of 225.2 ps with clusters of 24,
  228.8 ps with the builder's own, 235.6 to 246.7 ps with 16, 20, 32 and 48,
  and 228.4 ps with 24 and a skew bound of 12 ps, against the base's
  214.3 ps. A wider ``-distance_between_buffers`` changed nothing.
  A new setting, ``clock_root_port_reach``, moves the root buffer straight
  toward the port until it stands within the reach, before the taps are
  chosen. At 21 um (the base's distance) revision B's tree stage gave
  214.9 ps. The base keeps the setting at 0.
- **Revision B's clusters.** With the root moved, attempt 3's tree kept
  1.6's clusters of 24 sinks and 20 to 24 ps of skew against the base's
  14 ps, and its east port registers stood 13 to 15 ps ahead of its mean::

      SS      mean                       189.3   188.4    -0.9  PASS
      SS      earliest port register     183.8   173.5   -10.3  FAIL

  Design review DR83 gives the case. The builder's own clusters, as in
  1.5's revision B, gave 11.4 ps of skew in the tree stage and pass::

      SS      mean                       189.3   193.0    +3.7  PASS
      SS      earliest port register     183.8   190.4    +6.6  PASS
      SS      latest port register       192.3   200.7    +8.4  PASS
      clocks: PASS, every arrival within 10 ps of the base

Results
-------

Both configurations were signed off with ``--record``::

    SIGNOFF PASS rop_fast_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_fast_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make fast-lp-own-checks`` passed on both layouts: the floorplan checks,
scan shift through all 16 chains (4,664 flops, 904 shift edges), the
four-state reset check, the clock report, utilization by region, SLVT
share, hold buffer count, the spare check (42 clusters, 798 cells, 2.54%
and 2.56% of the standard-cell area, every register and clock gate within
13.50 um of a cluster), revision B's chain, clock and pin comparisons, and
both outlines' pins against release 1.5 of the same outline (0 differences
in DEF, LEF and pin order file).

Release 1.5's figures are from sign-off runs of its layouts made again
from the same commit for this record (90.895 and 90.975 mW, as r22), and
the power groups from ``scripts/power_breakdown.py`` on all four
sign-offs. The clock figures are those of the project's clock report on
the extracted layouts.

=====================================  ===========  ===========  ===========  ===========
figure                                 1.5 base     1.7 base     1.5 rev B    1.7 rev B
=====================================  ===========  ===========  ===========  ===========
power at TT, workload (goal)           90.90        **65.94**    90.97        **65.93**
                                                    (68.1)                    (68.2)
macro clock pins                       51.67        26.74        51.67        26.74
macro data, address and enable pins    0.18         0.19         0.19         0.18
fixed macro charge of the limits       27.20        27.20        27.20        27.20
macro clock taps                       0.36         0.08         0.35         0.08
other clock buffers                    2.84         2.93         2.91         2.92
clock gates                            0.18         0.32         0.17         0.33
registers                              5.52         5.50         5.53         5.53
logic, repair and hold buffers         1.91         1.92         1.90         1.90
leakage                                1.0512       1.0507       1.0513       1.0513
standard cells, leakage included       10.81        10.78        10.89        10.77
workload energy (4,401.6 ns)           400.1 nJ     290.2 nJ     400.4 nJ     290.2 nJ
setup slack at SS                      +39.0 ps     +27.6 ps     +35.1 ps     +34.9 ps
hold slack at FF, both modes           +8.0 ps      +8.7 ps      +9.5 ps      +8.1 ps
synthesized cells                      17,165       17,101       --           --
placed cells, standard-cell area       20,727,      20,933,      20,809,      20,681,
                                       3,308.0 um2  3,320.6 um2  3,313.1 um2  3,303.5 um2
clock gates                            90           106          90           106
hold buffers (limit)                   1,080        1,264        1,281        1,243
                                       (1,350)      (1,350)      (1,455)      (1,455)
routed utilization, whole core         62.4%        62.6%        68.6%        68.4%
wire length                            169,710 um   171,882 um   166,536 um   166,201 um
mean register arrival, skew at SS      190.3,       189.3,       186.3,       193.0,
                                       13.1 ps      13.9 ps      12.0 ps      12.3 ps
macro clock pins at SS (min to max)    125.4 to     148.9 to     128.2 to     146.5 to
                                       141.8 ps     166.9 ps     162.3 ps     166.7 ps
static IR drop on VDD                  0.90%        0.67%        0.90%        0.67%
SLVT share                             1.2%         1.0%         1.1%         1.2%
=====================================  ===========  ===========  ===========  ===========

Power is in mW. It falls by 24.95 mW (27.5%) in the base and 25.05 mW
(27.5%) in revision B, of which 24.93 mW are the macro clock pins, as the
plan expected from r24's access counts (65.87 and 66.14 mW). The standard
cells draw 0.04 mW less in the base and 0.11 mW less in revision B: the
16 gates add 0.15 mW and the taps lose their BUFx12f (0.28 mW). Power and
IR drop rest on the macros' typical-only view and are estimates.

Setup at SS falls from +39.0 to +27.6 ps in the base, still with margin.
In the flow's timing the worst gate enables have +217.6 ps in the base and
+192.7 ps in revision B at SS (design review DR86, on attempt 3's revision
B). The macro clock pins come 22.4 to 40.4 ps before the mean register
arrival at SS in the base and 26.3 to 46.5 ps in revision B, against 48.5
to 64.9 ps in 1.5's base, since each gate adds about 60 ps behind its tap.
The ``lp_macro_clock_offset`` row of ``tb/pending`` takes these figures.
Hold at the macro inputs is repaired, and sign-off hold at FF is +8.7 and
+8.1 ps.

What was not run
----------------

Attempts 1 to 3 were not signed off, and their DEFs were replaced. The
tree stage trials ran on copies of the build folders and are not kept.
Releases 1.1 to 1.6 were not rebuilt for this record, and their DEFs are
compared with r26's in the release run r28.
