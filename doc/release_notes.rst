Release notes
=============

Kefalonia-ROP was first released as 1.0, with one layout in each outline.
Every later release kept the ports, the outlines and the pins. Release 1.1
built the clock tree, hold repair and routing again on 1.0's placement,
releases 1.2 to 1.4 changed the routed layouts in place (a functional ECO,
spare cells and a metal-only change), releases 1.5 to 1.7 laid the block
out afresh from the patched RTL, release 1.8 laid release 1.6's base
netlist out in a third, compact outline, and release 1.9 laid out its read
rule in all three outlines. Release 1.10 cleared ``w_quad_ready`` at the
first reset edge in both grades and laid both out afresh. A release is named by its commit as
well as its tag, since a clone does not always carry tags. Every figure
below names the run that made it and the commit of its files. The README
gives the targets and the hand-off of the current layouts, and these notes
keep the history, the targets of each release and the items of every layout.

Release 1.10
------------

Release 1.10 (tag ``v1.10``, commit 81f37e0) mends a reset fault of both grades: up to
release 1.9 of the standard grade and release 1.7 of the speed grade,
``w_quad_ready`` in the cycle from edge R, the first edge that samples
``rst_n`` low, kept its value from before reset, so that after an idle
period a packet offered then was taken at R+1 and lost, while the
requirements ask that no port accept a transfer while the logic behind it is
in reset. The patch of ``eco/1.10/`` clears the ready register from
``rst_n`` as well as from the reset registers, on top of release 1.9's copy
(standard grade) and release 1.7's copy (speed grade); the function is
otherwise theirs, cycle for cycle at the ports. The bench patch expects 0 in
that cycle and fails any transfer from R+1 to H+3, and its test
``reset_ready`` offers a packet of each kind at R (verification notes,
section Release 1.10 bench); it fails release 1.9's RTL with 48 errors.

