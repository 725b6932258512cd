Design review
=============

The plan was reviewed once before design work, by readers who had only the
requirements and the plan. Each finding below was worked through on a
concrete case and the plan was fixed before the specification was written.
The last column names the test or run that covers the finding. A run name
such as ``test=stencil`` is a run of the testbench (see the verification
notes). Where the column says "open", the covering run has not been made yet.
DR12 and DR13 needed no change, because the plan already settles them. Their
rows keep the failing case and the run that shows the design meets it.
DR15 to DR19 come from a second review of the revision B plan (the section
"Revision B" of the floorplan notes), read with the requirements alone. One more
finding, that revision B would fail outline limits set for the base, did not
hold: the limits' only outline entry is the die-area goal of at most
9,080 um2, and revision B's die is 8,591 um2.
DR20 to DR24 come from a review of release 1.1's clock and hold repair
change, read with the requirements, the plan and the change as first laid
out (run r11's stage scripts). The first two findings led to the clock tree
of run r12. DR25 comes from a second review, of run r12's layout, and led to
the clock tree of run r13.
DR26 to DR35 come from a review of release 1.2's sample disable mask, by a
reader who had no part in the change and was given the specification and the
plan of the ECO (the ECO notes), with the patch and the ECO stage script to
check against. It worked through the cases below cycle by cycle from the
frozen RTL and ran nothing. DR26 to DR30 are the cases that the review was
asked to work through, and it found no fault in them. DR31 to DR35 are its
findings on the ECO and the notes.
DR36 to DR50 come from a review of release 1.3's spare cell plan (the ECO
notes, section Release 1.3 spare cells), by a reader who had no part in it
and was given the specification, the floorplan notes and the plan. It
recomputed the plan's sizes from 1.2's final layouts and the kit's views, and
legalized the clusters in its own script to measure the distances. DR36 to
DR43 are the cases that it was asked to work through, DR44 to DR50 its
further findings. The plan named in the rows is the one reviewed: RVT gates,
no hold buffers and one flop a cluster.
DR51 to DR63 come from a review of release 1.4's alpha-to-coverage order and
its metal-only change (the ECO notes, section Release 1.4 metal-only change),
by a reader who had no part in either and was given the specification, the
interface notes, the ECO notes and the plan, and who worked the cases DR51 to
DR59 through cycle by cycle from the RTL and its 1.4 patch, ran the cut-point
script on both outlines' 1.3 final netlists, simulated the planned gates and
both outlines' patched final netlists against the rule in every vector that
matters, measured distances, chain places and wiring layers on 1.3's final
layouts in its own scripts, and read the stage files and sign-off reports of
the first metal build of both outlines, which has no run record yet.
DR64 to DR72 come from a review of release 1.5's speed grade plan (the
floorplan notes, section Speed grade at 1.2 GHz, as first written), by a
reader who had no part in it and was given the requirements, the
specification, the fast limits, the constraints and the plan. It recomputed
the budgets from the kit's Liberty, read the reports of run r21's fast
layouts and timed the base's final netlist in its own session. The cases it
worked that held: the period budget (about 685 ps left for logic), the depth
add, plane offset and macro read figures, the SLVT share (5.3% synthesized,
1.1% placed), every port other than ``e_pix_ready`` (128 ps or more), scan
shift at 10 ns, the spares' reach (9.3 um from a complete cluster, 2.6% of
the area), revision B at 54% (+37.7 ps, +10.0 ps, all macro clocks early)
and the macro power limit of 3.4 mW.
DR73 to DR82 come from a review of release 1.6's power recovery plan (the
floorplan notes, section Power recovery at 1.06 GHz, and the release 1.6
paragraph of the specification, section Clocking, reset tree and test), by a
reader who had no part in it and was given the requirements, the
specification, the plan, run r24's diagnosis, the 1.6 patch set and the tree
stage's scripts. It worked the cases DR73 to DR78 through cycle by cycle from
the RTL and its 1.6 patch, recomputed the savings from r24's access counts,
read the tree log, clock offsets and sign-off excerpt of run r25's trial
layout, and timed that layout's final database with the sign-off's extracted
parasitics at SS and FF in both modes in its own session. It also ran the
spare check on the base's first spare layout of the release and read the
bench logs of the patched copy's sign-off run, and ran no simulation,
mutant or layout. The figures that held: the saving of each fix (22.02 mW
for a gate on each pin, 11.90, 9.79, 1.59 and 1.32 mW for the others), the
expected power of about 58.4 mW in the base (58.32 mW in r25) and 58.0 mW in
revision B, every enable with +256.2 ps or more at SS, the workload's edge
counts equal to r24's access counts at every macro, and the spares' reach
(4,770 registers and clock gates, the farthest 13.31 um from a cluster).
DR83 to DR86 come from a review of release 1.7's plan (the floorplan notes,
section Speed grade at 1.2 GHz, subsection Macro clock gates at 833 ps), by a
reader who had no part in it and was given the requirements, the
specification, both sets of limits, runs r22, r24 and r25, the flow settings
and the tree stage's scripts. It read the tree logs, clock offsets and timing
reports of run r27's layouts (the base and revision B with the 90 um reach,
then revision B again with its root buffer moved toward the clock port),
timed their final spare layouts with extracted parasitics and the functional
constraints at SS, TT and FF (and in the shift mode at FF) in its own
session, and ran the project's clock report and clock comparison on them and
on release 1.5's fast layouts, with all output kept outside the build
folders. It ran no layout, sign-off, simulation or power analysis. The
figures that held: the expected power of 65.87 mW in the base and 66.14 mW
in revision B (26.74 mW in the gated macro clock pins from 28,024 reads and
15,731 writes over 4,401.572 ns, against 51.67 mW ungated), which r27 has not
measured yet; the tree with all eight taps on the root net (largest flop move
3.5 ps in the base and 3.7 ps in revision B, the mean flop arrival 3.2 and
3.1 ps later once the macros joined, the base's mean register arrival
189.3 ps at SS with 13.9 ps of skew against 190.3 and 13.1 ps in release 1.5,
and at most 52.7 ps of slew at a gate's clock pin at TT); ``u_color_b1_h1``
on the root net 25.7 ps early at SS, as the plan expects; and 1,264 and 1,302
hold buffers against 1,350 and 1,455.
DR87 to DR92 come from a review of release 1.8's compact outline (the
floorplan notes, section Compact outline), by a reader who had no part in it
and was given the requirements, the specification, the limits, runs r13 and
r25, the flow settings, the floorplan stage and the spare plan. It worked the
plan's cases on the final layouts of run r29's three attempts and of release
1.6's base. It read their stage logs, tree offsets, congestion reports and
own-check reports and the sign-off reports of attempts 1 and 3, counted read
registers, hold buffers and their sinks by region from the DEFs, ran the
floorplan check on attempt 3's placed layout, and timed attempt 1 with the
sign-off's extracted parasitics and attempt 3 with the flow's at SS and FF in
its own session. It ran no layout, sign-off, simulation or power analysis.
Attempt 3 aligns the seams from the east, and the rows name its figures run
r29, attempt 3. DR92 gives the budgets that agreed.
DR93 to DR103 come from a review of release 1.9's read rule (the
specification's sections Macro reads, Pipeline, Forwarding, What the protocol
models settled, Resolve path and Timing budgets), by a reader who had no part
in it and was given the requirements, the specification, run r24's diagnosis,
the design review and the patched RTL with its 1.9 patch. It worked the cases
DR93 to DR99 through cycle by cycle from the patched RTL and ran them in the
simulator at both lane counts, as directed cases written with the reference
model and replayed by the locked bench (``test=cases``), on the patched copy
and on a second copy whose read data registers take a random word in every
cycle without a read, so that any use of a word that was not read fails. It
also ran every run of the patched copy's bench configuration, with twelve
random seeds instead of two, on both copies, and those runs or part of them on
eight mutants of the hit flags and the rule, counted the reads of
``test=workload`` on release 1.6's RTL and on the patched copy with a monitor
of its own that sorts each read into r24's classes, ran the reset check in
four states, and timed the macro read enables and the read pending flops at SS
with extracted parasitics on the base, compact and revision B layouts of run
r31 after their spare stage (the base also in an earlier build), in its own
session with the functional constraints. It ran no layout, sign-off or power
analysis. Run alone, ``test=mask_reset`` fails on release 1.6's RTL and on the
patched copy alike, because none of its spans is judged for writes, and it
passes behind the other tests of its run in the bench configuration. The
figures that held: the reads of release 1.9 (11,682 against 28,024, at both
lane counts), every removed class at 0 reads in release 1.9, the kept classes
at 1,083 and 1,681 reads, no read missing for a beat or a sweep pair that uses
its data, and every mask, pair and macro write of the runs above on both
copies. The bench given was the locked one. The release 1.9 bench patch, with
a macro read check, appeared while the review ran and was run on a copy of the
patched RTL for DR100 and DR101, but was not reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Depth/stencil updates tied to the color pass and the cleared tag. A depth-only pass with color write off on a cleared pixel left the tag cleared, so a later, farther quad was tested against the clear depth and passed. A stencil NEVER test with stencil-fail REPLACE was dropped.
     - high
     - Three masks per pixel (covered, passing, color). Depth and stencil update on every covered sample by outcome. A cleared pixel whose depth or stencil changes stores all four words and takes the clear color.
     - bench ``test=depth_only``, ``test=stencil`` (pre-pass then farther quad, stencil marking then EQUAL, z-fail INCR on single and expanded pixels); cases ``depth_prepass``, ``stencil_mark``, ``zfail_incr``
   * - DR2
     - Expansion used coverage where it should use the pass. A single pixel partly covered by a quad whose covered samples fail took the new color.
     - medium
     - Tag and color follow the color mask (covered, passing and color write) alone.
     - bench ``test=expand``; case ``partial_fail``
   * - DR3
     - With four lanes, ready dropped for one cycle only, so a second quad was accepted while the first still needed S1 for beats 2 and 3, and the mask latency was lost.
     - high with four lanes
     - Ready is low for B-1 cycles after every transfer.
     - the twelve bench runs built with ``ROP_LANES=4`` (``signoff/rop_lanes4.toml``, in CI), cycles per quad 4.0, mask latency 10; stream model variant with ready low one cycle only (``make model-faults``)
   * - DR4
     - With four lanes, a hit compare on the 7-bit address alone matched the other bank's pixel of the same column, so a quad tested against its neighbour's depth.
     - high with four lanes
     - Hit flags compare bank and address, and the forward registers keep the bank.
     - pipeline model at both lane counts (``make model``), and its variant without the bank compare (``make model-faults``); bench ``test=same_pixel`` and case ``back_to_back`` with ``ROP_LANES=4``
   * - DR5
     - The synchronous reset never reached flops behind clock gates whose enables are functional, so tags, state copies and the sweep stayed unknown after reset and ``w_quad_ready`` was X.
     - high
     - Every clock gate's enable includes its local reset.
     - four-state reset simulation (``make reset-x``) on the RTL, the synthesized and the routed netlist, and ``reset-x-fault``; sign-off ``gatesim`` from random and all-ones starts, run r05
   * - DR6
     - Revision B re-placed and re-stitched the scan chains, so its netlist and chain order differed from the frozen base.
     - medium
     - The base's stitched netlist is the frozen netlist of both revisions; revision B does no scan reordering.
     - runs r07 and r08: chain comparison of the two chain files (``make chain-compare``, ``chain-compare-fault``), scan shift of revision B's routed netlist against the base's chain file (``make revb-scan-shift``), sign-off ``equiv`` against the base's final netlist and ``frozen`` (ports, logic) against its stitched netlist
   * - DR7
     - Reset at the ports was loose. The pipelined reset let masks out for several cycles after ``rst_n`` fell, and a reset during a stalled resolve cut the pixel stream without ``last``.
     - medium
     - Output valids and ready are cleared from the first reset register; the interface document gives reset at the pins cycle by cycle with a minimum width of 4 cycles; the integration notes state the shared reset.
     - bench ``test=reset`` (mid-traffic, during a stalled resolve, transfer in the first cycle after reset)
   * - DR8
     - The first floorplan put two pin edges and the color writer into a 27 um gap between the depth and color pairs, about 62% local utilization (67% in revision B) against 49% overall, with no room for hold buffers.
     - medium
     - Bank clusters west and east, macros on the south edge in back-to-back pairs, column positions from the module areas of the first synthesis, hold buffers outside the halos, per-region utilization in the CI floorplan check.
     - CI floorplan check (``make check-floorplan``), run r02 with its placement picture
   * - DR9
     - Two macro rows on the north and south edges take 71 um of height whatever the logic area. At about 3,500 um2 of cells the core is 132 x 82 um and revision B left a 6 um band in the centre.
     - medium
     - All macros on the south edge; the arrangement is checked on both outlines after the first synthesis.
     - floorplan document, both outlines' dimensions and region utilizations
   * - DR10
     - The macro's Liberty charges about 5.8 mW per macro at 1.06 GHz and sign-off adds the specified 3 mW, so a grid pitched for 3 mW shows nearly twice the drop near the macros.
     - medium
     - Grid sized for Liberty power plus 3 mW; M5 straps pitched so that every macro gets a VDD and a VSS strap over its M4 supply stripes.
     - sign-off ``ir`` on the routed layout, run r05: 0.80% on VDD and 0.76% on VSS at 80.8 mW, against 3%
   * - DR11
     - The first synthesis gave 2,653 um2 of cells, not 6,000, so the core is 116 um wide and the four macro pairs with halos take 82.9 um of it. Channels of 8 um beside every pin edge need 122.9 um and do not fit.
     - medium
     - The least channel beside a pin edge is 4 um (8 um between facing macros). Hold buffers that do not fit beside a pin edge go to the band just above the macros. The channels widen by themselves if the logic grows.
     - CI floorplan check (regions within 10 points in both outlines), run r02; run r05 routed with no marker after hold repair added about 3,000 buffers
   * - DR12
     - A color-only write over a previous tile. That tile left depth 000010 in pixel P's macro words. CLEAR sets the clear depth to FFFFFF and P's tag to cleared. With depth test LESS, depth write and stencil off, quad A passes on all of P at 400000 and makes it single. Quad B at 300000 comes ten or more cycles later, past the forward window, so P's words are read from the macros. Had they kept 000010, B would fail where it must pass. Quads closer together hide this, because the forward registers hold the clear depth.
     - high
     - None needed. A cleared pixel that leaves the cleared state stores all four depth/stencil words, with the clear values where its quad changes nothing, whatever its color mask and coverage.
     - bench ``test=color_only`` (full and partial coverage, partial pass, color write off, probes 0, 10 and 20 idle cycles behind, then a random tile). It fails with the cleared term taken out of the writer's depth/stencil write mask, and with depth/stencil writes limited to states with depth write or stencil on.
   * - DR13
     - Reset marks every pixel cleared, and the clear values must then be defined too. A tile begun without CLEAR after the power-up reset, or after a reset that ends a tile with other clear values, would be tested and resolved against unknown values or the last tile's. With a clear depth of 000000 kept from the last tile, a quad at FFFFFE fails LESS where it must pass.
     - medium
     - None needed. Reset loads the clear values of the specification's reset table (FFFFFF, 00, 00000000).
     - bench ``test=reset_clear`` (first after the power-up reset, then after resets between tiles, in mid-traffic and around a CLEAR drain, each followed by quads, a query and RESOLVE with no CLEAR). It fails with the reset taken out of the clear value registers, or with the old values kept through reset.
   * - DR14
     - Macro pins are 24 nm deep on the M4 edge, and the macro's own M4 supply stripes start 24 nm behind them. Where an M5 track crossed a pin, the router dropped a V4 via onto it, and its M4 landing broke end-of-line and corner spacing against the stripe ends (628 markers in run r04).
     - high
     - Each pair seam moves by whole sites until no M5 track passes within 8 nm of a pin of either macro; the floorplan stage stops if a pin still lies under a track.
     - run r04 (628 markers, then 0 with the seams moved); floorplan stage check
   * - DR15
     - The revision B plan said only that the pin comparison "prints every difference". Every north pin moves by -4.05 um in y and every M9 supply pin is 4.05 um shorter, so such a report always lists differences and passes or fails by eye.
     - medium
     - West, east and south pins must match in name, layer and shape. North pins must keep their west-to-east order, layer, shape and x offset from the west core edge, and stand on their outline's own north edge. Supply pins keep layer, x and width. Any other difference fails, on the DEFs and on the LEF abstracts.
     - ``make pin-compare`` and ``pin-compare-fault`` (a west pin moved by one track, two north neighbours swapped), run r08
   * - DR16
     - The plan held only the mean register arrival at SS within 10 ps of the base's. A port register may stand 30 ps from the mean, so revision B could pass with a port register 46 ps from the base's earliest one, and FF, where the top checks hold, was not compared.
     - medium
     - The mean register arrival and the earliest and latest port register arrivals are compared at SS, TT and FF, each within 10 ps of the base's. Each outline ships its own timing views, so the top times revision B with its own clock-to-output and setup and hold.
     - ``make clock-compare`` and ``clock-compare-fault``, run r08
   * - DR17
     - The chain order file of revision B is written at placement, before the clock tree and about 2,400 hold buffers change the netlist, and equivalence runs only with ``scan_en`` low. A swap of two flops after placement would pass both.
     - medium
     - Revision B's routed netlist is shifted with the base's chain file. The shift check reads every flop by name in each of 16 snapshots, so a flop out of the base's order fails its chain.
     - ``make revb-scan-shift`` (order items of all 16 chains) and ``scan-shift-fault``, run r08
   * - DR18
     - The floorplan notes gave region predictions from the module weights (61% in the west band, 28% in the east band) that are outside 54 +-10 in revision B, while the measured regions are within a few points. The notes did not say which figure the region check judges.
     - low
     - The region check judges the placed cells of each region, scaled to the synthesized area, in each outline. The weights only set the seams.
     - utilization report on both routed layouts (``make reports``, ``make revb-reports``), run r08
   * - DR19
     - The plan did not say which straps revision B drops. An M8 strap 1.6 um wide that crossed the new core edge would be neither kept nor dropped.
     - low
     - The grid starts from the core's south-west corner with the same pitches and offsets, and the grid generator keeps only the straps that lie wholly inside the core. Revision B keeps 21 VDD and 22 VSS M9 pins at the base's x positions.
     - pin comparison of the supply pins, sign-off ``grid`` and ``ir`` on revision B, run r08
   * - DR20
     - With the tree itself building the macro clock pins 65 ps early, the branch to the macros set the depth of the whole tree. Revision B's macros are 4 um nearer the clock entry, so its mean flop arrival came 10.3 ps before the base's at SS and its latest port register 13.1 ps, beyond the frozen 10 ps.
     - high
     - The tree is built for the flops and clock gates alone, as in 1.0. The macro clock pins join it afterwards through a buffer each, so the flops' arrivals and the tree's depth stay as built in each outline.
     - ``make clock-compare`` failed in run r11 and passed in run r12 (largest change 3.7 ps)
   * - DR21
     - The same change moved the mean flop arrival from 198.3 to 229.2 ps at SS (+31 ps, +19 ps at FF) without a word to integration. A top balanced to 1.0's figures would launch ``w_quad_data`` 18.8 ps early at FF, and ``in_data[257]`` would miss hold by 7.5 ps.
     - high
     - The flops' arrival stays as in 1.0 (199.3 ps at SS in run r13, 198.3 in 1.0). The integration notes give 1.1's arrivals and input hold constraints, and say that 1.1's views replace 1.0's.
     - clock reports of runs r12 and r13; integration notes
   * - DR22
     - The macro offset asked for (65 ps) was not what the tree built (56 ps at SS), and no report gave it.
     - low
     - The clock tree stage writes each macro clock pin's offset as built, at SS and FF against the mean after the moves, to ``cts/clock_offsets.txt``, and the clock report gives the macros' arrivals at each corner. The offset is a means to hold, not a limit, so no check fails on it.
     - run r13 (offsets in its record)
   * - DR23
     - West registers 20 ps before the mean were held to the port-register bar (5% of the period, 47 ps, in sign-off's clock check) by no check of the flow, while the tree's own skew limit allowed more.
     - low
     - The west registers get no offset of their own. The bar stays with sign-off's clock check, which the project does not copy.
     - sign-off ``clocks``, runs r12 and r13
   * - DR24
     - The worst hold end moved onto a macro input pin, whose 50 ps hold time comes from a typical-only view, and the record gave its slack without marking it as an estimate.
     - low
     - Figures that rest on the macro's view are marked as estimates in the run records and the README, as the sign-off report notes.
     - run r13 record, README
   * - DR25
     - In run r12's revision B, the buffer of one macro took its clock from the leaf net that also clocks the gate of the 352 west input registers, 39 um away. That one load moved the west registers by 10.2 ps at SS. The clock comparison still passed, since it bounds only the earliest and latest port register, and the plan's statement that the flops keep the tree's arrival was false.
     - medium
     - A macro takes its clock only from a net that drives buffers alone, through a BUFx4 at that net's driver. The clock tree stage measures every flop's arrival before and after the macros join and stops past 5 ps.
     - run r13 (flops moved 2.8 ps in the base and 4.2 ps in revision B); the stage stopped at 14.2 ps on a version without the BUFx4
   * - DR26
     - A STATE with a new mask between two QUADs on one pixel, 1 to 4 slots apart. Quad A issues at edges 1 and 2 with the old mask, the STATE loads the copy at 3 and 4, and quad B issues from 4 with the new one. At the closest spacing B reads A's result from the D2 forward register.
     - none
     - None needed: the mask is one more field of the S1 state copy, on its clock gate.
     - bench ``test=sample_mask`` (STATE between two quads 1 to 4 slots apart, both lane counts), ``test=state``; sign-off ``bench`` and ``gatesim`` on ``rop_eco`` and ``rop_revb_eco``, run r15
   * - DR27
     - A QUAD whose coverage the mask empties.
     - none
     - None needed: every lane sees coverage 0, which is release 1.1's path for an empty raster mask; the mask valid comes from the slot, and the query adds 0.
     - bench ``test=sample_mask`` (all samples disabled: zero masks at latency 8, no depth, stencil, tag or color change, nothing counted)
   * - DR28
     - A reset with a nonzero mask, then a QUAD in the first cycle after reset. The copy is reset at every edge while ``reset`` is high, and a STATE taken just before reset is overwritten.
     - none
     - None needed: the mask registers reset to 0 with the state copy's other registers.
     - bench ``test=mask_reset`` on RTL, synthesized and final netlists (sign-off ``gatesim``); targeted mutants ``reset_value_lost`` and ``reset_value_ones`` caught (``make eco-mutants``)
   * - DR29
     - Scan and reset of the new registers: full scan, chains within one flop, the synchronous reset of the state copy.
     - none
     - None needed: four scan flops, each in a different chain of 291 flops, reset by a NOR with the state copy's reset net.
     - ``make eco-scan-shift``, ``revb-eco-scan-shift``, ``eco-chain-compare``, ``eco-reset-x``, run r15
   * - DR30
     - Timing of the new paths from the west input registers into the mask registers and from the mask registers into the eight S1 coverage registers.
     - none
     - None needed: one gate on each path; hold repaired at the new ends only.
     - ``eco/timing_after.txt`` of both ECO runs and sign-off ``slack``, run r15
   * - DR31
     - The ECO stage timed only the new path ends. The state copy's gated clock gains four sinks, so its capture edge moves later, and ``alpha_to_coverage`` and ``dither`` race the next packet in ``in_data`` on the same edge. The QN nets of ``in_data[116:119]`` also feed pixel 1's depth into the plane setup. A miss there would have gone unseen by the stage.
     - medium
     - After extraction the stage also stops on a negative worst setup or hold slack of the whole design and on more slew, capacitance or fanout violations than 1.1 had, and lists every other end whose slack moved by over 5 ps. The moved ends are explained in the record.
     - run r15: ``dither/D`` hold 30.7 to 11.4 ps in revision B and ``alpha_to_coverage/SI`` 20.4 to 7.4 ps in the base (flow view, FF), all ends positive; sign-off ``slack`` and ``electrical``
   * - DR32
     - Hold on the new ends is repaired before routing, with no wire on the new clock pins, and a miss after extraction only stops the stage.
     - low
     - Kept: the repair aims at the global route's 12 ps margin instead of the 8 ps margin, and the stage stops on any new end below 0 after extraction. No repair pass follows routing.
     - run r15: new ends after extraction at 7.7 ps or more (an end at 7.7 ps seen in the first trial led to the 12 ps aim)
   * - DR33
     - The integration notes said that nothing else changes, but four chains grow to 292 flops and their data reaches ``scan_out`` one shift later and inverted.
     - medium
     - The integration notes give the chain lengths of 1.1 and 1.2, where the new registers stand, and that 1.2's chain order file replaces 1.1's.
     - integration notes, section Scan chains; ``make eco-scan-shift`` with the 1.2 chain file
   * - DR34
     - The stage's reset gate check took any input not from ``in_data[113]`` as the reset and never required one from it; registers with one RTL name were not checked; a new register could go ahead of a chain's first flop and become the port register of ``scan_in``; fill was removed over the box of all new cells.
     - low
     - The reset gate must take ``in_data[113]`` on exactly one input; duplicate register names stop the stage; no stitch goes ahead of a chain's first flop; fill is removed within 6 um of each new cell.
     - ``make eco-stage-fault`` (a start whose reset gate takes bit 114 stops the stage)
   * - DR35
     - The interface row said that a single-color pixel made partial by the mask is expanded, with no condition; a pixel whose color mask is empty stays single. The four-state reset check cannot see the mask registers, which drive no control output.
     - low
     - The row is worded by the color mask. The reset of the mask registers is tested by the bench instead.
     - interface notes; bench ``test=mask_reset`` on the final netlists (sign-off ``gatesim``)
   * - DR36
     - A fix at the west input registers joins a spare flop's clock to the output net of the input clock gate, as the plan said. That net arrives 128.7 ps at SS, three buffer levels above its registers (221.3 ps), and 71 ps before the mean flop arrival, against the 47 ps that sign-off allows a port register. Each ``in_data`` register has 1 to 4 spare flops within 15 um.
     - medium
     - The plan now joins a spare flop to a leaf net of the gate's own subtree near the cluster, and the fix times its arrival against the port register limit.
     - the next fix's sign-off ``clocks`` and ``slack``; the ECO notes, section Tie-off
   * - DR37
     - A bug in a lane is in all eight lanes. One XOR2 per lane in distinct clusters fits seven lanes of eight in the base; one per stencil bit of lane 7 fits four of eight. Lane 1's test result is among the worst setup ends (27 to 41 ps), and an RVT XOR2 with 15 um of wire takes 55 ps at SS.
     - medium
     - The gates are now LVT. The plan states that fixes on the worst ends take no spare level and that a gate per lane may need two clusters or NAND2 cells of a neighbour.
     - the ECO notes, section Places; spare check figures, run r17
   * - DR38
     - Redoing 1.2's fix from spares: only two of its four flops lie within 15 um of the coverage registers, the others 18.6 to 24.9 um away, and its four hold buffers have no spare counterpart.
     - medium
     - Each cluster now holds an HB1 and an HB4 hold buffer. The plan states that a fix with several registers reaches 20 to 25 um, which its paths of 390 ps and more of setup slack take.
     - the ECO notes, section Places; spare check, run r17
   * - DR39
     - At the resolve, one XOR2 per color channel LSB within 15 um of its four queue registers fits five channels of eight (four in revision B).
     - low
     - None in the mix: an XOR is built from four NAND2 of two clusters. The plan says so.
     - the ECO notes, section Places
   * - DR40
     - A register on a gated clock: 87 of the 90 clock gates drive one BUFx12f, and their output nets are two buffer levels (50 to 67 ps at SS) above the registers, so a spare flop on the gate's output clocks early and costs hold at FF against the 8 ps margin.
     - medium
     - As DR36: a leaf net below the gate, timed by the fix.
     - the next fix's sign-off ``slack`` at FF
   * - DR41
     - Revision B's strip: no cluster target falls in it, since each outline takes its grid from its own rows. Revision B was placed on its own, so 376 of 4,753 registers have no cluster of one name within 15 um in both outlines, and a fix that takes different spares in the two outlines would fail the chain comparison and frozen logic.
     - medium
     - A fix renames each spare it takes to the fix's own instance name, which no mask carries, so both netlists and chain files stay alike. The plan says so.
     - spare check of both outlines (worst 13.18 and 12.82 um), run r17; the next fix's chain comparison
   * - DR42
     - A tie cell that feeds two clusters.
     - none
     - None needed: each cluster has its own tie cells, the stage stops on an input tied from another cluster, and no limit applies to the tie nets' load.
     - ``make spare-floating-fault``; ``make spare-check-fault`` (a tie net reaching into a second cluster)
   * - DR43
     - Leakage and IR drop: the plan's figures recompute. The tie levels were called the lowest-leakage states, which is false at SS for the AOI22, AOI21 and BUF.
     - low
     - Every input now takes the state of lowest leakage at SS from the kit's Liberty, checked state by state.
     - spare check leakage (0.690 uW at TT, 6.374 uW at SS), sign-off ``power`` and ``ir``, run r17
   * - DR44
     - The scan shift check collects every scan flop of the netlist and fails on the 42 unchained spare flops.
     - medium
     - The check leaves out only flops named ``spare_*``, reports their count, and fails if one is on a chain; the clock report lists the tied spare clocks apart and still fails any other tied or unclocked clock pin.
     - ``make spare-scan-shift``, ``revb-spare-scan-shift``, ``reports-fault`` (a tied non-spare flop), run r17
   * - DR45
     - The mix has no hold cell, while 1.2's ECO needed a hold buffer at each new scan input.
     - medium
     - HB1xp67 and HB4xp67 in every cluster (2.63% of the standard-cell area with them).
     - spare check, run r17
   * - DR46
     - The worst setup ends (27 to 41 ps, mostly the plane setup's S1 offsets) cannot take an RVT level with 15 um of wire (47 to 55 ps at SS).
     - medium
     - LVT gates; the plan states that these ends take no spare level at all.
     - the ECO notes, section Places
   * - DR47
     - A spare flop with its clock tied is an unclocked register for timing, which could fail the constraints check, and 1.2's configuration allows 40 added cells.
     - medium
     - Release 1.3 has its own configurations, with goals on 798 added cells. Sign-off's ``clocks`` and ``constrained`` pass with the tied clocks.
     - sign-off of ``rop_spare`` and ``rop_revb_spare``, run r17
   * - DR48
     - Nothing checked the 15 um reach after legalization, and one cluster spread 3.47 um against the 3 um allowed.
     - low
     - The project's spare check measures every register and clock gate against every cell of every complete cluster on the final DEF.
     - ``make spare-check`` (13.18 um at worst), ``spare-check-fault`` (a cluster taken out leaves 34 registers beyond 15 um)
   * - DR49
     - The plan said that the channels hold the tags; none of the 533 tag registers is in a channel.
     - low
     - The plan's sentence now follows the placement.
     - the ECO notes, section Places
   * - DR50
     - The spares add about 4,000 stuck-at faults that cannot be observed.
     - low
     - The plan states that they are classified as tied or unused, and that a fix stitches a used flop and joins its SE to ``scan_en``.
     - the ECO notes, section Scan and test
   * - DR51
     - A STATE that sets the order bit between two back-to-back quads on one pixel. Quad A, accepted at edge E, is captured into ``s1_covered`` at E+1 and E+2 with the old state copy. The STATE, accepted at E+2, opens ``u_gate_state`` for E+3 and E+4, and quad B, accepted at E+4, is captured at E+5 and E+6 with the new bit. In the netlist the new flop ``spare_03_flop_0`` takes its clock from ``u_coverage._013_``, the gate's own output, which drives the six state copy flops with no buffer, and its D from ``in_data[120]``, so it loads on the same edges as ``alpha_to_coverage``.
     - none
     - None needed: the bit is one more field of the S1 state copy, as the sample disable mask is (DR26).
     - bench ``test=alpha_order`` (the bit set, cleared and set again on one pixel with 0 to 3B idle cycles, eight and four lanes, ``make metal-function``); sign-off ``gatesim`` of the first metal build of both outlines
   * - DR52
     - The order bit set while alpha to coverage is off. ``oa`` is the NOR of the QN nets of the new flop and ``alpha_to_coverage``, so it is 0 and every lane keeps 1.3's cone.
     - none
     - None needed.
     - this review's simulation of both final netlists (every lane gives 1.3's coverage whenever ``alpha_to_coverage`` is 0); bench ``test=alpha_order`` (the bit with alpha to coverage off) and ``test=cases_1_3``
   * - DR53
     - Every n from 0 to 4, dither on and off, both orders, all eight lanes. The table and the gates of samples 1 and 2 are right. The first formula for sample 3, ``RS[3] & ~d[3] & (m[3] | (oa & m[1]))``, drops sample 3 whenever alpha to coverage is off, because ``m[3]`` is defined as the thermometer term. The ``RSM[3]`` form after it, which the stage builds, is right. On both 1.3 netlists the cut-point script finds one pair per term and group, with the same nets in both outlines (``_017_`` with ``_024_`` or ``_027_``, and ``_032_`` for ``~RS[3]`` in group 0).
     - low
     - The ECO notes now give the ``RSM[3]`` form alone, with ``m[k]`` defined as 1 while alpha to coverage is off.
     - this review's simulation of the planned gates on the found nets and of both final netlists against the rule, 2^19 vectors a lane (the five alpha bits that matter of each of the group's two pixels, beat, dither, enable, raster and shader bits of both pixels, disable bit, order bit), where a planted swap of one cut net failed 4,096 vectors; sign-off ``equiv`` of the first metal build
   * - DR54
     - The four-lane build. The RTL patch selects each sample's threshold by the order bit and does not depend on ``LANES``. The layout has eight lanes, and the cut-point script stops on another count.
     - none
     - None needed.
     - ``signoff/rop_metal_lanes4.toml`` (``design`` and ``bench`` with ``ROP_LANES=4``, ``alpha_order`` and ``order_reset`` included) in ``make metal-function``
   * - DR55
     - A reset in mid-traffic with the bit set, then a STATE at the first edge after it. The clock gate opens on reset (``enable | reset`` in ``rop_clock_gate``), and the new flop's D is NOR(``~in_data[120]``, reset), so it takes 0 at every edge of the reset and a STATE taken just before it is overwritten. The plan takes this reset from a spare INV (``spare_24_inv_0``) on the QN of ``u_reset.reset[1]``, whose QN also feeds the design's inverter of ``u_coverage._014_``, the net that opens ``u_gate_state``. The two nets carry one signal and change on the same edge. A STATE at H+4 loads the flop at H+5, as it loads ``alpha_to_coverage``. The four-state reset check cannot see the flop, which drives no control output (as DR35).
     - none
     - None needed.
     - bench ``test=order_reset`` on the RTL at both lane counts and on the final netlists (sign-off ``gatesim`` of the first metal build); this review's simulation of the flop's D cone in both final netlists (``in_data[120]`` and not ``reset[1]``)
   * - DR56
     - Hold of the new register, clocked from ``u_gate_state``'s output net. That net arrives at 135.4 ps at FF in 1.3's hold report, 27 ps after the free-running leaf of ``in_beat``, and ``alpha_to_coverage/SI`` had 10.2 ps there. The D path starts at ``in_data[120]`` on the input gate's tree and the SI path at ``g_lane[5].u_lane.d1_word[12]`` on a lane gate's tree, not on the free-running tree as the plan says. A seventh sink on the gate's output also delays the six existing sinks (in 1.2, four new sinks took ``alpha_to_coverage/SI`` from 20.4 to 7.4 ps), and the plan times only the new ends. In the first metal build the new D and SI ends have 14.9 and 14.4 ps in the base (21.8 and 14.7 ps in revision B), no hold buffer was needed, and the hold of no existing sink moved by over 5 ps except ``dither/SI``, which gained 5 ps.
     - low
     - The ECO notes, section Timing and hold, now name the start clocks as they are and say that the existing sinks are judged by the list of moved ends and the design's worst hold.
     - the stage's ``timing_after.txt`` and ``slack_changes.txt`` of both outlines; sign-off ``slack`` of the first metal build (worst hold at FF +8.0 ps in the base and +5.7 ps in revision B, as in 1.3)
   * - DR57
     - Scan through the chain that takes the flop. Chains 0 to 6 hold 292 flops since 1.2 and chains 7 to 15 hold 291, so the flop goes into chain 7 ahead of ``g_lane[5].u_lane.d1_word[7]``, which leaves eight chains of each length. Every link is QN to SI, so the bits ahead of the new place reach ``scan_out[7]`` one shift later and inverted, and 1.3's chain file no longer describes chain 7. The integration notes' section Release 1.4 senders names no other change, and their chain table stops at 1.2. The ECO notes also say that the new SI takes the QN net of the flop before, while 393 of 4,647 links in the base and 532 in revision B pass through a buffer or another cell, which that rule would leave driving nothing. The stage does it right and takes the net of the next flop's SI pin.
     - medium
     - The integration notes give 1.4's chain lengths (section Scan chains) and, in section Release 1.4, the new place and that 1.4's chain file replaces 1.3's. The ECO notes say that the new SI takes the net of the next flop's SI pin.
     - the scan shift check of both metal layouts with 1.4's chain file and the chain comparison (``make metal-own-checks``); the integration notes, sections Scan chains and Release 1.4
   * - DR58
     - The chain place. Every chain of 291 flops runs far from the coverage unit. Between cell centres, the nearest flop of such a chain to ``spare_03_flop_0`` is ``g_writer[0].u_writer.u_slot_data[99]`` in a straight line (37.2 um) and ``u_zs_b0_h1.read_data[25]`` in Manhattan distance (44.7 um). The stage takes ``d1_word[7]`` (40.7 um, or 46.2 um Manhattan, and 44.1 um in revision B), because it leaves out every place whose SI net has wiring above M5, as the nearer places have. The notes say neither this nor where their 41.5 um comes from. The stitch adds two wires of about 45 um, and one of them is a branch of ``g_lane[5].u_lane._0069_``, a functional net of lane 5 (``d2_word[12]/D`` setup 777.7 to 724.7 ps in the first build).
     - low
     - The ECO notes, section Clock, reset and scan, now give the rule as the stage applies it, the place, the wire lengths and the functional net that takes the branch.
     - the stage's ``plan.txt`` and ``slack_changes.txt`` of both outlines, first metal build
   * - DR59
     - Revision B with the base's spare names. Apart from the chain wires of DR58 and the reset INV of cluster 24, which lies about 44 um from the NOR2 that it drives in both outlines by choice, the 20 spares lie within 11.6 um (Manhattan, cell centres) of the cells whose pins they join in revision B and within 13.2 um in the base. One list therefore serves both. The plan's distances do not reproduce by this measure: group 0's S1 registers lie 3.2 um (base) and 5.0 um (revision B) from cluster 03, not 5.2 and 3.2 um, and group 1 lies nearer cluster 03 (5.2 and 0.5 um) than cluster 02 (6.5 and 9.2 um), which it takes only because cluster 03's gates are used. The trial with a renamed spare is cited without a run. The new flop's scan enable comes from ``net14`` in the base and ``net30`` in revision B, so the two netlists are equivalent but not alike.
     - low
     - The ECO notes, section Spares, now name the measure (Manhattan, cell centres, from the centroid of the joined cells) and the stage's figures, name run r19 for the renamed-spare trial, and say that one function and one chain order are kept while the scan enable net may differ. DR41's renaming is dropped there.
     - sign-off ``equiv`` of revision B against the base's metal netlist and ``frozen`` of both, first metal build; the spare check of both metal layouts with the taken spares (``make metal-spare-check``)
   * - DR60
     - The notes and the stage differ in more places than DR57 and DR58. The section Cut points still takes the reset net from ``alpha_to_coverage``'s reset gate, which the section Clock, reset and scan replaces by the spare INV. The section Timing and hold times two ends and takes the cluster's HB1 and then HB4, while the stage times the new D and SI, the next flop's SI and the eight S1 D pins before routing and takes the nearest free hold buffer.
     - low
     - The ECO notes, sections Cut points and Timing and hold, now describe the stage as it runs.
     - the ECO notes, section Release 1.4 metal-only change
   * - DR61
     - The search by function. A group's mask terms depend on 13 registers (bits 3 to 7 of the two pixels' alpha, ``in_beat``, ``dither`` and ``alpha_to_coverage``), 8,192 combinations, but the script draws 4,096 random vectors over all registers, which cover fewer than half of them, and checks the patched cone on the same vectors, so a net that matched by chance would pass the check too. Where several nets match, the shallowest is taken without a word. On 1.3's netlists each term has exactly one match, and this review's full enumeration confirms the picks.
     - low
     - ``scripts/metal_cut_points.py`` now simulates every combination of the 13 registers four times, checks the patched cone on vectors drawn apart from the search, and lists every match (one for each term and the same nets in both outlines, run r19).
     - sign-off ``equiv`` of both metal layouts (run r19); the script's enumeration and its second draw in every run of the stage
   * - DR62
     - The section Timing and hold gives the S1 coverage registers about 390 ps of setup slack (base) and says that the added levels cost nothing there. Revision B starts from 186 to 351 ps, and in the first build the change costs up to 107 ps in the base and 112 ps in revision B (``s1_covered[7]/D`` 350.9 to 238.8 ps), which leaves 120.8 ps at ``s1_covered[3]/D`` in revision B.
     - low
     - The ECO notes, section Timing and hold, now give both outlines' figures before and after and the 125.6 ps left.
     - the stage's timing files of both outlines, first metal build
   * - DR63
     - Layers and nets routed again. The plan as first written routed the coverage unit's reset net ``u_coverage._014_`` again, which runs on M5 to M7 in the base, so the stage would have stopped on its own compare of M6 to M9. The plan now leaves that net alone and holds every net with wiring above M5 (2,460 in the base) as special wiring while the changed nets route, the method that left 87 shorts in run r17 when every net was held. In the first build both outlines route with no violation, M6 to M9 and V5 to V8 equal 1.3's, and 45 nets are routed again, all of them changed nets (r17 moved 64 and 72 neighbours). The notes give no sign-off part for 1.4 (start, kept items, frozen layers, the one clock exception, goals, equivalence references), which 1.2's section has.
     - low
     - The ECO notes have a section Sign-off, and run r19 says why holding the nets above M5 works where r17's hold of every net failed.
     - the stage's ``layers.txt`` and ``route_drc.rpt`` of both outlines; sign-off ``frozen``, ``goals``, ``routing`` and ``drc`` of the first metal build (45 nets routed again, at most 100)
   * - DR64
     - Macro clocks late. In r21's fast base three macros (``u_color_b1_h1``, ``u_zs_b0_h0``, ``u_zs_b0_h1``) came 50.4 to 55.2 ps after the mean flop arrival at SS and 25.7 to 29.2 ps at FF, where the plan has them about 50 ps before it. No tree net early enough lay within 40 um, so the tree stage took the earliest in reach (about 178 ps, aimed at 93 ps), and nothing stopped it. Their inputs then needed about 87 ps of data delay at FF.
     - high
     - The fast grade widens the tap search in 40 um steps up to 80 um and never taps the clock port's net (a first try up to 120 um tapped it in revision B and moved flops by 9.3 ps). The tree stage stops when a macro clock pin comes after the mean flop arrival at SS. Run r22: all 16 pins 54.7 to 77.8 ps early in the base, 30.2 to 67.5 ps in revision B.
     - ``cts/clock_offsets.txt`` and the tree stage's stop in both fast outlines, run r22; sign-off hold at FF of both
   * - DR65
     - The plan said the forwarding class had no end under 50 ps. The lanes' ends behind ``u_forward.lane_select`` (``g_lane[7].u_lane.t_pass``, ``g_lane[5].u_lane.u_word[31]``) had +41.4 to +42.4 ps in r21, and the register takes 138 ps from clock to QN through its fan-out, against 75 ps in the budget.
     - medium
     - The plan lists the class with its figures and the register's delay. The RTL is locked and the slack is positive, so no change.
     - the setup diagnosis of both fast outlines (``make fast-setup-diagnosis``), run r22; sign-off slack
   * - DR66
     - The plan named a north output as the tightest port (+44.7 ps). It is the east pixel input ``e_pix_ready`` into ``u_resolve.pix_data`` (+41.4 ps, 319 ps of pop logic against 425 ps); the north outputs have +174.5 ps.
     - medium
     - The plan gives each side's budget at 833 ps and names ``e_pix_ready``.
     - sign-off port budgets (``slack``) of both fast outlines, run r22
   * - DR67
     - Clock-gate enables are in no budget. ``u_input.u_gate_in``'s clock arrives 68.2 ps after the root against 210.8 ps for its registers, so the west valid input has about 240 ps instead of 385 ps. It was the worst end during the tree's repair (+23.9 ps) and has +62.6 ps routed.
     - medium
     - The plan has a clock gate paragraph, and the setup diagnosis counts gate enables as a class of their own.
     - the setup diagnosis, class ``clock_gate``, run r22
   * - DR68
     - The plan said faster logic shortens no hold path and left the margin as in 1.4. At the tree, r21 had 755 hold ends against 599 in 1.4 and 802 hold buffers against 637, and 151 cones rebuilt by repair against 40. The flow's final hold was +7.4 ps and sign-off +6.0 ps, which leaves a top little.
     - medium
     - The hold diagnosis shows where the rise came from: 798 ends under the margin before repair against 603, all of the rise in the macro group (DR64), with the shift, west and register groups equal or lower. The plan now says so, and the fast grade repairs hold to 14 ps on global routes (12 ps in 1.4). Run r22: flow hold +10.6 ps base, +11.2 ps revision B.
     - the hold diagnosis (``make fast-hold-diagnosis``) and sign-off hold at FF in both modes of both fast outlines, run r22
   * - DR69
     - The plan's IR drop of 0.9% was 1.4's figure scaled by the clock, not a measurement.
     - low
     - Measured: 0.90% on VDD in r21's sign-off of both fast outlines.
     - sign-off ``ir`` of both fast outlines, runs r21 and r22
   * - DR70
     - The budget's 10 ps for OCV on the uncommon tree leaves out the nominal skew. On the worst depth add path the uncommon tree costs 16.4 ps after CRPR (9.2 ps of OCV and 7.2 ps of skew).
     - low
     - The table has one row for skew and OCV, about 16 ps. The logic figure stays about 690 ps.
     - the worst path of the setup diagnosis, run r22
   * - DR71
     - The plan's "tag and single-colour expansion" ends are ``u_resolve.filter_valid`` to ``u_tag.read_tag[1]`` and ``[2]``, the resolve sweep's tag read.
     - low
     - Renamed in the plan.
     - the setup diagnosis, run r22
   * - DR72
     - The notes give a tree level as 45 to 50 ps at SS against the 41.7 ps port register bar. The fast tree's levels are 30 to 36 ps, and the plan did not measure the port registers' spread.
     - low
     - The plan quotes the fast tree's level delay. Sign-off measured the port registers within 3.7 ps of the mean at SS (r21).
     - sign-off ``clocks`` (port skew) and the clock reports of both fast outlines, run r22
   * - DR73
     - A read and a write to one macro right after reset. The enables follow the traffic in flight up to cycle R+2, because ``in_valid``, ``sweep_active`` and the registered write enables are cleared from the reset copies at edge R+3. A packet taken at edge R+1 (ready is still high in cycle R) reads at R+2 and R+3, and a beat at T in cycle R+1 writes at R+3. From cycle R+3 to H+3 every enable is 0, so the latches hold 0 and no edge reaches a macro at edges R+4 to H+4. A packet transferred at H+4 raises ``beat_read`` in cycle H+4, so ``rclk`` rises at H+5 and the read data register takes the word at H+6. Its first write enable is high in cycle H+8, so ``wclk`` rises at H+9, where the quad taken at H+8 reads. Every access gets its edge at the edge of 1.4. The floorplan notes say that no edge comes between R+2 and the first access, which leaves out the edges in flight at R+3.
     - low
     - The floorplan notes now say that accesses in flight get their edges up to R+3, that none comes from R+4 to H+4, and give the first read and write edges. The gates need no change.
     - the reset run (``+test=reset_clear,reset,mask_reset,order_reset,scan_shift``) with the macro clock pin check on the RTL at eight and four lanes (``make lp-function``); the same run on the synthesized and final netlists of both outlines (sign-off ``gatesim`` of ``signoff/rop_lp.toml`` and ``signoff/rop_revb_lp.toml``, run r25)
   * - DR74
     - A STATE between two quads on one pixel, with the gates closed between them. Quad A is taken at edge 0, the STATE at 2 and quad B at 4. A reads at edges 1 and 2 and writes at 5 and 6. The STATE issues in cycles 2 and 3 with ``issue_quad`` low, so no read enable is high and no ``rclk`` edge comes at 3 or 4. The read data register in ``rop_sram`` keeps its own gate on ``read_pending`` as in 1.4, so it takes A's words at 2 and 3 and then holds, and the macro's ``rdata_out`` holds A's beat 1 word, as the model did under the free clock. Neither is used, because a lane or writer takes macro data only through a bank select of a quad beat, two edges after that beat's own read. B's beat 0 reads at 5, on the edge of A's beat 0 write to the same word. The model's collision term depends on ``wen_in`` and not on ``wclk``, so the read is undefined as in 1.4, and the hit against D2 selects the forward register. No access depends on an edge that the gates remove.
     - none
     - None needed.
     - ``test=state`` (a STATE and a quad at the same place forty times over, and STATEs between random quads) and ``test=same_pixel`` with the macro clock pin check (``make lp-function``); the pipeline model, unchanged (``make model``)
   * - DR75
     - A partial hit on a single pixel whose color is in one slot. Release 1.6 keeps 1.4's format, in which every way into the single state writes the color to all four slots, and the RTL never relies on the other three. The writer reads the single color from slot 0 of half 0 (bits 31:0 of ``color_read_data``), the resolve takes ``sample[0]`` for a single pixel, and a partial hit writes all four slots, those outside the mask from ``t_single``. The plan's reason for leaving one slot out (the resolve and partial hits change) overstates it, since only the write slots of a single pixel and the sweep's half 1 read enable would change. The two surviving ``write_all`` mutants rest on the four equal slots. With ``|color_mask`` inverted, a partial hit writes only the masked slots and the others keep the same color, and an empty mask rewrites it. With ``(|color_mask) | was_cleared`` stuck at 1, a touched single pixel with an empty mask rewrites its color. Both stay equivalent at the ports in 1.6 and now change only the number of ``wclk`` edges, which is power (1,029 writes against 766 at ``u_color_b0_h0`` in ``depth_only,color_only``, as the verification notes give). The bench prints the counts and compares them with nothing.
     - low
     - The plan gives the narrower reason. The survivors stay open and listed: no test compares a run's edge counts with those of the unmutated RTL, which would catch both. If a later release stores one slot, the inverted mutant leaves old colors outside the mask of a partial hit, which ``test=expand`` must then catch.
     - sign-off ``mutants`` of ``signoff/rop_lp.toml`` (28 of 30, the survivors of 1.4); ``test=expand`` on the RTL; from release 1.7 the bench counts each macro half's expected writes by the specification's section Macro writes and catches both (``make fast-lp-mutants`` and sign-off ``mutants`` of ``signoff/rop_fast_lp.toml``, 30 of 30, run r27)
   * - DR76
     - The resolve sweep right behind a quad. The quad is taken at edge 0 and reads at 1 and 2. The RESOLVE is taken at 2, waits six cycles, and raises ``sweep_start`` at 9 and ``sweep_active`` at 10, so the first sweep read of the four color macros comes at edge 11, after the quad's last color and tag writes at 6. The RESOLVE holds the input slot until ``sweep_done``, and the first beat read after the sweep comes four edges after its last read, so ``issue`` and ``beat_read`` are never high in one cycle or in adjacent cycles, and each color read enable has one source at a time. With ``e_pix_ready`` low, ``issue`` falls and the gates close, while the read data registers hold under their own gates and the filter takes ``color_data`` only with ``filter_valid``.
     - none
     - None needed.
     - ``test=tile`` and ``test=workload`` (RESOLVE waits up to 138 cycles) with the macro clock pin check (``make lp-function``)
   * - DR77
     - Scan shift and the return to the functional mode. With ``scan_en`` high, the latch of each macro gate takes ``ENA | SE`` while the clock is low, so every edge passes and the macros are clocked as in 1.4. When ``scan_en`` falls in a low phase, the latch takes the enable while the gated clock is low, and when it falls in a high phase the latch holds 1 until the clock falls, so no pulse is cut short or added. The first functional edge is gated by the enables that the shift left in the flops, so the macro reads or writes at that edge exactly where 1.4's macro sampled the same ``ren_in`` and ``wen_in``, and the next reset clears them at R+3. In the shift mode the enables have 10 ns, and hold at the macro inputs at FF is +8.5 ps, on the same paths through the gates as in the functional mode. Case analysis holds ``scan_en`` in both modes, so its transition at the gates' ``SE`` pins is timed in neither, as for the other 90 gates and every scan flop.
     - none
     - None needed.
     - ``test=scan_shift`` at both lane counts (the first quad at H+4 after a shift, and after a shift within a reset); the scan shift check through all 16 chains of both lp layouts (``lp-scan-shift``, ``revb-lp-scan-shift``); sign-off hold in the shift mode
   * - DR78
     - Revision B's outline. It starts from the base's scan-stitched netlist, in which the 16 macro gates are still ICGx1, because the tree stage makes the swap. Its own tree stage finds each gate as the driver of the macro pin's net and swaps it again. The ``frozen`` check of ``logic`` against the stitched netlist allows size changes, so ICGx5 and the new BUFx4 taps pass, and ``equiv`` compares with the base's final netlist, which has ICGx5 too. No revision B layout of release 1.6 exists, so its clock offsets, flop moves, hold at the macro inputs and power (about 58.0 mW expected) were not measured, and the tap choice of DR79 runs there as well.
     - none
     - None needed beyond DR79.
     - the tree stage's stop and ``cts/clock_offsets.txt`` of revision B's lp layout; sign-off ``frozen``, ``equiv``, hold (+7.6 ps) and ``power_mw`` (58.06 mW) of ``signoff/rop_revb_lp.toml``, run r25
   * - DR79
     - Macro clock offsets in r25. Eight of the 16 macro pins come 31.3 to 49.3 ps before the mean flop arrival at SS at the tree stage (33.0 to 48.5 ps with extracted parasitics), against the specification's at least 50 ps, and ``u_color_b1_h0`` and ``u_color_b1_h1`` hang on ``clknet_2_3__f_clk`` (99.5 ps) instead of the root net. Behind a gate, a tap lies 98.3 to 129.9 ps before its macro pins, against the 80 ps of ``macro_gate_delay``, so the second pass aimed ``u_color_b1_h0`` at 58.9 ps and ``u_color_b1_h1`` at 49.0 ps, ahead of the root net's 60.1 to 60.4 ps. ``choose_tap`` then found no net at or before the target within 80 um and fell back to the earliest net within 40 um, about 40 ps later than the root. The second pass moved five of the eight taps again, four of them back to the nets of the first placement, so the last pass decides. The worst hold at the macro inputs at FF is +8.5 ps at ``u_color_b1_h0.u_macro/wdata_in[29]`` in both modes, where the plan gives +10.6 ps, against +9.9 ps in release 1.4's base. Release 1.4's tree also had eight pins 27.9 to 43.5 ps early, so the specification's figure was not met before either.
     - medium
     - For gated macros the fallback now takes the earliest net within the widened 80 um, which is the root net (run r25, third attempt). The pins then come 40.0 to 62.8 ps early in the base and 42.6 to 65.4 ps in revision B. Three macros of the base and one of revision B stay under 50 ps on the root net itself, so the aim stands in ``tb/pending`` (``lp_macro_clock_offset``). The passes still run twice. Sign-off hold at FF is +7.7 ps in the base and +7.6 ps in revision B.
     - ``cts/clock_offsets.txt`` and the tree stage log of both lp layouts; sign-off hold at FF in both modes of ``signoff/rop_lp.toml`` and ``signoff/rop_revb_lp.toml``, run r25
   * - DR80
     - The budgets recomputed. From r24's counts, 14,248 cycles without a read and 26,541 without a write, at 2 x 1.345 pJ over 4,982.812 ns, give 7.69 and 14.33 mW, 22.02 mW in all, and the other rows of the plan's table reproduce. The base should then draw 80.43 - 22.02 = 58.41 mW, and r25 gives 58.32 mW, with 48.80 mW in the macros (48.82 mW expected) and 9.52 mW in the standard cells against 9.59 mW in 1.4. Revision B should draw about 57.98 mW. With extracted parasitics the gates' clock pins come 90.9 to 120.3 ps before the mean flop arrival at SS and ICGx5 takes 59 to 63 ps of setup, so an enable has 943 - 28 - 120.3 - 62.6 = 732 ps from the mean arrival. The worst enable has +256.2 ps at SS (``u_zs_b0_h0.u_gate_rclk``, from ``u_input.in_data[0]`` through the beat decode) and +81.4 ps of hold at FF (``u_color_b1_h0.u_gate_wclk``), and a gate takes 56.6 to 63.2 ps from its clock pin to the macro pin at SS. The plan gives 56 ps of setup, 50 to 62 ps through the gate and +83 ps of hold.
     - low
     - The plan quotes the extracted figures of this review and the flow's figures of r25's final layouts. No budget is short. Measured in r25: 58.31 mW in the base and 58.06 mW in revision B.
     - this review's timing of r25's first base; sign-off ``slack`` and ``power`` of both lp configurations, run r25
   * - DR81
     - The specification's section Clocking, reset tree and test still says that every clock gate's enable includes its local reset and that each macro's clock pins hang on two buffers. From 1.6 the macro gates have no reset term, and one BUFx4 feeds the two gates of a macro. A reader who follows DR5's rule would put reset on the macro gates, which gives each macro pin an edge in every reset cycle.
     - low
     - Both sentences now name the macro gates as the exception.
     - ``lp-mutants`` (each gate's reset input on the wrapper's reset, caught by the macro clock pin check in the reset run)
   * - DR82
     - The plan cites run r25 for the ICGx1 figures (133 ps and a 311 ps slew at SS), the flop move of 6.4 ps and the enable and macro input figures, but there is no record of r25, and the trial layout holds only the build with ICGx5. The ICGx1 figures could not be checked, and the macro input figure differs from the extracted one (DR79).
     - low
     - r25's record gives the ICGx1 try, the ICGx4 try, both passes of the tap choice and the final layouts.
     - the run record of r25
   * - DR83
     - Revision B's tree against the base's. The plan keeps 1.6's clusters of 24 sinks and weighs only the mean register arrival, but the clock comparison also bounds the earliest and latest port registers (DR16), and with these clusters revision B's port registers spread further than the base's. Both revision B layouts of run r27 fail it at SS. In the first, the tree builder put the root buffer about 38 um from the clock port (20.6 um in the base), the port's driver took 8.4 ps longer to reach it, the registers came 8.7 ps later on average and the latest port register 10.3 ps later (202.6 against 192.3 ps). In the second, with the root buffer moved within 21 um of the port, the mean is 0.9 ps early, but the earliest port register is 10.3 ps early (173.5 against 183.8 ps). In both, revision B's tree has 6 levels against the base's 7, 20.9 and 24.3 ps of skew at SS against 13.9 ps, and its east port registers (``u_mask_out.mask_valid`` and the resolve queue's counters) 13.0 and 14.9 ps ahead of its mean, against 5.5 ps at most in the base. That leaves revision B's mean a window of about 11 ps (-0.6 to +10.4 ps from the base's in the second layout). Release 1.5's fast revision B, with the tree builder's own clusters, has 12.0 ps of skew, port registers -3.7 to +1.9 ps from its mean, and stands within 4.4 ps of its base on every figure of the same report.
     - high
     - Revision B takes the tree builder's own clusters, as 1.5's fast revision B does, with the root buffer held near the clock port as in the second layout. The plan names the port register figures of the comparison beside the mean and gives both outlines' spread of port registers. If the comparison still fails, the cluster size is chosen by trials of the tree stage alone against all nine figures, as in r25.
     - ``make fast-lp-clock-compare`` on each revision B layout (in this review's runs it failed at +10.3 ps on the first layout of run r27 and at -10.3 ps on the second). With the tree builder's own clusters and the root buffer within 21 um of the port, the third layout of r27 passes (mean +3.7 ps, earliest port register +6.6 ps, latest +8.4 ps at SS), and run r28 repeats it
   * - DR84
     - Hold at the macro inputs at FF. The plan's table takes the pin's lead from the tree stage's offsets, in which both arrivals are early, and leaves out the late derate on the macro's clock path that a hold check uses. With r27's extracted arrivals the latest pin, ``u_color_b1_h1``, comes 16.9 ps ahead of the mean flop's early arrival, but a hold check sees 99.1 ps at the pin against 102.9 ps at the flop, 7.5 ps with the 3.7 ps of CRPR, so a launching path needs 50.5 ps and not 44 ps. The seven other macros need 37.9 to 46.8 ps, not 32 to 40 ps. The flow's final hold report shows it at the worst end, ``u_color_b1_h0.u_macro/wdata_in[57]`` (+10.4 ps): the path takes 55.2 ps from the clock pin of ``g_writer[1].u_writer.u_slot_data[57]`` against 44.8 ps required, where the table's method gives 38.3 ps.
     - low
     - The table takes the late derate on the macro's clock path and the CRPR credit, about 6 ps more on every row, with r27's figures. Hold repair covers the difference (worst macro input at FF +10.4 ps in the base and +9.3 ps in revision B's second layout in this review's timing, where ``u_color_b1_h1`` needs 50.6 ps), so no setting changes.
     - the flow's final hold report of run r27; sign-off hold at FF in both modes of ``signoff/rop_fast_lp.toml`` and ``signoff/rop_revb_fast_lp.toml``, run r28
   * - DR85
     - The plan says that the flow's timing has no OCV and expects the worst enable some 11 ps lower at sign-off. The flow reads the same derates as sign-off and credits CRPR. In r27's final setup report the root buffer takes 36.1 ps on the launch path and 30.7 ps on the capture path of the worst end, with 19.8 ps of CRPR. The flow's final hold report and this review's timing of the spare layout give the same worst hold end (+10.39 and +10.42 ps), and the worst setup is +21.8 ps in the flow and +23.0 ps in this review's timing. The first attempt's figures therefore need no OCV correction, and the enable estimate counts OCV twice.
     - low
     - The plan drops the words about OCV and the 11 ps, expects the enables at sign-off as in the flow, and gives r27's figures (DR86: +217.6 ps in the base and +192.7 ps in revision B).
     - sign-off ``slack`` (setup and clock gating checks) of both fast_lp configurations, run r28
   * - DR86
     - The latest gate enable at SS, recomputed at the gate's own early clock pin with r27's extracted arrivals. The earliest gate clock pins are those of ``u_color_b0_h1`` (86.3 ps early at SS, 102.4 ps late), the mean flop arrival is 212.3 ps late, the root net gives 8.0 ps of CRPR and ICGx5 takes up to 63.5 ps of setup, so an enable has 833 - 28 + 86.3 + 8.0 - 212.3 - 63.5 = 623.6 ps from the mean flop arrival, against the plan's 619 ps. The worst enable has +217.6 ps in the base (``u_color_b0_h0.u_gate_rclk`` from ``u_resolve.pix_valid``) and +192.7 ps in revision B's second layout (the same gate from ``u_resolve.fifo_count[0]``), and +90.1 and +86.6 ps of hold at FF.
     - none
     - None needed.
     - this review's timing of r27's final spare layouts; sign-off ``slack`` of both fast_lp configurations, run r28
   * - DR87
     - The channels of the compact outline. The plan lets the three gaps and the east band start at 4 um and gives the west band the remaining 9.55 um. A seam stands on the 0.054 um site grid and must keep the M5 tracks (0.048 um pitch) 8 nm off the pins of both its macros, so a clear seam place recurs every 0.432 um and a pair pitch of 24.72 um (a 4 um gap) cannot be built. The least gap is 4.336 um (pair pitch 25.056 um), as the base's narrowest gap already was. Run r29, attempt 3, with the seams aligned from the east, has channels of 8.540, 4.336, 4.336, 4.336 and 4.004 um, so the west band loses 0.864 um (57 um2) against attempt 1, and the module weights put it at 96.8% at the start (90.9% in attempt 1). The placer evens the regions out (west band 61.1% by the check's measure, 71.4% placed), but 744 of the 1,111 hold buffers (57.8 um2) go into the west band after placement, 664 of them on the west inputs, with two or three on 257 of the 352 inputs (attempt 1: 428 buffers in the west band and one buffer, mostly HB4xp67, on 334 inputs). Routed, the west band holds 82.9% of its free area against 74.6 to 76.1% in the other regions (79.8% in attempt 1), and 9 of the 35 gcell edges over the router's adjusted capacity straddle the west pin edge of ``u_zs_b0_h0`` (x 12.5 to 13.1 um, y 9 to 26 um), where attempt 2, with a west band of 9.404 um, had none.
     - medium
     - The plan derives the channels from the 0.432 um seam period (gaps of 4.336 um, an east band of 4.004 um, a west band of 8.540 um and 881.4 um2), describes the alignment from the east and the stage's stop on a channel under 4 um as the floorplan stage now has them, and takes its region, hold buffer and congestion figures from attempt 3. It no longer says that the compact outline needs one hold buffer on most west inputs. The layout stays as it is, since every region passes and the router finishes with no violation. The west band is the region that fills first if the logic or the hold repair grows.
     - the floorplan check on the placed layout (``make compact-check-floorplan``, west band 61.1% against 61 +-10) and the utilization report (``make compact-reports``), run r29, attempt 3; the floorplan stage's stop on a channel under 4 um
   * - DR88
     - The macro clock pins against the 50 ps hold at FF. The plan takes attempt 1's tree (8 of 16 pins under 50 ps at SS), says that the aim is missed as in 1.6, and gives no hold budget for the macro inputs. In every attempt the taps take the root net (63.6 to 65.4, 67.3 to 69.1 and 56.7 to 59.0 ps at SS in attempts 1 to 3), and the tap, its wire and the gate add 106 to 134 ps (attempts 2 and 3), so the pins' lead follows the depth of the flops' tree, whose mean arrival at the tree stage fell from 228.7 ps in attempt 1 to 215.1 and 216.5 ps. In attempt 2 all 16 pins came 13.6 to 41.8 ps early at SS (6.6 to 21.6 ps at FF), 177 hold buffers stood on macro inputs (17 in attempt 1), and the count reached 1,302 of the 1,350 allowed. In run r29, attempt 3, all 16 pins come 26.7 to 49.6 ps early at the tree stage and 21.7 to 40.5 ps early extracted (16.5 to 27.3 ps at FF). The worst hold end of its sign-off is the macro input ``u_color_b1_h0.u_macro/wdata_in[46]`` (+7.9 ps). The path from ``g_writer[1].u_writer.u_slot_data[46]`` needs 50 + 8 - (103.8 - 93.2) - 3.9 = 43.5 ps from the flop's clock pin at FF in the sign-off's timing (the flop's early arrival less the pin's late arrival, and the common path credit), and takes 51.4 ps through the flop and one inverter.
     - medium
     - The plan gives the pins' leads and needs at FF for attempt 3 in a table, as the release 1.7 section does, says that the lead follows the depth of the flops' tree, and gives the hold buffer count against its limit. The ``lp_macro_clock_offset`` row of ``tb/pending`` takes the compact outline's figures (16 of 16 pins short). The tree is not changed, since hold repair covers the macro inputs with 20 buffers in attempt 3.
     - ``cts/clock_offsets.txt`` and the tree stage's stop, the clock report and the hold buffer count (``make compact-reports``, 1,111 of 1,350), and sign-off hold at FF in both modes of ``signoff/rop_compact.toml`` (+7.9 ps), run r29, attempt 3
   * - DR89
     - Spare reach. The flow settings size the grid so that every point lies within 12 um of a target, which leaves 3 um of the spare check's 15 um for the spread of a legalized cluster. In the compact outline the clusters spread further. Their cells stand up to 9.18, 8.32 and 6.88 um from their targets in attempts 1 to 3, with the fill cleared 8 um round each target from attempt 2 on. The farthest point of a gap lies 11.07 um from its target, so a register there could stand 11.07 + 6.88 = 17.95 um from a cell of its cluster in attempt 3. Attempt 1 failed the check (``g_writer[0].u_writer.d1_single[0]`` at 15.55 um), and attempts 2 and 3 pass at 14.39 and 13.47 um (``u_input.in_data[113]`` from ``spare_03``) because of where the registers happen to stand. No grid restores the budget within the area limit. At 2.01 um2 a cluster, 3% of 3,249.0 um2 allows 48 clusters, and even 12 x 3 in the band, which makes 48, leaves its farthest point 9.6 um from a target, 16.5 um with attempt 3's spread.
     - low
     - The plan says that in the compact outline the 15 um is held by the spare check's measurement of every register and clock gate rather than by the grid, and gives the spread and the worst register of attempt 3. The check fails a layout beyond 15 um, as it failed attempt 1.
     - spare check (``make compact-spare-check``), run r29, attempt 3 (13.47 um)
   * - DR90
     - The read buses. The plan says that every beat reads all eight macros, 512 bits, and that each color macro feeds the resolve and the writer. A beat reads the four depth/stencil macros and the two half-0 color macros only. ``rop_resolve`` drives ``color_read[b][1]`` from the sweep's ``issue`` alone and ``color_read[b][0]`` from ``issue | beat_read[b]``, and each writer takes bits 31:0 of the two half-0 color words (``read_color_bank0`` and ``read_color_bank1``). The lanes therefore take 256 bits, each bit of a depth/stencil macro reaching lanes l and l + 4, the writers take 2 x 32 bits, and the resolve takes all 256 color bits. In run r29, attempt 3, 62 of the 64 read registers of ``u_color_b0_h1`` drive the resolve and the scan chain alone. The specification's section Pipeline has the same sentence, while run r24's access counts follow the RTL (a half-1 color macro read in 19% of the cycles, a half-0 one in 95%).
     - low
     - The plan, and the specification's section Pipeline, say which macros a beat and the sweep read. No figure of the plan changes, since its wire lengths and slacks were measured on the layouts.
     - the macro clock pin check of the release 1.6 bench (``make lp-function``), which allows an ``rclk`` edge only with a read; run r24's access counts
   * - DR91
     - Global routing against the target of no overflow before detailed routing. The plan lists 24 to 29 gcell edges over the router's adjusted capacity as an open item. The runs table records an overflow of 0 for runs r25 to r28, whose layouts leave 25 (1.6 base), 38 (1.6 revision B) and 35 (1.7 base) such edges, each with free tracks. Run r29, attempt 3, leaves 46 at the first global route and 35 after repair, each with free tracks. Judged by the edges over the adjusted capacity, the target is missed by every attempt and by every released layout, and judged by the free tracks it is met by all of them, so the plan's open item has no measure.
     - low
     - The plan names the measure of the target. Judged by the full capacity, no gcell edge overflows in any attempt, and the edges over the capacity left by the 0.25 layer adjustment are a congestion figure, given beside the base's with attempt 3's 35. If the edge count is meant instead, the miss goes to ``tb/pending`` after three attempts.
     - the global route of run r29, attempt 3 (route log and ``route/congestion.rpt``); the runs table's overflow column
   * - DR92
     - The budgets recomputed. Outline: 245 rows give a core of 108.432 x 66.150 um and a die of 112.752 x 70.470 um (7,945.6 um2, where 246 rows give 8,006.6 um2), a free area of 4,222.2 um2 and 61.07% at the start. Pins: 354 west pins at 0.352 um a layer (least 0.336 um on M4 and 0.320 um on M6), 107 east pins at 1.173 um, north offsets scaled by 104.432 / 112.208 with the query pins 0.447 um apart (0.432 um on the tracks), and 0 differences in 533 pins in attempt 3's pin order comparison. Gate enables at SS with attempt 3's extracted arrivals: the gate's early clock pin at 95.6 ps, 8.4 ps of common path credit, 60.2 ps of ICGx5 setup and a mean late flop arrival of 213.1 ps leave 943 - 28 + 95.6 + 8.4 - 213.1 - 60.2 = 745.7 ps, against about 732 ps in 1.6. The worst enable has +314.5 ps at SS (``u_color_b1_h0.u_gate_rclk`` from ``u_resolve.fifo_count[0]``) and +109.0 ps of hold at FF (``u_color_b1_h0.u_gate_wclk``). Attempt 1 with the sign-off's parasitics gives +291.0 and +111.9 ps (the plan: +283.4 and +112.9 ps). Setup into the macro inputs is +181.3 ps at SS (read address of ``u_color_b0_h0``). Attempt 3's read register outputs take 11.1 mm of half-perimeter wire (12.3 mm in the base), and its sign-off gives 4.10 mV (0.59%) of IR drop on VDD and 4.01 mV (0.57%) on VSS with 20 M9 straps a net, and 57.87 mW against the goal of 59.5 mW.
     - none
     - None needed.
     - this review's timing of run r29, attempts 1 and 3; sign-off ``slack``, ``ir`` and ``goals`` of ``signoff/rop_compact.toml``, run r29, attempt 3 (SIGNOFF PASS)
   * - DR93
     - A quad on a cleared pixel right behind a quad that makes it single. The quad ahead issues at c-2 with eight lanes (c-4 with four), touches the pixel and sits in S2 (U) when the second beat issues, so ``hit_u_next`` (``hit_d2_next``) is set, no read is made, and T takes the U register (D2), whose tag is single and whose single color is ``u_slot_data[0]``, the new color or, with an empty color mask, the clear color. At spacings of 3 and 4 cycles D1 and D2 serve it, and at 5 cycles with eight lanes the tag flops already hold single (written at edge c) and the word written on that edge is read at c+1. The pixel's 1R1W collision (the quad at c-4 writes on the edge that captures the read address) always falls on a hit, because a quad that writes the pixel touched it. Held at spacings B to B+4 with full, partial and empty color masks, and with the first quad expanding the pixel.
     - none
     - None needed.
     - this review's directed case of 25 quad pairs and 5 triples at both lane counts, on both copies; bench ``test=same_pixel`` and the case ``back_to_back``
   * - DR94
     - A partial hit on a single pixel whose color read is suppressed. Single pixel P (color k). A quad X with no covered sample in P stands one slot ahead of a partial quad B on P. B cannot hit X, so it misses, reads ``C[b][0]`` and fills the slots outside its mask with k from the macro. With X touching P and an empty color mask (depth fails), B hits X, makes no read and takes k from X's ``u_slot_data[0]``, which X filled from its own read. With eight lanes, where one pixel of a column hits and the other misses, ``color_read[b]`` follows each bank's own pixel. An expanded pixel's missing color read leaves a stale word in ``t_single``, which fills no slot (``write_all`` is 0) and is forwarded only with an expanded tag. Held.
     - none
     - None needed.
     - this review's directed case (untouched quad at gaps 0 to 7, touched quad with an empty mask, column pairs, sample disable 1111) at both lane counts, on both copies; bench ``test=expand``
   * - DR95
     - A STATE between two quads on one pixel. The clear values are loaded by CLEAR alone, which drains the pipeline, so a STATE cannot change them between two quads. The sample disable and alpha-to-coverage copies load on the STATE's issue edge and the touched flags of the next quad come from the same ``covered_next`` as its S1 coverage, so a STATE that empties the next quad's coverage also removes its read and its hit. The STATE's slot moves the second quad to c-4 with eight lanes (D2 hit) and outside the window with four. Held for depth function, color write off, sample disable 0101 and 1111, alpha to coverage and stencil changes, each at 0, 1 and 2 idle cycles. The specification's reset table lists the clear values among the render state fields, although a STATE does not carry them (the interface document's STATE layout).
     - none
     - None needed. The clear values could stand apart from the render state in the reset table.
     - this review's directed case at both lane counts, on both copies; bench ``test=state`` and the case ``state_switch``
   * - DR96
     - The sweep behind the last quad. A RESOLVE accepted at edge N drains for 6 cycles, the sweep starts at N+7 and issues address 0 in the cycle from N+8. The last quad's last beat writes its tag and words at N+4 at both lane counts, since the RESOLVE is accepted B cycles after that quad, so the sweep's ``tag_now`` and macro words are final. A sweep read of half 0 is made for a pixel that is not cleared and of half 1 for an expanded one only, and the filter selects by ``filter_tag``, the same tag registered one edge later. A quad accepted behind the last sweep read issues two or more cycles after it and its read data lands after the last pair left the filter. Held on addresses 0 and 127, with the pixel single, expanded and partly written, and with the next tile's quads right behind the sweep on address 127.
     - none
     - None needed.
     - this review's five directed cases at both lane counts, on both copies; bench ``test=tile`` and ``test=workload``
   * - DR97
     - Reset in mid-traffic and a quad in the first cycle after it. Every reset copy is three registers deep, so every unit is held at edges R+3 to H+2 together. Reads of dropped beats can be made up to edge R+3, which the specification allows. The tag rows, slot valids, ``in_valid`` and the read pending flops are cleared, so the quad accepted at H+4 compares with empty slots, finds every tag cleared and makes no read. The hit and touched registers have no reset and are masked by the slot valids. In four states the read data registers stay unknown until their first read, and an untouched beat on a single pixel takes that word at T with ``t_pass`` known and 0. Held.
     - none
     - None needed.
     - bench ``test=reset`` (a quad at H+4 in mid-traffic), ``test=reset_clear``, ``test=mask_reset``, ``test=order_reset`` at both lane counts on both copies; the reset check in four states on the patched RTL at both lane counts (RESET-X PASS); this review's four-state probe of an untouched beat before the first read
   * - DR98
     - Scan shift and the return to the functional mode. The macro gates are open in shift, the shift leaves random words in the hit, touched and tag registers, and the next reset clears the slot valids and tags, which mask all of them. The first quad after the reset behaves as in DR97. Held.
     - none
     - None needed.
     - bench ``test=scan_shift`` at both lane counts on both copies
   * - DR99
     - Four lanes. A beat holds one pixel, beats 0 and 1 share an address in the two banks, and the next pixel with the same bank and address is four beats later, so only ``hit_d2_next`` can be set. The bank compare keeps beat 0 of a quad from hitting beat 1 of the quad ahead (c-3, same address, other bank), and ``zs_read`` and ``color_read`` take the bank of the beat's own pixel. The workload makes 11,682 reads in 9,366 cycles, the same count per macro as with eight lanes.
     - none
     - None needed.
     - every case and run above at ``ROP_LANES`` = 4
   * - DR100
     - The bench does not cover an untouched beat inside the forward window, the hazard that the 1.9 hit rule exists for. Two mutants of the patched RTL drop the touched term of one hit flag, so that a beat hits an older beat that made no read and takes its stale forward register: ``hit_u_next`` without ``s2_touched`` survives every run of the patched copy's bench configuration at eight lanes, and ``hit_d2_next`` without ``u_touched`` survives every run at four lanes. Each is caught only by random seeds 10 and 12 of the twelve tried. A sequence that catches both: CLEAR (color 05050505), depth test LESS with depth write, a full quad at (0, 0) with color 4c4c4c4c, a full quad at (1, 0) with color 83838382 and a quad there covering sample 0 of each pixel 8 cycles later, which reads that word, then after 8 idle cycles a quad at (0, 0) with no covered sample and in the next slot a quad at (0, 0) covering sample 0 of pixel (0, 0) with color 68686869 and depth 400000. The resolved pixel (0, 0) must be 53535353. With either mutant (``hit_u_next`` at eight lanes, ``hit_d2_next`` at four) it is 7c7c7c7c, the mean with the stale word 83838382.
     - medium
     - The release 1.9 bench patch, written while this review ran, adds a macro read check, which expects every read from the bench's own tags and hit window and fails on a missing or an extra read, and ``test=read_rule``. Its mutant list names both mutants (``hit_u_untouched``, ``hit_d2_untouched``). The sequence above can join ``test=read_rule`` as a data check that does not rest on the read check.
     - The 1.9 bench patch's read check in ``+test=expand,read_rule``: in this review's runs on a copy with the patch applied, the first mutant fails at eight lanes and the second at both lane counts (a missing depth/stencil read), and the patched RTL passes. In the sign-off runs of run r31 (``make rr-function``: 22 of 22 mutants caught).
   * - DR101
     - No check covers the read rule itself. The bench ties each ``rclk`` edge to ``ren_in`` and counts writes per span, but never counts reads, and a read that is made without need leaves every result unchanged. A mutant that reads ``C[b][0]`` for expanded pixels too makes 1,659 more reads on the workload (0.90 mW) and passes every run of the bench configuration at both lane counts. Only the power goal of 51.3 mW can see such a change, about 1.8 mW above the base's expected 49.5 mW (58.31 - 8.82 mW), so the sweep's half-1 reads of single pixels (0.53 mW) or the expanded pixels' color reads could come back unnoticed.
     - medium
     - The release 1.9 bench patch adds the read check described in DR100, as the 1.7 bench did for writes, and its mutant list names ``color_read_on_expanded`` and the other reads beyond the rule.
     - The 1.9 bench patch's read check: with the patch applied, the mutant fails ``+test=expand,read_rule`` at both lane counts (a read that the rule does not ask for), and the patched RTL passes every run of the bench configuration with twelve seeds and this review's directed and random cases at both lane counts, every read edge judged (3,214 in ``test=workload``). In the sign-off runs of run r31 (``make rr-function``: 22 of 22 mutants caught).
   * - DR102
     - The saving recomputed. ``test=workload`` makes 28,024 reads on release 1.6's RTL and 11,682 on the patched copy (depth/stencil 1,780, 1,780, 1,804 and 1,804; color half 0 1,863 and 1,849, of them 961 and 964 by beats; half 1 411 and 391), 16,342 fewer, which at 2 x 1.345 pJ over 4,982.812 ns is 8.82 mW. The classes of the specification's table reproduce: 72, 8,304, 4,812, 1,657, 522 and 985 reads (0.04, 4.48, 2.60, 0.89, 0.28 and 0.53 mW, 8.83 mW for r24's 16,352) with 0 left in each, and the kept classes at 1,083 (533 and 550 by bank) and 1,681 (833 and 848). The 10 reads more than r24's classes predict are 4 beats that now miss (one in bank 0 and three in bank 1, two with a color read). The headline figure of 8.83 mW is r24's class sum, while the patched copy saves 8.82 mW.
     - none
     - The plan quotes 8.82 mW as the saving measured on the patched copy beside r24's 8.83 mW.
     - this review's runs of ``test=workload`` on release 1.6's RTL and the patched copy at both lane counts, with its read class monitor
   * - DR103
     - The read enable timing. The plan gives the beat's enable about 580 ps (70 ps from clock to output, 200 ps of coverage, 150 ps of tag multiplexer, 60 ps of compare and combine, 100 ps of wire) and about 165 ps left, and the sweep's enables about 350 ps. The tag multiplexer is addressed by the shared read address (``sweep_active ? sweep_address : beat_address``), so every enable, the depth/stencil ones included, runs from the input register or from the sweep's ``sweep_active`` and queue count through that address select, the row and column decode and the 128-to-1 multiplexer, and the coverage is not on the worst path. In run r31's compact layout the worst enable has +66.8 ps (``u_color_b0_h0.u_gate_rclk`` from ``u_resolve.sweep_active``, 684.7 ps from its clock pin), and the worst beat path +71.3 ps from ``u_input.in_data[4]`` (a qx bit): 94.2 ps from clock to output, 87.8 ps of address select, 102.8 ps of decode, 272.4 ps of multiplexer and tag compare and 122.0 ps of rule, bank combine and wire, 679.2 ps in all. At the gate's own early clock pin (90.3 ps), with 8.7 ps of common path credit, 52.9 ps of ICGx5 setup and a mean late flop arrival of about 205.0 ps (1.05 times the mean of 195.2 ps between early and late), the enable has 943 - 28 + 90.3 + 8.7 - 205.0 - 52.9 = 756.1 ps against DR92's 745.7 ps. The base layout gives +73.7 ps (``u_color_b0_h0`` from ``u_input.in_data[4]``, 684.9 ps, budget 768.8 ps), its build from the first patch, whose read address followed the sweep's ``issue``, +51.0 ps (``u_color_b1_h0`` from ``u_resolve.fifo_count[0]``, 723.6 ps), and revision B +66.5 ps (``u_color_b1_h0`` from ``u_resolve.sweep_active``, 703.0 ps, budget 772.3 ps). The sweep's paths take 674 to 724 ps, not about 350 ps. The read pending flops have +110.8 ps or more in all three. Every figure is positive, but the margin is about 100 ps below the plan's.
     - low
     - The plan takes the path composition and slacks of run r31's three layouts and names the shared read address in the enable path. If the margin is needed later, the tag multiplexer can take the beat address alone, with the sweep's tag read on its own select, since a beat never issues while the sweep is active.
     - this review's timing of run r31's three spare layouts; sign-off ``slack`` (clock gating checks) of ``signoff/rop_rr.toml``, ``signoff/rop_compact_rr.toml`` and ``signoff/rop_revb_rr.toml``, run r31 (revision B laid out again after this review, +61.5 ps in the flow's timing)
