r02: trial placement on the designed floorplan
==============================================

The netlist of r01 went through floorplan, scan swap, power grid and placement
(``make place``, commit c9ca28b, 4 threads).

.. image:: r02_placed.png

Outline
-------

The outline is derived in the floorplan document. For 2,653 um2 of standard
cells the die is 120.528 x 75.330 um and the core 116.208 x 71.010 um, at a
starting utilization of 48.9%. Revision B's core is 66.960 um high (53.7%).
The four macro pairs with their halos take 82.9 um of the core width. At the
planned 8 um the five channels did not fit, so the least channel beside a pin
edge was lowered to 4 um (design review DR11).

.. list-table:: Floorplan check, base outline
   :header-rows: 1

   * - region
     - x (um)
     - at the start
     - placed
   * - west band
     - 2.2 to 27.2
     - 49.8%
     - 58.2%
   * - ZS0 | C0
     - 27.2 to 53.2
     - 49.0%
     - 57.3%
   * - C0 | ZS1
     - 53.2 to 77.9
     - 49.9%
     - 58.4%
   * - ZS1 | C1
     - 77.9 to 104.0
     - 48.0%
     - 56.1%
   * - east band
     - 104.0 to 118.4
     - 46.8%
     - 54.7%

All 535 pins are on their edges, ``clk`` is at the middle of the north edge,
and the 4,659 scan flops form 16 chains of 291 or 292.

Timing
------

With ideal clocks, placement meets the 943 ps clock at SS with a worst slack
of +37.4 ps, so the target of WNS no worse than -47 ps holds without an RTL
change. The worst paths are all in the plane setup::

    Startpoint: u_plane.positions[30]$_SDFF_PP1_
    Endpoint: u_plane.s1_offset[102]$_DFF_P_
      161.46 ^ u_plane._5177_/Y (XNOR2x2_ASAP7_75t_SL)   fanout 37
      848.75   data arrival time
       37.43   slack (MET)
    Startpoint: u_plane.s1_depth[0]$_DFF_P_
    Endpoint: u_plane.sample_depth[60]$_DFF_P_
       45.09   slack (MET)

The first is the sample position times the slope at S1, whose position bit
fans out to 37 partial products. The second is the 24-bit add and clamp of
the per-sample depth at S2. Both stages have about 40 ps left, which the clock
tree's skew and the routed wires will use. They are the first to watch in
the layout pass.

Hold is not repaired at this stage. The worst hold slack is -10.9 ps, on the
``scan_in`` inputs, which have a minimum input delay of 0.

Revision B trial
----------------

The same flow placed revision B's outline (``LAYOUT_REVISION=revb``, build
folder ``build/rop_revb``) from the stitched netlist of the base placement.
The die is 120.528 x 71.280 um. The floorplan check passes, with the five
regions at 53.9%, 53.5%, 53.6%, 53.8% and 53.3% at the start, and the 16
chains are kept as stitched. Worst setup slack at SS is +46.1 ps with ideal
clocks.

Repair in that run changed the netlist (19,884 cells placed in the base,
19,704 in revision B), so revision B's netlist is not yet frozen as the
specification requires. The layout pass of revision B must keep the base
netlist and only place and route it.

Not checked here
----------------

No clock tree, routing, hold repair or extraction. ``signoff run --early``
passes on the placed DEF (constraints, taps and exceptions only).