Each grade is synthesized and laid out afresh in the same outlines with the
settings of the release that it mends, and every outline keeps its pins (0
differences in DEF, LEF and pin order file against 1.9 of the same outline
and 1.7 of the speed grade). Three settings are new. The speed grade's
revision B tree takes release 1.6's clusters of 24 sinks (grade
``fast_ready``), since with the tree builder's own clusters it came out a
level deeper than its base and its registers came 10.4 ps after the base's
at SS. The compact layout takes three spare clusters in its east channel and
three in its west one (``flow/spare_plan_compact_east.tcl``), since a
register in the east channel's corner stood 15.23 um from its cluster. The
compact layout is placed routability-driven, with the placer aiming its
route estimate at 0.9 of capacity (``LAYOUT_PLACE_ROUTABILITY``), which
leaves 24 gcell edges over the router's adjusted capacity after repair where
the same settings as release 1.9 left 35 (release 1.9's layout: 26). Run r33
signed off the five layouts with ``signoff run --record`` and ran every own
check, and run r35 the compact layout as it now stands. Run r36 ran ``make
signoff`` with ``signoff run --release`` from a fresh clone of bef716a with
an empty build folder and the locked files beside it: SIGNOFF PASS for all
five configurations with the lock and record checked in each, all 45 own
checks passed, every final DEF byte-identical to r33's and the compact
layout's to r35's, in 21 minutes 13 seconds. Tag ``v1.10`` (81f37e0) holds
the compact layout of r33.

``make signoff`` now builds release 1.10's layouts, and release 1.9's and
1.7's only as references for the pin comparisons. The layouts, sign-off runs
and own checks of releases 1.1 to 1.9 keep their make targets and run at
v1.9 (0dee97e).

Targets of release 1.10
~~~~~~~~~~~~~~~~~~~~~~~

Figures are from run r33 (``signoff run --record`` on the layouts of commit
8a97ee6, and the own checks), and for the compact layout from run r35 (commit
15a491d). Power and IR drop rest on the macros'
typical-only view and are estimates. The figures in brackets are release
1.9's (run r31) and 1.7's (run r27).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 943 ps base
     - revision B
     - compact
     - 833 ps base
     - revision B
   * - ``w_quad_ready`` in the cycle from edge R
     - 0
     - 0 (before reset's value)
     - 0
     - 0
     - 0 (before reset's value)
     - 0
   * - setup slack at SS
     - 0 ps
     - +49.0 ps (+42.1)
     - +41.6 ps (+34.8)
     - +39.5 ps (+35.4)
     - +33.6 ps (+27.6)
     - +32.0 ps (+34.9)
   * - hold slack at FF, both modes
     - 0 ps
     - +7.8 ps (+7.1)
     - +6.5 ps (+7.2)
     - +9.0 ps (+5.8)
     - +8.9 ps (+8.7)
     - +10.8 ps (+8.1)
   * - power at TT on the workload
     - 51.3, 51.0, 50.9; 68.1, 68.2 mW
     - 48.35 mW (48.06)
     - 48.31 mW (48.23)
     - 47.97 mW (48.42)
     - 65.80 mW (65.94)
     - 65.76 mW (65.93)
   * - read enable at its gate's clock pin, SS
     - positive slack
     - +89.2 ps (+69.9)
     - +70.4 ps (+61.5)
     - +78.2 ps (+62.3)
     - not judged
     - not judged
   * - revision B or compact against the base
     - arrivals within 10 ps; one chain order; pins
     - reference
     - -2.8 to +3.3 ps
     - chains and pin order as the base's
     - reference
     - +1.4 to +7.8 ps
   * - worst register from its spare cluster
     - 15 um
     - 14.23 um
     - 13.01 um
     - 13.37 um
     - 13.39 um
     - 12.99 um
   * - global route after repair, edges over the adjusted capacity
     - none before detailed routing
     - 21 (16), not judged
     - 29 (30), not judged
     - 24 (26), not met (``tb/pending``)
     - 39, not judged
     - 42, not judged
   * - sign-off, own checks
     - PASS, pass
     - PASS, pass
     - PASS, pass
     - PASS, pass
     - PASS, pass
     - PASS, pass

Release 1.9
-----------

Release 1.9 (tag ``v1.9``) recovers power again at 943 ps in all three
outlines: release 1.6's function with the read rule of ``eco/1.9/``, which
makes a macro read only where its data is used (the specification, section
Macro reads), on top of the RTL patches of 1.2, 1.4 and 1.6 and the bench
patches of 1.2 to 1.7. The base is synthesized and laid out afresh in 1.6's
outline, and revision B and the compact layout start from the new base's
scan-stitched netlist, as in 1.6 and 1.8, each with release 1.3's spare
list. Every outline keeps its pins (0 differences against 1.6 of the same
outline and against 1.8's compact layout). The plan and its review
(specification, DR93 to DR103), the pipeline model, the bench's read check
with 22 mutants and the layouts (run r31) bring the workload's reads from
28,024 to 11,682 and its power from 58.31 to 48.06 mW in the base, from
58.06 to 48.23 mW in revision B and from 57.88 to 48.42 mW in the
compact layout (estimates). The compact layout's global route still leaves
26 gcell edges over the adjusted capacity, so that target stands in
``tb/pending`` and the compact layout is not signed off on it. The speed
grade stays as released in 1.7, without the saving. Run r32 ran ``make
signoff`` with ``signoff run --release`` from a fresh clone of 0dee97e with
an empty build folder and the locked files beside it: SIGNOFF PASS for all
eighteen configurations with the lock checked in each, all 148 own checks
passed, every DEF of releases 1.1 to 1.8 byte-identical to r30's and release
1.9's to r31's, in 136 minutes 38 seconds.

Releases 1.1 to 1.8 stay buildable from the same checkout. Release 1.9's
layouts take the ``rr`` grade of ``flow/settings.tcl``, which is 1.6's
``lp`` grade with the macro tap search reaching 90 um and, in revision B,
the root buffer within 21 um of the clock port. ``make signoff`` now builds
the layouts with gated macro clocks first and runs the sign-off runs and
own checks at a lower priority than the layout chain.

Targets of release 1.9
~~~~~~~~~~~~~~~~~~~~~~

Figures are from run r31 (``signoff run --record`` on the layouts of
commit a754679, and the own checks). Power and IR drop rest on the macros'
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - base
     - revision B
     - compact
   * - power at TT on the locked workload (``power_mw``)
     - 51.3, 51.0, 50.9 mW (12% below 1.6's and 1.8's)
     - 48.06 mW (58.31)
     - 48.23 mW (58.06)
     - 48.42 mW (57.87)
   * - macro reads on the workload
     - only those whose data is used
     - 11,682 (28,024)
     - 11,682
     - 11,682
   * - clock at SS, 5% OCV, setup uncertainty 28 ps
     - 943 ps
     - setup slack +42.1 ps
     - +34.8 ps
     - +35.4 ps
   * - hold at FF, uncertainty 8 ps, both modes
     - 0 ps
     - +7.1 ps
     - +7.2 ps
     - +5.8 ps
   * - read enable at its gate's early clock pin, SS
     - positive slack
     - +69.9 ps
     - +61.5 ps
     - +62.3 ps
   * - SLVT share, IR drop on VDD
     - 32%, 3%
     - 1.0%, 0.49%
     - 0.7%, 0.49%
     - 0.8%, 0.48%
   * - function, cycles a quad, resolve, mask latency
     - 1.6's, cycle for cycle at the ports
     - every bench run passes at eight and four lanes; 2.0, 128, 8 (10 at four lanes)
     - the same
     - the same
   * - pins against the last release of the outline
     - 0 differences
     - 0 in DEF, LEF and pin order file (1.6)
     - 0 (1.6)
     - 0 (1.8)
   * - global route before detailed routing
     - no edge over the adjusted capacity
     - 16 after repair
     - 30 after repair
     - 26 after repair, not met (``tb/pending``)
   * - own checks
     - every one passes
     - pass
     - pass; arrivals within 10 ps of the base (+9.5 ps at most)
     - pass; chains and pin order as the base's

Release 1.8
-----------

Release 1.8 (tag ``v1.8``) lays release 1.6's base scan-stitched netlist
out in the top's compact slot (``signoff/rop_compact.toml``): a die of
112.752 x 70.470 um (7,945.6 um2, 12.5% below the base's 9,079.4 um2) at
1.6:1, with every signal pin on the same edge, in the same order along it
and on the same layer as in 1.6's base, and release 1.3's spare list
placed and tied. Only placement, repair and hold buffers and sizes, the
clock tree, routing, fill and the spares are redone, as for revision B, so
the function, throughput and latencies are 1.6's. The plan and its review
(floorplan notes, section Compact outline, DR87 to DR92) and the layout
(run r29, three attempts) give a starting utilization of 61.1% and a routed
one of 77.0%, against 48.6% and 61.8% in 1.6's base, and 57.87 mW on the
workload against 58.31 mW (estimates). The global route leaves 35 gcell
edges over the router's adjusted capacity, each with free tracks, so that
target stands in ``tb/pending`` (``compact_route_overflow``) and the
compact layout is not signed off on it. The integration notes say what the
top changes to use the compact slot. Run r30 ran ``make signoff`` with
``signoff run --release`` from a fresh clone of 48dddb4 with an empty build
folder and the locked files beside it: SIGNOFF PASS for all fifteen
configurations with the lock checked in each and nothing open in the
command's terms (the missed targets of 1.3, 1.6 and 1.8 stand in
``tb/pending``), all 127 own checks passed, every DEF of releases 1.1 to
1.7 byte-identical to r28 and the compact layout's to r29, in 138 minutes
47 seconds, against the two hours asked (run r30).

Releases 1.1 to 1.7 stay buildable from the same checkout. The compact
outline is selected by ``LAYOUT_REVISION=compact``; its die rule, north pin
scaling, seam alignment from the east and wider fill clearance for spares
apply to it alone. Every outline's floorplan now stops on a channel under
``min_channel``, which the earlier outlines keep (least channel 4.004 um).

Targets of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

Figures are from run r29, attempt 3 (``signoff run --record`` on the
layout of commit b70ada3, and ``make compact-own-checks``); 1.6's base
figures are from its sign-off in run r28. Power and IR drop rest on the
macros' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - compact (1.6 base)
     - run, commit
   * - die area (``die_area_um2``)
     - 8,000 um2, 1.6:1
     - 7,945.6 um2, 112.752 x 70.470 um (9,079.4 um2)
     - r29, b70ada3
   * - power at TT on the locked workload (``power_mw``)
     - 59.5 mW
     - 57.87 mW (58.31), estimate
     - r29, b70ada3
   * - clock at SS, 5% OCV, setup uncertainty 28 ps
     - 943 ps
     - setup slack +39.7 ps (+35.5)
     - r29, b70ada3
   * - hold at FF, uncertainty 8 ps, both modes
     - 0 ps
     - +7.9 ps (+7.7)
     - r29, b70ada3
   * - SLVT share, IR drop on VDD
     - 32%, 3%
     - 1.0%, 0.59% (1.0%, 0.59%)
     - r29, b70ada3
   * - pins against 1.6's base by edge, order and layer
     - 0 differences
     - 0 differences (``make compact-pin-order``)
     - r29, b70ada3
   * - global route before detailed routing
     - no edge over the adjusted capacity
     - 46, then 35 after repair, each with free tracks (30 and 25); not met
     - r29, b70ada3
   * - routing DRC, cells in a halo
     - none
     - none
     - r29, b70ada3
   * - own checks
     - every one passes
     - 8 of 8 (``make compact-own-checks``)
     - r29, b70ada3

Release 1.7
-----------

Release 1.7 (tag ``v1.7``) carries release 1.6's function, with a clock
gate on each macro clock pin, into the speed grade at 833 ps in both
outlines (``signoff/rop_fast_lp.toml`` and ``signoff/rop_revb_fast_lp.toml``),
with the same outlines, macro places, pins and pin order as 1.5 (0
differences) and release 1.3's spare list placed and tied in each layout.
The plan and its review (floorplan notes, section Macro clock gates at
833 ps, DR83 to DR86) and the layouts (run r27) bring the workload's power
from 90.90 to 65.94 mW in the base and from 90.97 to 65.93 mW in revision B
(estimates). Its bench patch (``eco/1.7/``) counts the writes that the
specification's section Macro writes gives for each macro half and compares
them with the ``wclk`` edges, which catches the two ``write_all`` mutants
that survived 1.4's and 1.6's benches. The integration notes say what the
top gains against 1.5. Run r28 ran ``make signoff`` with ``signoff run
--release`` from a fresh clone of c7f6acc with an empty build folder:
SIGNOFF PASS for all fourteen configurations with nothing open in the
command's terms (1.3's and 1.6's missed targets, the latter with 1.7's
figures, stand in ``tb/pending``), all 119 own checks passed, every DEF of
releases 1.1 to 1.6 byte-identical to r26 and those of 1.7 to r27, in 146
minutes 2 seconds. The lock check was not applicable in ten of the runs,
since the clone had no locked files beside it (run r28).

Releases 1.1 to 1.6 stay buildable from the same checkout. Release 1.7's
settings are selected by ``LAYOUT_GRADE=fast_lp``, and the root buffer's
move toward the clock port is set for its revision B alone, so the earlier
grades' constraints, settings and tree choices are unchanged.

Targets of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

Figures are from run r27 (``signoff run --record`` on the layouts of
commit 0b412b2, and ``make fast-lp-own-checks``); 1.5's are from sign-off
runs of r22's layouts made again for r27, with the same power (90.90 and
90.97 mW). Power and IR drop rest on the macros' typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - base (1.5)
     - revision B (1.5)
     - run, commit
   * - power at TT on the locked workload (``power_mw``)
     - 68.1 mW base, 68.2 mW revision B
     - 65.94 mW (90.90), estimate
     - 65.93 mW (90.97), estimate
     - r27, 0b412b2
   * - standard cells' part of it, leakage included
     - none
     - 10.78 mW (10.81)
     - 10.77 mW (10.89)
     - r27, 0b412b2
   * - clock at SS, 5% OCV, setup uncertainty 28 ps
     - 833 ps
     - setup slack +27.6 ps (+39.0)
     - setup slack +34.9 ps (+35.1)
     - r27, 0b412b2
   * - hold at FF, uncertainty 8 ps, both modes
     - 0 ps
     - +8.7 ps (+8.0)
     - +8.1 ps (+9.5)
     - r27, 0b412b2
   * - macro clock pins before the mean flop arrival at SS (tree stage)
     - at least 50 ps; the tree stage stops at 0
     - 25.7 to 48.3 ps, missed for all 16 pins (``tb/pending``)
     - 31.7 to 57.4 ps, missed for eight pins
     - r27, 0b412b2
   * - writes at each macro half as the specification gives, an edge at each clock pin only with its access
     - the patched bench, RTL and netlists
     - met at all eight macros in every run, both lane counts; 5 of 5 mutants of the list caught, 30 of 30 in the sign-off draw
     - met (sign-off ``gatesim`` of the final netlist)
     - r27, 0b412b2
   * - function, cycles a quad, resolve, mask latency
     - 1.6's, cycle for cycle at the ports
     - every bench run passes at eight and four lanes; 2.0, 128, 8 (10 at four lanes)
     - the same
     - r27, 0b412b2
   * - SLVT share, IR drop
     - 32%, 3%
     - 1.0%, 0.67% (0.90%)
     - 1.2%, 0.67% (0.90%)
     - r27, 0b412b2
   * - scan shift, four-state reset, utilization, clock report, hold buffers, spare check
     - the project's checks
     - pass; 1,264 hold buffers of 1,350; worst register 13.50 um from a cluster
     - pass; 1,243 of 1,455; 13.39 um
     - r27, 0b412b2
   * - revision B against the base; pins against 1.5
     - one chain order, arrivals within 10 ps; 0 differences
     - 0 differences in DEF, LEF and pin order file
     - one order; arrivals +2.3 to +8.4 ps from the base; 0 differences against 1.5
     - r27, 0b412b2

The before-and-after table by power group, with cells, area, wire length,
clock figures and leakage, is in run r27. The macro clock pins drop from
51.67 to 26.74 mW, as r24's access counts predicted at 833 ps.

Release 1.6
-----------

Release 1.6 (tag ``v1.6``, commit b529057) recovers power in the
standard grade of both outlines: release 1.4's function with a clock gate on
each macro clock pin (``eco/1.6/`` on top of 1.2's and 1.4's patches),
synthesized and laid out afresh at 943 ps, with the same outlines, macro
places, pins and pin order as 1.4 (0 differences) and release 1.3's spare
list placed and tied in each layout. The diagnosis (run r24), the plan and
its review (specification, floorplan notes, DR73 to DR82) and the layouts
(run r25) bring the workload's power from 80.4 to 58.3 mW in the base and
from 80.0 to 58.1 mW in revision B (estimates). The integration notes say
what the top gains and what stays. Run r26 ran ``make signoff`` with
``signoff run --release`` from a fresh clone of b529057 with an empty build
folder: SIGNOFF PASS for all twelve configurations with nothing open in the
command's terms (1.3's and 1.6's missed targets stand in ``tb/pending``),
all 106 own checks passed, every DEF byte-identical to r13, r15, r17, r19,
r22 and r25, in 114 minutes 40 seconds.

With release 1.6, ``signoff run`` ended with SIGNOFF PASS for all twelve
configurations: release 1.1's ``signoff/rop.toml``
and ``signoff/rop_revb.toml``, release 1.2's ECO ``signoff/rop_eco.toml``
and ``signoff/rop_revb_eco.toml``, release 1.3's
``signoff/rop_spare.toml`` and ``signoff/rop_revb_spare.toml``, release
1.4's ``signoff/rop_metal.toml`` and ``signoff/rop_revb_metal.toml``, and
release 1.5's ``signoff/rop_fast.toml`` and ``signoff/rop_revb_fast.toml``,
and release 1.6's ``signoff/rop_lp.toml`` and ``signoff/rop_revb_lp.toml``
(runs r17, r19, r22, r25 and the release runs), in both modes at SS, TT and
FF. One target of 1.3 and one of 1.6 are missed and listed in
``tb/pending``: the router moved 64 and 72 neighbours of the spares' pins,
against 20 allowed, and six macro clock pins of 1.6's base and two of its
revision B come 40 to 50 ps before the flops instead of at least 50 ps
(see "Open items").

Releases 1.1 to 1.5 stay buildable from the same checkout: the standard and
fast grades' constraints, settings and tree choices are unchanged (1.6's are
selected by ``LAYOUT_GRADE=lp``, and the tree stage takes its gated path
only where a clock gate drives a macro pin), so ``make signoff`` builds
1.1's layouts from the unchanged ``rtl/`` and ``flow/``, applies 1.2's ECO,
puts 1.3's spares into those, makes 1.4's change on them and builds the
speed grade, with the same DEFs as r23, before it builds release 1.6.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 gates each macro clock pin by its port's access, with release
1.4's function, at 943 ps in both outlines (floorplan notes, section Power
recovery at 1.06 GHz). Figures are from run r25 (``signoff run --record``
on the layouts of commit 18ea92a, and ``make lp-own-checks``); 1.4's are
from r19 and its power groups from r24. Power and IR drop rest on the
macros' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - base (1.4)
     - revision B (1.4)
     - run, commit
   * - power at TT on the locked workload (``power_mw``)
     - 64.3 mW base, 64.0 mW revision B
     - 58.31 mW (80.42), estimate
     - 58.06 mW (80.00), estimate
     - r25, 18ea92a
   * - standard cells' part of it, leakage included
     - none
     - 9.51 mW (9.59)
     - 9.27 mW (9.18)
     - r25, 18ea92a
   * - clock at SS, 5% OCV, setup uncertainty 28 ps
     - 943 ps
     - setup slack +35.5 ps (+38.4)
     - setup slack +29.8 ps (+41.9)
     - r25, 18ea92a
   * - hold at FF, uncertainty 8 ps, both modes
     - 0 ps
     - +7.7 ps (+8.0)
     - +7.6 ps (+5.7)
     - r25, 18ea92a
   * - macro clock pins before the mean flop arrival at SS
     - at least 50 ps; the tree stage stops at 0
     - 40.0 to 62.8 ps, missed for six pins (``tb/pending``)
     - 42.6 to 65.4 ps, missed for two pins
     - r25, 18ea92a
   * - an edge at ``rclk`` only with a read, at ``wclk`` only with a write, every access with its edge
     - the patched bench, RTL and netlists
     - met at all eight macros in every run, both lane counts; 19 of 19 mutants of the patched lines caught
     - met (sign-off ``gatesim`` of the final netlist)
     - r25, 18ea92a
   * - function, cycles a quad, resolve, mask latency
     - 1.4's, cycle for cycle at the ports
     - every bench run passes at eight and four lanes; 2.0, 128, 8 (10 at four lanes)
     - the same
     - r25, 18ea92a
   * - SLVT share, IR drop
     - 32%, 3%
     - 1.0%, 0.59% (0.80%)
     - 1.0%, 0.59% (0.80%)
     - r25, 18ea92a
   * - scan shift, four-state reset, utilization, clock report, hold buffers, spare check
     - the project's checks
     - pass; 1,219 hold buffers of 1,350; worst register 13.50 um from a cluster
     - pass; 983 of 1,455; 13.31 um
     - r25, 18ea92a
   * - revision B against the base; pins against 1.4
     - one chain order, arrivals within 10 ps; 0 differences
     - 0 differences in DEF, LEF and pin order file
     - one order; arrivals -1.0 to +3.4 ps from the base; 0 differences against 1.4
     - r25, 18ea92a

