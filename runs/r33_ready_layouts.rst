r33: release 1.10, five layouts signed off with --record
========================================================

Run r33 built release 1.10 (``eco/1.10/``: ``w_quad_ready`` cleared at the
first edge that samples ``rst_n`` low) in its five layouts on a machine with
an empty build folder, signed them off with ``signoff run --record`` and ran
every own check. The layouts that were signed off are those of commit
8a97ee6.

Layouts
-------

``make ready-layout-all``, ``make fast-ready-layout-all``, ``make
rr-layout-all`` and ``make fast-lp-layout-all`` ran side by side at four
threads each: 210, 147, 210 and 147 s. Release 1.9's three final DEFs and
release 1.7's two came out byte-identical to run r31's and run r27's
(``01f6b88d1e35438d``, ``c5a58e6f582157dd``, ``66224facfaeea5f9``;
``001bc0a15152fd6f``, ``63ad3f0c4b232b44``, first 16 hex digits of the
sha256), so the pin references are the layouts that shipped.

First pass
----------

``make signoff SIGNOFF_FLAGS=--record`` with the new list of runs took 21
minutes. All five runs gave SIGNOFF PASS, and the function runs of both
grades passed, but five own checks failed:

- ``compact-ready-spare-check``: ``FAIL reach: ... worst
  u_color_b1_h1.read_data[1]$_DFF_P_ at 15.23 um from spare_10, limit 15
  um``. The register stands in the south-east corner of the 4.0 um wide east
  channel, and the cluster's flop was legalized at y 15.39 um, 4.3 um north
  of its target, behind the cluster's other cells at y 9.7 to 12.4 um.
- ``fast-ready-clock-compare``: revision B of the speed grade against its
  base, SS mean +10.4 ps, earliest port register +17.4 ps, latest +12.8 ps,
  TT earliest port register +12.2 ps (limit 10 ps). Its tree had path depth
  6 to 7 against the base's 5 to 7, with a mean flop arrival of 224.5 ps at
  the tree stage against 213.3 ps.
- ``ready-scan-shift-fault`` and ``ready-chain-compare-fault``: the planted
  cases name release 1.0's chain lengths (``FAIL balance: chain lengths``
  after a flop of chain 5 is dropped, ``FAIL chain 7: 290 flops, the base
  has 291``), which release 1.10's chains do not give. They stay in CI
  on release 1.0 and leave the release run.
- ``ready-clock-compare-fault`` ran before the reports that it reads; it now
  runs after them in the same group.

Runs that decided something
---------------------------

- **Speed grade revision B tree.** Three trials of revision B alone, judged
  by the clock report of the routed layout against the base's: clusters of
  24 sinks gave +1.4 to +7.8 ps at every corner (SS mean +4.3 ps, path depth
  5 to 6); the same with ``-balance_levels`` gave the same tree; and
  ``-balance_levels`` alone left the tree as it was (+10.4 ps). The grade
  ``fast_ready`` takes the clusters of 24 for revision B.
- **Compact spares.** Legalizing each cluster's flop before the other spares
  left the flop where it was (15.23 um). Three clusters in the east channel
  and three in the west one (``flow/spare_plan_compact_east.tcl``) bring the
  worst register to 13.47 um.

.. image:: r33_compact_spares.png
   :width: 600

The compact layout with its 42 spare clusters (green), three in each outer
channel, drawn by ``flow/picture.tcl`` (``make compact-ready-spare-layout``)
and reduced to 64 colors with ImageMagick as the README picture is.

With both, the final DEFs of the standard grade's base and revision B and of
the speed grade's base stayed byte-identical; the compact layout with spares
and the speed grade's revision B changed.

Sign-off
--------

``signoff run --record -j 12``, one run at a time, on the layouts of 8a97ee6
(262, 258, 279, 264 and 293 s)::

    SIGNOFF PASS rop_ready: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_compact_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_fast_ready: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_fast_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  =========  =========  =========  =========  =========
figure                                 943 base   943 rev B  943 cpt    833 base   833 rev B
=====================================  =========  =========  =========  =========  =========
setup slack at SS (ps)                 +49.0      +41.6      +33.4      +33.6      +32.0
hold slack at FF, both modes (ps)      +7.8       +6.5       +6.6       +8.9       +10.8
power at TT, workload (mW)             48.35      48.31      48.45      65.80      65.76
standard cells, leakage included (mW)  8.42       8.38       8.53       10.62      10.59
worst read enable at its gate (ps)     +89.2      +70.4      +57.3      --         --
placed cells                           20,532     20,471     20,447     20,966     21,019
standard-cell area (um2)               3,292.6    3,282.5    3,285.8    3,325.5    3,328.9
static IR drop on VDD                  0.49%      0.49%      0.48%      0.67%      0.67%
SLVT share                             1.4%       1.2%       1.2%       1.1%       1.2%
mean register arrival at SS (ps)       188.4      189.3      190.6      187.2      191.5
global route edges after repair        21         29         35         39         42
worst register from its spare cluster  14.23 um   13.01 um   13.47 um   13.39 um   12.99 um
final DEF with spares (sha256)         dd3e3fc5   c63456b9   4d047005   9cfa38b2   b63f8687
=====================================  =========  =========  =========  =========  =========

The power groups are from ``scripts/power_breakdown.py`` on the sign-off
folders, the read enables from the sign-off's SS timing of the clock gates'
``ENA`` pins, the global route counts from the router's congestion report,
and the rest from the own checks. The sign-off's equivalence check proved
every output, register, clock, reset and macro input of each final netlist
equal to the synthesized one, with ``scan_en`` 0 and the scan outputs left
out.

Own checks
----------

After the fixes, 43 own checks passed one after another (the list of
``make signoff`` without the function runs, which the first pass had run and
which did not change): the floorplan checks, scan shift through 16 chains
and the four-state reset on every layout, the reports, revision B's chain,
clock and pin comparisons with its base (standard grade: -2.8 to +3.3 ps;
speed grade: +1.4 to +7.8 ps), the compact layout's chains and pin order
against its base, the spare checks, the proof of each final netlist against
its RTL, the planted faults of the reset check, the reports and the clock
and pin comparisons, and 0 differences in DEF, LEF and pin order file of
each layout against release 1.9's of the same outline and release 1.7's.

The first pass's function runs (``make ready-function``, ``make
fast-ready-function``): lock, design, bench (15 items), coverage (100% of
lines and branches) and mutants passed at eight lanes in both grades, design
and bench at four lanes, and 5 of 5 mutants of ``eco/1.10/mutants.txt``
caught in each grade. ``reset_ready`` offered 24 packets in the cycle from
edge R, and the reset group judged that cycle 53 times.

Not done here: the release run, which is run r34.
