Runs
====

Each run names the commit whose files it used. Slack is at the SS corner in
the functional mode with 5% derates and the setup and hold uncertainty of the
constraints. Until the clock tree exists, clocks are ideal. From r04 on,
slack is that of the sign-off command on the extracted layout, hold at FF.
Overflow counts the gcell edges over the full track capacity of the global
route, which is 0 in every routed run. The router also reports edges over
its adjusted capacity, with 25% of the tracks held back, each with free
tracks; from r29 on that count is given as well (release 1.6's base: 30,
and 25 after repair, run r28; DR91).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - c9ca28b
     - synthesis
     - +8 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 16,965 cells, 4,794 um2 with macros
     - r01_first_synthesis.rst
   * - r02
     - c9ca28b
     - detailed placement
     - 0 (worst +37.4)
     - 0
     - -10.9, not repaired
     - not routed
     - n/a
     - 3,031 um2 of cells placed, 57.2% of the free area
     - r02_trial_placement.rst
   * - r02b
     - c9ca28b
     - detailed placement, revision B outline
     - 0 (worst +46.1)
     - 0
     - not repaired
     - not routed
     - n/a
     - 19,704 cells placed, 62.5% of the free area
     - r02_trial_placement.rst
   * - r03
     - eed1a6e
     - planted faults in the CI checks, then a clean rerun
     - 0 (worst +37.4)
     - 0
     - n/a
     - n/a
     - n/a
     - as r02
     - r03_check_faults.rst
   * - r04
     - 1c4c561
     - routed, GDS, full sign-off
     - 0 (worst +45.4)
     - 0
     - +6.6
     - none
     - 628, then 696, then 0 router markers
     - 22,271 cells placed, 69.5% utilization
     - r04_first_layout_pass.rst
   * - r05
     - 08b6384
     - routed, GDS, full sign-off: SIGNOFF PASS
     - 0 (worst +29.8)
     - 0
     - +6.9
     - none
     - 0
     - 22,368 cells placed, 3,435 um2, 69.5% utilization
     - r05_signoff.rst
   * - r06
     - 032e805
     - routed, GDS, full sign-off: SIGNOFF PASS
     - 0 (worst +33.7)
     - 0
     - +8.5
     - none
     - 0
     - 21,436 cells placed, 3,370 um2, 68.7% utilization
     - r06_scan_order.rst
   * - r07
     - e54fb1b
     - revision B routed, GDS, full sign-off: SIGNOFF FAIL (frozen, record); setup repair not yet limited
     - 0 (worst +35.9)
     - 0
     - +7.7
     - none
     - 0
     - 21,503 cells placed
     - r07_revb_first_pass.rst
   * - r08
     - 6e84bb0
     - both outlines routed, GDS, views, full sign-off: SIGNOFF PASS for rop and rop_revb
     - 0 (worst +33.7 base, +35.6 revision B)
     - 0
     - +8.5 base, +8.1 revision B
     - none
     - 0
     - 21,436 and 21,565 cells placed, 3,370 and 3,371 um2
     - r08_both_outlines.rst
   * - r09
     - 10e999b
     - fresh clone to GDS and views of both outlines, ``signoff run --release``: SIGNOFF PASS for rop and rop_revb
     - 0 (worst +33.7 base, +35.6 revision B)
     - 0
     - +8.5 base, +8.1 revision B
     - none
     - 0
     - as r08, the same DEFs
     - r09_release.rst
   * - r10
     - 2253a25, then the working files of f45a5c2 and 77a9169
     - hold diagnosis of 1.0's layouts; trials t1 to t12 of hold repair, clock tree and global route only
     - global route estimates, +20.8 to +27.6
     - 0
     - global route estimates, +8.0 to +12.0
     - not routed in detail
     - n/a
     - 2,700 and 2,910 hold buffers in 1.0; 803 to 1,731 in the trials
     - r10_hold_diagnosis.rst
   * - r11
     - f45a5c2 (macro offset 65 ps, 12 ps hold margin on global routes)
     - both outlines to GDS and views, ``signoff run`` on both: SIGNOFF PASS; own check ``clock-compare`` failed
     - 0 (worst +30.2 base, +34.1 revision B)
     - 0
     - +8.5 base, +7.0 revision B
     - none
     - 0
     - 19,982 cells placed in each, 3,245 and 3,240 um2; 1,075 and 983 hold buffers
     - r11_tree_offsets.rst
   * - r12
     - 3cd00ff
     - both outlines to GDS and views, ``signoff run`` on both: SIGNOFF PASS, every own check passed; a review then found a macro tap that moved the west registers
     - 0 (worst +44.1 base, +31.6 revision B)
     - 0
     - +8.4 base, +7.1 revision B
     - none
     - 0
     - 19,906 and 19,736 cells placed, 3,213 and 3,186 um2; 1,176 and 1,280 hold buffers
     - r12_macro_clock_taps.rst
   * - r13
     - a739314
     - both outlines to GDS and views, ``signoff run`` on both: SIGNOFF PASS, every own check passed
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B (macro pin, estimate)
     - none
     - 0
     - 19,917 and 19,610 cells placed, 3,215 and 3,182 um2; 1,200 and 980 hold buffers
     - r13_release_candidate.rst
   * - r14
     - 1f49798
     - fresh clone to GDS and views of both outlines, ``signoff run --release``: SIGNOFF PASS for rop and rop_revb, every own check passed
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B
     - none
     - 0
     - as r13, the same DEFs
     - r14_release.rst
   * - r15
     - 8309998 to 9496173 (release 1.2 ECO; the same DEFs throughout)
     - 1.1's final databases rebuilt, the ECO applied to both outlines, ``signoff run`` on ``rop_eco`` and ``rop_revb_eco``, then again with ``--record``: SIGNOFF PASS, every own check passed
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B (macro pin, estimate)
     - none
     - 0
     - 19,937 and 19,629 cells placed, 3,218 and 3,185 um2; 20 and 19 cells added, 44 nets routed again
     - r15_eco.rst
   * - r16
     - faf5650
     - fresh clone: 1.1's outlines and 1.2's ECO of both to GDS and views, ``signoff run --release`` on the four configurations: SIGNOFF PASS for each, every own check passed
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B
     - none
     - 0
     - as r15, the same DEFs
     - r16_release.rst
   * - r17
     - 6054bc9 to 0afd8b8 (release 1.3 spares; layouts as built by 77a809d)
     - 1.2's final databases rebuilt, 42 spare clusters put into both outlines, ``signoff run --record`` on ``rop_spare`` and ``rop_revb_spare``: SIGNOFF PASS, every own check passed; three attempts at the neighbours rerouted
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B (macro pin, estimate)
     - none
     - 0
     - 798 cells added in each, 84.5 um2 (2.6%); 148 and 156 nets routed again
     - r17_spares.rst
   * - r18
     - 0cf67ec
     - fresh clone: 1.1's outlines, 1.2's ECO and 1.3's spares of both to GDS and views, ``signoff run --release`` on the six configurations two at a time: SIGNOFF PASS for each, every own check passed (a first run of 96ba36b stopped after four, on a make variable)
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B
     - none
     - 0
     - as r17, the same DEFs
     - r18_release.rst
   * - r19
     - f70a7c6
     - release 1.4's metal-only change of both outlines from 1.3's spares, ``signoff run --record``: SIGNOFF PASS for both (five routing attempts decided the stage)
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B
     - none
     - 0
     - as r17: 20 spares taken, no cell added or moved, 45 nets routed again, M1 to M5 only
     - r19_metal.rst
   * - r20
     - 5433287
     - fresh clone: 1.1's outlines, 1.2's ECO, 1.3's spares and 1.4's metal-only change of both to GDS and views, ``signoff run --release`` on the eight configurations four at a time: SIGNOFF PASS for each, every own check passed, 110 minutes
     - 0 (worst +38.4 base, +41.9 revision B)
     - 0
     - +8.0 base, +5.7 revision B
     - none
     - 0
     - as r19, the same DEFs
     - r20_release.rst
   * - r21
     - 919058a
     - release 1.5 diagnosis: release 1.4's RTL synthesized at 833 ps and laid out in both outlines with the standard grade's settings; placed with ideal clocks, routed, sign-off not recorded: every check but ``record`` passed; three macro clocks late
     - 0 (placed +5.3; sign-off +35.7 base, +45.1 revision B)
     - 0
     - +6.0 base, +8.9 revision B
     - none
     - 0
     - 17,173 cells synthesized; 1,184 and 1,114 hold buffers
     - r21_fast_diagnosis.rst
   * - r22
     - 87cc75a
     - the four fast layouts with early macro clocks and a 14 ps hold margin on global routes, sign-off of ``rop_fast`` and ``rop_revb_fast``: every check but ``record`` passed, then ``signoff run --record`` on the same DEFs: SIGNOFF PASS for both; every own check passed
     - 0 (worst +39.0 base, +35.1 revision B at 833 ps)
     - 0
     - +8.0 base, +9.5 revision B
     - none
     - 0
     - 3,308 and 3,313 um2 of standard cells, 1,080 and 1,281 hold buffers, SLVT 1.2% and 1.1%
     - r22_fast_layouts.rst
   * - r23
     - 74ab27e
     - fresh clone: 1.1's outlines, 1.2's ECO, 1.3's spares, 1.4's metal-only change and 1.5's speed grade of both to GDS and views, ``signoff run --release`` on the ten configurations from a pool of four: SIGNOFF PASS for each, all 91 own checks passed beside them, 104 minutes
     - 0 (fast: worst +39.0 base, +35.1 revision B at 833 ps)
     - 0
     - fast: +8.0 base, +9.5 revision B
     - none
     - 0
     - as r13 to r22, the same DEFs
     - r23_release.rst
   * - r24
     - a627ae8
     - release 1.6 diagnosis: release 1.4's sign-off power of both layouts (r23's folders) by group and by unit, and the macro accesses of the workload on 1.4's RTL; no layout or sign-off run: 45.64 mW of 80.42 (base) and 80.00 mW (revision B) on the macro clock pins, 24.0 mW fixed macro charge
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - as r19, the same DEFs: 9.59 and 9.18 mW in the standard cells
     - r24_power_diagnosis.rst
   * - r25
     - 18ea92a
     - release 1.6: macro clock gates, both outlines with and without spares, sign-off with ``--record``; five tree stage attempts (ICGx1 and ICGx4 stopped, the root net fallback kept), revision B's tree with clusters of 24 sinks
     - +35.5 (base), +29.8 (revision B)
     - 0
     - +7.7, +7.6
     - 0
     - 0
     - 58.31 and 58.06 mW at TT (1.4: 80.42 and 80.00), 3,278.5 and 3,252.4 um2 of standard cells
     - r25_lp_layouts.rst
   * - r26
     - b529057
     - release 1.6: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone, twelve configurations SIGNOFF PASS, 106 own checks passed
     - as r13 to r25
     - 0
     - as r13 to r25
     - 0
     - 0
     - as r13 to r25, the same DEFs
     - r26_release.rst
   * - r27
     - 0b412b2
     - release 1.7: 1.6's macro clock gates at 833 ps, both outlines with and without spares, sign-off with ``--record``; tap reach 80 um (one macro on a level-2 net) then 90 um, revision B's root buffer moved within 21 um of the clock port and the builder's own clusters after two failed clock comparisons (+10.3 and -10.3 ps)
     - +27.6 (base), +34.9 (revision B)
     - 0
     - +8.7, +8.1
     - 0
     - 0
     - 65.94 and 65.93 mW at TT (1.5: 90.90 and 90.97), 3,320.6 and 3,303.5 um2 of standard cells
     - r27_fast_lp_layouts.rst
   * - r28
     - c7f6acc
     - release 1.7: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone, fourteen configurations SIGNOFF PASS (the lock check not applicable in ten, for want of the locked files beside the clone), 119 own checks passed, 146 minutes
     - as r13 to r27
     - 0
     - as r13 to r27
     - 0
     - 0
     - as r13 to r27, the same DEFs
     - r28_release.rst
   * - r29
     - b70ada3
     - release 1.8: release 1.6's base netlist in the compact outline (112.752 x 70.470 um) with spares, sign-off with ``--record``; north pins scaled from the base's edge and fill cleared 8 um round each spare target after attempt 1 (18 north pins out of order, a register 15.55 um from its cluster), seams aligned from the east after attempt 2 (two channels of 3.904 um)
     - +39.7
     - 0
     - +7.9
     - 46 gcell edges over the adjusted capacity, 35 after repair, each with free tracks
     - 0
     - 57.87 mW at TT (1.6 base: 58.31), 3,249.0 um2 of standard cells, 77.0% of the free area
     - r29_compact_layouts.rst
   * - r30
     - 48dddb4
     - release 1.8: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with the locked files beside it, fifteen configurations SIGNOFF PASS with the lock checked in each, 127 own checks passed, 138 minutes
     - as r13 to r29
     - 0
     - as r13 to r29
     - as r13 to r29
     - 0
     - as r13 to r29, the same DEFs
     - r30_release.rst
   * - r31
     - a754679
     - release 1.9: the read rule laid out afresh in the base, revision B and the compact outline with spares, sign-off with ``--record``
     - +34.8 (revision B)
     - 0
     - +5.8 (compact)
     - 0; 16, 30 and 26 edges over the adjusted capacity after repair, each with free tracks
     - 0
     - 48.06, 48.23 and 48.42 mW at TT; 3,275.8, 3,290.1 and 3,296.1 um2 of standard cells
     - r31_read_rule_layouts.rst
   * - r32
     - 0dee97e
     - release 1.9: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with the locked files beside it, eighteen configurations SIGNOFF PASS, 148 own checks passed, 137 minutes
     - as r13 to r31
     - 0
     - as r13 to r31
     - as r13 to r31
     - 0
     - as r13 to r31, the same DEFs
     - r32_release.rst
   * - r33
     - 8a97ee6
     - release 1.10: ``w_quad_ready`` cleared at edge R, both grades laid out afresh in five layouts with spares, sign-off with ``--record``; speed grade revision B tree in clusters of 24 sinks and compact spare grid of three east-channel clusters after the first pass
     - +32.0 (833 ps revision B)
     - 0
     - +6.5 (943 ps revision B)
     - 0; 21, 29 and 35 edges over the adjusted capacity after repair (943 ps), 39 and 42 (833 ps), each with free tracks
     - 0
     - 48.35, 48.31 and 48.45 mW; 65.80 and 65.76 mW at TT
     - r33_ready_layouts.rst
   * - r34
     - 81f37e0
     - release 1.10: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with the locked files beside it, five configurations SIGNOFF PASS with the lock and record checked in each, 45 own checks passed, 23 minutes
     - as r33
     - 0
     - as r33
     - as r33
     - 0
     - as r33, the same DEFs
     - r34_release.rst
   * - r35
     - 15a491d
     - release 1.10: the compact layout placed routability-driven (``-routability_target_rc_metric 0.9``), sign-off with ``--record``; the other four layouts unchanged
     - +39.5 (compact)
     - 0
     - +9.0 (compact)
     - 0; 34 edges over the adjusted capacity at the first global route and 24 after repair (r33: 47 and 35), each with free tracks
     - 0
     - 47.97 mW at TT; 3,245.1 um2 of standard cells
     - r35_compact_routability.rst
   * - r36
     - bef716a
     - release 1.10: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with the locked files beside it, five configurations SIGNOFF PASS with the lock and record checked in each, 45 own checks passed, 21 minutes
     - as r33 and r35
     - 0
     - as r33 and r35
     - as r33 and r35
     - 0
     - as r33 and r35, the same DEFs
     - r36_release.rst
