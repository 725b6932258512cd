r25: release 1.6, the macro clock gates in both outlines
========================================================

Run r25 synthesized release 1.6's RTL (1.4's with ``u_gate_rclk`` and
``u_gate_wclk`` in each ``rop_sram``, the floorplan notes, section Power
recovery at 1.06 GHz) at 943 ps and laid it out in both outlines, each
without and with release 1.3's spare list (``make lp-layout-all``, four
threads, commit 18ea92a). Synthesis gave 16,788 cells (1.4: 17,037), with
the 16 new gates as ICGx1, as the RTL names them. The outline, seams and
pins come from 1.4's synthesized netlist.

.. image:: r25_lp_gates.png

The base after the tree, with every other standard cell taken out: the 16
macro clock gates beside the macro pin edges, and the eight BUFx4 taps that
feed them, all at the root buffer of the tree (middle).

Tree stage attempts
-------------------

Each attempt ran the tree stage on the same placed base. The offsets are
the macro pins' arrivals against the mean flop arrival at SS, from the
stage's own estimate (``cts/clock_offsets.txt``).

====================================  ===================  ==========================================
attempt                               macro pins at SS     result
====================================  ===================  ==========================================
1. ICGx1 behind 1.4's BUFx12f         +47.5 to +93.5 ps    stopped: all 16 pins after the mean
2. ICGx4 behind the BUFx12f           0.0 to -46.0 ps      stopped: ``u_zs_b0_h0`` at the mean
3. ICGx5 fed by the BUFx4 tap         -31.3 to -63.1 ps    stopped: a flop moved 6.4 ps (limit 5)
4. as 3, flop limit 8 ps              -31.3 to -63.1 ps    built and signed off (power 58.32 mW)
5. as 4, fallback to the root net     -40.0 to -62.8 ps    built and signed off (this record)
====================================  ===================  ==========================================

- **ICGx1.** Driving the 25 fF macro pin, the gate took 133.3 ps with a
  311 ps slew at SS, so every pin came after the flops::

      clkbuf_macro_u_zs_b0_h0_u_macro/Y (BUFx12f_ASAP7_75t_L)   24.26  1093.29
      u_zs_b0_h0.u_gate_rclk.u_cell/GCLK (ICGx1_ASAP7_75t_L)   133.32  1226.61  slew 310.79

- **ICGx4.** 48.6 ps with an 83 ps slew. The BUFx12f in front of the gates
  adds 24 ps and drives only two gate inputs, so it was left out.
- **ICGx5 from the tap.** 50 to 62 ps through the gate, about 100 to 130 ps
  from the tap net to the pins. Only the root net (about 58 ps) was early
  enough, and its extra load moved a flop by 6.4 ps, over the standard
  grade's 5 ps. The lp settings allow 8 ps, still inside the 10 ps that
  revision B may stand from the base. Built in attempt 4, the pins came
  31.3 to 63.1 ps early. In the second pass two macros aimed below the root
  net's arrival, and the search fell back to the earliest net within 40 um,
  about 40 ps later (design review DR79).
- **Fallback to the root net.** For gated macros the fallback now takes the
  earliest net within the widened 80 um. All eight taps stand on the root
  net, and the largest flop move is 6.5 ps. Three macros of the base (six
  pins) and one of revision B (two pins) stay under 50 ps on the root net
  itself, which ``tb/pending`` lists (``lp_macro_clock_offset``).

Revision B's tree
-----------------

With the tree builder's own clusters, revision B's tree came out with 6
levels against the base's 7, and its registers 17.9 ps earlier than the
base's at SS (203.4 against 185.5 ps), so the clock comparison failed on 7
of 9 figures (limit 10 ps). Clusters of 24 sinks gave 7 levels and the
base's arrival in a trial of the tree stage alone. The same clusters in the
base gave 6 levels, and no net in reach of one macro, so they are set for
revision B alone. The comparison then passed::

    SS      mean                       203.4   204.0    +0.6  PASS
    SS      latest port register       208.2   211.6    +3.4  PASS
    FF      mean                       114.1   113.8    -0.3  PASS
    clocks: PASS, every arrival within 10 ps of the base

