r29: release 1.8, the compact outline
=====================================

Run r29 laid release 1.6's base scan-stitched netlist out in the top's
compact slot at 943 ps, with release 1.3's spare list (``make
compact-layout-all``, four threads), and signed it off with ``--record``.
The die is the most whole rows at 1.6:1 within 8,000 um2: 112.752 x
70.470 um, 245 rows, 7,945.6 um2 (246 rows would give 8,006.6 um2). The
flow settings are the ``lp`` grade of release 1.6 with the ``compact``
outline of the floorplan notes, section Compact outline. Synthesis is
release 1.6's and was not run again. The final layout and its sign-off use
the files of commit b70ada3.

.. image:: r29_compact_routed.png

The routed layout with spares, without the M8 and M9 grid.

Attempts
--------

=============================================  =========================================  ==============================
attempt                                        result                                     decided
=============================================  =========================================  ==============================
1. release 1.6's floorplan rules on the        sign-off passes; the pin order check       north pins scaled from the
   compact die                                 fails on 18 north pins, and three          base's edge, fill cleared
                                               registers are 15.55 um from a complete     8 um round each spare target
                                               spare cluster
2. as 1, with both fixes                       both checks pass; two channels are         seams aligned from the east,
                                               3.904 um against the 4 um of the plan,     and a stop on a narrow
                                               and 1,302 of 1,350 hold buffers            channel
3. as 2, seams aligned from the east           every own check and the sign-off pass      signed off (this record)
=============================================  =========================================  ==============================

- **North pins.** The floorplan puts one scan pair over each chain's
  strip and keeps the reset, scan enable and query pins at 0.48 um pitch
  beside ``clk``. On the shorter north edge the strips slid past those
  groups::

      FAIL order: scan_out[7] is 17th on the north edge in the compact outline and 16th in the base
      FAIL north: 72 pins in the base and 72 in the compact outline, 18 differ
      FAIL pin order: 18 differences

  The compact outline now lays the north pins out on the base's edge and
  scales them onto its own, so the least north pitch is 0.432 um on M5.
  The west and east pins kept their order in every attempt.
- **Spare reach.** Cluster 07 of the C0 | ZS1 channel had no room for its
  flop within the 5 um of fill cleared round its target, and the flop was
  legalized about 9 um away at the band's first row::

      FAIL reach: 4,770 registers and clock gates, worst g_writer[0].u_writer.d1_single[0]$_DFF_P_ at 15.55 um from spare_07, limit 15 um

  The compact outline clears 8 um round each target. Attempt 2's worst
  register stood 14.39 um from a cluster, attempt 3's 13.47 um
  (``u_input.in_data[113]``).
- **Channels.** Each seam moves by whole sites until no M5 track passes
  over the pins of its pair. In the compact core every channel but the
  west band's starts at the 4 um least width, and two seams moved east and
  left 3.904 um (DR87). No check stopped it. The compact outline now aligns
  the seams from the east, each only where the channel east of it keeps
  4 um, and every outline's floorplan stops on a narrower channel. With
  ``min_channel`` at 4.5 um the base's floorplan stops::

      the seams 26.676 52.596 77.652 103.572 leave a channel of 4.336 um, under the least of 4.5 um

  The base and revision B keep their seams. Attempt 3's channels are
  8.540, 4.336, 4.336, 4.336 and 4.004 um west to east (attempts 1 and 2:
  9.404, 4.336, 3.904, 3.904 and 4.004 um).
- **Tree.** All eight taps are on the root net in every attempt, so the
  macro pins' lead follows the depth of the flop tree, which the tree
  builder sets differently for each placement. The mean flop arrival at
  SS in the tree stage was 228.7, 215.1 and 216.5 ps in attempts 1 to 3,
  the pins came 33.2 to 59.6, 13.6 to 41.8 and 26.7 to 49.6 ps early, and
  hold repair put in 782, 1,302 and 1,111 hold buffers (limit 1,350). The
  tree stage's stop held in all three.

Global routing
--------------

