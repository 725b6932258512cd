Floorplan, power grid and scan
==============================

The block ``rop`` is one flat ASAP7 level with eight ``fakeregfile_128x64``
macros (8.36 x 33.6 um each) and about 17,000 standard cells. This note
derives its outline, macro columns, pins, power grid and scan chains for the
base outline, for revision B and for release 1.8's compact outline. The flow
computes every figure below again from the synthesized netlist, writes them
to ``floorplan/outline.txt`` in the build folder, and the floorplan check
holds the placed design to them.

Outline
-------

The die is a rectangle of 1.6:1, west to east. Its area is set so that the
synthesized standard-cell area ``A`` is 49% of the free core area, which is
the core less the macros and their 2 um halos.

All macros stand flush on the south core edge, so their south halo lies
outside the core. The two macros of a pair abut back to back, so one pair
blocks ``(2 x 8.36 + 2 x 2) x (33.6 + 2) = 737.6 um2`` and the four pairs
block ``B = 2950.5 um2``.

With a core margin ``m`` of 2.16 um on every side (a multiple of both the row
height and the M4 pitch, so the macro pins fall on M4 tracks), the core
height ``h`` solves

.. math::

   1.6\,h^2 + 1.2\,m\,h - (A / 0.49 + B) = 0

and the core width is ``1.6 h + 1.2 m``. The height is rounded to whole rows
(0.27 um) and the width to whole sites (0.054 um).

Revision B keeps the die width and removes a full-width strip from the north
edge. The strip takes 9% of the free area, so its height is
``0.09 x free area / core width``, rounded to whole rows. The starting
utilization becomes 49 / 0.91, about 54%.

The first synthesis (run r01) gives 16,965 cells with 2,592 um2 of standard
cells (the plan estimated about 6,000 um2). The outline is then:

=====================  ================  ================
item                   base              revision B
=====================  ================  ================
die (um)               120.528 x 75.330  120.528 x 71.280
core (um)              116.208 x 71.010  116.208 x 66.960
free core area (um2)   5,301             4,831
starting utilization   48.9%             53.7%
=====================  ================  ================

The strip is 4.05 um (15 rows) and removes 8.9% of the free area, the
nearest whole number of rows to 9%.

Macro arrangement
-----------------

The macros form two bank clusters on the south edge, bank 0 in the west half
and bank 1 in the east half. Each bank has a depth/stencil pair and, east of
it, a color pair:

``[ZS00 | ZS01]  [C00 | C01]  [ZS10 | ZS11]  [C10 | C11]``

In every pair the west macro is placed R0 with its pins facing west, and the
east macro is mirrored (MY) with its pins facing east. The two macros meet
at a seam with no pins on either side of it, so each pin edge faces its own
channel of logic. Each seam is moved by whole sites until no M5 track passes
within 8 nm of a macro pin, so the router reaches the pins along M4. A via
dropped onto a pin from an M5 track leaves an M4 landing against the ends of
the macro's own supply stripes (run r04). The script finds the macros by their instance names
(``u_zs_b<b>_h<h>`` and ``u_color_b<b>_h<h>``) and takes every coordinate
from the core edges, so revision B places them at the same positions.

Regions
-------

The core is cut at the four seams into five full-height regions: the west
band, the gaps ZS0|C0, C0|ZS1 and ZS1|C1 with the band above each, and the
east band. Each region must stay within 10 points of the target utilization
in both outlines.

The seams follow from the cell area of each module in the synthesis report
of area by module. Each module is spread over the regions by the weights in
``flow/settings.tcl``, which follow the data flow:

- West band: input register, decode, coverage and plane setup.
- Every region beside a depth pair: two of the eight sample lanes.
- Gaps ZS0|C0 and ZS1|C1: the bank's tags, forward registers and hit logic.
- Every region beside a color macro: a quarter of the writer and resolve.
- East band: mask output register and pixel queue.
- Control, reset, state copies, query counter and clock gates: evenly.

Each macro pin edge also reserves room for the hold buffers on its inputs,
146 inputs with five BUFx2 each (64 um2 per edge). A region gets free area in
proportion to its demand, computed at a height halfway between the two
outlines so that neither drifts further than the other. Release 1.1 clocks
the macros earlier and needs few of these buffers. The reserve is kept, so
that the outline, the regions and the placement stay those of 1.0.

The four pairs with their halos take 82.9 um of the 117 um core width, which
leaves 34 um for the five channels. A channel beside a pin edge is therefore
allowed down to 4 um, which is 8 um between two facing macros once the halos
are counted. A region whose channel would be narrower is widened to that, and
the others share the rest. Hold buffers that do not fit beside a pin edge go
to the band just above the macros. If the logic grows toward the planned size,
the channels widen with the core.

The check measures the regions on the placed design. Placement adds scan
flops, buffers and taps, so the placed cell area of each region is scaled by
the ratio of synthesized to placed cell area before it is compared with the
target. For the first synthesis (run r02, both outlines placed):

==========  ===========  =====  ==========
region      x (um)       base   revision B
==========  ===========  =====  ==========
west band   2.2-27.2     49.8%  53.9%
ZS0 | C0    27.2-53.2    49.0%  53.5%
C0 | ZS1    53.2-77.9    49.9%  53.6%
ZS1 | C1    77.9-104.0   48.0%  53.8%
east band   104.0-118.4  46.8%  53.3%
==========  ===========  =====  ==========

The weights only set the seams. The placer spreads the cells to an even
density, so the regions come out nearer the target than the weights predict.
The region check judges the placed cells of each region, scaled to the
synthesized area, in each outline. The placed cell area is
17% above the synthesized area in both outlines (57% and 63% of the free
area).

Pins
----

=========  ============  ===============================================
edge       layers        ports, south to north or west to east
=========  ============  ===============================================
west       M4, M6        ``w_quad_data[175:0]``, ``w_quad_valid``,
                         ``w_quad_ready``, ``w_quad_data[351:176]``
east       M4, M6        ``e_pix_data[71:0]``, ``e_pix_valid``,
                         ``e_pix_ready``, ``e_mask_data[31:0]``,
                         ``e_mask_valid``
north      M5, M7        scan pairs over their chain strips, ``scan_en``
                         and ``rst_n`` west of ``clk``, ``clk`` at the
                         middle, ``n_occl_*`` east of ``clk``
south      none
=========  ============  ===============================================

West and east pins are spread evenly, alternating layers, between 2 um above
the south core edge and 2 um below the north core edge of revision B. Both
outlines therefore share their exact positions. The north pins are placed by
their x offsets from the west core edge, so revision B keeps their order and
offsets on its lower north edge. Each ``scan_in[i]`` and ``scan_out[i]``
stand 1 um either side of the centre of strip ``i`` (sixteen equal strips of
the north edge). The query pins follow ``clk`` at a pitch of 0.48 um.

Power grid
----------

=====  ===================  ======================================
layer  shape                width, pitch
=====  ===================  ======================================
M1     rails on the rows    0.018 um
M2     rails on the rows    0.018 um
M5     straps, north-south  0.12 um, VDD and VSS every 2.7 um
M6     straps, east-west    0.288 um, VDD and VSS every 5.4 um
M8     mesh, east-west      1.6 um, VDD and VSS every 5.4 um
M9     mesh, north-south    1.6 um, VDD and VSS every 5.4 um
=====  ===================  ======================================

The block pins are the M9 straps. Signals route on M2 to M7, and M7 carries
no strap. Because M6 and M8 both run east to west, the M8 straps sit in the
gaps between the M6 pairs and reach the M5 straps through stacked vias at
every crossing. Those stacks are limited to six cuts a level, which keeps
their M6 landing short and leaves most M6 tracks free. Cut pitches of
0.078 um (V5 to V7) and 0.114 um (V8) keep the via arrays within the kit's
via spacing rules.

The macro supply pins are horizontal M4 stripes across the full macro width
(0.048 to 8.312 um). An M5 pitch of 2.7 um puts three or four VDD and VSS
straps over every macro, and pdngen joins them to each stripe they cross.
The pdn stage fails if any macro lacks an M5 strap or an M4 via on either
net.

The grid is sized for the macro's Liberty power at 1.06 GHz (about 5.8 mW)
plus the 3 mW that sign-off adds, 8.8 mW per macro or 12.6 mA at 0.7 V. The
limit is 3% of the supply on each net. We checked the grid with OpenROAD's
analyzer on the placed design, fed over the M9 straps, with 8.8 mW on every
macro and the logic at an activity of 0.1 (about 8 mW at SS). The worst drop
was 9.7 mV on VDD (1.54% of 0.63 V) and 6.6 mV on VSS, almost all of it from
the macros. This figure is an estimate: the macro has a typical-only Liberty
view, the analyzer used the platform's layer resistances, and sign-off
measures the routed layout with the workload's activity.

A denser grid was considered. M6 at 2.7 um with full via stacks cut the drop
by about a third, but its stacks and straps blocked over half of the M6
tracks, and a stack of 20 cuts exceeds the largest M6 width that the rules
allow (0.64 um).

