Integrating Kefalonia-ROP
=========================

``rop`` is a hard block with one clock, one synchronous reset and sixteen
scan chains. The GPU places one instance beside each of its 12 shader cores.
Its quad input faces the shader core's return path on the west, its mask and
pixel outputs face the fragment retire logic and the tile writeback on the
east, and its clock, reset, scan and occlusion-query pins are on the north
edge.

Release 1.10 ready in reset
---------------------------

Release 1.10 clears ``w_quad_ready`` at the first edge that samples
``rst_n`` low, so that the block accepts no packet while it is in reset (the
specification, section Reset). Up to release 1.9 of the standard grade and
release 1.7 of the speed grade it kept its value from before reset in that
cycle, and a packet offered then was taken and lost. Both grades are laid
out afresh (run r33): the standard grade in the base, revision B and the
compact outline from release 1.9's function, the speed grade in the base and
revision B from release 1.7's. Their views are built under
``build/rop_ready_spare``, ``build/rop_revb_ready_spare``,
``build/rop_compact_ready_spare``, ``build/rop_fast_ready_spare`` and
``build/rop_revb_fast_ready_spare`` with ``make ready-layout-all`` and
``make fast-ready-layout-all``.

What stays as in 1.9 (standard grade) and 1.7 (speed grade):

- The die, the macro places, every pin's shape, layer and place, and the
  pin order: 0 differences in DEF, LEF and pin order file against the last
  release of the same outline.
- The ports and their function, cycle for cycle, outside the cycle from
  edge R. The port budgets, the clock ``clk`` at 943 ps and 833 ps, the 16
  scan chains and the scan shift at 10 ns. The spare list by names and kinds
  (42 clusters); in the compact layout one cluster stands in the east channel
  instead of the west one.

What the top changes to take release 1.10:

- The sender of the quad input sees ``w_quad_ready`` low in the cycle from
  edge R, so a packet offered then stays with the sender until H+4.
- The timing views: Liberty at SS, TT and FF and the SDC of each mode come
  from the release 1.10 build of the same outline. The mean register arrival
  at SS on extracted wiring is 188.4 ps in the base, 189.3 ps in revision B
  and 192.0 ps in the compact layout of the standard grade, and 187.2 ps and
  191.5 ps in the speed grade's base and revision B (1.9: 178.1, 187.6 and
  189.5 ps; 1.7: 189.3 and 193.0 ps), so the top's clock balance moves by
  10.3 ps in the standard grade's base, 2.5 ps in the compact layout and by
  2.1 ps or less elsewhere.
- The chain order file (``final/scan_chains.txt``): the chains are stitched
  by the new placement, so the test patterns are made again. Revision B and
  the compact layout keep their base's chains.
- The power budget stays within 0.5 mW of release 1.9's and 0.2 mW of
  release 1.7's (48.35, 48.31 and 47.97 mW; 65.80 and 65.76 mW at TT on the
  workload, estimates).

Release 1.9 read rule
---------------------

Release 1.9 is release 1.6's function at 943 ps with the read rule: a macro
is read only where the pipeline uses its data (the specification, section
Macro reads). It is laid out afresh in the base, revision B and the compact
outline (run r31), and the block draws 48.1 mW on the workload at TT in the
base, 48.23 mW in revision B and 48.4 mW in the compact layout, against
58.3, 58.1 and 57.9 mW in releases 1.6 and 1.8 (estimates, on the macros'
typical-only view). Its views are built under ``build/rop_rr_spare``,
``build/rop_revb_rr_spare`` and ``build/rop_compact_rr_spare`` with ``make
rr-layout-all``. The saving is not in the 1.2 GHz grade, which stays as
released in 1.7.

What stays as in 1.6 (base, revision B) and 1.8 (compact):

- The die, the macro places, every pin's shape, layer and place, and the
  pin order: 0 differences in DEF, LEF and pin order file against the last
  release of the same outline.
- The ports, their function, the STATE fields, the latencies and the
  throughput, cycle for cycle at the ports. The port budgets, the single
  clock ``clk`` at 943 ps, the 16 scan chains of 291 and 292 flops and the
  scan shift at 10 ns. The spare list by names and kinds (42 clusters).