The before-and-after table by power group, with cells, area, wire length,
clock figures and leakage, is in run r25. The macro clock pins drop from
45.64 to 23.62 mW, as r24's access counts predicted. The other fixes that
the plan weighed (no discarded reads, no writes that change nothing, one
slot for a single color, idle gating of the lanes) would have saved at most
9.8, 1.6, 1.3 and 0.3 mW and changed the pipeline or the storage, and were
not made.

Release 1.5
-----------

Release 1.5 (tag ``v1.5``, commit 74ab27e) adds a speed grade of both
outlines at 833 ps (1.2 GHz), from release 1.4's RTL (``rtl/`` with 1.2's
and 1.4's patches) with the locked fast limits. Synthesis at the new period
and the standard grade's stages close it; the diagnosis (run r21), the plan
and its review (floorplan notes, DR64 to DR72) led to early macro clocks in
every fast tree and 14 ps of hold repair on global routes (run r22). The
outlines, macro places, pins and pin order are 1.4's (0 differences), and
release 1.3's spare list is placed and tied in each fast layout. The top can
therefore take either grade in one slot. The integration
notes say what the top changes to take the fast grade: the
clock, the timing views, the chain order and the power. Run r23 ran ``make
signoff`` with ``signoff run --release`` from a fresh clone of 74ab27e with
an empty build folder: SIGNOFF PASS for all ten configurations with nothing
open in the command's terms (1.3's missed target stands in
``tb/pending``), all 91 own checks passed, every DEF byte-identical to r13,
r15, r17, r19 and r22, in 104 minutes 9 seconds.