A run of the kit's metal and via rules (M4 to M9) on the grid alone found no
spacing or width errors. It marks the rule that a via be exactly as wide as
the wire above it on the M4 to M5 and M5 to M6 vias, as on the platform's own
grid, and on the M7 to M8 vias of the stacks, where the M8 strap is wider
than the cut.

Scan chains
-----------

Every flop is a scan flop. After the floorplan, each ``DFFHQNx*`` is rebuilt
as the ``SDFHx*`` of the same drive and Vt under its own name, with ``SE`` on
``scan_en``. Any other register without a scan twin stops the flow.

After timing-driven global placement the flops are stitched by location into
16 chains:

- The flops are sorted west to east and cut into 16 strips by count, so the
  chain lengths differ by one at most.
- Each chain runs from ``scan_in[i]`` down the west half of its strip (north
  to south) and back up the east half, so it starts and ends near its own
  north pins.
- Within each half, the flops of one clock gate follow each other, groups in
  order of their mean height. A shift path between two gated branches needs
  hold buffers for the skew between them, and grouping cut the hold buffers
  from about 3,650 to 2,700 (run r06).
- Ties are broken by instance name, so the order is reproducible.
- ``scan_out[i]`` is tied low in the RTL. The tie cell and its port buffer
  are removed, and a BUFx2 from the last flop drives the port.

``SDFHx*`` has only ``QN``, so each chain inverts from one flop to the next.
Repair then builds a buffer tree on ``scan_en`` (the stage fails if the port
still drives more than 64 pins). The chain order goes to
``place/scan_chains.txt``. Revision B starts from the stitched netlist of the
base outline, and the place stage keeps its chains as they are (see Revision
B below).

Revision B
----------

Revision B is the same block in a lower outline. The north neighbour takes a
full-width strip; everything else that chip integration sees stays as in the
base outline. The plan below fixes what is redone, what is frozen and how
each is checked.

Outline and regions
~~~~~~~~~~~~~~~~~~~

- The die keeps its width (120.528 um) and loses 15 rows (4.05 um) at the
  north edge: 120.528 x 71.280 um, core 116.208 x 66.960 um.
- The strip is 9% of the base's free core area (477 um2, or 4.11 um over
  the core width), rounded to the nearest whole row. 15 rows remove 471 um2,
  8.9% of the free area; 14 rows would remove 8.3%.
- Starting utilization is the base's synthesized cell area over the new free
  area: 2,592 / 4,831 um2 = 53.7%, against the specification's 54%.
- The macros, their halos and the four seams keep their base positions: the
  macros stand on the south core edge and are 35.6 um tall with the halo, far
  below the new north edge (69.12 um).
- The five regions keep their x bounds and lose height only. Each region's
  starting utilization must lie within 10 points of 54%.

Pins
~~~~

- West and east pins were placed from the start between 2 um above the south
  core edge and 2 um below the north core edge of revision B, so both
  outlines place them at the same positions, layers and shapes.
- South has no pins in either outline.
- North pins keep their order, layers (M5, M7) and x offsets from the west
  core edge, on the new die edge (y = 71.280 um).
- A script compares the two outlines pin by pin, on the routed DEFs and on
  the LEF abstracts, and fails on any difference other than the north pins'
  new y and the supply pins' new length. It prints each difference.

Power grid
~~~~~~~~~~

- The grid is built from the same pitches and offsets from the core's south
  west corner. The grid generator keeps only the straps that lie wholly
  inside the core, so the straps that fell in the strip are dropped and no
  strap moves.
- The supply pins are the M9 straps, 21 on VDD and 22 on VSS, at the same x
  positions in both outlines and shorter by the strip.

Frozen netlist
~~~~~~~~~~~~~~

- Revision B starts from the base's scan-stitched netlist
  (``place/rop_stitched.v`` of the base build): the base's synthesis, scan
  flops, port buffers and the 16 chains in the base's order, written after
  global placement and before the base's repair.
- There is no new synthesis, flop swap or stitching. The place stage finds
  the chains already stitched, keeps them and writes their order by tracing
  each chain from ``scan_in[i]`` to ``scan_out[i]``.
- Redone in revision B: placement, repair buffers and sizing, the clock tree,
  routing and fill. Setup repair there sizes gates and adds or removes
  buffers, but rebuilds no gates and swaps no pins. In run r07 it rebuilt
  about a hundred cones, which the frozen logic check failed.
- A script compares the two chain order files and fails on any difference in
  a chain's flops or their order.
- The clock tree and hold repair add buffers to the chains after that. The
  scan shift simulation of revision B's routed netlist therefore reads the
  base's chain file, and fails if any flop holds its bit out of that order.

Frozen clocks and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

- Both outlines read the same constraint files for both modes (``func`` and
  ``shift``), so the clock definitions, budgets and uncertainties are equal.
- "Latency" covers two things, and both are checked:

  - the cycle latency at the ports: quad accepted to mask out is 8 cycles,
    which the bench asserts on every quad. Sign-off's gate-level simulation
    runs every bench run on revision B's routed netlist.
  - the clock insertion delay: the mean clock arrival at the registers, and
    the earliest and latest arrival at a port register, stay within 10 ps
    of the base's at SS, TT and FF. 10 ps is about the clock's hold
    uncertainty (8 ps). Each outline ships its own timing views, so the top
    times revision B with its own clock-to-output and setup and hold.

Flow and checks
~~~~~~~~~~~~~~~

- The same stage scripts run for both outlines; ``LAYOUT_REVISION=revb``
  chooses the outline, and results go to their own build folder
  (``build/rop_revb``). The base's results must not change: a base rebuild
  after the revision B change must give the same placed and final DEF.
- Revision B has its own sign-off configuration. It includes the
  specification's limits, adds a goal on its own die area and a frozen table
  against the base's stitched netlist (ports and logic), and proves
  equivalence against the base's final netlist in functional mode.
- The project's own checks run on revision B as on the base: scan shift
  through all 16 chains of the routed netlist, the four-state reset check,
  utilization overall and by region, the SLVT share, the clock report, and
  the chain and pin comparisons.

Clock tree and routing
----------------------

One tree is built from ``clk`` at the middle of the north edge, with a
BUFx12f root and BUFx4 to BUFx12f buffers, aimed at 25 ps of skew and 55 ps
of slew at SS. Clock wires are estimated on M5, where the tree is routed.
The 90 clock gates are balanced against the free branches. After the tree the
constraints are read again, so the port budgets count from the tree's mean
arrival, and then setup is repaired at SS and hold at FF.

The macros' clock pins join the tree after it is built, at least 50 ps
before the mean flop arrival at SS (release 1.1, runs r10 to r13):

- The macros need 50 ps of hold at every input (typical-only view). When the
  tree balanced their clock pins with the flops, as in release 1.0, about
  1,200 hold buffers stood on their inputs.
- Their input paths have over 160 ps of setup slack at SS (read address), so
  their clock can come earlier.
- The tree is built for the flops and clock gates alone. Each macro then
  gets a BUFx12f at its ``wclk`` and ``rclk`` pins. A BUFx4 at the driver of
  an ungated tree net feeds it. Only nets that drive buffers alone are taken,
  within 40 um of the macro's buffer, so that the long wire to the macro
  loads no net of a flop or clock gate.
- The net is the latest that brings the two pins at least 50 ps early. The
  delay behind it, measured after a first choice, sets a second and a third.
  The tree's levels are about 30 ps apart at SS, and the delay behind a new
  net differs from the one measured, so the pins came 28 to 67 ps early at SS
  in the base and 34 to 77 ps in revision B (11 to 36 ps at FF; run r13).
- The flops still move a little, through the extra load on the shared nets.
  The clock tree stage measures every flop's arrival before and after and
  stops if one moved by more than 5 ps. It writes the offsets as built, at
  SS and FF, to ``cts/clock_offsets.txt``.
- Having the tree itself build the offsets was tried and rejected (run r11).
  It raised the whole tree by about 30 ps and took 222 more clock buffers.
  The standard cells then drew more power than in 1.0, and revision B's
  arrivals moved more than 10 ps from the base's.
- Feeding the macro buffers from any net of the tree, leaf nets included, was
  signed off in run r12 and then changed. In revision B one macro took a leaf
  net that also clocks the west input registers' gate, and moved those
  registers by 10 ps.
- The west port registers keep the tree's arrival. Their clock gate hangs two
  levels below the root. One level is 45 to 50 ps at SS, which would put them
  at the edge of the 47 ps (5% of the period) that sign-off allows a port
  register from the mean.

The layout stages read their own constraints (``rop_flow.sdc``), with
``scan_en`` free and the scan ports' setup checks left to the shift mode, so
hold repair also sees the shift paths.

Hold repair uses the kit's hold buffers HB1xp67 to HB4xp67 in RVT, which
give about twice the delay of a BUFx4 on the same area (35 ps at FF for
HB4xp67). They are barred for every other step. Repair keeps 8 ps of hold
slack at FF after the tree and 12 ps on global routes. Detailed routing and
extraction took up to 6 ps off the global route figure (run r10), and a top
loses a few more in flat timing. Repair pads no end beyond that margin. An
input that hold repair leaves without a buffer gets a BUFx2 at its pin, since
every switching input needs a buffer.