What the top changes to take release 1.9:

- The timing views: Liberty at SS, TT and FF and the SDC of each mode come
  from the release 1.9 build of the same outline. The mean register arrival
  at SS is 178.1 ps in the base, 187.6 ps in revision B and 189.5 ps in the
  compact layout (1.6: 203.4 and 203.8 ps, 1.8: 190.0 ps), so the top's clock
  balance moves by up to 25 ps in the base.
- The chain order file (``final/scan_chains.txt``): the chains are stitched
  by the new placement, so the test patterns are made again. Revision B and
  the compact layout keep the new base's chains.
- The power budget: about 10 mW less on the workload in each outline, 8.8 mW
  of it in the macros' read clock pins, and a static IR drop of 0.49% instead
  of 0.59%. The saving follows the traffic: a cleared tile, pixels with no
  covered sample and expanded pixels' single colors take no read.

Release 1.8 compact outline
---------------------------

Release 1.8 is release 1.6's base netlist, at 943 ps, laid out in a
compact slot 12.5% smaller than the base outline (run r29). Its views are
built under ``build/rop_compact_spare`` with ``make compact-layout-all``.

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 base
     - compact
   * - die (um)
     - 120.528 x 75.330
     - 112.752 x 70.470
   * - core (um, from 2.16, 2.16)
     - 116.208 x 71.010
     - 108.432 x 66.150
   * - west pins, M4 and M6
     - 354 from y = 4.14 to 67.15
     - the same order and layers, from y = 4.14 to 66.32
   * - east pins, M4 and M6
     - 107 from y = 4.14 to 67.12
     - the same order and layers, from y = 4.14 to 66.30
   * - north pins, M5 and M7
     - 72, ``clk`` at x = 60.24
     - the same order and layers, scaled onto the shorter edge, ``clk`` at x = 56.40
   * - supply pins on M9
     - 21 VDD and 22 VSS straps
     - 20 VDD and 20 VSS straps, at the same pitch from the core's corner
   * - mean clock arrival at the registers, SS, TT, FF
     - 203.4, 146.2, 114.1 ps
     - 190.0, 136.7, 107.2 ps
   * - port registers against that mean, SS
     - -3.9 to +4.8 ps
     - -4.4 to +3.2 ps
   * - clock skew at SS
     - 11.2 ps
     - 16.6 ps
   * - static IR drop, VDD and VSS
     - 0.59% and 0.57%
     - 0.59% and 0.57%
   * - power at TT on the workload (estimate)
     - 58.31 mW
     - 57.87 mW

What stays as in 1.6's base:

- The scan-inserted netlist, apart from repair and hold buffers, sizes,
  the clock tree and the spares: the sign-off command proves the compact
  layout equivalent to 1.6's base and holds its ports and logic to 1.6's
  stitched netlist. The ports, function, latencies and throughput, the
  port budgets, the single clock ``clk`` at 943 ps, the 16 scan chains in
  the same order and the spare list by names and kinds.
- Every signal pin on the same edge, in the same order along it and on the
  same layer (``make compact-pin-order``, 0 differences). Positions and
  pitch follow the smaller die.

What the top changes to take release 1.8:

- The slot: 112.752 x 70.470 um, with the pins at the positions of the
  compact pin order file (``views/rop_pins.txt``). The routes to the pins
  are made again, since every pin moves along its edge.
- The timing views: Liberty at SS, TT and FF and the SDC of each mode from
  the compact build. The mean register arrival at SS is 13.4 ps earlier
  than in 1.6's base, so the top's clock balance moves by that much.
- The chain order file: the chains are 1.6's base chains in the same
  order, so the test patterns of 1.6's base apply.

One compact slot serves every instance, revision B's place included, since
the compact die (112.752 x 70.470 um) lies inside revision B's (120.528 x
71.280 um) and leaves the north strip to the neighbour. The base and
revision B layouts do not fit the compact slot, so a top that takes the
slot for all twelve instances takes the compact layout for all of them.

Release 1.7 speed grade power recovery
--------------------------------------

