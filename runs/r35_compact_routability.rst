r35: release 1.10's compact layout placed routability-driven
============================================================

Run r35 placed release 1.10's compact layout again with routability-driven
placement and signed it off with ``signoff run --record``. The layout that
was signed off is that of commit 15a491d; the other four layouts of release
1.10 were not changed.

Cause
-----

The compact layout of run r33 left 47 gcell edges over the router's
adjusted capacity at the first global route and 35 after repair and the
incremental route, against 41 and 26 in release 1.9's compact layout (run
r31). The router's congestion report puts the 35 edges at x 39.9 um (15),
12.5 (5), 77.5 (5), 53.0 (3), 37.1, 45.0 and 47.9 (2 each) and 42.8 um (1),
all horizontal. Over a macro, M1 to M4 are obstructed and M6 is the only
horizontal signal layer, so every net that crosses a macro pair south of
its top edge (y 35.76 um) shares those few tracks.

The nets on the 15 edges at x 39.9 um, inside ``u_color_b0_h0``, were
traced to their pins in the routed database:

- writer nets of ``g_writer[0]`` with loads on both sides of the color pair
  of bank 0 (x 32 to 36 um and x 56 to 59 um). Counted by channel, bank 0's
  writer had 212 cells west of the pair and 250 east of it, against 62 and
  227 in release 1.9's layout;
- lane 4's write data to ``u_zs_b1_h0`` (x 62.8 um) from buffers at
  x 32 um, since lane 4 now stood in the west band (301 cells) where
  release 1.9 had it west of the color pair (284 cells);
- read data of ``u_zs_b0_h1`` and ``u_color_b0_h0`` to registers east of
  the pair, and write address nets that reach all eight macros.

The placer's routing estimate put the top 1% of gcells at 0.974 of its aim
of 1.0 (``GPL-0047``), so ``-routability_driven`` at that aim made no room:
its placement, tree and routes came out as before (35 edges). Setting the
route stage's 25% layer adjustment before placement lowered the estimate and
again left 35 edges. With ``-routability_target_rc_metric 0.9``, the aim that the
placer takes in a block held to sign-off, the estimate read 1.082 and the
placer swelled the cells of the congested gcells: fewer buffers and
top-level cells stand in the channels beside the macros (347, 144, 104, 99
and 78 cells of the top module, west to east, against 471, 177, 156, 132 and
84), and the writer keeps 200 and 226 cells west and east of
its pair. These trials ran place, tree and global route alone, at four
threads, in a scratch folder.

Result
------

``LAYOUT_PLACE_ROUTABILITY=1`` for release 1.10's compact layout alone
(commit 15a491d). The layout chain then rebuilt the standard grade's base
and both speed grade layouts with byte-identical DEFs.

=========================================  ================  ================
compact layout, 943 ps                     r33               r35
=========================================  ================  ================
first global route, edges over adjusted    47                34
after repair, edges over adjusted          35                24
of these at x 39.9, 12.5, 77.5, 53.0 um    15, 5, 5, 3       11, 7, 5, 1
detailed routing violations at the end     0                 0
setup slack at SS, sign-off                +33.4 ps          +39.5 ps
hold slack at FF, sign-off                 +6.6 ps           +9.0 ps
power at TT on the workload                48.45 mW          47.97 mW
standard cells, leakage included           8.53 mW           8.03 mW
worst read enable at its gate, SS          +57.3 ps          +78.2 ps
standard-cell area, spares included        3,285.8 um2       3,245.1 um2
wire length (sign-off)                     160,108 um        162,256 um
static IR drop on VDD                      0.48%             0.48%
SLVT share                                 1.2%              1.1%
mean register arrival at SS                190.6 ps          192.0 ps
macro pins under 50 ps early, tree stage   16 of 16          4 of 16
worst register from its spare cluster      13.47 um          13.37 um
final DEF with spares (sha256)             4d0470050b1f871f  d507b2e1f741645f
=========================================  ================  ================

Each edge is one track over and has free tracks. The target of no edge over
the adjusted capacity is still missed (``compact_route_overflow``). The
route stage keeps its 25% reserve.

.. image:: r35_compact_routed.png
   :width: 600

The routed compact layout with spares, drawn by ``flow/picture.tcl`` (``make
compact-ready-spare-layout``) and reduced to 64 colors with ImageMagick as
the README picture is.

Sign-off and own checks
-----------------------

``signoff run signoff/rop_compact_ready.toml --record -j 14`` (257 s)::

    SIGNOFF PASS rop_compact_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The power groups are from ``scripts/power_breakdown.py`` on the sign-off
folder, the read enables from the sign-off's SS timing of the macro gates'
``ENA`` pins, the edge counts from the route log and the router's
congestion report, and the macro pin offsets from the tree stage's
``cts/clock_offsets.txt`` (42.1 to 64.3 ps early; the pins of
``u_zs_b0_h0`` and ``u_color_b1_h1`` are short).

The compact layout's nine own checks passed: floorplan, scan shift through
16 chains, the four-state reset, the reports (utilization, SLVT share,
clock), chains and pin order against the base, 0 differences in DEF, LEF
and pin order file against release 1.9's compact layout, the spare check
(42 clusters, worst ``u_input.in_data[167]`` at 13.37 um from ``spare_12``)
and the proof of the final netlist against its RTL. The release run is run
r36.