Signal nets are routed on M2 to M7 and the clock on M4 to M7. Fill covers
every row. The ECO stage reads the routed database with its extraction and
repairs only if setup or hold fails; from r05 to r12 it had nothing to do.

.. list-table:: Clock tree of the base, run r12, routed and extracted
   :header-rows: 1

   * - corner
     - flop arrival (min, mean, max)
     - skew
     - worst clock pin slew
     - macro clock pins (min, mean, max)
   * - SS
     - 191.7, 199.7, 209.4 ps
     - 17.7 ps
     - 50.6 ps
     - 140.3, 154.1, 162.5 ps
   * - TT
     - 137.9, 143.5, 151.0 ps
     - 13.1 ps
     - 34.4 ps
     - 101.1, 110.3, 116.0 ps
   * - FF
     - 107.0, 111.6, 119.2 ps
     - 12.3 ps
     - 26.2 ps
     - 78.8, 85.6, 89.8 ps

Speed grade at 1.2 GHz
----------------------

Release 1.5 lays out release 1.4's function again at 833 ps, in both
outlines, with the specification's fast limits. The outlines, macro places,
pins, chains, clock gates and the clock are the standard grade's. The fast
build takes its outline, seams and region weights from the standard grade's
synthesized netlist, so the floorplan is the same by construction, and only
synthesis, placement, the tree, repair and routing are new.

Period budget
~~~~~~~~~~~~~

A register-to-register path at SS has this budget. Delays carry the 5% late
derate and the capture clock the 5% early one. The common part of the tree
is credited back (CRPR).

=======================================  ===========  ===========
item                                     1.06 GHz     1.2 GHz
=======================================  ===========  ===========
period                                   943 ps       833 ps
setup uncertainty                        28 ps        28 ps
clock to QN, SDFHx1 LVT at SS            75 ps        75 ps
setup time                               19 to 25 ps  19 to 25 ps
skew and OCV of the uncommon tree        about 16 ps  about 16 ps
left for logic and wire, with derate     about 800    about 690
=======================================  ===========  ===========

Every class therefore loses 110 ps, and a class fits if its logic ran under
about 690 ps at 943 ps. A register with a large fan-out starts later: the
lanes' ``u_forward.lane_select`` takes 138 ps from clock to QN.

Ports and clock gates have their own budgets. The neighbours keep their
picoseconds, so the time inside the block falls by the full 110 ps:

- An east pixel input (380 ps) leaves 833 - 380 - 28 = 425 ps from the mean
  clock arrival for the input buffer, logic and setup. ``e_pix_ready`` into
  the resolve queue's pop logic is the tightest port.
- A north output (510 ps) leaves 295 ps for clock to QN, logic and wire from
  the mean arrival. The north outputs start at registers next to their pins.
- A clock gate's enable is due when the gate's own clock arrives, which is
  one or two tree levels (30 to 36 ps a level at SS) before its registers, so
  its paths lose that time again. The clock of ``u_input.u_gate_in`` comes
  about 145 ps before the mean arrival, so the west valid input has about
  240 ps (833 - 420 - 28 - 145) to reach its enable, against 385 ps for a
  west register input.

Classes
~~~~~~~

The diagnosis (run r21) synthesized release 1.4's RTL at 833 ps with the
standard grade's settings and laid it out. No end failed at placement (worst
+5.3 ps with ideal clocks), and 39 ends were under 50 ps. Routed, the flow
read +32.1 ps, sign-off +35.7 ps.

- **Plane depth add** (24-bit depth plus a 26-bit offset, then the clamp):
  at 943 ps synthesis built it as a ripple of 17 full adders (run r05). With
  833 ps it builds a wider carry network (the 27-bit sums grow from 8.6 to
  11.1 um2 each in synthesis, their outputs 28 ps earlier by its estimate),
  with SLVT on about half of the worst path. Routed, the class has the worst
  end of the design: 22 levels and 660 ps of cells. The fix at the cause is
  the period given to synthesis, and the RTL stays as it is.
- **Plane offsets** (slope times sample position, radix-4 digits): 18 levels,
  +33.6 ps routed. Same fix.
- **Macro read to the resolve adders**: the worst class at placement
  (+5.3 ps with ideal clocks). The macros' clock pins come about 50 ps before
  the flops (Clock tree and routing), which the read registers' paths gain
  once the tree is built, so none is under 50 ps after routing.
- **Forwarding and the lanes**: the forwarding unit's own ends are over
  50 ps. The lanes' ends behind ``lane_select`` have +41.4 ps (run r21),
  with the register's 138 ps from clock to QN counted. The RTL is locked and
  repair sizes the register's fan-out, so this figure is accepted.
- **Tag read of the resolve sweep** (``u_resolve.filter_valid`` to
  ``u_tag.read_tag``): two ends at +43.3 ps.
- **Ports and clock gates**: ``e_pix_ready`` at +41.4 ps, the west gate
  enable at +62.6 ps, the north outputs over +170 ps (run r21).

Fixes weighed
~~~~~~~~~~~~~

- **Adders and compares**: synthesis shapes them by the period. A prefix form
  written into the RTL is not allowed (the RTL is locked) and is not needed.
- **Vt**: synthesis mixes LVT, RVT and SLVT, LVT first. Layout repair keeps
  SLVT barred, so every SLVT cell is one that synthesis put on a late path.
  The share is 5.3% of the synthesized cells and about 1.2% of the placed
  ones, against the 32% limit. Each SLVT cell leaks several times its LVT
  twin.
- **Sizing**: repair after the tree and on global routes, with a 10 ps setup
  margin, as in the standard grade.
- **Placement of the plane unit and the read registers**: wire is under 10 ps
  on every worst path, so moving them gains little, and the regions must
  stay the standard grade's.
- **Useful skew**: not used. It would move port registers, whose bar at
  833 ps is 41.7 ps (5%) from the mean arrival, and revision B's arrivals
  must stay within 10 ps of the base's.
- **Macro clocks**: in r21 three macros found no tree net early enough
  within 40 um and took the earliest in reach, which brought them 50 to 55 ps
  after the flops. Their inputs then needed hold buffers (326 macro ends
  under the hold margin before repair, against 57 in 1.4). The fast grade
  widens the search in 40 um steps up to 80 um, never taps the clock port's
  own net, and the tree stage stops when a macro clock pin comes after the
  mean flop arrival at SS.
- **Hold**: the shortest paths are the same scan and register links as in
  1.4, and faster cells did not shorten them (r21: 603 ends under the margin
  before repair in 1.4, 798 in the fast base, all of the rise in the macro
  group). The block's own hold slack was +6.0 ps at sign-off in r21, and a
  top loses a few ps in flat timing, so the fast grade repairs to 14 ps on
  global routes (12 ps in the standard grade).
- **Cost**: dynamic power grows with the clock (90.9 mW against 80.4 mW on
  the workload in r21, most of it in the macros), and the IR drop with it,
  from 0.80% to 0.90% of the 3% limit (measured in r21). The macros' limit
  is 3.4 mW each at this clock.

What stays
~~~~~~~~~~

Scan shift keeps 10 ns. The spare clusters of release 1.3 go into each routed
fast layout by the spare stage, on the same grid, 12 um apart. Revision B
starts from the fast base's stitched netlist at 54% starting utilization,
as the standard grade's does.

Macro clock gates at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 lays out release 1.6's function, with a clock gate on each macro
clock pin, at 833 ps in both outlines and with the specification's fast
limits, on release 1.5's floorplan. The ``fast_lp`` settings of the flow
reuse what the two earlier releases proved:

- From release 1.5, the tap search in 40 um steps that never takes the clock
  port's own net, and hold repair to 14 ps on global routes.
- From release 1.6, an ICGx5 at each macro clock pin in place of the RTL's
  ICGx1, one BUFx4 tap a macro feeding both of its gates, offsets measured
  at the macro pins with the later pin of a macro setting its tap, the
  fallback to the earliest net within the widened reach and a flop move of
  up to 8 ps (section Macro clock gates below).
- The search now reaches 90 um, against 80 um in both earlier grades.
- Revision B's root buffer stands within 21 um of the clock port, and its
  tree keeps the tree builder's own clusters, as in release 1.5.

The first attempt of run r27 (base only, reach 80 um) synthesized 17,109
cells with 4,664 registers and 5.0% SLVT. In the flow's timing, which carries
the 5% derates and the common path credit as sign-off does, setup at SS and hold at FF were +26.5 and +8.1 ps after the tree, +23.6
and +14.0 ps routed, and +26.4 and +10.0 ps in the final database. The mean
flop arrival was 214.1 ps at SS. The first choice put all eight taps on the
root net ``clknet_0_clk`` (50 to 53 ps), as no later net in reach came at or
before the aim of 81.1 ps. In the second pass ``u_color_b1_h1`` measured
136 ps from its tap to its later pin, which put its aim ahead of the root
net. The fallback found the root buffer 80.0 um from the macro's east gate,
just out of reach, and took the level-2 net ``clknet_2_1__f_clk`` (88.5 ps).
That macro's pins came 7.1 ps before the mean flop arrival at SS, the others
33.3 to 48.4 ps (18 to 26 ps at FF), and no flop moved more than 3.8 ps. At
90 um the root net is in reach again, and ``u_color_b1_h1`` should come about
26 ps early (52 + 136 = 188 ps).