Release 1.7 is release 1.6's function, with a clock gate on each macro
clock pin, in the speed grade at 833 ps, laid out afresh in both outlines
(run r27). It replaces release 1.5 as the speed grade. The macros take a
clock edge only in the cycles in which they are read or written, and the
block draws 65.9 mW on the workload at TT in both outlines, against 90.9
and 91.0 mW in 1.5 (estimates, on the macros' typical-only view). Its views
are built under ``build/rop_fast_lp_spare`` (base) and
``build/rop_revb_fast_lp_spare`` (revision B), with ``make
fast-lp-layout-all``.

What stays as in 1.5:

- The die, the macro places, every pin's shape, layer and place, and the
  pin order: 0 differences in DEF, LEF and pin order file against 1.5 of the
  same outline.
- The ports, their function, the STATE fields, the latencies and the
  throughput, cycle for cycle at the ports. The port budgets, the single
  clock ``clk`` at 833 ps, the 16 scan chains of 292 and 291 flops and the
  scan shift at 10 ns.
- The spare list by names and kinds (42 clusters), every spare free.

What the top changes to take release 1.7:

- The timing views: Liberty at SS, TT and FF and the SDC of each mode come
  from the release 1.7 build of the same outline. The mean register arrival
  at SS is 189.3 ps in the base and 193.0 ps in revision B (1.5: 190.3 and
  186.3 ps), with skew of 13.9 and 12.3 ps, so the top's clock balance moves
  by 1 ps in the base and 7 ps in revision B.
- The chain order file (``final/scan_chains.txt``): the chains are stitched
  by the new placement, so the test patterns are made again.
- The power budget: 25 mW less on the workload, all of it in the macros'
  clock pins, and a static IR drop of 0.67% instead of 0.90%. With little
  traffic the saving grows, since an idle macro draws no clock power beyond
  the fixed 3.4 mW a macro of the fast limits.

Release 1.6 power recovery
--------------------------

Release 1.6 is release 1.4's function at 943 ps with a clock gate on each
macro clock pin, laid out afresh in both outlines (run r25). The macros now
take a clock edge only in the cycles in which they are read or written, and
the block draws 58.3 mW on the workload at TT in the base and 58.1 mW in
revision B, against 80.4 and 80.0 mW in 1.4 (estimates, on the macros'
typical-only view). Its views are built under ``build/rop_lp_spare`` (base)
and ``build/rop_revb_lp_spare`` (revision B), with ``make lp-layout-all``.
The saving was not in the 1.2 GHz grade, which stayed as released in 1.5
until release 1.7.

What stays as in 1.4:

- The die, the macro places, every pin's shape, layer and place, and the
  pin order: 0 differences in DEF, LEF and pin order file against 1.4 of the
  same outline.
- The ports, their function, the STATE fields, the latencies and the
  throughput, cycle for cycle at the ports. The port budgets, the single
  clock ``clk`` at 943 ps, the 16 scan chains of 292 and 291 flops and the
  scan shift at 10 ns.
- The spare list by names and kinds (42 clusters), every spare free.

What the top changes to take release 1.6:

- The timing views: Liberty at SS, TT and FF and the SDC of each mode come
  from the release 1.6 build of the same outline. The mean register arrival
  at SS is 203.4 ps in the base and 203.8 ps in revision B (1.4: 199.4 and
  195.1 ps), so the top's clock balance moves by 4 to 9 ps.
- The chain order file (``final/scan_chains.txt``): the chains are stitched
  by the new placement, so the test patterns are made again.
- The power budget: 22 mW less on the workload, all of it in the macros'
  clock pins, and a static IR drop of 0.59% instead of 0.80%. With little
  traffic the saving grows, since an idle macro draws no clock power beyond
  the fixed 3.0 mW a macro of the limits.

Release 1.5 speed grade
-----------------------

Release 1.5 adds a faster grade of the same block: release 1.4's function,
ports and outlines, closed at 833 ps (1.2 GHz) at SS in both outlines
(runs r21 and r22). The top takes either grade in the same slot. Its views
are built under ``build/rop_fast_spare`` (base) and
``build/rop_revb_fast_spare`` (revision B), with ``make fast-layout-all``.

What stays as in 1.4:

- The die, the macro places, every pin's shape, layer and place, and the
  pin order: 0 differences in DEF, LEF and pin order file against 1.4 of the
  same outline.
- The ports and their function, the STATE fields of 1.2 and 1.4, the
  latencies (mask latency 8 cycles) and the throughput (2 cycles a quad).
- The port budgets in picoseconds (west 420, east masks 470, east pixels
  380, north 510), counted from the block's mean clock arrival.
- The single clock ``clk``, the clock gates, the scan ports and the 16
  chains of 292 and 291 flops, and the scan shift at 10 ns.
- The spare list by names and kinds (42 clusters), every spare free.

What the top changes to take the fast grade:

- The clock period is 833 ps, with the same uncertainty and derates.
- The timing views: Liberty at SS, TT and FF and the SDC of each mode come
  from the fast build of the same outline, which has its own netlist and
  placement. The mean register arrival at SS is 190.3 ps in the base and
  186.3 ps in revision B (1.4: 199.4 and 195.1 ps), with skew of 13.1 and
  12.0 ps, so the top's clock balance moves by about 9 ps.
- The chain order file (``final/scan_chains.txt``): the chains are stitched
  by the fast placement, so the order of flops differs from 1.4's and the
  test patterns are made again.
- Power on the workload at TT rises from 80.4 to 90.9 mW (base), of which
  the standard cells 9.6 to 10.8 mW and the macros 70.8 to 80.1 mW;
  leakage stays 1.05 mW. The static IR drop rises from 0.80% to 0.90%.
  Both rest on the macros' typical-only model.

Release 1.4 senders
-------------------

Release 1.4 adds one field to the STATE packet: bit [120] is the
alpha-to-coverage order. When it is set, alpha to coverage takes its samples
in the order 0, 3, 1, 2 (the specification, section Coverage). Releases 1.3
and earlier ignore this bit. A sender written for 1.3 must therefore write 0
into bit 120 of every STATE packet, which gives 1.3's behaviour. A sender
that leaves junk in the unnamed bits of STATE must clear this bit before it
moves to 1.4. No other port, field, latency or throughput changes.

Release 1.4
-----------

Release 1.4 makes the alpha-to-coverage order of the previous section from
release 1.3's spare cells, in the metal layers alone, on 1.3's routed
layouts of both outlines (see the ECO notes). Every cell of 1.3 keeps its
master, place and orientation, so only the masks of M1 to M5 and V1 to V4
change; M6 to M9, V5 to V8 and every base layer are 1.3's. Its hand-off
views replace 1.3's in both outlines, and are built under ``build/rop_metal``
and ``build/rop_revb_metal``. For the top:

- The LEF abstract and the pin order file are unchanged: 0 differences in
  DEF, LEF and pin order file against 1.3, in both outlines.
- The netlist is 1.3's with 74 pins moved between nets. 20 spares are now
  in use (the change list, ``views/rop_metal_changes.txt``, gives each with
  its role, and every pin moved), and the spare list of those still free is
  ``views/rop_spares_free.txt``. The top must still keep every ``spare_*``
  cell.
- The new state register is ``spare_03_flop_0`` on the coverage unit's
  state clock gate, which now drives seven registers.
- Chain 7 grows to 292 flops (table in section Scan chains): the new
  register stands ahead of ``g_lane[5].u_lane.d1_word[7]``, so the bits
  ahead of it reach ``scan_out[7]`` one shift later and inverted. The 1.4
  chain order file (``final/scan_chains.txt``) replaces 1.3's.
- The state clock gate's seventh register moves the latest register
  arrival at SS from 217.0 to 220.4 ps in the base (207.2 to 210.7 ps in
  revision B) and the register skew from 22.6 to 25.9 ps (19.2 to 22.8 ps);
  the mean arrival and the port registers' arrivals stay within 0.1 ps
  (the clock reports of 1.3 and 1.4).
- Worst setup and hold are 1.3's, standard-cell power at TT rises by 5 uW,
  leakage and the IR drop are unchanged (run r19).

Release 1.3
-----------

Release 1.3 puts 42 clusters of spare cells into release 1.2's routed
layouts of both outlines, so that a logic fix found after the base layers
are made can be wired in metal alone (see the ECO notes). The function, the
ports, the latencies and the scan chains are 1.2's. Its hand-off views
replace 1.2's in both outlines, and are built under ``build/rop_spare`` and
``build/rop_revb_spare``. For the top:

- The LEF abstract and the pin order file are unchanged: 0 differences in
  DEF, LEF and pin order file against 1.2, in both outlines (run r17).
- The netlist gains 798 cells named ``spare_NN_KIND_I``, 17 spares and two
  tie cells in each cluster, and 84 tie nets ``spare_NN_low`` and
  ``spare_NN_high``. Every spare input is tied in its cluster and every
  spare output is open. The top must keep them: a tool that sweeps
  unloaded cells from the block's netlist must be told not to.
- The spare list (``views/rop_spares.txt``) gives each spare's cell, place,
  cluster and the level on each input. It is the same list in both
  outlines, with each outline's own places.
- The 42 spare flops are not in the scan chains and their clocks are tied
  low, so the chain order file and the clock tree are 1.2's. Their stuck-at
  faults cannot be observed and count as tied or unused.
- Timing, power and IR drop are 1.2's: worst setup and hold unchanged, the
  clock arrivals within 0.1 ps, 2 uW more standard-cell power and 0.7 uW
  more leakage at TT (run r17).

Release 1.2
-----------

Release 1.2 adds one field to the STATE packet: bits [119:116] are the
sample disable mask, and a bit set there removes that sample of every pixel
from the coverage of the quads that follow (the specification, section
Coverage). Release 1.1 ignores these bits. A sender written for 1.1 must
therefore write 0 into bits [119:116] of every STATE packet, which gives
1.1's behaviour, or the samples set there are disabled. A sender that leaves
junk in the unnamed bits of STATE must clear these four bits before it moves
to 1.2. No other port, field, latency or throughput changes.

Release 1.2 is an ECO on release 1.1's routed layouts (see the ECO notes),
and its hand-off views replace 1.1's in both outlines. They are built under
``build/rop_eco`` and ``build/rop_revb_eco`` (next section). For the top:

- The LEF abstract and the pin order file are unchanged. The pin comparison
  of 1.1 against 1.2 gives 0 differences in DEF, LEF and pin order file, in
  both outlines.
- The input timing of ``w_quad_data[119:116]`` is unchanged. These bits
  already went to the input registers, which now also feed the mask
  registers. In a one-off probe of the Liberty views (not a project check),
  no setup or hold constraint of any input moved by more than 0.5 ps except
  ``w_quad_data[132]`` in the base (0.8 ps at SS) and ``scan_in[7]`` in
  revision B (0.7 ps at SS).
- The mean flop arrival and the port registers' arrivals are unchanged
  within 0.1 ps at every corner (the clock reports of 1.1 and 1.2, run
  r15). The latest register arrival moved later, because the mask's four
  registers load the state copy's clock gate, which now drives six
  registers. At SS it went from 206.3 to 217.0 ps in the base (skew at the
  registers 12.1 to 22.6 ps) and from 205.3 to 207.1 ps in revision B. The
  timing views' largest clock tree path at SS grew by the same amount.
- Four scan chains grow by one flop each (table below). A chain's data
  still reaches ``scan_out`` inverted once per flop, so on chains 3 to 6
  the stream arrives one shift later and of the other polarity than in 1.1.
  The 1.2 chain order file (``final/scan_chains.txt``) replaces 1.1's. In
  both outlines ``u_coverage.sample_disable[0]`` to ``[3]`` stand in chains
  3 to 6 just ahead of ``g_lane[1].u_lane.d1_word[5]``,
  ``g_lane[1].u_lane.d2_word[4]``, ``g_lane[5].u_lane.t_stored[5]`` and
  ``g_lane[5].u_lane.d2_word[14]``.

Release 1.1
-----------

Release 1.1 replaces release 1.0's hand-off views of both outlines: netlist,
DEF, SPEF, GDS, LEF abstract, Liberty, SDC and pin order file. The ports,
pins, outline, budgets, cycle latency and scan chains are unchanged, and
so is the clock definition. The layout differs inside:

- hold repair uses the kit's hold buffers;
- the macros' clock pins come 28 to 77 ps before the mean flop arrival at SS,
  through two buffers each;
- there are fewer cells (about 1,500 fewer hold buffers).

The top must time 1.1 with 1.1's views. The mean flop arrival moved by at
most 2.4 ps against 1.0's in either outline. The ranges of the input hold
constraints moved by up to 14 ps, and a single pin can move more. Both are given below (run r13, 1.0's from release 1.0's
final layouts, each view written in a session of its own).

.. list-table:: Clock arrival at the flops (ps, midway between early and late)
   :header-rows: 1

   * - corner
     - base 1.0
     - base 1.1
     - rev. B 1.0
     - rev. B 1.1
   * - SS mean
     - 198.3
     - 199.3
     - 192.6
     - 195.0
   * - TT mean
     - 142.8
     - 143.1
     - 138.4
     - 140.0
   * - FF mean
     - 111.2
     - 111.4
     - 107.9
     - 109.1
   * - port registers from the mean, SS
     - -2.2 to +5.0
     - -4.6 to +5.2
     - -3.9 to +1.7
     - -7.0 to +2.0
   * - macro clock pins, SS (min to max)
     - with the flops
     - 142.4 to 175.9
     - with the flops
     - 129.1 to 166.8

.. list-table:: Hold constraints at the inputs in the Liberty views (ps from ``clk``, largest table entry per pin, range over the pins)
   :header-rows: 1

   * - pins, corner
     - base 1.0
     - base 1.1
     - rev. B 1.0
     - rev. B 1.1
   * - ``w_quad_data``, FF
     - 78.7 to 97.8
     - 72.2 to 97.0
     - 76.6 to 101.0
     - 76.0 to 101.8
   * - ``w_quad_data``, SS
     - 114.7 to 155.3
     - 101.0 to 169.0
     - 110.3 to 169.2
     - 112.3 to 182.3
   * - ``scan_in``, FF
     - 69.9 to 88.9
     - 73.5 to 87.9
     - 79.6 to 93.3
     - 78.1 to 92.0
   * - ``e_pix_ready``, FF
     - 73.0
     - 78.1
     - 84.9
     - 79.3
   * - ``rst_n``, FF
     - 74.0
     - 76.4
     - 80.5
     - 84.6

The hold constraints were read from the views by a probe, which is not a
project check. It takes each input pin's largest table entry. The other
inputs (``w_quad_valid``, ``scan_en``) have no hold constraint in the views.

What the top must provide
-------------------------

* ``clk`` at 943 ps in functional mode and 10 ns in scan shift, entering at
  the middle of the north edge. There is no other clock and no asynchronous
  input.
* ``rst_n`` synchronous to ``clk``, active low, held low for at least 4
  cycles. The block registers it at its north edge, so the top only has to
  meet the north input budget.
* ``scan_en`` at 0 in functional operation and 1 during scan shift, and the
  sixteen ``scan_in`` bits. Capture uses the functional clock.
* Supplies VDD and VSS on the block's M9 pins. Signals must not cross the
  block on M8 or M9.

Port budgets
------------

The block meets these budgets, counted from the mean clock arrival at its
registers. The top owns the rest of each cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block (ps, maximum)
     - minimum
   * - ``w_*``
     - 420
     - 0
   * - ``e_mask_*``
     - 470
     - 0
   * - ``e_pix_*``
     - 380
     - 0
   * - north ports (``rst_n``, ``scan_*``, ``n_occl_*``)
     - 510
     - 0
   * - every port in scan shift
     - 5000
     - 0

Inputs are timed as driven by ``BUFx2_ASAP7_75t_L`` and outputs with 4 fF of
load.

Reset sharing
-------------

The fragment retire logic and the tile writeback share ``rst_n`` with this
block. When ``rst_n`` falls, ``e_mask_valid`` and ``e_pix_valid`` are low from
the second clock edge on, and stay low until three cycles after ``rst_n`` is
released. The retire logic must drop the masks of quads that it has
outstanding, and the tile writeback must drop a tile whose pixel stream ended
without ``last``. The shader core must not expect masks for quads that it sent
before reset. The exact cycles are in the interface document.

Masks have no back-pressure
---------------------------

``e_mask_valid`` is asserted exactly L cycles (8 with eight sample lanes)
after the quad was accepted. The retire logic has no buffering, so it must
take a mask in every cycle. Throughput control is on the west port only,
where ``w_quad_ready`` is a register.

Outlines
--------

Both outlines ship until the top settles on the neighbour's floorplan.
Revision B gives a full-width strip of the north edge (15 rows, 4.05 um) to
the neighbouring texture cache. It has the same scan-inserted netlist, clock
definitions, budgets, cycle latency and scan chains as the base outline;
only placement, repair buffers and sizes, the clock tree, routing and fill
were redone. Figures are from run r13 (release 1.1).

.. list-table::
   :header-rows: 1

   * - item
     - base
     - revision B
   * - die (um)
     - 120.528 x 75.330
     - 120.528 x 71.280
   * - core (um, from 2.16, 2.16)
     - 116.208 x 71.010
     - 116.208 x 66.960
   * - west pins
     - 354 on M4 and M6, ``w_*``
     - the same positions, layers and shapes
   * - east pins
     - 107 on M4 and M6, ``e_*``
     - the same positions, layers and shapes
   * - north pins
     - 72 on M5 and M7 at y = 75.330
     - the same order, layers and x at y = 71.280
   * - south pins
     - none
     - none
   * - supply pins
     - M9 straps, 21 VDD and 22 VSS
     - the same x positions, 4.05 um shorter
   * - clock entry
     - ``clk`` on M7 at x = 60.24, north edge
     - the same x on the new north edge
   * - mean clock arrival at the registers, SS, TT, FF
     - 199.3, 143.1, 111.4 ps
     - 195.0, 140.0, 109.1 ps
   * - port registers against that mean, SS
     - -4.6 to +5.2 ps
     - -7.0 to +2.0 ps
   * - clock skew at SS
     - 12.1 ps
     - 17.3 ps
   * - static IR drop, VDD and VSS
     - 0.80% and 0.76%
     - 0.80% and 0.76%

The west, east and south edges of revision B are unchanged, and its north
pins keep their order and x offsets from the west core edge. The pin
comparison (``make pin-compare``) found no difference on the final DEFs, the
LEF abstracts or the pin order files (run r13). Revision B's clock arrivals
are within 10 ps of the base's at every corner (``make clock-compare``); the
largest change is the latest port register, 7.5 ps earlier at SS. Each outline ships its
own timing views, and the top must time each outline with its own.

Static IR drop
--------------

The specification allows 3% of the supply on VDD and on VSS. That figure
covers this block alone, measured from its M9 pins. The drop of the chip's
grid down to those pins adds to it, so the top's grid must be planned with
its own share. The routed block drops 0.80% on VDD and 0.76% on VSS in both
outlines, at 80.4 mW (base) and 80.0 mW (revision B) on the workload (run
r13; 1.0: the same drops at 80.7 mW, run r08), a quarter of the 3%. These
are estimates, because the macro's Liberty is typical only and sign-off adds
the specified 3 mW a macro to it.

Scan chains
-----------

The chains are the same in both outlines: the same flops in the same order,
and ``scan_in[i]`` and ``scan_out[i]`` on M7 over strip ``i`` of the north
edge. Each chain inverts from one flop to the next (``SDFHx*`` has only
``QN``). Positions are pin centres, x from the die's west edge.

.. list-table::
   :header-rows: 1

   * - chain
     - flops in 1.1
     - flops in 1.2 and 1.3
     - flops in 1.4
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - 292
     - 292
     - 292
     - 6.672
     - 8.656
   * - 1
     - 292
     - 292
     - 292
     - 13.712
     - 15.696
   * - 2
     - 292
     - 292
     - 292
     - 20.688
     - 22.672
   * - 3
     - 291
     - 292
     - 292
     - 27.728
     - 29.712
   * - 4
     - 291
     - 292
     - 292
     - 34.704
     - 36.688
   * - 5
     - 291
     - 292
     - 292
     - 41.744
     - 43.728
   * - 6
     - 291
     - 292
     - 292
     - 48.720
     - 50.768
   * - 7
     - 291
     - 291
     - 292
     - 55.760
     - 57.744
   * - 8
     - 291
     - 291
     - 291
     - 62.800
     - 64.784
   * - 9
     - 291
     - 291
     - 291
     - 69.776
     - 71.760
   * - 10
     - 291
     - 291
     - 291
     - 76.816
     - 78.800
   * - 11
     - 291
     - 291
     - 291
     - 83.792
     - 85.840
   * - 12
     - 291
     - 291
     - 291
     - 90.832
     - 92.816
   * - 13
     - 291
     - 291
     - 291
     - 97.808
     - 99.856
   * - 14
     - 291
     - 291
     - 291
     - 104.848
     - 106.832
   * - 15
     - 291
     - 291
     - 291
     - 111.888
     - 113.872

Hand-off views
--------------

``make signoff`` writes the views of both outlines and both grades. The
speed grade's are under ``build/rop_fast_spare`` and
``build/rop_revb_fast_spare``, with the spare list. Release 1.4's are under
``build/rop_metal`` and ``build/rop_revb_metal``, release 1.3's under
``build/rop_spare`` for the base and ``build/rop_revb_spare`` for revision
B, release 1.2's, the spares' start, under ``build/rop_eco`` and
``build/rop_revb_eco``, and release 1.1's, the ECO's start, under
``build/rop`` and ``build/rop_revb``. ``make spare-layout-all`` builds
release 1.3's views of both outlines (and 1.1's and 1.2's final databases
first), ``make eco-layout-all`` release 1.2's, ``make layout-all`` 1.1's
base views alone, and ``make revb-layout-all`` 1.1's revision B views. None
of them is committed. They are rebuilt from the checkout. The files and
targets below are the same in each build folder. In an ECO or spare build
the final database comes from the ECO or spare stage instead of the stages
of 1.1. A spare build also writes the spare list, ``views/rop_spares.txt``.

