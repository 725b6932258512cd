r05: first full sign-off of the base layout
===========================================

Commit 08b6384, 8 threads for the flow. Placement now buffers every input
that reaches logic other than a register (``w_quad_valid``,
``e_pix_ready``, ``rst_n`` and ``scan_en``), and the tie cells that held
``scan_out`` low are removed with their port buffers. The whole flow from
synthesis to GDS took about 3 minutes, the sign-off run 9 minutes.

The layout picture of the base is kept with run r06, which differs from this
one only in the order of the scan chains.

``signoff run signoff/rop.toml --record``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote
``runs/signoff.csv``. No check failed, so ``signoff/pending`` has no rows.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +29.8 ps
   * - hold slack, FF (func and shift)
     - +6.9 ps
   * - setup slack, SS (shift, 10 ns)
     - +4,523 ps
   * - clock latency at SS, skew, port skew
     - 210 ps, 13.4 ps, 4.8 ps
   * - clock slew at TT
     - 35.4 ps
   * - cells placed (no fill, taps or decap)
     - 22,368, 3,435 um2
   * - utilization (cells, taps and macros over the core)
     - 69.5%
   * - wire length, vias
     - 166,150 um, 226,120
   * - router violations, DRC markers
     - 0, 0
   * - power at TT on the workload run
     - 80.8 mW, of which the macros 70.8 mW
   * - static IR drop
     - 0.80% (5.6 mV) on VDD, 0.76% on VSS

Worst paths
-----------

The worst setup path at SS runs through the 24-bit depth add of the plane
stage, a chain of 17 full adders from ``u_plane.s1_depth[0]`` to
``u_plane.sample_depth[53]``::

    Startpoint: u_plane.s1_depth[0]$_DFF_P_
    Endpoint: u_plane.sample_depth[53]$_DFF_P_
       0.2290 ^ u_plane.s1_depth[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.3742 ^ u_plane._3351_/CON (FAx1_ASAP7_75t_L)
       ...
       0.9883 ^ u_plane._3380_/Y (OA21x2_ASAP7_75t_SL)
       1.0682 ^ u_plane.sample_depth[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       1.0980   data required time
       0.0298   slack (MET)

The worst hold path at FF is a shift path, from the QN of
``g_lane[1].u_lane.d1_word[23]`` to SI of ``g_lane[1].u_lane.u_word[13]``,
behind two clock gates of the same lane: 6.9 ps of slack.

Own checks
----------

On the routed netlist and DEF of this run (``make scan-shift reset-x
reports`` and their fault targets):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 16 chains
     - pass, 291 and 292 flops, 904 shift edges
   * - four-state reset, RTL, synthesized and routed netlists
     - pass
   * - utilization, regions at the start (limit 49 +-10)
     - 52.7, 49.4, 48.2, 46.0, 45.9%; 64.8% of the free area in the layout
   * - SLVT share (limit 32%)
     - 0.9% of 22,368 cells (LVT 30.8%, RVT 68.3%)
   * - clock report at SS, TT, FF
     - see below
   * - every fault target
     - each planted fault reported

Not run: antenna (the kit has no antenna rules), and a timing view check at
a level above, since this block is the top of its own sign-off.

Clock report (``scripts/clock_report.py`` on the routed DEF, extracted, in
ps; arrivals midway between early and late)::

    corner  registers     min    mean     max   skew   slew   macros     min    mean     max   slew
    SS          4,659   200.7   206.3   214.0   13.3   51.9       16   201.6   206.1   211.9   35.6
    TT          4,659   143.9   148.0   155.0   11.0   35.2       16   144.0   148.2   152.9   24.2
    FF          4,659   111.3   114.9   120.7    9.4   26.9       16   111.7   115.5   119.2   18.3

The macros' clock pins sit on the register tree, within 1 ps of the
registers' mean arrival at every corner. The 582 port registers lie between
-3.3 and +4.1 ps of the mean at SS.

RTL changes
-----------

None. Timing closed with 29.8 ps to spare, and the structure, crossing,
equivalence and RTL checks passed, so no report called for an RTL change.
