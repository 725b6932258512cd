r15: release 1.2 ECO on both outlines, signed off
=================================================

Release 1.2 adds the sample disable mask (STATE bits [119:116]) by a hand
patch of release 1.1's routed layouts (see the ECO notes). Release 1.1's
final databases of both outlines were built by make from the unchanged
``rtl/`` and ``flow/`` (their DEFs byte-identical to r13's, sha256
c8875f74... base and 786508fb... revision B), the patched RTL was
synthesized (``make eco-synth``), and ``flow/eco_sample_disable.tcl``
patched the base and then revision B with the base's chain places. Each
ECO stage took about 10 s on 4 threads.

The layouts of commit 8309998 were signed off with ``signoff run``, the
base at commit 8309998 and revision B at 90f3544. Commit 90f3544 made the
stage's checks stricter and gave byte-identical DEFs in both outlines. The
configurations were then run again with ``--record`` at commit 9496173 on
the same layouts, and ``runs/signoff.csv`` holds those figures::

    SIGNOFF PASS rop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before the records existed, both runs failed only ``record`` ("runs/signoff.csv
has no row"). The first frozen check of the base failed ``clock_tree`` on the
four new registers ("u_coverage.sample_disable[0]$_SDFF_PP0_ (added)" and
three more). They are new sinks of the state copy's gated clock, and they
are now the only entries of ``frozen.except``. An earlier trial named an AND
cell and its output net alike, which the netlist reader of sign-off refused
("Cannot add cell `\eco12_covered_next_0' because a signal with the same
name was already created"). The cells were renamed.

The patch
---------

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - base place (um)
     - revision B place (um)
   * - ``u_coverage.sample_disable[0]`` to ``[3]``
     - SDFHx1_ASAP7_75t_L
     - 8.3 to 10.9, 30.6 to 32.5
     - 11.3 to 13.3, 34.2 to 37.1
   * - ``eco12_disable_reset_0`` to ``_3``
     - NOR2x1_ASAP7_75t_R
     - 8.2 to 9.1, 30.6 to 31.7
     - 10.3 to 11.6, 33.6 to 36.0
   * - ``eco12_covered_and_0`` to ``_7``
     - AND2x2_ASAP7_75t_R
     - 7.8 to 9.4, 29.0 to 33.1
     - 8.7 to 13.0, 32.5 to 36.6
   * - hold buffers at the new registers' SI pins
     - HB1xp67_ASAP7_75t_R
     - 4 (``hold2951`` to ``hold2954``)
     - 3 (``hold2593`` to ``hold2595``)

The nets whose pins changed, 39 in the base and 38 in revision B, are the
four ``eco12_disable_next_s`` and ``eco12_disable_n_s`` nets, the eight
``eco12_covered_next_l`` nets, the eight old coverage nets of
``s1_covered`` (``u_coverage._026_`` and seven more), the QN nets of
``in_data[116:119]``, the state copy's gated clock (``u_coverage._013_``),
its reset (``u_coverage._014_``) and scan enable nets, the four SI nets of
the stitched flops and one net per hold buffer. ``build/rop_eco/eco/``
holds the change list, the stitch file and the timing files.

Scan: ``sample_disable[0]`` to ``[3]`` went into chains 3 to 6 (each of 291
flops) ahead of ``g_lane[1].u_lane.d1_word[5]``,
``g_lane[1].u_lane.d2_word[4]``, ``g_lane[5].u_lane.t_stored[5]`` and
``g_lane[5].u_lane.d2_word[14]``. The chains are now 7 of 292 and 9 of 291
flops. The chain file traced from each patched database equals the planned
order.

.. image:: r15_eco_region_base.png

The picture shows the base's ECO region, the added cells' extent and 4 um
around it, with the 20 added cells highlighted and the wiring hidden. ``r15_eco_region_revb.png``
shows revision B's, and ``r15_base_routed.png`` the whole routed base.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off ``frozen``)
     - goal
     - base
     - revision B
   * - cells added
     - 40 at most
     - 20
     - 19
   * - cells resized
     - 10 at most
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - cells removed
     - 0
     - 0
     - 0
   * - nets routed again
     - 100 at most
     - 44
     - 44
   * - ports, placement, pins, pin order, outline
     - unchanged
     - 0 changes
     - 0 changes
   * - clock tree
     - unchanged but the new registers
     - 4 changes, all excepted
     - 4 changes, all excepted

Sign-off counts 44 rerouted nets where the stage changed 39 and 38: the
router also rewired a few neighbours. Fill within 6 um of the new cells
(736 and 843 fill and decap cells) was removed and placed again, which the
frozen placement does not count.

Timing before and after
-----------------------

.. list-table:: Sign-off, worst slack (ps)
   :header-rows: 1

   * - figure
     - base 1.1 (r13)
     - base 1.2
     - rev. B 1.1 (r13)
     - rev. B 1.2
   * - setup, SS, func
     - +38.4
     - +38.4
     - +41.9
     - +41.9
   * - hold, FF, both modes
     - +8.0
     - +8.0
     - +5.7 (macro pin, estimate)
     - +5.7 (macro pin, estimate)
   * - setup, SS, shift
     - +4,529
     - +4,528
     - +4,543
     - +4,543

The worst paths of each outline are those of 1.1: the ECO did not spend
revision B's 5.7 ps at the macro write-data pin. The stage's own timing
after extraction (flow constraints, setup at SS and hold at FF) gives these
for the new path ends:

.. list-table:: New path ends (ps)
   :header-rows: 1

   * - ends
     - base setup
     - base hold
     - rev. B setup
     - rev. B hold
   * - ``sample_disable[s]/D`` (from ``in_data[116+s]``)
     - +693.8 or more
     - +14.3 or more
     - +660.8 or more
     - +15.4 or more
   * - ``sample_disable[s]/SI`` (shift)
     - +720.1 or more
     - +13.2 or more
     - +728.5 or more
     - +10.6 or more
   * - SI of the four stitched flops
     - +641.6 or more
     - +28.5 or more
     - +614.2 or more
     - +36.2 or more
   * - ``s1_covered[l]/D``
     - +390.3 (1.1: +422.9)
     - +54.3 or more
     - +187.5 (1.1: +217.3)
     - +52.5 or more

Ends outside the patch whose slack moved by over 5 ps (from
``eco/slack_changes.txt``; 37 entries in the base, 21 in revision B, all
still positive):

- The state copy's gated clock now drives six registers where it drove two,
  so its edge comes later. The hold of ``alpha_to_coverage`` and ``dither``
  at D fell from 29.4 and 28.3 to 16.9 and 15.7 ps in the base, and from
  35.3 and 30.7 to 16.0 and 11.4 ps in revision B. ``alpha_to_coverage/SI``
  (shift) fell from 20.4 to 7.4 ps in the base, now its worst hold end in
  the flow's view, against 8.0 ps before elsewhere. Their setup rose by 8 to
  39 ps.
- The clock gates' enables (``u_gate_state``, ``u_gate_s1``) gained 8 to
  11 ps of hold, since their clock arrives later with the heavier load.
- A few neighbouring scan and data ends moved by 5 to 48 ps where the router
  rewired a net next to the patch (setup between 698 and 790 ps, hold up by
  up to 18 ps).
- The scan enable branch of the state copy and some S1 registers moved by
  5 to 19 ps of hold (186 ps or more).

The clock reports give the same picture. The mean register arrival and the
port registers moved by 0.1 ps at most. The latest register arrival at SS
went from 206.3 to 217.0 ps in the base (skew at the registers 12.1 to
22.6 ps) and from 205.3 to 207.1 ps in revision B. Revision B's largest
register clock slew at SS went from 51.5 to 57.5 ps. Sign-off's clock slew,
at TT, stayed at 34.5 and 39.9 ps (limit 60).

Own checks on the ECO'd layouts
-------------------------------

::

    scan-shift: PASS 4663 flops in 16 chains of 291 to 292, 904 shift edges     (both outlines)
    RESET-X PASS                                                                  (both outlines)
    PASS hold buffers: 1204 of at most 1350
    PASS hold buffers: 983 of at most 1455
    PASS SLVT: 1.0% of the standard cells, limit 32%   (revision B 0.9%)
    chains: PASS, 16 chains and 4663 flops as in the base
    clocks: PASS, every arrival within 10 ps of the base
    PASS pin comparison: 0 differences     (revision B against the base ECO, DEF, LEF, pin order)
    PASS pin comparison: 0 differences     (1.1 against 1.2 in each outline, DEF, LEF, pin order: six)
    eco-stage-fault: the faulty reset gate was reported

Utilization by region passed in both outlines (routed: 60.7% and 65.9% of
the free area, against 60.6% and 65.9% in 1.1). Revision B's clock
comparison against the base ECO gave a largest change of -7.4 ps.

Not run here: ``make signoff`` as one command from a fresh clone (release
run r16), the four-lane build through layout (the layouts are eight lanes).
