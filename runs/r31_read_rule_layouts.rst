r31: release 1.9, the read rule in three outlines
=================================================

Run r31 built release 1.9, release 1.6's function with the read rule of
``eco/1.9/`` (the specification, section Macro reads), at 943 ps in the
base, revision B and the compact outline, each with release 1.3's spare
list (``make rr-layout-all``, four threads), and signed the three layouts
off with ``--record``. The base is synthesized from the patched copy and
laid out in release 1.6's outline, and revision B and the compact layout
start from the base's scan-stitched netlist, as in releases 1.6 and 1.8.
The flow settings are the ``rr`` grade, release 1.6's ``lp`` grade with the
changes below. The final layouts and their sign-offs use the files of
commit a754679.

.. image:: r31_revb_routed.png

Revision B, routed with spares, without the M8 and M9 grid. The base is the
README's picture, and the compact layout is ``r31_compact_routed.png``.

Reads by class
--------------

``make rr-read-counts`` runs run r24's monitors on the patched copy's
workload (eight lanes). Every read that the rule leaves out is gone, and the
two classes that it keeps remain:

==============================================  ======  ======  =========  =========
read whose data is not used (beats, by bank)    r24 b0  r24 b1  1.9 b0     1.9 b1
==============================================  ======  ======  =========  =========
beat served by the forward registers            12      12      5 (0)      3 (0)
cleared pixel                                   1,391   1,377   1,393 (0)  1,380 (0)
pixel with no covered sample                    806     798     810 (0)    801 (0)
depth/stencil half 0, no covered sample         243     200     244        201
depth/stencil half 1, no covered sample         289     349     289        349
color half 0, expanded pixel                    818     839     819 (0)    840 (0)
color half 0, single pixel, mask full or empty  833     846     833        848
sweep of a cleared pixel (both halves)          122     139     122 (0)    139 (0)
sweep of a single pixel (half 1)                491     494     491 (0)    494 (0)
==============================================  ======  ======  =========  =========

The 1.9 columns count the beats of each class, and the figure in brackets
the reads that they still make. Eight beats that hit only an untouched beat
now miss, and move from the first row to the next two. The reads per macro:

=============  ======  ======  =================================
macro          1.6     1.9     1.9 by beats and by the sweep
=============  ======  ======  =================================
u_zs_b0_h0     3,988   1,780   1,780 and 0
u_zs_b0_h1     3,988   1,780   1,780 and 0
u_zs_b1_h0     3,988   1,804   1,804 and 0
u_zs_b1_h1     3,988   1,804   1,804 and 0
u_color_b0_h0  5,012   1,863   961 and 902
u_color_b0_h1  1,024   411     0 and 411
u_color_b1_h0  5,012   1,849   964 and 885
u_color_b1_h1  1,024   391     0 and 391
total          28,024  11,682
=============  ======  ======  =================================

16,342 fewer reads at 2 x 1.345 pJ over the workload's 4,982.812 ns are
8.82 mW, against the 8.83 mW of the plan (DR102). The four-lane build makes
the same reads.

Runs that decided something
---------------------------

- **First base, read address by ``issue``.** The first patch took the tag
  multiplexer at the read address, which followed the sweep's ``issue``, so
  every read enable ran from ``u_resolve.fifo_count[0]``: +45.6 ps at the
  gate of ``u_color_b0_h0``. The address now follows ``sweep_active``, and
  the worst enable has +69.9 ps from ``u_input.in_data[4]``.
- **Revision B, tree stage stop.** With release 1.6's search of 80 um the
  east gates of ``u_color_b1_h1`` found no net early enough and fell back to
  a level-2 net at 111.3 ps, 0.2 ps after the mean flop arrival, and the
  tree stage stopped. The ``rr`` grade searches 90 um, as release 1.7 does.
- **Revision B, clock against the base.** The tree builder put revision B's
  root buffer 57 um from the clock port (the base's 21 um), and its
  registers came 23.6 ps after the base's at SS on extracted wiring
  (``make rr-clock-compare`` failed on seven arrivals). With the tree
  builder's own clusters and the root buffer within 21 um the earliest
  port register still came 11.1 ps late. With the root buffer within 21 um
  and release 1.6's clusters of 24 sinks every arrival lies within 10 ps
  (+9.5 ps at most), and that layout is the one signed off.
- **Compact, attempt 1 on the global route.** See below.

Global route
------------

The target is no gcell edge over the router's adjusted capacity before
detailed routing (DR91). By the router's count after the first global route
and after repair:

=================  ============  =============  ==========================
layout             first route   after repair   1.6 or 1.8 (after repair)
=================  ============  =============  ==========================
base               17            16             25
revision B         39            30             not counted
compact            41            26             35
=================  ============  =============  ==========================

Every such edge is one track over and has free tracks, and detailed routing
ends with 0 violations in all three. The router's congestion report lists
the nets on each of the compact layout's 26 edges:

- 11 at the west pin edge of ``u_zs_b0_h0`` (x 12.5 to 13.1 um, y 9 to
  26 um): lane, input and top-level nets and buffers of the west band.
- 7 just inside the west edge of ``u_color_b0_h0`` (x 39.9 and 42.8 um):
  read data nets of ``u_zs_b0_h1`` at y 6.8 and 9.1 um, and writer nets.
- 5 inside ``u_zs_b1_h1`` (x 77.5 um): its own read data nets and resolve
  nets.
- 3 north of ``u_color_b0_h1`` (x 47.9 um, y 42.8 to 47.3 um), each with 16
  to 21 lane, writer and read data nets.

The read data registers stand away from their pins. Those of
``u_zs_b0_h1`` lie at x 31.6 to 60.1 um north of the row, and those of
``u_color_b0_h0`` in the next channel east, so their 64 read data nets each
cross the neighbouring macros on the few horizontal tracks above their
obstructions. Attempt 1 held each macro's wrapper cells (read data register,
read pending flop, gates and write data inverters, 71 to 137 cells) in a
placement region of half the channel beside its pin edge, 2.168 x 33.6 um.
The router then counted 55 and 42 edges, with the congestion moved into the
channels of bank 0's color macros (x 37 to 62 um, 19 of the 42), so the
attempt was taken back. A second attempt was not made: the channels, macro
places and pins are release 1.8's, and a wider channel would change them.
``compact_route_overflow`` in ``tb/pending`` keeps the figure and the cause.