The route stage's global route reports the gcell edges over the router's
adjusted capacity, which holds back 25% of the tracks::

    [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
    [INFO GRT-9010] 35 gcell edges exceed the adjusted capacity by 35 tracks; all have free tracks.

The first line is the first global route, the second the incremental route
after repair. Attempts 1 and 2 gave 43 and 29, and 38 and 24; release 1.6's
base gives 30 and 25 (run r28). No edge is over the full track capacity, and
detailed routing ends with 0 violations in every attempt. The target of no overflow before detailed routing is therefore
not met as the router counts it, and ``tb/pending`` holds it
(``compact_route_overflow``), with three trials of the global route alone
on attempt 3's tree database: a reserve of 20% left 22 edges, 15% left 22
and 10% on M4 alone 29. The congestion map of the placed trial, drawn by
``make compact-placed-congestion`` from a global route of attempt 3's
placed DEF:

.. image:: r29_compact_congestion.png

Results
-------

The sign-off of attempt 3::

    SIGNOFF PASS rop_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=7945.6 core_area_um2=7172.8 cell_area_um2=3249 wire_length_um=1.5705e+05 power_mw=57.875 period_ns=0.943 setup_slack_ns=0.039732 hold_slack_ns=0.007915

``make compact-own-checks`` passed on attempt 3: the floorplan check
(61.1% of the free area at the start, target 61.0 +-2, every region within
10 points), scan shift through all 16 chains, the four-state reset check,
the layout reports (utilization, SLVT share, clock insertion delay, skew
and port registers, hold buffers), the chains against release 1.6's base
(16 of 16 in the same order), the pin order against release 1.6's base
(0 differences on every edge), the pin order check on its planted swap and
moved pin, and the spare check (42 clusters, 798 cells, 2.56% of the
standard-cell area). The sign-off of attempt 1 passed as well (58.158 mW,
setup +35.9 ps, hold +5.9 ps); attempt 2 was not signed off.

Release 1.6's figures are those of its base in run r28 (its sign-off
folder, reports and DEF, which the rebuild of r29 gave again byte for
byte). The power groups come from ``scripts/power_breakdown.py`` on both
sign-offs, the clock figures from the project's clock report on the
extracted layouts, and the macro pin offsets at the tree stage from
``cts/clock_offsets.txt``.

=======================================  =====================  =====================
figure                                   1.6 base               compact
=======================================  =====================  =====================
die (um), area                           120.528 x 75.330,      112.752 x 70.470,
                                         9,079.4 um2            **7,945.6 um2** (8,000)
core (um)                                116.208 x 71.010       108.432 x 66.150
free core area                           5,301.4 um2            4,222.2 um2
utilization at the start                 48.6%                  61.1%
routed utilization, whole core           61.8%                  77.0%
standard-cell area, cells                3,278.5 um2, 20,519    3,249.0 um2, 20,139
hold buffers (limit 1,350)               1,219                  1,111
repair buffers                           1,274                  1,187
wire length                              166,470 um             157,050 um
setup slack at SS                        +35.5 ps               +39.7 ps
hold slack at FF, both modes             +7.7 ps                +7.9 ps
mean register arrival, skew at SS        203.4, 11.2 ps         190.0, 16.6 ps
port registers from the mean at SS       -3.9 to +4.8 ps        -4.4 to +3.2 ps
macro pins before the mean at SS,        40.0 to 62.8 ps,       26.7 to 49.6 ps,
tree stage (pins short of 50 ps)         6                      16
the same, extracted                      33.5 to 53.8 ps, 12    21.7 to 40.5 ps, 16
power at TT, workload (goal)             58.31 mW               **57.87 mW** (59.5)
macro clock pins                         23.62                  23.62
macro data, address and enable pins      0.15                   0.16
fixed macro charge of the limits         24.00                  24.00
macro clock taps                         0.06                   0.06
other clock buffers                      2.57                   2.13
clock gates                              0.28                   0.28
registers                                4.88                   4.90
logic                                    1.07                   1.03
repair buffers                           0.57                   0.57
hold buffers                             0.06                   0.06
leakage                                  1.05                   1.05
standard cells, leakage included         9.51                   9.06
static IR drop on VDD and VSS            0.59%, 0.57%           0.59%, 0.57%
SLVT share                               1.0%                   1.0%
=======================================  =====================  =====================

Power is in mW. The compact layout draws 0.43 mW less, all of it in the
standard cells, and most in the clock buffers (0.44 mW): the free-running
clock, ahead of the units' gates, has 55 buffers against 115 (the clock
root of the power breakdown). Setup improves by
4.2 ps and the wire is 5.7% shorter. The macro pins' lead is 13 ps
shorter than in 1.6's base, since the mean register arrival came 13.4 ps
earlier while the root net stayed where it was, and the
``lp_macro_clock_offset`` row of ``tb/pending`` takes the figures. Power and
IR drop rest on the macros' typical-only view and are estimates.

What was not run
----------------

Attempts 1 and 2 were replaced in their build folders; attempt 1's
sign-off folder and attempt 2's layout were kept outside the repository
until this record was written. The trials of the global route alone ran in
sessions of their own and changed no build. Releases 1.1 to 1.7 were
rebuilt from the same commit, and their DEFs are compared with r28's in the
release run.