Releases 1.1 to 1.4 stay buildable from the same checkout: the standard
grade's constraints, settings and tree choices are unchanged (the fast
grade's are selected by ``LAYOUT_GRADE`` and its own SDC files), so ``make
signoff`` builds 1.1's layouts from the unchanged ``rtl/`` and ``flow/``,
applies 1.2's ECO, puts 1.3's spares into those and makes 1.4's change on
them, with the same DEFs as r20, before it builds the speed grade.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a second grade of the same block: release 1.4's function
laid out afresh at 833 ps (1.2 GHz) at SS in both outlines, with the locked
fast limits (``signoff/rop_fast.limits.toml``). Figures are from run r22
(``signoff run --record`` on the layouts of commit 87cc75a, and ``make
fast-own-checks``); 1.4's figures, from r19 with the same DEFs as r20,
stand beside them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - fast base
     - fast revision B
     - run, commit
   * - clock at SS, 5% OCV, setup uncertainty 28 ps
     - 833 ps
     - setup slack +39.0 ps
     - setup slack +35.1 ps
     - r22, 87cc75a
   * - hold at FF, uncertainty 8 ps, both modes
     - 0 ps
     - +8.0 ps (west input ``w_quad_data[172]``)
     - +9.5 ps (at a macro pin, estimate)
     - r22, 87cc75a
   * - port budgets in ps as at 943 ps, port registers within 5% (41.7 ps) of the mean
     - constraints
     - met; port registers -3.3 to +1.6 ps from the mean
     - met; -3.7 to +1.9 ps
     - r22, 87cc75a
   * - slew, capacitance, fanout, routing, DRC, LVS, equivalence, IR drop
     - limits
     - met; IR drop 0.90% (estimate)
     - met; IR drop 0.90% (estimate)
     - r22, 87cc75a
   * - SLVT share
     - 32% of cells at most
     - 1.2%
     - 1.1%
     - r22, 87cc75a
   * - scan shift at 10 ns, 16 chains
     - every chain shifts
     - met; 8 x 292 and 8 x 291 flops
     - met, in the fast base's order
     - r22, 87cc75a
   * - four-state reset, utilization by region, clock report, hold buffer count
     - the project's checks
     - pass; 1,080 hold buffers of 1,350
     - pass; 1,281 of 1,455
     - r22, 87cc75a
   * - spares: every register and clock gate within 15 um of a complete cluster; share of the area
     - 15 um; 1% to 3%
     - 13.31 um; 2.6% (798 cells, 42 clusters)
     - 13.28 um; 2.6%
     - r22, 87cc75a
   * - revision B's chains, clocks and pins against the fast base
     - one order; arrivals within 10 ps; north in order, others unchanged
     - reference
     - pass; mean arrival -4.0 ps at SS; 0 differences
     - r22, 87cc75a
   * - pins and size against 1.4 of the same outline (DEF, LEF, pin order file)
     - 0 differences
     - 0 differences
     - 0 differences
     - r22, 87cc75a
   * - cycles per quad, tile resolve, mask latency
     - 2.0, 128, 12 cycles
     - 2.00, 128, 8
     - 2.00, 128, 8
     - r22, 87cc75a

What the speed costs, against 1.4 of the same outline (power at TT on the
workload, each grade at its own clock; power and IR drop rest on the macros'
typical-only model and are estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 base
     - 1.5 base
     - 1.4 revision B
     - 1.5 revision B
   * - worst setup at SS (period)
     - +38.4 ps (943)
     - +39.0 ps (833)
     - +41.9 ps (943)
     - +35.1 ps (833)
   * - worst hold at FF
     - +8.0 ps
     - +8.0 ps
     - +5.7 ps
     - +9.5 ps
   * - standard cells, area (fill, taps and decap aside)
     - 20,735, 3,302.0 um2
     - 20,727, 3,308.0 um2
     - 20,427, 3,269.2 um2
     - 20,809, 3,313.1 um2
   * - LVT, RVT, SLVT
     - 35.8, 63.2, 1.0%
     - 39.5, 59.3, 1.2%
     - 35.4, 63.8, 0.8%
     - 41.5, 57.4, 1.1%
   * - hold buffers
     - 1,204
     - 1,080
     - 983
     - 1,281
   * - routed utilization of the free core area
     - 62.3%
     - 62.4%
     - 67.7%
     - 68.6%
   * - wire length
     - 166,930 um
     - 169,710 um
     - 162,941 um
     - 166,536 um
   * - clock: mean register arrival and skew at SS
     - 199.4 ps, 25.9 ps
     - 190.3 ps, 13.1 ps
     - 195.1 ps, 22.8 ps
     - 186.3 ps, 12.0 ps
   * - power, standard cells
     - 9.59 mW
     - 10.81 mW
     - 9.18 mW
     - 10.89 mW
   * - power, total and macros
     - 80.4, 70.8 mW
     - 90.9, 80.1 mW
     - 80.0, 70.8 mW
     - 91.0, 80.1 mW
   * - leakage, macros included
     - 1.0502 mW
     - 1.0512 mW
     - 1.0495 mW
     - 1.0513 mW
   * - static IR drop on VDD
     - 0.80%
     - 0.90%
     - 0.80%
     - 0.90%

Release 1.4
-----------

Release 1.4 (tag ``v1.4``, commit 5433287) adds the alpha-to-coverage
order, STATE bit [120], as a metal-only change on release 1.3's routed
layouts of both outlines (ECO notes, run r19). Twenty spares of three
clusters are wired in on M1 to M5 and V1 to V4: the new state register on
the state copy's clock gate, its reset gate and reset inverter, and per
pixel group the gates that permute the alpha mask. No cell is added,
removed, moved or resized, and M6 to M9 and the base layers are 1.3's. The
integration notes say what a sender written for 1.3 must do, which masks
change and what changes for the top (chain 7's new register, the clock
report). 1.4's hand-off views, with the change list and the list of free
spares, replace 1.3's. Run r20 ran ``make signoff`` with ``signoff run
--release`` from a fresh clone of 5433287 with an empty build folder:
SIGNOFF PASS for all eight configurations with nothing open in the
command's terms (1.3's missed target stands in ``tb/pending``), every own
check passed, the same DEFs as r13, r15, r17 and r19, in 109 minutes 59
seconds. The release builds on 1.3 (tag ``v1.3``, commit 0cf67ec).

Up to release 1.4, releases 1.1 to 1.3 stayed buildable the same way: ``make signoff``
builds 1.1's layouts of both outlines from the unchanged ``rtl/`` and
``flow/``, applies 1.2's ECO from 1.2's patches in ``eco/`` alone, puts
1.3's spares into those and makes 1.4's change on them, from ``eco/1.4/``
on top of 1.2's patches, and signs off all eight configurations.