The gate enables are the macro's own read and write enables, set up to the
gate's clock pin, one gate delay ahead of the macro pin. With 56.6 to
63.2 ps through ICGx5 at SS (design review DR80), the gates' clock pins stand
90 to 112 ps before the mean flop arrival (64 to 70 ps at ``u_color_b1_h1``).
We work the latest enable at SS from the mean flop arrival to the earliest
gate clock pin (102.5 ps):

===================================================  ===========  ===========
item (ps)                                            1.6, r25     1.7, r27
===================================================  ===========  ===========
period                                               943          833
setup uncertainty                                    28           28
gate clock pin before the mean flop arrival          120          112
ICGx5 setup at SS                                    63           63
OCV, 5% of the clock paths below the root net        about 8      about 11
left for clock to QN, logic and wire, with derate    about 724    about 619
===================================================  ===========  ===========

At 833 ps the OCV row is 5% of the 164 ps from the root net to the mean flop
and of the 52 ps to the gate. A register input has about 765 ps on the same
terms (Period budget above), 146 ps more. Before OCV the enables lose 102 ps
against 1.6. In the flow's timing of r25 the worst enable had +256.9 ps in
the base and +170.5 ps in revision B, so we expect about +155 and +68 ps, at
sign-off as in the flow. Recomputed with r27's extracted arrivals and the
common path credit, the budget is 623.6 ps, and the worst enables have
+217.6 ps in the base and +192.7 ps in revision B (design review DR85 and
DR86).

Every pin of the first attempt misses the specification's aim of 50 ps
before the mean flop arrival at SS, for 1.6's cause. The root net comes at
50 to 53 ps, and the tap, its wire and the gate add 113 to 136 ps. The
``lp_macro_clock_offset`` row of ``tb/pending`` takes this grade's figures,
and the tree stage's stop (no pin after the mean) holds. Release 1.5's base
had no gate in the way, and its pins came 54.7 to 77.8 ps early (r22). At
FF the launching flop's clock to QN and path must cover the macro's 50 ps
hold time and the 8 ps hold uncertainty, less the pin's lead. The lead is
the mean flop's early arrival less the pin's late arrival, plus the common
path credit, about 6 ps less than the tree stage's offsets (DR84):

=================================================  ==========  ==========  ===========
macro pins against the mean flop arrival, r27      SS (ps)     FF (ps)     needed (ps)
=================================================  ==========  ==========  ===========
seven macros on ``clknet_0_clk``                   -33 to -48  -18 to -26  37.9 to 46.8
``u_color_b1_h1`` on the root net                  -25.7       -13.5       50.5
=================================================  ==========  ==========  ===========

The worst end in the flow's final hold report, ``u_color_b1_h0.u_macro``
input ``wdata_in[57]``, needs 44.8 ps and has +10.4 ps. Hold repair keeps
14 ps more on global routes. We expect it to pad macro inputs, as in 1.6 and
unlike 1.5, while their setup gains about 20 to 30 ps against 1.5.

The taps load the root net with eight BUFx4 inputs, with their long wires
behind them. Eight taps there moved a flop by 6.5 ps in 1.6, seven taps
3.8 ps in r27's first attempt and all eight 3.5 ps in its second. The limit
stays 8 ps, inside the 10 ps that revision B's arrivals may stand from the
base's.

The clock comparison holds revision B's mean register arrival and its
earliest and latest port registers within 10 ps of the base's at SS, TT and
FF. With 1.6's clusters of 24 sinks, revision B's tree builder put the root
buffer 38.0 um from the clock port (20.6 um in the base), and the port's
weak driver took 8 ps longer to reach it, so the latest port register came
10.3 ps late. With the root buffer moved back to 21 um, those clusters kept
about 20 ps of skew against the base's 11 ps, and the earliest port register
came 10.3 ps early (DR83). Revision B therefore takes the tree builder's own
clusters, as release 1.5's did (4.0 ps from its base at SS in r22), with its
root buffer within 21 um of the port. Trials of the tree stage alone with
clusters of 16 to 48 sinks and with a skew bound of 12 ps all came later
than the base.

The workload keeps r24's access counts, since the bench counts cycles. Its
5,284 cycles last 4,401.572 ns at 833 ps, and a gated pin gets its two edges
of 1.345 pJ only in a cycle with its access (28,024 reads and 15,731 writes
over the eight macros). The fast limits charge each macro 3.4 mW, the
standard grade's 3.0 mW scaled with the clock, which no gate recovers. The
standard cells are 1.5's with the change that the gates made in 1.6
(-0.08 mW in the base and +0.09 mW in revision B, the gates' own 0.13 mW
included) scaled by 943/833. The macro data pins and leakage are the rest of
1.5's total.

===================================  ========  ========  =========  =========
group at TT, workload (mW)           1.5 base  1.7 base  1.5 rev B  1.7 rev B
===================================  ========  ========  =========  =========
macro clock pins                     51.67     26.74     51.67      26.74
fixed macro charge, 8 x 3.4 mW       27.20     27.20     27.20      27.20
macro data pins and leakage          1.21      1.21      1.21       1.21
standard cells                       10.81     10.72     10.89      10.99
total                                90.89     65.87     90.97      66.14
goal, 75% of 1.5                               68.1                 68.2
===================================  ========  ========  =========  =========

The gates take 24.93 mW out of the macro clock pins, which leaves 2.2 mW in
the base and 2.1 mW in revision B under the goal. The power rests on the
macros' typical-only view and is an estimate. Run r27 records what the
layouts measured.

Power recovery at 1.06 GHz
--------------------------

Release 1.6 lowers the standard grade's power on the locked workload by at
least 20% in both outlines (64.3 mW in the base and 64.0 mW in revision B,
against 80.41 and 80.00 mW in release 1.4), with release 1.4's function,
pins and outline. The speed grade stays as released in 1.5.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run r24 split release 1.4's sign-off power (base, TT, workload of 5,284
cycles) by group. The macro's Liberty charges 1.345 pJ for every transition
of ``rclk`` and ``wclk``, with no condition on the enables, and both pins
ran on the ungated clock.

====================================  ========  ====================================
group                                 mW        what sets it
====================================  ========  ====================================
macro clock pins                      45.64     8 macros x 2 pins x 2 edges a cycle
fixed macro charge of the limits      24.00     3.0 mW a macro, not recoverable
clock tree, gates and macro taps      3.00      4,664 registers, 90 gates
registers                             4.86      mostly gated by beat valid already
logic, repair and hold buffers        1.70      hold buffers 0.08 mW
macro data, address and enable pins   0.16
leakage                               1.05      1.03 mW in the macros
====================================  ========  ====================================

The workload reads a depth/stencil macro in 75% of the cycles and writes it
in 46%. A color macro of half 0 is read in 95% of the cycles (the quad's
beat reads and the resolve sweep), one of half 1 in 19%, and each is written
in 29% (r24).

Fixes weighed
~~~~~~~~~~~~~

Savings are 2 x 1.345 pJ for each cycle without an edge on a pin, over the
workload (r24), on top of the fixes above them in the table.

=================================================  ========  ==============================================
fix                                                saving    cost and decision
=================================================  ========  ==============================================
gate on each macro clock pin, enabled by           22.0 mW   16 gates, about 0.03 mW; the enables are the
that port's access                                           macro's own; taken
one gate a macro on both pins (read or write)      11.9 mW   half the saving of per-pin gates; not taken
no read whose data the pipeline discards           9.8 mW    the read would need the tag, the coverage and
(cleared pixel, nothing covered, forwarded)                  the forward hits at the edge that issues it,
                                                             which are known one and two stages later; the
                                                             pipeline and the model change; not taken
no write that leaves the word as it was            1.6 mW    a 64-bit compare of old and new word per macro
                                                             in the write stage, and the write enable gets
                                                             later; not taken
one slot for a single pixel's color                1.3 mW    the write slots of a single pixel and the
                                                             sweep's half 1 read enable change, and two
                                                             surviving mutants change meaning; not taken
clock gating of the lanes, plane and resolve       0.3 mW    their registers are already gated by beat
when idle                                                    valid; not taken
clock tree and hold buffers                        --        2.85 and 0.08 mW, set by the register count
                                                             and the hold margin; unchanged
=================================================  ========  ==============================================

The per-pin gates alone bring the base to about 58.4 mW, 6 mW under the
goal, with the read-modify-write pipeline, its reads and writes and their
timing unchanged, so the model stays release 1.4's. The other fixes would
each change what the pipeline reads or writes for at most 9.8 mW, and are
left for a release that needs them.