Before and after
----------------

Release 1.6's figures are from r25 (base, revision B), release 1.8's from
r29, and the power groups from ``scripts/power_breakdown.py`` on the
sign-off folders. Power is in mW at TT on the workload.

=====================================  =========  ==========  =========  ==========  =========  ==========
figure                                 1.6 base   1.9 base    1.6 rev B  1.9 rev B   1.8 cpt    1.9 cpt
=====================================  =========  ==========  =========  ==========  =========  ==========
power (goal)                           58.31      **48.06**   58.06      **48.23**   57.87      **48.42**
                                                  (51.3)                 (51.0)                 (50.9)
macro clock pins                       23.62      14.80       23.62      14.80       23.62      14.80
macro data, address and enable pins    0.15       0.10        0.14       0.10        0.16       0.10
fixed macro charge of the limits       24.00      24.00       24.00      24.00       24.00      24.00
clock tree, gates and macro taps       2.92       2.30        2.70       2.50        2.47       2.69
registers                              4.88       4.30        4.89       4.29        4.90       4.30
logic, repair and hold buffers         1.69       1.51        1.66       1.49        1.66       1.48
leakage                                1.05       1.05        1.05       1.05        1.05       1.05
standard cells, leakage included       9.51       8.12        9.27       8.30        9.06       8.48
setup slack at SS (ps)                 +35.5      +42.1       +29.8      +34.8       +39.7      +35.4
hold slack at FF, both modes (ps)      +7.7       +7.1        +7.6       +7.2        +7.9       +5.8
worst read enable at its gate (ps)     --         +69.9       --         +61.5       --         +62.3
placed cells                           20,519     20,544      20,085     20,569      20,139     20,484
standard-cell area (um2)               3,278.5    3,275.8     3,252.4    3,290.1     3,249.0    3,296.1
clock gates                            106        106         106        106         106        106
hold buffers (limit)                   1,219      1,293       983        1,060       1,111      1,146
                                       (1,350)                (1,455)                (1,350)
repair buffers                         1,274      1,298       --         1,431       1,187      1,215
routed utilization, whole core         61.8%      61.8%       67.3%      68.1%       77.0%      78.1%
wire length (um)                       166,475    169,688     163,964    164,148     157,050    159,563
mean register arrival, skew at SS      203.4,     178.1,      203.8,     187.6,      190.0,     189.5,
(ps)                                   11.2       15.7        20.4       19.1        16.6       9.7
static IR drop on VDD                  0.59%      0.49%       0.59%      0.49%       0.59%      0.48%
=====================================  =========  ==========  =========  ==========  =========  ==========

The macro clock pins fall by 8.82 mW in each outline, the reads that the
rule removes. The standard cells draw 1.39 mW less in the base, 0.58 mW less
in the compact layout and 0.98 mW less in revision B, mostly in the
registers and the clock branches behind their gates: the read data register
beside each macro is clocked on the edge after a read, so it follows the
reads. The synthesized netlist has 16,896 cells against release 1.6's
16,788. The rule's logic (the touched flags, the compare at S1 and the read
enables) takes the place of the old S2 compare, and the D1 address and bank
registers are gone. Power falls by 17.6% in the base, 16.9% in revision B and 16.3% in
the compact layout, against the 12% asked.

Sign-off
--------

``signoff run --record`` on the three layouts::

    SIGNOFF PASS rop_rr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_rr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_compact_rr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence item of each passes with a note that 220 of 15,335 compare
points, among them the macros' ``ren_in`` and the read pending flops, rest
on 20,000 random cycles. The project's own equivalence check proves the
base's final netlist equal to the patched RTL in full (``make
rr-equivalence`` on ``build/rop_rr_spare/final/rop.v``: EQUIVALENT, exit 0).

Own checks (``make rr-own-checks``, ``make compact-rr-own-checks``): the
floorplan checks, scan shift through all 16 chains and the four-state reset
on every layout, the reports (utilization by region, SLVT, insertion delay,
skew, port registers, hold buffers), revision B's chain, clock and pin
comparisons with the base, the compact layout's chains and pin order against
the base, the pins of each outline against its last release (0 differences
in DEF, LEF and pin order file against 1.6 and 1.8), and the spare checks
(worst register 14.36 um from a complete cluster in the compact layout).
Every check passed, 13 of 13 for the base and revision B and 8 of 8 for
the compact layout.

Not run or not checked
----------------------

- The read check on netlists belongs to the sign-off's ``gatesim``; it ran
  there in these runs and again in the release run r32.
- The four-lane build has no layout, so its enable timing is unchecked.
- The 50 ps lead of the macro clock pins is missed by all 16 pins of each
  layout at the tree stage (``lp_macro_clock_offset``), and hold at FF is met
  by repair.