Targets of releases 1.4 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack is from the sign-off command on the routed and extracted layout.
Figures are release 1.4's, from run r19 (``signoff run --record`` on the
metal-only layouts of commit f70a7c6, and the own checks of ``make
metal-own-checks``), unless the last column says otherwise; the spare rows
are 1.3's targets, measured in run r17. Release 1.3's figure follows in
parentheses where 1.4 changed it. Figures that rest on the macros'
typical-only view are marked as estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - base
     - revision B
     - run, commit
   * - clock at SS, 5% OCV, setup uncertainty 28 ps
     - 943 ps
     - setup slack +38.4 ps
     - setup slack +41.9 ps
     - r19, f70a7c6
   * - hold at FF, uncertainty 8 ps, both modes
     - 0 ps
     - +8.0 ps
     - +5.7 ps (at a macro pin, estimate; 1.1's, not spent)
     - r19, f70a7c6
   * - scan shift clock
     - 10 ns
     - met; all 16 chains shift in simulation
     - met; all 16 chains shift, in the base's order
     - r19, f70a7c6
   * - port budgets (west 420, east masks 470, east pixels 380, north 510 ps)
     - constraints
     - met; port registers -4.5 to +5.1 ps from the mean
     - met; port registers -7.0 to +2.0 ps from the mean
     - r19, f70a7c6
   * - clock insertion delay at SS (mean register arrival)
     - revision B within 10 ps of the base
     - 199.4 ps
     - 195.1 ps (-4.3 ps)
     - r19, f70a7c6
   * - clock skew at SS, clock slew at TT
     - slew 60 ps
     - 25.9 ps, 38.6 ps (1.3: 22.6, 34.4)
     - 22.8 ps, 44.6 ps (1.3: 19.2, 38.7)
     - r19, f70a7c6 (the state clock gate drives a seventh register)
   * - metal-only: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (20 spares taken, 74 pins moved)
     - 0, 0, 0, 0 (the same spares)
     - r19, f70a7c6
   * - metal-only: nets routed again
     - 100
     - 45
     - 45
     - r19, f70a7c6
   * - metal-only: layers changed
     - M1 to M5 and V1 to V4 at most
     - M1 to M5, V1 to V4; M6 to M9, V5 to V8 and the base layers 1.3's
     - the same
     - r19, f70a7c6
   * - metal-only: new path ends after extraction (flow timing)
     - positive setup at SS and hold at FF
     - least setup 309.4 ps, least hold 14.6 ps
     - least setup 125.6 ps, least hold 20.6 ps
     - r19, f70a7c6
   * - metal-only: other ends moved by over 5 ps
     - none unless the record explains it
     - 20, all explained (r19)
     - 17, all explained (r19)
     - r19, f70a7c6
   * - metal-only: farthest register or clock gate from a complete cluster
     - none given (for the next fix)
     - 21.20 um
     - 20.98 um
     - ``make metal-own-checks``, f70a7c6
   * - spares: every register and clock gate within 15 um of a complete cluster
     - 15 um
     - 13.18 um at worst
     - 12.82 um at worst
     - r17, 77a809d
   * - spares: share of the standard-cell area, fill aside
     - 1% to 3%
     - 2.56% (84.5 um2, 798 cells in 42 clusters)
     - 2.58%
     - r17, 77a809d
   * - spares: cells added, resized, moved or removed
     - 798, 0, 0, 0 at most
     - 798, 0, 0, 0
     - 798, 0, 0, 0
     - r17, 77a809d
   * - spares: nets routed again
     - 104 (84 tie nets and 20)
     - **148, missed** (tb/pending)
     - **156, missed** (tb/pending)
     - r17, 77a809d
   * - spares: ports, netlist, placement, clock tree, pins, pin order, outline against 1.2
     - unchanged (``spare_*`` excepted)
     - 0 changes; pins 0 differences
     - 0 changes; pins 0 differences
     - r17, 77a809d
   * - spares: leakage of the spares (Liberty, tied levels)
     - none given
     - 0.69 uW at TT, 6.37 uW at SS
     - the same
     - r17, 77a809d
   * - hold buffers
     - half of 1.0's: 1,350 and 1,455
     - 1,204 (1.0: 2,700)
     - 983 (1.0: 2,910)
     - r19, f70a7c6
   * - standard cell area
     - lower than 1.0's without the spares
     - 3,302.0 um2 (1.2: 3,217.5; 1.0: 3,370.0)
     - 3,269.2 um2 (1.2: 3,184.7; 1.0: 3,371.5)
     - r19, f70a7c6 (1.3's cells, none added)
   * - power of the standard cells at TT on the workload
     - not higher than 1.0's
     - 9.59 mW (1.3: 9.58; 1.0: 9.90)
     - 9.18 mW (1.3: 9.17; 1.0: 9.92)
     - r19, f70a7c6
   * - power at TT on the workload, total (estimate)
     - none given
     - 80.4 mW, the macros 70.8 mW, leakage 1.050 mW as 1.3
     - 80.0 mW, the macros 70.8 mW, leakage 1.049 mW as 1.3
     - r19, f70a7c6
   * - SLVT share
     - 32% of cells at most
     - 1.0%
     - 0.8%
     - r19, f70a7c6
   * - die area
     - 9,080 um2 (base outline at RTL freeze)
     - 9,079 um2
     - 8,591 um2
     - r19, f70a7c6
   * - starting utilization of the free core area
     - 49% base, 54% revision B
     - 48.9%
     - 53.7%
     - r13, a739314 (1.1's placement, kept)
   * - routed utilization of the free core area
     - none given
     - 62.3% (1.2: 60.7%)
     - 67.7% (1.2: 65.9%)
     - r19, f70a7c6
   * - router and DRC markers
     - none
     - 0 and 0
     - 0 and 0
     - r19, f70a7c6
   * - static IR drop on VDD and VSS (estimate)
     - 3%
     - 0.80% and 0.76%
     - 0.80% and 0.76%
     - r19, f70a7c6 (VDD 5.59 mV in both)
   * - mask latency
     - 12 cycles (14 with four lanes)
     - 8 (10 with four lanes)
     - 8, asserted on every quad on the routed netlist
     - r19, f70a7c6
   * - throughput, resolve of a tile
     - 2 cycles a quad, 128 cycles
     - 2.00, 128
     - 2.00, 128
     - r19, f70a7c6
   * - coverage of the bench, mutants caught
     - 90% of lines and branches
     - 100% and 100% of the counted lines and branches; 28 of 30, 19 of 20 in control; 27 of 27 in 1.4's patched lines
     - the same bench
     - ``make metal-function``; r19, f70a7c6
   * - equivalence
     - the final netlist against the synthesized patched RTL; revision B against the base
     - ``equiv`` against the synthesis of both patches; ``rtl`` against the patched RTL
     - ``equiv`` against the base metal-only layout's netlist
     - r19, f70a7c6
   * - pins between the outlines
     - west, east, south unchanged; north order and offsets kept
     - reference
     - 0 differences on DEF, LEF and pin order file
     - r19, f70a7c6

Release 1.3
-----------

Release 1.3 (tag ``v1.3``, commit 0cf67ec) puts 42 spare clusters into
release 1.2's routed layouts of both outlines (ECO notes, run r17). Each
cluster holds a scan flop, gates, hold buffers and a buffer, tied through
its own tie cells, with outputs open and the flop out of the chains and off
the clock tree. Ports, pins, LEF, outline, placement, netlist and clock tree
are 1.2's, the spares aside. 1.3's hand-off views, with the spare list,
replace 1.2's. Run r18 ran ``make signoff`` with ``signoff run --release``
from a fresh clone of 0cf67ec with an empty build folder: SIGNOFF PASS for
all six configurations with nothing open in the command's terms (the missed
target stands in ``tb/pending``), every own check passed, the same DEFs as
r13, r15 and r17, in 71 minutes 21 seconds. The release builds on 1.2
(tag ``v1.2``, commit faf5650).

.. image:: ../runs/r17_base_spares.png

The picture shows the placed base of release 1.3 without its wiring: the
eight macros in pairs on the south edge (black boxes, since the kit has no
layout for them), the standard cells, the pins on the west, east and north
edges, and the 42 spare clusters highlighted (run r17). The routed pictures
and the region of the 1.4 change are in the run records (r17, r19).

Release 1.2
-----------

Release 1.2 (tag ``v1.2``, commit faf5650) adds the sample disable
mask to STATE bits [119:116], as a functional ECO on release 1.1's routed
layouts of both outlines (ECO notes, run r15). Four scan flops on the
coverage unit's state clock gate, their reset gates, an AND at each S1
coverage register and hold buffers on the new scan ends were placed in free
sites, and only the changed nets were routed again. Ports, pins, LEF, outline, placement and the clock tree are 1.1's.
The integration notes say what a sender written for 1.1 must do and what
changes for the top. 1.2's hand-off views replace 1.1's. Run r16 ran
``make signoff`` with ``signoff run --release`` from a fresh clone of
faf5650 with an empty build folder: SIGNOFF PASS for all four
configurations with nothing open, every own check passed, the same DEFs as
r15, in 60 minutes 36 seconds.

Release 1.1 stays buildable from the same checkout: ``make signoff`` builds
1.1's layouts of both outlines from the unchanged ``rtl/`` and ``flow/``, as
the ECO's start, and signs them off before it applies the ECO.

Release 1.1
-----------

Release 1.1 (tag ``v1.1``, commit 1f49798) recovers area and power
from hold repair in both outlines. RTL, testbench, constraints, scan chains,
placement, outline and pins are 1.0's. Release 1.1 changes three things:

- hold repair uses the kit's hold buffers;
- the macro clock pins join the clock tree at least 50 ps early, through
  two buffers each;
- hold repair keeps its stated margin without padding.

The diagnosis, the trials and the rejected versions are in runs r10 to r12,
and the signed-off layouts in r13. Run r14 ran ``make signoff`` with
``signoff run --release`` from a fresh clone of 1f49798 with an empty build
folder: SIGNOFF PASS for both outlines with nothing open, every own check
passed, in 27 minutes 47 seconds. 1.1's hand-off views replace 1.0's, and the integration notes
give the new clock arrivals and input hold constraints.

Release 1.0
-----------

Release 1.0 (tag ``v1.0`` where the clone carries it, commit 2253a25)
stays buildable from that commit: ``make signoff`` on a checkout of 2253a25
builds 1.0's layouts and views, as run r09 did from 10e999b, which differs
from it only in documents. It holds the frozen RTL, the testbench and
models, the constraints of both modes, the stage scripts, the sign-off
configurations of both outlines with the locked limits, the documents and
the run records to r09. Both outlines gave SIGNOFF PASS in release mode,
the record check held every main figure within 2%, and every own check
passed, in 22 minutes 41 seconds.

Each release builds the hand-off views that the integration notes list:

- GDS;
- the scan-inserted netlist, DEF and SPEF;
- a LEF abstract;
- Liberty at SS, TT and FF;
- the SDC of each mode and the pin order file.

Size and RTL freeze
-------------------

The plan estimated about 50,000 cells. At eight lanes, the most that the
specification accepts, synthesis gives 16,965 cells, so the planned size is
corrected to about 17,000 (run r01). The eight sample lanes take 4,819 cells,
the pixel tags 3,460, the sample-position and depth-plane unit 2,905, the two
writers 1,596, the resolve 1,099, the input registers 831, the macros' read
registers 752, and forwarding, query, reset, clock gates and the pipeline
copies the other 1,503. The tile's depth, stencil and color live in the
macros, not in flops. Nothing was padded or cut to reach a number. The
specification's size section gives the table.

The RTL under ``rtl/`` is frozen as of commit 14d5718, its last change, and
is locked. It still builds release 1.1's layouts, which are the start of
release 1.2's ECO. Release 1.2's RTL change is a patch in ``eco/`` that make
applies to a copy under ``build/eco`` (see the ECO notes). Release 1.3
changes no logic. Release 1.4's RTL change is a second patch set in
``eco/1.4/``, applied on top of 1.2's to a copy under ``build/metal``, and
release 1.6's a third in ``eco/1.6/``, applied on top of both to a copy
under ``build/lp``.

Closed items
------------

* The specification, interface, integration notes, floorplan notes and
  design review are in ``doc/``.
* The Murphi models of the packet stream and of the read-modify-write
  pipeline pass at both lane counts, and their faulty variants give the
  expected counterexamples (``make model``, ``make model-faults``, outside
  CI).
* The RTL passes the testbench's twelve runs at eight and at four lanes. The
  testbench and its cases are locked for release 1.1 and unchanged.
* Release 1.2's patched RTL passes the patched testbench's twelve runs at
  eight and at four lanes, including the directed tests of the sample
  disable mask and the replay of 1.1's cases with the mask at 0 against
  1.1's outputs. Coverage and the mutant draw are as in 1.1, and 17 of 17
  mutants in the patched lines are caught (``make eco-function``, in CI).
* Both outlines are routed with no router or DRC marker and pass every check
  of the sign-off command (runs r08 and r13). Both routed netlists pass the
  scan shift simulation through all 16 chains and the four-state reset
  check, and the project's reports of utilization by region, SLVT share,
  clock tree and hold buffer count.
* Revision B keeps the base's netlist, chains, clocks and pins: the chain,
  clock and pin comparisons pass, each also seen to fail on a planted fault.
* Release 1.1's hold repair recovery: hold buffers at 44% and 34% of 1.0's,
  with lower standard cell area and power in both outlines (runs r10 to
  r13). The diagnosis by group and the worst paths before repair are in
  run r10.
* Release 1.2's ECO on both outlines: 20 and 19 cells added, none of 1.1's
  moved or resized, 44 nets routed again, every ECO target met, SIGNOFF
  PASS for both ECO configurations with the same limits, and every own check
  passed on the ECO'd layouts (run r15). Revision B's ECO'd netlist is proved
  equal to the base's, and the pins of both outlines are unchanged against
  1.1.
* Release 1.3's spares in both outlines: 42 clusters of 17 spares and two
  tie cells, planned and reviewed (ECO notes, DR36 to DR50), every register
  and clock gate within 15 um of a complete cluster, 2.6% of the
  standard-cell area, none of 1.2's cells moved or resized, timing, power
  and IR drop as 1.2's, SIGNOFF PASS for both spare configurations, and
  every own check passed, with the project's spare check and its planted
  faults (run r17). The spare list is a hand-off view.
* The ECO stage's hold repair is bounded at three buffers an end, and every
  stop of the ECO and spare stages fails on a planted start, plan or limit;
  1.2's and 1.3's DEFs are unchanged (runs r17, r19).
* Release 1.4's alpha-to-coverage order: the patched RTL passes the patched
  bench at eight and four lanes with the directed tests of the bit and the
  replay of 1.3's cases, coverage as in 1.3 and 27 of 27 mutants in the
  patched lines caught (``make metal-function``, in CI). The change and its
  plan were reviewed (DR51 to DR63). The metal-only stage takes 20 spares in
  both outlines, adds, moves and resizes no cell, routes 45 nets on M1 to M5
  only, and keeps timing, power and IR drop; SIGNOFF PASS for both
  metal-only configurations, and every own check passed on both layouts,
  with every stop of the stage seen to fail on a planted input (run r19).
  The ECO, spare and metal-only stages now share their procedures
  (``flow/stage_procs.tcl``) and time the change on the parasitics that they
  extract.
* Release 1.5's speed grade: release 1.4's function synthesized and laid out
  afresh at 833 ps in both outlines, with release 1.3's spare list. The
  diagnosis (run r21) found no class that misses the period once synthesis
  is given it, and three macro clocks late. The plan in the floorplan notes
  derives the budget of each class and was reviewed (DR64 to DR72). With
  early macro clocks and 14 ps of hold kept on global routes, both fast
  configurations pass every check of the sign-off command and every own
  check (run r22), with the same pins and size as 1.4 in each outline.
* Every stop of the metal-only stage now fails on a planted input: a start
  whose changed net carries an M6 stack, and a start with an M6 short between
  two held nets (``metal-high-net-fault``, ``metal-drc-fault``); 1.4's DEFs
  are unchanged.
* Release 1.6's power recovery: the diagnosis of 1.4's power by group, unit
  and macro access (run r24), the plan in the specification and the
  floorplan notes, reviewed (DR73 to DR82), the patched RTL and bench with
  the macro clock edge check at every macro (``make lp-function``, in CI),
  and both lp configurations with SIGNOFF PASS and every own check passed
  (run r25): 58.31 and 58.06 mW against the goals of 64.3 and 64.0 mW.
* The metal-only stage now also stops on the router's own report after the
  held routing (``route_drc.rpt``), and a planted obstruction over a spare's
  pins makes the router itself leave three shorts there
  (``metal-route-fault``); the same obstruction added after the report is
  read still reaches the final check (``metal-check-fault``). 1.4's DEFs are
  unchanged.

Open items
----------

The README lists the open items of the current layouts, a line each. The
whole list follows.

The block and the current layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The antenna check is not applicable, since the ASAP7 technology LEF has
  no antenna rules.
* The macro's Liberty view is typical only, and sign-off adds the specified
  3 mW a macro to its power. The slack of paths through the macros, the
  power and the IR drop are therefore estimates. So are the macros' 50 ps
  hold time, which release 1.1's macro clock offset serves, and revision B's
  worst hold end, which is at a macro pin.
* Three mutants survive 1.6's bench, listed in ``doc/verification.rst``.
  Release 1.7's bench catches the two ``write_all`` ones, and the
  ``read_pending`` reset value survives both.
* The two outlines' timing views are not held to each other. Each placement
  has its own input paths, so the top must time each outline with its own
  views (integration notes).
* The block is flat, so there is no flat timing across a hierarchy to run.
* The west inputs still need one hold buffer each, since their registers are
  clocked at the mean, against a minimum input delay of 0 from it. Taking
  them earlier would need a whole tree level, about as far as the
  port-register bar allows.
* A later fix that uses a spare flop must join its clock to a leaf net near
  the cluster and time it; the clusters hold no clock gate. A fix on the
  worst setup ends (27 to 41 ps in the flow's timing) cannot take a spare
  level, and a gate per lane may need two clusters (ECO notes).
* Release 1.4's RTL patch writes the alpha mask as four ``assign`` lines, so
  that the mutant runner can plant in them, and the sign-off command's line
  and branch coverage does not count ``assign`` lines: 100% stands for 353
  lines and 120 branches against 1.3's 359 and 122, and the 27 targeted
  mutants stand in for the four lines.
* The reset value of the 1.4 register cannot reach a port (every STATE
  loads it with ``alpha_to_coverage``, which resets to 0), so it has no
  mutant, and the four-state reset check cannot see it (DR55).
* The four-state reset check cannot see the mask registers, which drive no
  control output. Their reset is tested by the bench (``mask_reset``) on RTL
  and netlists.
* ``make ci`` took 19 minutes 37 seconds on a clean clone of a4f5c2d on
  an idle machine, with 1.7's function run beside those of 1.2, 1.4 and 1.6
  (``release-functions`` 469 seconds). An earlier clean clone of 7677feb
  took 14 minutes 24 seconds without its four-lane step, which failed on
  files that a stopped run had left in its folder. With 1.6's function run
  it took 16 minutes 49 seconds (53e5313), the three releases' function
  runs side by side. Its other
  steps run one at a time, and with other runs beside it CI went over the 20
  minutes that it aims at (21 minutes 15 seconds in 1.5, 26 minutes 45
  seconds for b529057 with the function runs in sequence and the release run
  starting).
* Release 1.6's macro clock pins miss the 50 ps aim for six pins of the base
  and two of revision B, all on the root net of the tree (``tb/pending``,
  ``lp_macro_clock_offset``); three tree stage attempts are in run r25.
  Release 1.4's base had eight such pins.
* Release 1.6's revision B builds its tree with clusters of 24 sinks, the
  base with the tree builder's own: with the same clusters the two trees
  differed by a level and 17.9 ps (run r25). The choice follows the
  placement and may need a new look after a later change.
* Release 1.6 allows a flop to move by 8 ps when the macros join the tree
  (5 ps in the standard grade), since all eight taps stand on the root net.
  Release 1.7 keeps the limit, and its largest move is 3.5 ps in the base
  and 3.9 ps in revision B (run r27).
* Release 1.7's macro clock pins miss the 50 ps aim for all 16 pins of the
  base and eight of revision B, for 1.6's cause (``tb/pending``,
  ``lp_macro_clock_offset``). Its four attempts are in run r27.
* Release 1.7's revision B moves its root buffer within 21 um of the clock
  port and builds its tree with the tree builder's own clusters, against
  1.6's clusters of 24 sinks. Its latest port register stands 8.4 ps from
  the base's at SS, inside the 10 ps of the clock comparison (run r27).
* The two surviving ``write_all`` mutants of ``rop_writer`` stay equivalent
  at the ports, since a single pixel still holds its color in every slot
  (DR75), but in 1.6 they add ``wclk`` edges, which is power. No test
  compares a run's edge counts with the unmutated RTL's.
* Release 1.6's other fixes were weighed and not made: no read whose data
  the pipeline discards (9.8 mW on the workload), no write that changes
  nothing (1.6 mW), one slot for a single color (1.3 mW), idle gating of the
  lanes, plane and resolve (0.3 mW). Release 1.9 makes the first in the
  standard grade, with 8.8 mW saved; the others stay unmade, and no saving
  is in the speed grade.
* Release 1.9's read rule keeps two classes of unused read, 2,764 reads on
  the workload (1.5 mW): a touched pixel reads both depth/stencil halves,
  since forwarding is per pixel, and a single pixel reads its color before
  the depth test decides its mask.
* Release 1.9's read enables have +69.9, +61.5 and +62.3 ps at their gates'
  early clock pins at SS (run r31), about 100 ps less than the plan, since
  the tag multiplexer's address select and decode are on the path (DR103).
  Taking the multiplexer from the beat address alone would give more.
* The sign-off's equivalence proof of release 1.9 leaves 220 of 15,335
  compare points, the macros' read enables and read pending flops among
  them, to 20,000 random cycles. The project's own equivalence check proves
  the base's final netlist equal to the patched RTL in full (run r31).
* Release 1.9's bench does not flag a read that is missing in a reset
  window, and it takes the sweep's first read at eight edges after the
  RESOLVE, the block's own latency, which the specification does not fix.
  Its read check ran on the synthesized and final netlists of the three
  layouts under the sign-off's ``gatesim`` in run r32 (all 24 runs of each
  pass, 1,780 reads expected and seen at ``u_zs_b0_h0`` on the workload).
* Release 1.9's pipeline model has two tag states, so the single color's
  read and the sweep's half 1 are checked by the bench's read check and the
  mutants alone.
* Release 1.9's base tree came out with a mean register arrival of 178.1 ps
  at SS against release 1.6's 203.4 ps, so all 16 macro clock pins of each
  1.9 layout miss the 50 ps aim at the tree stage (``tb/pending``,
  ``lp_macro_clock_offset``), and hold at FF is met by repair (+7.1, +7.2
  and +5.8 ps). Its tap search reaches 90 um, and revision B moves its root
  buffer within 21 um of the clock port and keeps clusters of 24 sinks, which
  leaves its arrivals +1.3 to +9.5 ps from the base's (run r31).
* Release 1.9's compact layout leaves 26 gcell edges over the router's
  adjusted capacity after repair, the base 16 and revision B 30. The
  compact layout's read data registers stand away from their pins, and
  holding the wrapper cells beside their macros made it worse (run r31,
  ``compact_route_overflow``).
* ``duplicates`` still finds the planted-fault starts of the three stages
  alike (``tests/cases/eco_chain_fault.tcl``, ``eco_clock_fault.tcl``,
  ``metal_chain_fault.tcl``) and the own-check targets of ``mk/eco.mk``,
  ``mk/spare.mk`` and ``mk/metal_checks.mk``.

Earlier layouts and stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The macro clock offset is built in steps of a tree level, so the pins came
  28 to 77 ps early for the 50 ps asked (run r13). Only the flops' move is
  bounded (5 ps).
* Release 1.2's mask registers load the state copy's clock gate (ICGx1),
  which now drives six registers. Its registers' clock comes later, which
  took 12 to 19 ps of hold from ``alpha_to_coverage`` and ``dither`` (7.4 ps
  left at the shift-mode SI end in the base, flow view) and raised the
  base's register skew at SS from 12.1 to 22.6 ps. All within the limits;
  the gate was not resized, to keep 1.1's clock tree.
* Release 1.2's ECO stage and 1.4's metal-only stage repair hold on the new
  path ends before routing and only check them after extraction; a miss
  would stop them with no repair pass.
* Until release 1.4, the ECO stage timed its result on the start's
  parasitics with only the changed nets estimated, since the timer kept them
  after the extraction; the stages now read their extraction back. 1.2's
  records (r15, r16) rest on the old figures; sign-off, which extracts on
  its own, passed those layouts. Read back, 1.2's worst hold in the stage is
  +8.0 ps in the base, as sign-off gives, where the stage had printed +7.4.
* Release 1.3 misses one target: the router moved 64 neighbours in the base
  and 72 in revision B in its repair passes around the new pins, so 148 and
  156 nets were routed again against the 104 (84 tie nets and 20) that the
  release allows. Three ways to avoid it missed (run r17), and the miss
  stands in ``tb/pending``. The configurations bound the figure at 160.
* After release 1.4, 39 complete clusters are left, and the farthest register
  lies 21.20 um (base) and 20.98 um (revision B) from one, past 1.3's reach
  of 15 um; 140 and 146 registers near the coverage unit and the input
  registers are beyond it.
* Release 1.4's metal-only stage holds every net with wiring above M5 while
  it routes, so a fix whose nets must change such a net (the coverage
  unit's reset net, a scan enable net or chain link on M6) has to reach the
  signal elsewhere, as 1.4 did for its reset and scan enable. Nets that stay
  below M6 are not held; the router moved none in 1.4, but could.
* The metal-only stage's planted-fault hooks and two of its stops have no
  clean planted start: no start makes the stage move a cell, so a hook moves
  one; the cut-point search's "no match" and "differs from the rule" stops
  are reached only through its earlier check of the coverage cone (test case
  notes). The router's report and the final check overlap: no planted input
  was found that one of them catches and the other misses, and the stops
  for a missing or unreadable report have no planted input.
* 1.4 takes its scan enable from ``net14`` in the base and ``net30`` in
  revision B, so the two netlists are equivalent and keep one chain order,
  but are not alike in that connection.
* The fast grade's 16 chains have 1.4's scan ports, count and lengths
  (8 x 292 and 8 x 291 flops), but their order comes from the fresh
  placement, so the chain order file, like the netlist, is the grade's own.
  The top's test patterns are made for each grade.
* The fast grade's 14 ps hold margin on global routes cost revision B 167
  hold buffers over r21 (1,281 against 1,114) for 0.6 ps of sign-off hold;
  the base took 104 fewer, since its macro clocks were fixed in the same run.
* The fast layouts have 48 (base) and 64 (revision B) ends under 50 ps of
  setup in the flow's timing, in the plane offsets, the depth add, the lanes'
  word update and the macro reads. The RTL is locked, so these are the
  margin of the grade.

Make targets
------------

In release 1.6, ``make signoff`` builds release 1.1's outlines from the checkout to GDS and
the hand-off views (``build/rop`` and ``build/rop_revb``), applies release
1.2's ECO to both (``build/rop_eco`` and ``build/rop_revb_eco``), puts
release 1.3's spares into those (``build/rop_spare`` and
``build/rop_revb_spare``) and makes release 1.4's metal-only change on them
(``build/rop_metal`` and ``build/rop_revb_metal``), and builds release
1.5's speed grade of both outlines from release 1.4's RTL, without and with
the spare list (``build/rop_fast``, ``build/rop_revb_fast``,
``build/rop_fast_spare`` and ``build/rop_revb_fast_spare``), and release
1.6's layouts of both outlines the same way (``build/rop_lp``,
``build/rop_revb_lp``, ``build/rop_lp_spare`` and
``build/rop_revb_lp_spare``), each with ``final/``:
GDS, DEF, netlist, SPEF and chain order; ``views/``: LEF, Liberty at SS, TT
and FF, the SDC of each mode and the pin order file, in the spare builds
the spare list, and in the metal-only builds the change list and the list
of free spares. It runs ``signoff run`` on the twelve configurations in
``signoff/`` from a pool of four runs with 3 cores each, longest first, and
beside them the project's own checks of what the command does not measure,
on all twelve signed-off layouts: scan
shift through every chain, the four-state reset check, utilization by
region, the SLVT share, clock insertion delay and skew, the hold buffer
count, revision B's chain, clock and pin comparison with the base, the pins
of each outline against the release before (the fast grade's and 1.6's
against 1.4), the spare check, and the planted faults of the ECO, spare and
metal-only stages and of the checks. ``make fast-layout-all``, ``make
fast-own-checks`` and ``make signoff-fast`` do the same for the speed grade
alone, and ``make lp-layout-all``, ``make lp-own-checks`` and ``make
signoff-lp`` for release 1.6 (``make lp-gates-picture`` draws the placed
base with its macro clock gates; ``lp-TARGET``, ``revb-lp-TARGET``,
``lp-spare-TARGET`` and ``revb-lp-spare-TARGET`` work as for the fast
builds), ``make fast-TARGET`` and ``make revb-fast-TARGET`` run any target of
a standard build on the fast base or revision B without spares (for example
``make fast-setup-diagnosis``), and ``make fast-spare-TARGET`` and ``make
revb-fast-spare-TARGET`` on the fast layouts with spares.
``make eco-layout-all``, ``make spare-layout-all`` and ``make
metal-layout-all`` build the ECO'd, spare and metal-only layouts and views,
``make eco-own-checks``, ``make spare-own-checks`` and ``make
metal-own-checks`` run their own checks, ``make signoff-eco``, ``make
signoff-spare`` and ``make signoff-metal`` sign off their two
configurations, and ``make eco-function``, ``make metal-function`` and ``make lp-function`` run
the patched copies' bench, coverage and mutant checks. ``make
power-diagnosis`` splits a sign-off's power by group and unit and counts
the workload's macro accesses (run r24). Any target of the
base runs for revision B as ``make revb-TARGET`` (for example ``make
revb-layout-all``). Other targets: ``make synth``, ``make place``, ``make
layout-final``, ``make gds``, ``make views``, ``make pictures-final``,
``make model``, ``make hold-diagnosis``, which counts the hold buffers
of the final layout by what they protect, and ``make setup-diagnosis``,
which counts the ends under 50 ps of setup by path class. Results go to
``build/``, which is best made a link to a folder outside the checkout. Run
times are in ``tools/README.rst``.