Macro clock gates
~~~~~~~~~~~~~~~~~

``u_gate_rclk`` and ``u_gate_wclk`` in each ``rop_sram`` (the specification,
section Clocking, reset tree and test) are the only RTL change. Their
placement and timing:

- **Cell.** The RTL names the smallest gate, ICGx1. Driving the 25 fF macro
  pin it gave 133 ps and a 311 ps slew at SS (run r25). The tree stage puts
  in ICGx5 (57 to 63 ps at SS with extracted wires) and moves each gate to
  its macro pin.
- **Tree.** The gates' clock pins join the tree in the macro pins' place,
  fed by one BUFx4 a macro from an ungated tree net, as the macro buffers
  were. The BUFx12f at the macro is left out, since the gate drives the pin.
  98 to 130 ps now lie between the tap and the macro pins, against about
  70 ps through two buffers, so only the root net (about 58 ps at SS) is
  early enough. For gated macros the search widens to 80 um, and where no
  net is early enough it takes the earliest net within those 80 um, which is
  the root net, rather than the earliest within 40 um. The root net's extra
  load moved a flop by 6.5 ps, so the lp settings allow 8 ps (5 ps in the
  standard grade; revision B may stand 10 ps from the base).
- **Offsets as built.** The tree stage stops if a macro pin comes after the
  mean flop arrival at SS. The pins come 40.0 to 62.8 ps early in the base
  and 42.6 to 65.4 ps in revision B (run r25). Six pins of the base and two
  of revision B miss the 50 ps aim, even on the root net, against eight of
  release 1.4's base (27.9 to 67.2 ps), so the aim stands in ``tb/pending``.
- **Revision B's tree.** With the tree builder's own clusters revision B's
  tree came out one level shallower than the base's and 17.9 ps earlier at
  SS, beyond the 10 ps allowed. Revision B's lp tree is built with clusters
  of 24 sinks, which gives the base's depth (7 levels) and arrival.
- **Enable timing.** With extracted wires a gate's clock pin comes 91 to
  120 ps (design review DR80) before the mean flop arrival at SS, and ICGx5 needs 59 to 63 ps of
  setup, so an enable has at least 943 - 28 - 120 - 63 = 732 ps from the
  mean arrival. The enables are the macro's own read and write enables,
  which had over 160 ps of slack at the macro pins. In the flow's timing of
  r25's layouts the worst enable has +171 ps at SS (revision B; +257 ps in
  the base) and +113 ps of hold at FF.
- **Macro inputs.** The macro pins are still taken ahead of the flops, so
  the 50 ps hold time at their inputs keeps a margin. Sign-off gives the
  worst hold in the design, macro inputs included, in the targets.
- **Reset and the first access.** The enables come from reset registers,
  which clear at R+3. Accesses in flight get their edges up to R+3, and no
  edge reaches a macro from R+4 to H+4. The gate's latch follows the enable
  while the clock is low, and the first read after reset gets its edge at
  H+5 and the first write at H+9, as in 1.4.
- **Scan.** ``scan_en`` opens every gate in shift, as for the other gates,
  and the macros are clocked as in 1.4. Back in the functional mode the
  latch takes the enable in the first low phase, and no pulse is cut short.
- **Verification.** The patched bench checks at each macro that an edge
  reaches ``rclk`` only with a read and ``wclk`` only with a write in the
  functional mode, and that every access gets its edge, on RTL and netlists
  (the verification notes, section Release 1.6 bench).

What stays
~~~~~~~~~~

The outline, seams, macro places and pins come from release 1.4's
synthesized netlist, as for the speed grade, and the chains keep 16 ports
of the same lengths. Revision B starts from the base's stitched netlist. The
spare list of release 1.3 goes into each routed layout. The power figure
rests on the macros' typical-only view and is an estimate.

Checks in the flow
------------------

Every stage stops with an error on the following:

- a constraint that names an object that does not exist, or an exception
  with an empty list (when the constraints are read);
- an unconstrained endpoint, a port without a delay, or an unclocked
  register (``check_setup``, at the floorplan and after placement);
- a macro outside the core, with a pin off the M4 tracks or under an M5
  track, or overlapping another, or a channel beside a pin edge narrower
  than ``min_channel`` (4 um, halos excluded), at the floorplan;
- an unconnected supply shape (``check_power_grid`` on VDD and VSS, after
  the grid and after placement), a supply pin of any cell off its net, or a
  macro without its M5 straps;
- an illegal placement (``check_placement``).

The floorplan check (``scripts/check_floorplan.py``) reads the placed DEF,
the synthesized netlist and the flow settings. It fails unless the starting
utilization is within 2 points of the target, every region is within 10
points, no cell lies in a macro halo, the macros stand in the planned pairs
and order on the south edge, the pins are on their edges and layers (west
and east below the north edge of revision B), signals use M1 to M7 only, and
the 16 chains run from ``scan_in`` to ``scan_out`` with lengths within one
flop. ``make check-floorplan-fault`` runs it on a planted faulty floorplan in
``tests/cases`` and expects each fault to be reported.

Compact outline
---------------

Release 1.8 lays release 1.6's base out again in a smaller slot of the top:
a die of at most 8,000 um2, still 1.6:1, with every signal pin on the same
edge and in the same order along it as in 1.6's base. The netlist is 1.6's
base scan-stitched netlist (``place/rop_stitched.v`` of the lp base build)
with its 16 chains, and the constraints and limits are 1.6's. As for
revision B, only placement, repair and hold buffers, the clock tree,
routing, fill and the spare clusters are redone. The flow builds it as a
third outline (``LAYOUT_REVISION=compact``, in ``build/rop_compact`` and
``build/rop_compact_spare``).

The compact figures come from run r29, attempt 3, which is the layout of the
release. It aligns the seams from the east (section Channels below), and it
passed sign-off and every own check of the compact layout. Attempt 1 was the
first pass through every stage and also passed sign-off, and attempt 2
changed only the north pins and the spare fill. Their figures are named
where they are cited. The figures of 1.6's base are r25's, whose layout r28
rebuilt unchanged. Counts of nets, pins and cells by channel and region were
taken from the final DEFs of both layouts.

Die and core
~~~~~~~~~~~~

The slot fixes the die, and the utilization follows from it. With the core
margin ``m`` of 2.16 um, a core of ``n`` rows is ``h = 0.27 n`` um tall and
``w = 1.6 h + 1.2 m = 1.6 h + 2.592`` um wide, and the die
``(w + 4.32) x (h + 4.32)`` is exactly 1.6:1. One row adds 0.432 um of
width (eight sites) and 2.592 um is 48 sites, so the width needs no
rounding. The flow takes the most whole rows whose die stays within the
slot:

- A die of 8,000 um2 at 1.6:1 is 70.711 um tall, which leaves a core of
  66.391 um, or 245.9 rows.
- 245 rows give a core of 108.432 x 66.150 um and a die of
  112.752 x 70.470 um, or 7,945.6 um2. That is 0.7% under the slot and
  12.5% under the base's 9,079.4 um2.
- 246 rows would give a die of 113.184 x 70.740 um, or 8,006.6 um2, which
  exceeds the slot.

The macros keep their area, so the free area shrinks faster than the die.
The core of 7,172.8 um2 less the four pairs with their halos
(``B = 2950.5 um2``) leaves 4,222.2 um2, 20.4% less than the base. Release
1.6's synthesized standard cells (16,788 cells, 2,578.4 um2, r25) fill 61.1%
of it at the start, and the floorplan check holds this to 61 +-2%
(``compact_target_utilization``). The cells that r25 placed and routed in
1.6's base (20,519 cells, 3,278.5 um2) would fill 77.6% of it, against
61.8% in the base. The compact die also fits inside revision B's
120.528 x 71.280 um.

===========================================  ================  ================
item                                         1.6 base (r25)    compact (r29)
===========================================  ================  ================
die (um)                                     120.528 x 75.330  112.752 x 70.470
die area (um2)                               9,079.4           7,945.6
core (um)                                    116.208 x 71.010  108.432 x 66.150
rows                                         263               245
free core area (um2)                         5,301.4           4,222.2
band above the macro halos (um)              35.41             30.55
channels in all, halos excluded (um)         33.33             25.55
1.6's synthesized cells, share of free area  48.6%             61.1%
1.6's base placed cells, share of free area  61.8%             77.6%
===========================================  ================  ================

The base outline itself was sized from release 1.4's synthesized netlist
(2,592.3 um2, 48.9%), which is why 1.6's cells start below 49% there.

Macro arrangement
~~~~~~~~~~~~~~~~~

The south row of four back-to-back pairs stays, in the base's order and
orientations:

``[ZS00 | ZS01]  [C00 | C01]  [ZS10 | ZS11]  [C10 | C11]``

We weighed other arrangements and kept this one for these reasons:

- The data flows west to east. The quad enters at the west pins, the plane
  setup sits in the west band, and the mask output and pixel queue sit in
  the east band.
