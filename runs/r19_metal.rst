r19: release 1.4 metal-only change in both outlines, signed off
================================================================

Release 1.4 wires the alpha-to-coverage order (STATE bit [120]) from release
1.3's spare cells in the metal layers alone (the ECO notes, section Release
1.4 metal-only change). Release 1.3's final databases were built by make as
before, their DEFs byte-identical to r17's (sha256 bb257435... base and
9d4d7395... revision B), and ``flow/metal_alpha_order.tcl`` rewired each.
The stage takes about 40 s on 8 threads, 30 s of it in the cut-point
search. The final layouts (sha256 7358af3f... base and a3c7b50d... revision
B) are those that the files of commit f70a7c6 build. They were signed off
with ``signoff run --record`` side by side at ``-j 7`` each::

    SIGNOFF PASS rop_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first sign-off of the same DEFs, built by 947f6bb before the stage read
its extraction back, passed every check but ``record`` (no row yet) in both
outlines.

The change
----------

Both outlines take the same 20 spares by name, 12 of cluster 03, 7 of
cluster 02 and one INV of cluster 24, and move 74 pins: the new register
``spare_03_flop_0`` with its reset gate and reset inverter, the NOR2 for
``oa``, and per pixel group an OAI21 and AND2 on sample 1, an OR2, NAND2 and
AND2 on sample 2, and an AOI21, AOI22 and INV ahead of 1.2's AND on sample
3. The cut-point search found one match for each term, the same nets in
both outlines (``_017_``, ``_024_``, ``_027_`` and ``_032_`` in group 0,
``_035_``, ``_041_``, ``_044_`` and ``_049_`` in group 1). The new register
stands in chain 7 ahead of ``g_lane[5].u_lane.d1_word[7]`` in both
outlines. Its SE joins ``net14`` in the base and ``net30`` in revision B.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision B
   * - spares taken (farthest from the cells joined, reset inverter aside)
     - 20 (6.8 um)
     - 20 (10.4 um)
   * - reset inverter to the design's reset inverter
     - 3.0 um
     - 35.7 um
   * - pins moved, nets changed
     - 74, 45
     - 74, 45
   * - nets routed again (sign-off; target at most 100)
     - 45
     - 45
   * - layers changed (``scripts/compare_layers.py``)
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - frozen: base_layers, ports, clock tree, pins, pin order, outline, M6 to M9, V5 to V8
     - 0 changes (``spare_03_flop_0``'s clock excepted)
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - setup SS, 1.3 to 1.4 (sign-off)
     - +38.4 to +38.4 ps
     - +41.9 to +41.9 ps
   * - hold FF, 1.3 to 1.4 (sign-off)
     - +8.0 to +8.0 ps
     - +5.7 to +5.7 ps (not spent)
   * - standard-cell power at TT (sign-off, macros taken out)
     - 9.583 to 9.588 mW
     - 9.173 to 9.178 mW
   * - leakage at TT, macros included
     - 1.0502 to 1.0502 mW
     - 1.0495 to 1.0495 mW
   * - IR drop on VDD
     - 0.80% to 0.80%
     - 0.80% to 0.80%

The new path ends after extraction, in the stage's flow timing (setup at
SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - end
     - base setup, hold
     - revision B setup, hold
   * - ``spare_03_flop_0/D``
     - 745.3, 14.6
     - 697.9, 21.7
   * - ``spare_03_flop_0/SI``
     - 742.0, 19.1
     - 734.7, 20.6
   * - ``g_lane[5].u_lane.d1_word[7]/SI``
     - 696.5, 51.3
     - 696.9, 44.3
   * - ``s1_covered[0]`` to ``[7]`` D, least setup
     - 395.8 to 309.4 (lane 3)
     - 186.3 to 125.6 (lane 3)
   * - ``s1_covered[0]`` to ``[7]`` D, least hold
     - 44.0 to 45.9 (lane 0)
     - 38.5 to 40.6 (lane 0)

The flow's worst setup and hold of the whole design stayed at +27.2 and
+8.0 ps in the base and +26.0 and +6.7 ps in revision B. Twenty ends outside
the change moved by over 5 ps in the base and seventeen in revision B
(``metal/slack_changes.txt``). None of them is a near path:

- the state copy's four mask registers and ``alpha_to_coverage`` and
  ``dither`` lose 6 to 12 ps of setup at D, from over 630 ps, because the
  QN of ``u_reset.reset[1]`` now drives the spare reset inverter too;
  the state and S1 clock gates' enables gain 7 ps of hold for the same
  reason (base);
- ``g_lane[5].u_lane.d2_word[12]/D`` loses 58 to 63 ps of setup (from about
  780 ps) and gains 25 ps of hold, because its net ``_0069_`` now also runs
  45 um to the new register's SI;
- eight scan ends and ``u_plane.s1_depth[22]/D`` (hold, +6 ps) move by 5 to
  16 ps, from over 700 ps of setup, because the scan enable net that the new
  register joins was routed again.

Routing attempts
----------------

The target was M1 to M5 and the vias between them. Five attempts led to
the stage as it stands, each judged by ``scripts/compare_layers.py`` on the
base:

1. ``set_routing_layers`` M2 to M5 for the whole session and
   ``detailed_route -top_routing_layer M5``: the router took the lower top
   layer as leave to route again the 2,328 nets with wire above M5
   (DRT-9675), with 21,990 violations in its first pass. Stopped.
2. The design's layers in the detailed router and every changed net's wire
   destroyed: 0 violations and 43 nets routed again, but 36 elements on M6
   and 18 on M7 changed, on the reset net ``u_coverage._014_``, a chain net
   and the new scan net, all of which had or took wiring above M5.
3. Only nets that lost a pin destroyed, the others kept and extended by the
   router, the global route's layers set to M2 to M5 when the incremental
   session starts, and no chain place whose SI net has wiring above M5:
   the guides of the changed nets stood on M1 to M5, yet the detailed
   router lifted the new 45 um scan net and a lane net to M6 and M7 (36
   and 6 elements).
4. As 3 with ``-first_nets`` on the changed nets and ``-no_timing``: worse,
   95 elements on M6 and 36 on M7.
5. As 3, with every net that has wiring above M5 (2,460) held as special
   wiring and a top layer of M5 for the detailed router: only the reset net,
   which gained a pin and so was not held, was routed again on M6 and M7.
   The new register then took its reset from the reset register's QN
   through a spare inverter, and no net with wiring above M5 changes pins.
   Result: 0 violations, 45 nets routed again, no change above M5.

Run r17's third attempt held every other net as special wiring and left 87
shorts in the first pass. Here only the 2,460 nets that reach above M5 are
held, the nets on M1 to M5 stay free for the router to move, and the 45
changed nets are short and local but for three; the router needed to move
no neighbour at all.

Two probes of the sign-off command decided the ``[frozen]`` tables. A 1.3
base DEF with ``spare_00_flop_0`` renamed, checked with ``--only frozen``
and ``keep = ["base_layers", ...]``, passed base_layers but counted
``cells_added=1 cells_removed=1``, so both outlines take the spares by their
1.3 names. A table with ``layers`` naming M1 to M5 and V1 to V4 failed each
of them on every new via (``layer/M1: 39 changes``), since the command
holds the named layers unchanged; the tables name M6 to M9 and V5 to V8.

Pictures
--------

The region of the change in each outline, the spares and the changed nets
highlighted (``make metal-pictures``): the coverage unit on the west edge,
the new scan net east to chain 7 in lane 5 and the reset inverter's net to
the north.

.. image:: r19_base_metal.png

.. image:: r19_revb_metal.png

Not run here: the own checks of the metal layouts (``make
metal-own-checks``) and the planted faults of the stage, which the release
run r20 runs.