From release 1.7, ``make signoff`` also builds release 1.7's four layouts
(``build/rop_fast_lp``, ``build/rop_revb_fast_lp``,
``build/rop_fast_lp_spare`` and ``build/rop_revb_fast_lp_spare``) and the
patched copy of its bench, and signs off the fourteen configurations from a
pool of five runs with 3 cores each, longest first, with the own checks of
1.7's layouts (their pins against 1.5's) beside them. ``make
fast-lp-layout-all``, ``make fast-lp-own-checks`` and ``make
signoff-fast-lp`` build, check and sign off release 1.7 alone, and ``fast-lp-TARGET``, ``revb-fast-lp-TARGET``,
``fast-lp-spare-TARGET`` and ``revb-fast-lp-spare-TARGET`` work as for the
other families.

From release 1.9, ``make signoff`` also builds release 1.9's six builds
(``build/rop_rr``, ``build/rop_revb_rr``, ``build/rop_compact_rr`` and
their ``_spare`` builds) and signs off eighteen configurations. It builds
the layouts with gated macro clocks first and runs the sign-off runs and own
check groups at a lower priority than the layout chain (``SIGNOFF_NICE``).
``make rr-layout-all``, ``make rr-own-checks``, ``make
compact-rr-own-checks`` and ``make signoff-rr`` build, check and sign off
release 1.9 alone, ``make rr-function`` runs its bench, coverage and mutant
checks, ``make rr-model`` and ``make rr-model-faults`` its pipeline model,
``make rr-read-counts`` the workload's reads by class, and ``rr-TARGET``,
``revb-rr-TARGET``, ``compact-rr-TARGET`` and their ``-spare-`` forms work
as for the other families.

Repository layout
-----------------

=============  ============================================================================================
folder         contents
=============  ============================================================================================
rtl/           the RTL, one module per file
tb/            the testbench, the macro and clock gate models, and the gate-level harnesses
model/         the Python reference model and the Murphi models
tests/         case files written by the model, planted faults, expected messages
constraints/   the SDC for the ``func`` and ``shift`` modes, and the flow's own with scan_en free, of both grades
flow/          one Tcl script per layout stage, and the settings
scripts/       the floorplan check, layout reports and gate-level simulation checks
signoff/       the sign-off configurations and the locked limits
designs/       the design descriptions of the four-lane builds, of the releases' patched copies and of the speed grades
eco/           release 1.2's patches (later releases' in eco/1.4/ and on) to copies of the RTL, model and testbench, and the mutant runner
doc/           specification, interface, integration, floorplan, verification, models and the design review
runs/          the table of runs and their records
tools/         everything that names the team's own tools
=============  ============================================================================================