- Every macro has all 210 signal pins on one edge, on M4 every 0.144 um from
  0.06 to 31.84 um above its south edge. Back to back, the edges without pins
  meet at the seam, and each pin edge faces its own channel. Turned by 90
  degrees, the M4 pins would stand across the M4 tracks.
- Two macros stacked need 2 x 33.6 um and a halo, more than the 66.15 um
  core, so no column of macros fits on the shorter die. The row stays flush
  on the south core edge.
- The band above the macro halos stays whole across the core (30.55 um
  tall, 35.41 um in the base). It holds the lanes, the forward unit and the
  tags, as in the base.
- The core margin is a multiple of the row and the M4 pitch, so the macro
  pins still fall on M4 tracks. Each seam is again moved by whole sites until
  no M5 track passes within 8 nm of a pin.

Channels
~~~~~~~~

The four pairs with their halos take 82.88 um of the 108.432 um core width,
which leaves 25.55 um for the five channels (33.33 um in the base). Where
the seams may stand decides how it is shared. A seam stands on the 0.054 um
site grid and must keep the M5 tracks (0.048 um pitch) 8 nm off the pins of
both its macros. A move of 0.432 um, eight sites or nine tracks, brings back
the same clearance, so a clear seam place recurs every 0.432 um and two
seams stand a multiple of 0.432 um apart. A gap of 4 um needs a pair pitch
of 2 x 10.36 + 4 = 24.72 um, which is no such multiple. The next multiple,
58 x 0.432 = 25.056 um, gives the least gap that can be built, 4.336 um,
which is also the base's narrowest gap.

The region sizing widens every region whose channel would be under
``min_channel`` (4 um), and here that floor sets four regions of five. The
floorplan therefore aligns the compact outline's seams from the east, and
each seam takes the clear place nearest its planned position that leaves the
channel east of it at least 4 um. The east band keeps 4.004 um, the three
gaps come out at 4.336 um, and the west band takes the remaining 8.540 um,
or 881.4 um2 of free area. In attempt 1 every seam moved to its nearest
clear place, which left C0 | ZS1 and ZS1 | C1 at 3.904 um and the west band
at 9.404 um. The base and revision B keep their seams, with a least channel
of 4.004 um.

==========  ==========  =========  ============  ============  ==========  ============
channel     pin edges   base (um)  compact (um)  between       nets at     vertical
                                                 macros (um)   the edges   tracks
==========  ==========  =========  ============  ============  ==========  ============
west band   ZS00        14.588     8.540         10.540        152         675
ZS0 | C0    ZS01, C00   5.200      4.336         8.336         306         534
C0 | ZS1    C01, ZS10   4.336      4.336         8.336         304         534
ZS1 | C1    ZS11, C10   5.200      4.336         8.336         304         534
east band   C11         4.004      4.004         6.004         152         384
==========  ==========  =========  ============  ============  ==========  ============

The widths are the room for cells, halos excluded. For the two outer bands
the distance between macros is taken to the core edge. The nets are those
of attempt 3's final DEF. The tracks are M3, M5 and M7 over that distance,
counted from the pitches (0.036, 0.048 and 0.064 um) before the M5 straps
take about 30 of them in a gap, so they are an estimate.

After the alignment the floorplan stage measures every channel beside a pin
edge and stops on one under ``min_channel``, in every outline. With
``min_channel`` raised to 4.5 um, the base's floorplan stopped with "the
seams 26.676 52.596 77.652 103.572 leave a channel of 4.336 um, under the
least of 4.5 um".

Nets at the pin edges
~~~~~~~~~~~~~~~~~~~~~

Each macro has 146 inputs (64 write data, 64 write mask, two 7-bit
addresses, two enables and the two clocks) and 64 read data outputs. In
attempt 3's final DEF they carry 152 to 154 nets per macro, because the 64
mask pins share six to eight nets. 12 to 15 of these nets (addresses and
enables) also reach other macros. A gap thus takes about 305 nets from its
two pin edges, about 1.75 vertical tracks a net. In the base, where repair
had split the mask nets further, the gaps took 315 to 344 nets on 534 to
589 tracks (1.55 to 1.87 a net). Counted at the cell centres, 37% of the
cell pins on these nets stand in the channel beside the pin edge, 49% in the
band and 14% in other channels (43%, 45% and 12% in the base).

The region demand still reserves room for five BUFx2 on each of the 146
inputs of every pin edge, 63.9 um2 an edge. A 4.336 um gap beside 35.6 um
of macro and halo holds 154.4 um2, or 77.2 um2 for each of its edges, so the
reserve would fill 83% of it. It sets no seam here, since the gaps already
stand at their least width, and hold repair needs far less. 20 hold buffers
protect macro inputs in attempt 3 (1.2 um2), 17 in attempt 1 and 10 in the
base. Below the macro tops the channels hold 335, 20, 20, 11 and 11 hold
buffers from west to east (426, 15, 0, 2 and 7 in the base). Those of the
west band are mostly on west inputs, those of the gaps on shift links and
other ends, and those of ZS1 | C1 and the east band mostly on macro inputs.
As before, a buffer that finds no room beside its pin edge goes to the band.

A beat reads the four depth/stencil macros and the two half-0 color
macros, 384 bits, and each macro's 64 bits go to its own read register.
From there each depth/stencil macro feeds four lanes, each bit two of them
(``u_zs_b0_h0`` feeds lanes 0, 1, 4 and 5, for example), and both writers
take bits 31:0 of the two half-0 color words, where a single color is kept.
The resolve sweep reads all four color macros, so the half-1 color macros
feed the resolve alone. Most read registers stand below the macro tops, but
the placer put all 64 of ``u_zs_b1_h1`` and 36 of ``u_zs_b0_h1`` in the band
(64 and 34 in attempt 1, 64 and 32 in the base). The smaller die shortens
the register outputs, and the nets from the macros stay about as long:

==============================================  ==============  =============
read buses, final layouts                       1.6 base (r25)  compact (r29)
==============================================  ==============  =============
macro pin to read register, mean HPWL           30.2 um         31.5 um
read register outputs, mean HPWL                24.1 um         21.8 um
read register outputs, HPWL in all              12.35 mm        11.15 mm
setup at SS, macro pin to read register         +660.5 ps       +649.1 ps
setup at SS, read register onward               +53.1 ps        +80.3 ps
setup at SS, into macro inputs                  +279.2 ps       +181.3 ps
hold at FF, into macro inputs (50 ps counted)   +10.3 ps        +8.7 ps
==============================================  ==============  =============

The slacks come from the flow's timing of the final databases with their
extraction. The wire figures are half-perimeters over the placement points
of the cells and macros. The worst read register path runs from
``u_zs_b0_h1.read_data[2]`` to lane 6. Into the macros, the read address of
``u_color_b0_h0`` from the resolve's FIFO count (``u_resolve.fifo_count[0]``)
lost most (+310.3 ps at the same pin in the base).

Regions
~~~~~~~

The five regions keep their definition, cut at the seams, and each must lie
within 10 points of 61%. By the module weights the regions would start at
96.8, 64.5, 39.0, 64.5 and 30.9% from west to east, because the seam period
and the least gap set the seams rather than the demand, and the floorplan
stage warns on regions 0, 2 and 4. The placer spreads the cells evenly
anyway. Its density target of 0.62 is below what the compact outline needs,
and the placer raised it to 0.71 (0.72 after the timing repairs). The shares
come out level. The floorplan check and the utilization report give for
attempt 3:

==========  ===========  ========  =====  ======  ======  ==============
region      x (um)       free um2  start  placed  routed  routed in base
==========  ===========  ========  =====  ======  ======  ==============
west band   2.2-21.1     881.4     61.1%  71.4%   82.9%   65.3%
ZS0 | C0    21.1-46.1    919.8     61.2%  71.4%   76.1%   62.0%
C0 | ZS1    46.1-71.2    919.8     61.3%  71.5%   75.8%   62.6%
ZS1 | C1    71.2-96.2    919.8     60.9%  71.1%   74.7%   59.0%
east band   96.2-110.6   581.4     60.7%  70.9%   74.6%   57.8%
whole core  2.2-110.6    4,222.2   61.1%  71.3%   77.0%   61.8%
==========  ===========  ========  =====  ======  ======  ==============

The start column is the check's measure, the placed cells scaled to the
synthesized area. The routed columns include the spare clusters. Every
region passes, and so does every other item of the floorplan check.

The west band fills most once routed, because hold repair adds its buffers
after placement. 744 of the 1,111 hold buffers (57.8 um2) stand in the west
band, 664 of them on the west inputs. In attempt 1, with a west band
0.864 um wider, it held 428 of 782 and routed at 79.8%. The west band is
the region that fills first if the logic or the hold repair grows.

Pins
~~~~

========  =====  ===============  ============  ================  ===================
edge      pins   layers           span (um)     pitch per layer   least pitch
                                                (base)
