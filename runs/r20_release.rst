r20: release 1.4, make signoff in release mode from a fresh clone
==================================================================

Run r20 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
5433287 with an empty build folder and an empty HOME. It built release
1.1's two outlines from the checkout, applied 1.2's ECO, put 1.3's spares
into both, made 1.4's metal-only change on them, signed off the eight
configurations four at a time at ``-j 4`` each and ran every own check. It
exited 0 after 109 minutes 59 seconds::

    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: group of four took 1811 s
    SIGNOFF PASS rop_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_revb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: group of four took 1760 s

The record check passed in all eight configurations, so
every recorded figure came back within its bar. Every own check passed on
all eight layouts, among them on the metal-only layouts::

    PASS taken: 20 spares in 3 clusters (spare_02 7, spare_03 12, spare_24 1), 39 clusters left complete, ...
    PASS reach: 4,753 registers and clock gates, the farthest u_input.in_data[136]$_DFF_P_ at 21.20 um from a complete cluster (spare_01); 140 beyond 15 um, ...
    PASS chains: 4,664 flops in build/rop_metal/final/scan_chains.txt, the taken spare_03_flop_0 and no free spare among them
    metal-wiring-fault: reported: metal: wiring outside M1,M2,M3,M4 changed: compare_layers: 45 nets routed again; ...
    metal-cut-points-fault: reported: metal_cut_points: the coverage input of s1_covered[1] differs from the RTL's raster, shader and mask

The FAIL lines in the log are those of the planted faults, each of which
its target requires.

The final DEFs are byte-identical to the earlier runs:

.. list-table::
   :header-rows: 1

   * - build
     - sha256 (first 16)
     - as in
   * - 1.1 base, revision B
     - c8875f74c1b38669, 786508fb914d7120
     - r13
   * - 1.2 base, revision B
     - 1beaa9a757ec7fb9, 61f6eb23c63a1b35
     - r15
   * - 1.3 base, revision B
     - bb257435cab31b2f, 9d4d7395b977073d
     - r17
   * - 1.4 base, revision B
     - 7358af3ff35cd95a, a3c7b50d069be577
     - r19

Times
-----

The build of all eight layouts, with their GDS, views and pictures, took
about 15 minutes at four threads, the two groups of four sign-off runs 30
and 29 minutes, and the own checks about 35 minutes, one after another.
The release asked for a run near 90 minutes; this one took 110. The groups
of four at ``-j 4`` took 30 minutes for four configurations where r18's
pairs at ``-j 7`` took 14 minutes for two, so they gained little, and the
own checks, which grew by the metal-only checks and the nine planted faults
of its stage (about 50 s each), run one at a time. Running the own checks
beside the sign-off groups, or two of them at a time, is the next step; it
was not tried here.

``make ci`` on a clean clone of 5433287 passed its 14 steps in 11 minutes
22 seconds before this run (``metal-function`` 4 minutes 31 seconds).