.. list-table::
   :header-rows: 1

   * - view
     - file in each build folder
     - make target (base, revision B)
     - how it is made
   * - layout
     - ``final/rop.gds``
     - ``gds``, ``revb-gds``
     - KLayout merges the routed DEF with the kit's cell layouts. The
       register-file macros have no layout in the kit and stay black boxes,
       taken from their LEF.
   * - netlist
     - ``final/rop.v``
     - ``layout-final``, ``revb-layout-final``
     - scan-inserted, routed, without taps and fill
   * - placed and routed design
     - ``final/rop.def``
     - ``layout-final``, ``revb-layout-final``
     -
   * - parasitics
     - ``final/rop.spef``
     - ``layout-final``, ``revb-layout-final``
     - one extraction serves SS, TT and FF, since the kit has one set of
       extraction rules; sign-off uses the same
   * - constraints
     - ``views/rop_func.sdc``, ``views/rop_shift.sdc``
     - ``views``, ``revb-views``
     - each mode read on the final database in a session of its own and
       written out, with propagated clocks
   * - abstract
     - ``views/rop.lef``
     - ``views``, ``revb-views``
     - pins, every layer in use blocked over the die, supply pins on M9
   * - timing views
     - ``views/rop_ss.lib``, ``rop_tt.lib``, ``rop_ff.lib``
     - ``views``, ``revb-views``
     - each from a session with its own corner alone, and without the input
       driving cell, which the top counts itself
   * - pin order
     - ``views/rop_pins.txt``
     - ``views``, ``revb-views``
     - one line per signal pin: name, edge, order along the edge, centre x
       and y, layer

The pin order file is generated from each final layout, not read by the
pin placement. The floorplan script places the pins by rule (see the
floorplan notes), and revision B's pin comparison reads both outlines' pin
order files as well as their DEFs and LEF abstracts.

Not checked on the views: the timing views against the layout; the LEF
abstract against the GDS; the GDS with real macro layouts. Sign-off checks
the routed DEF, GDS, netlist and parasitics themselves.

The two outlines' timing views were compared once by a probe that is not a
project check (run r08 views). The setup and hold constraints at the input
pins differ by up to 71 ps at SS and 35 ps at FF, since each placement gives
its own paths from the pins to the first registers. Both outlines meet the
same port budgets, which sign-off checks on each. The clock-to-output tables
of ``w_quad_ready`` and several ``scan_out`` bits use other table indices in
the two views and were not compared value by value. The top must therefore
time each outline with its own views. In release 1.1 the outlines' input
hold constraints still differ (see the table under "Release 1.1"); the setup
constraints of 1.1 were not compared.