========  =====  ===============  ============  ================  ===================
west      354    M4 177, M6 177   4.14-66.32    0.352 (0.357)     0.336 M4, 0.320 M6
east      107    M4 54, M6 53     4.14-66.30    1.173 (1.188)     1.152 on both
north     72     M5 39, M7 33     6.48-106.26   0.533, 3.118      0.432 M5, 1.856 M7
south     none
========  =====  ===============  ============  ================  ===================

The north row is that of attempts 2 and 3, and the other edges are the same
in all three attempts. West and east keep the base's rule. The pins are
spread evenly from 2 um above the south core edge to 2 um below the north
one, alternating layers, so the 354 west pins stand 0.176 um apart and
0.352 um apart on each layer. The least pitches are what snapping to the
tracks leaves (seven M4 and five M6 tracks).

The north edge keeps ``clk`` at its middle (56.40 um). With the base's rule,
the sixteen scan strips shrank with the edge while the groups beside ``clk``
kept their 0.48 um pitch, and 18 north pins changed rank against the base in
attempt 1. The flow now lays the north pins out on the base's edge and
scales their offsets from the west core edge by 104.432 / 112.208 (0.931)
onto the compact one. In attempts 2 and 3 the pin order comparison finds
every one of the 533 signal pins on its base edge, in its base order and on
its base layer. The query pins then stand 0.447 um apart, 0.432 um at the
least on the M5 tracks.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths, pitches and offsets from the core's
south-west corner, and pdngen keeps the straps that lie wholly inside the
core. The compact core has 20 M9 straps on each net (21 on VDD and 22 on VSS
in the base), and these stay the supply pins. Every macro gets three M5
straps on each net with 132 vias to its M4 stripes, where two of the base's
macros had four on VDD. The seams of attempt 3 leave these counts as they
were.

Sign-off of attempt 3 measured the static IR drop with 3 mW a macro added,
as the specification asks:

=====  ======================  ======================
net    1.6 base (r25)          compact (r29)
=====  ======================  ======================
VDD    4.15 mV, 0.59%          4.10 mV, 0.59%
VSS    3.96 mV, 0.57%          4.01 mV, 0.57%
=====  ======================  ======================

The drop hardly changes and stays far within the specification's 3%. Both
figures rest on the macros' typical-only view and are estimates.

Scan chains
~~~~~~~~~~~

The 16 chains keep 1.6's base order, which was stitched by location on the
base's placement, and the chain comparison with the base passes. The north
edge is cut into 16 strips of 6.527 um (7.013 um in the base), and each
scan pair stands over its strip, 1.86 um apart since the scaling of attempt
2. The placement no longer follows the stitching order, so the nets into the
scan inputs grow to 48.6 mm of half-perimeter wire from 43.7 mm (these nets
also carry the functional loads of each flop). Shift links need 278 hold
buffers (310 in the base).

Clock tree
~~~~~~~~~~

The tree is built as for 1.6's base, from ``clk`` at the middle of the north
edge, with an ICGx5 at each macro clock pin and one BUFx4 tap a macro.

=================================================  ================  ================
clock tree, SS unless marked                       1.6 base (r25)    compact (r29)
=================================================  ================  ================
levels, clock buffers                              7, 497            7, 310
root buffer from the clock port (Manhattan)        32.6 um           33.3 um
taps on the root net at the first choice           4 of 8            8 of 8
mean flop arrival, tree stage                      232.8 ps          216.5 ps
largest flop move when the taps join (limit 8)     6.5 ps            3.6 ps
macro pins before the mean flop, tree stage        40.0 to 62.8 ps   26.7 to 49.6 ps
macro pins under 50 ps early, tree stage           6 of 16           16 of 16
macro pins before the mean register, extracted     33.4 to 53.7 ps   21.7 to 40.5 ps
same at FF, extracted                              22.3 to 34.9 ps   16.5 to 27.3 ps
register arrival, extracted (min, mean, max)       197.5, 203.4,     185.2, 190.0,
                                                   208.7 ps          201.8 ps
register skew, extracted                           11.2 ps           16.6 ps
port registers from the mean, extracted            -3.9 to +4.8 ps   -4.4 to +3.2 ps
worst gate enable, setup at SS and hold at FF      +257.5, +113.3    +314.5, +109.0
                                                   ps                ps
=================================================  ================  ================

The tree stage's figures come from ``cts/clock_offsets.txt``, the extracted
ones from the clock report on the final DEFs. The tree stage's stop holds
(no macro pin after the mean flop arrival). The tree builder put the root
buffer in the band above the C0 pair, 33.3 um from the port, and the eight
taps beside it. The root net reaches the taps at 56.7 to 59.0 ps against an
aim of 83.4 ps, so every tap takes it at the first choice. The tap, its wire
and the gate then add 109 to 132 ps, and every pin misses the 50 ps aim
(``lp_macro_clock_offset`` in ``tb/pending``). The latest pin,
``u_color_b1_h1``, is the farthest from the taps.

With every tap on the root net, the pins' lead follows the depth of the
flops' tree below the root net, about 164, 147 and 159 ps in attempts 1 to
3, and the hold repair followed the lead:

=================================  ===============  ===============  ===============
tree stage at SS, r29              attempt 1        attempt 2        attempt 3
=================================  ===============  ===============  ===============
mean flop arrival                  228.7 ps         215.1 ps         216.5 ps
root net at the taps               63.6 to 65.4 ps  67.3 to 69.1 ps  56.7 to 59.0 ps
macro pins before the mean flop    33.2 to 59.6 ps  13.6 to 41.8 ps  26.7 to 49.6 ps
macro pins under 50 ps early       8 of 16          16 of 16         16 of 16
hold buffers, of at most 1,350     782              1,302            1,111
hold buffers on macro inputs       17               177              20
=================================  ===============  ===============  ===============

At FF the launching flop's clock to QN and path must cover the macro's 50 ps
hold time and the 8 ps hold uncertainty, less the pin's lead. The lead is
the mean flop's early arrival (102.5 ps) less the pin's late arrival, plus
the common path credit (4.0 ps, from the clock port to the root buffer),
which puts it 6 to 8 ps below the tree stage's offsets at FF. In the flow's
timing of attempt 3's final database, with the later pin of each macro:

===================  ==========  ==========  ==========  ==========  ============
macro                SS, tree    FF, tree    lead at FF  needed at   worst input
                     stage (ps)  stage (ps)  (ps)        FF (ps)     hold (ps)
===================  ==========  ==========  ==========  ==========  ============
``u_zs_b0_h0``       -37.8       -20.2       11.8        46.2        +10.4
``u_zs_b0_h1``       -46.9       -24.9       17.0        41.0        +12.6
``u_color_b0_h0``    -48.7       -25.8       17.5        40.5        +11.1
``u_color_b0_h1``    -49.5       -26.2       18.0        40.0        +10.7
``u_zs_b1_h0``       -49.1       -26.1       18.0        40.0        +19.2
``u_zs_b1_h1``       -38.1       -20.3       12.4        45.6        +13.1
``u_color_b1_h0``    -37.3       -20.0       12.4        45.6        +8.7
``u_color_b1_h1``    -26.7       -14.0       7.6         50.4        +10.6
===================  ==========  ==========  ==========  ==========  ============

The worst end of the final database, ``u_color_b1_h0.u_macro`` input
``wdata_in[46]`` from ``g_writer[1].u_writer.u_slot_data[46]``, needs
44.0 ps, since its flop's clock comes 1.4 ps after the mean, and takes
52.6 ps through the flop and one inverter (+8.7 ps). Sign-off gives it
+7.9 ps (43.5 ps needed, 51.4 ps taken). Hold repair keeps 12 ps on the
global routes and covers the macro inputs with 20 buffers, so the tree is
left as it is.

Spare grid
~~~~~~~~~~

The spare plan keeps its 42 clusters, 4, 2, 2, 2 and 2 in the channels
from west to east and 10 x 3 in the band. Each holds 17 spares and two
ties (798 cells, 84.5 um2, 2.60% of the standard cells against 1% to 3%).
On the compact grid the farthest point of a channel or of the band lies
8.72 to 11.07 um from its target (10.91 to 11.74 um in the base), within
the 12 um reach.

In the compact outline the grid alone does not hold the spare check's
15 um. At 77% routed density the legalizer finds less room near a target,
and the cells of a cluster stand up to 6.88 um from their target in attempt
3, so a register at the farthest point of a gap could stand
11.07 + 6.88 = 17.95 um from a cell of its cluster. The 15 um is held by the
spare check, which measures every register and clock gate of the layout
against the complete clusters and fails the layout beyond it. In attempt 3
the worst register is ``u_input.in_data[113]``, 13.47 um from
``spare_03``. A denser grid would not restore the margin within the area
limit. 3% of the standard cells allows 48 clusters of 2.01 um2, and even
12 x 3 in the band leaves its farthest point 9.6 um from a target, 16.5 um
with attempt 3's spread.

In attempt 1 the flop of cluster 07 in C0 | ZS1 was legalized about 9 um
up into the band, which left three writer registers 15.55 um from a complete
cluster, and the spare check failed. The spare stage now clears the fill
8 um round each target in the compact outline (5 um elsewhere). Attempts 2
and 3 pass at 14.39 and 13.47 um.