Results
-------

Both configurations were signed off with ``--record`` (sha256 of
``final/rop.def`` ab3c5bfd... base, 30412119... revision B), and ``make
lp-own-checks`` passed on both (floorplan checks, scan shift through all 16
chains, four-state reset, clock report, utilization, SLVT share, hold
buffer count, spare check, revision B's chain, clock and pin comparisons,
and both outlines' pins against 1.4: 0 differences in DEF, LEF and pin
order file)::

    SIGNOFF PASS rop_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of release 1.4 are from r19 (the same DEFs as r23), and the power
groups from ``scripts/power_breakdown.py`` on both sign-offs (r24 for 1.4).

=====================================  ===========  ===========  ===========  ===========
figure                                 1.4 base     1.6 base     1.4 rev B    1.6 rev B
=====================================  ===========  ===========  ===========  ===========
power at TT, workload (goal)           80.42        **58.31**    80.00        **58.06**
                                                    (64.3)                    (64.0)
macro clock pins                       45.64        23.62        45.64        23.62
macro data, address and enable pins    0.16         0.15         0.15         0.14
fixed macro charge of the limits       24.00        24.00        24.00        24.00
clock tree, gates and macro taps       3.00         2.92         2.60         2.70
registers                              4.86         4.88         4.89         4.89
logic, repair and hold buffers         1.70         1.69         1.67         1.66
leakage                                1.0502       1.0501       1.0495       1.0502
standard cells, leakage included       9.59         9.51         9.18         9.27
workload energy                        400.7 nJ     290.5 nJ     398.6 nJ     289.3 nJ
setup slack at SS                      +38.4 ps     +35.5 ps     +41.9 ps     +29.8 ps
hold slack at FF, both modes           +8.0 ps      +7.7 ps      +5.7 ps      +7.6 ps
synthesized cells                      17,037       16,788       --           --
placed cells, standard-cell area       20,735,      20,519,      20,427,      20,085,
                                       3,302.0 um2  3,278.5 um2  3,269.2 um2  3,252.4 um2
clock gates                            90           106          90           106
hold buffers (limit)                   1,204        1,219        983          983
                                                    (1,350)                   (1,455)
routed utilization, whole core         62.3%        61.8%        67.7%        67.3%
wire length                            166,930 um   166,475 um   162,941 um   163,964 um
mean register arrival, skew at SS      199.4,       203.4,       195.1,       203.8,
                                       25.9 ps      11.2 ps      22.8 ps      20.4 ps
macro clock pins at SS (min to max)    --           149.7 to     --           149.2 to
                                                    170.0 ps                  167.8 ps
static IR drop on VDD                  0.80%        0.59%        0.80%        0.59%
SLVT share                             1.0%         1.0%         0.8%         1.0%
=====================================  ===========  ===========  ===========  ===========

Power is in mW. It falls by 22.1 mW (27.5%) in the base and 21.9 mW
(27.4%) in revision B, of which 22.0 mW are the macro clock pins, as r24
predicted. The standard cells draw 0.08 mW less in the base, since the
macro taps lost their BUFx12f, and 0.09 mW more in revision B, whose tree
has more buffers. The 16 gates draw 0.13 mW. Power and IR drop rest on the
macros' typical-only view and are estimates.

Timing of the gates
-------------------

In the flow's timing of the final layouts (both corners in one session,
extracted wires) the worst gate enable has +256.9 ps at SS in the base and
+170.5 ps in revision B, and +113 ps of hold at FF in both. The worst hold
at a macro input is +10.3 ps in the base and +9.0 ps in revision B, with
the macro's 50 ps hold time counted.

What was not run
----------------

The speed grade was not rebuilt for this record, and the standard grade's
and speed grade's DEFs are compared with r23's in the release run. The
first signed-off base of attempt 4 (58.32 mW, +36.1 / +6.05 ps) was replaced
by attempt 5, whose row is the one in ``runs/signoff.csv``.