Routing and congestion
~~~~~~~~~~~~~~~~~~~~~~

The routing target asks for no overflow before detailed routing. The global
router counts as overflow the gcell edges whose use exceeds the adjusted
capacity, which holds back 25% of the tracks on the signal layers
(``route_layer_adjustment``), and by that measure the compact layout misses
the target. Every such edge still has free tracks, so none is over the full
capacity. The miss stays open as ``compact_route_overflow`` in
``tb/pending``.

==================================================  ==============  =============
global route                                        1.6 base (r25)  compact (r29)
==================================================  ==============  =============
first global route, edges over capacity (tracks)    30 (31)         46 (46)
after repair and hold buffers, edges (tracks)       25 (25)         35 (35)
first detailed routing pass, violations             2,060           2,227
violations at the end                               0               0
routed wire length, spares included                 166,475 um      157,048 um
==================================================  ==============  =============

Attempts 1 and 2 left 43 and 38 edges at the first global route and 29 and
24 after repair. The final congestion report of attempt 3 lists 34 edges,
one of them two tracks over, all horizontal. 13 lie over
``u_color_b0_h0``, 2.1 to 2.7 um inside its west pin edge, at y 6 to 31 um.
There the macro blocks M1 to M4, which leaves M6 as the only horizontal
signal layer, and the router gives each gcell 1 to 6 tracks. 8 straddle the
west pin edge of ``u_zs_b0_h0`` (x 12.5 to 13.1 um, y 9 to 26 um), beside
the narrower west band, where attempt 2 with its west band of 9.404 um had
none. 6 lie over ``u_zs_b1_h1``, and 7 in one column of the band (x 47.9 um,
y 46.7 to 53.6 um). No edge in a channel overflows. Trials of the global
route alone with a smaller reserve (20%, 15% and 10% on M4 alone) still
left 22 to 29 edges, so the route stage keeps 25%. The congestion picture
is ``pictures/congestion.png`` of the compact build.

The routed layout with its spares holds 20,139 standard cells of
3,249.0 um2, 77.0% of the free area. Without the spares it holds 19,341
cells of 3,164.5 um2 (74.9%).

Timing by stage
~~~~~~~~~~~~~~~

Slacks are in ps, setup at SS and hold at FF. The flow's figures use
estimated wires up to the global routes and extracted wires from the final
database on. Sign-off times both modes at all three corners.

===================================================  ==============  =============
stage                                                1.6 base (r25)  compact (r29)
===================================================  ==============  =============
placement, ideal clocks                              +27.8           +28.7
after the tree, setup and hold                       +36.4, +8.0     +33.6, +8.0
global routes, setup and hold                        +23.0, +12.0    +32.0, +12.0
final database, setup and hold                       +25.7, +9.3     +34.7, +8.7
final with spares, setup and hold                    +25.7, +9.4     +34.7, +8.7
sign-off, setup and hold                             +35.5, +7.7     +39.7, +7.9
===================================================  ==============  =============

Hold repair keeps 12 ps on the global routes, and extraction takes 3.3 ps
of it in attempt 3 against 2.7 ps in the base (5.5 ps in attempt 1). The
worst hold end of the final database is the macro input of section Clock
tree above.

Before and after
~~~~~~~~~~~~~~~~

The outline, regions, IR drop, wire length and slacks by stage are compared
above. The rest of the layout against 1.6's base:

=====================================  ===============  ===============
figure                                 1.6 base (r25)   compact (r29)
=====================================  ===============  ===============
standard cells, spares included        20,519           20,139
standard-cell area (um2)               3,278.5          3,249.0
hold buffers, area                     1,219, 85.7 um2  1,111, 79.8 um2
hold buffers on west inputs            802              664
repair buffers                         195              319
clock buffers, taps included           505              318
clock latency and skew (sign-off)      207.3, 12.8 ps   194.1, 16.2 ps
power at TT on the workload            58.31 mW         57.87 mW
standard cells, leakage included       9.51 mW          9.06 mW
SLVT share                             1.0%             1.0%
=====================================  ===============  ===============

Hold repair added 603 buffers after the tree and 508 on the global routes.
Two or three of them stand on 257 of the 352 west data inputs (333 in the
base), where attempt 1 put one buffer, mostly HB4xp67, on 334 inputs.
Power and IR drop rest on the macros' typical-only view and are estimates.
The power goal of the compact outline is 59.5 mW.

Open items
~~~~~~~~~~

- Global routing leaves 35 gcell edges over the adjusted capacity after
  repair (46 at the first route), each with free tracks, against the target
  of no overflow (``compact_route_overflow`` in ``tb/pending``).
- All 16 macro pins come less than 50 ps before the mean flop arrival at SS
  in attempt 3, as in attempt 2 (8 in attempt 1 and 6 in 1.6's base), while
  hold at FF is met (``lp_macro_clock_offset`` in ``tb/pending``).
- The west band routes at 82.9%, the fullest region, and takes the growth
  of any later hold repair first.
- Attempt 2 was not signed off, since attempt 3 replaced it.

Read rule at 1.06 GHz
---------------------

Release 1.9 keeps every outline as it stands: the base and revision B are
release 1.6's, and the compact outline release 1.8's, with the same macro
places, channels, pins and grid. The base is laid out afresh from the
patched RTL, and revision B and the compact outline from its scan-stitched
netlist. The layouts take the ``rr`` grade of ``flow/settings.tcl``, which
is release 1.6's ``lp`` grade with two changes of the clock tree stage:

- The macro tap search reaches 90 um instead of 80. Revision B's root buffer
  stood beyond 80 um of the east gates of ``u_color_b1_h1``, whose pins then
  fell back to a level-2 net and came 0.2 ps after the mean flop arrival,
  which stops the tree stage (run r31).
- Revision B moves its root buffer within 21 um of the clock port, as
  release 1.7 does, and keeps 1.6's clusters of 24 sinks. The tree builder
  had put the root buffer 57 um from the port, and revision B's registers
  came 23.6 ps after the base's.

The read enables now start at the input register and pass the tag
multiplexer before they reach the macro gates, whose enables keep +61.5 to
+69.9 ps at SS (specification, section Timing budgets). The read data registers beside
each macro are clocked only after a read, which is where most of the
standard cells' saving comes from.

In the compact outline the read data registers of some macros stand away
from their pins (those of ``u_zs_b0_h1`` north of the row up to x 60 um,
those of ``u_color_b0_h0`` in the next channel east), and their read data
nets cross the neighbouring macros on the few horizontal tracks there. A
placement region holding each macro's wrapper cells in half the channel
beside its pin edge raised the edges over the router's adjusted capacity
from 26 to 42 after repair, so it was not kept (run r31).

Ready in reset, both grades
---------------------------

Release 1.10 keeps every outline, macro place, pin, seam and power grid of
release 1.9 (standard grade) and release 1.7 (speed grade), and lays each
grade out afresh with that release's settings. Two layouts differ in their
plan, the compact layout in two ways:

- The speed grade's revision B tree takes release 1.6's clusters of 24
  sinks (grade ``fast_ready``), with the root buffer within 21 um of the
  clock port as in release 1.7. With the tree builder's own clusters it came
  out a level deeper than its base (path depth 6 to 7 against 5 to 7), and
  its registers came 10.4 ps after the base's at SS on extracted wiring, the
  earliest port register 17.4 ps; with clusters of 24 every arrival lies
  within +1.4 to +7.8 ps of the base's (run r33). ``-balance_levels`` alone
  left the tree as it was.
- The compact layout's spare grid takes three clusters in the east channel
  and three in the west one (4 and 2 before), still 42 clusters. The east
  channel is 4.0 um wide, and the flop of its southern cluster found no free
  site nearer than 4.3 um north of its target, so a register in the
  channel's south-east corner stood 15.23 um from the cluster's farthest
  cell, over the 15 um limit; legalizing the flops before the other spares
  did not move it. With three clusters the worst register stands 13.37 um
  from its cluster, and the west channel, 8.5 um wide, keeps every point
  within 10.2 um of a target (runs r33, r35).
- The compact layout is placed routability-driven
  (``LAYOUT_PLACE_ROUTABILITY``), with the placer aiming its estimate of the
  global routes at 0.9 of capacity. Its wiring crosses the macro pairs south
  of their top edge, where M6 is the only horizontal signal layer: bank 0's
  writer has cells on both sides of its color pair, and lane write data runs
  to macros one or two pairs away. At the placer's default aim of 1.0 its
  estimate topped out at 0.974 and it made no room, and the router left 35
  gcell edges over its adjusted capacity after repair; at 0.9 it spreads the
  channels' buffers and leaves 24, each one track over with free tracks, in
  columns over ``u_color_b0_h0``, ``u_zs_b0_h0``, ``u_zs_b1_h1`` and
  ``u_color_b0_h1`` (11, 7, 5 and 1; run r35). The target of none stays open
  (``compact_route_overflow``).
