r24: where release 1.4's power goes on the workload
===================================================

This run is release 1.6's diagnosis. It reads the sign-off power of release
1.4's two layouts as r23 signed them off at 74ab27e (the same DEFs as r19)
and counts the macro accesses of the workload on release 1.4's RTL. No
layout or sign-off was run. ``make power-diagnosis`` (commit a627ae8, four
threads, 7 s) ran:

- ``scripts/power_breakdown.py`` on both sign-off folders, from their
  ``power/instances.tsv``, ``activity/activity.tcl``, ``report.json`` and the
  macro's TT Liberty ``power/macro0.lib``, with ``signoff/rop.limits.toml``
- the locked bench's ``+test=workload`` on ``build/metal/src`` in the
  simulator, with two monitors bound in from outside the bench
  (``scripts/rop_macro_monitor.sv`` in every ``rop_sram``,
  ``scripts/rop_operand_monitor.sv`` in ``rop``), 0.4 s
- ``scripts/access_counts.py``, which checks the counts against the
  activity and derives the figures below.

``make power-diagnosis-fault`` then ran both scripts on seven planted
inputs (a cut line, an unknown instance name, a power_mw 0.05 mW off, an
unparsed activity line, a missing activity file, a raised read count, a
missing macro), and each stopped with its expected message.

Breakdown
---------

The workload is 5,284 cycles (4,982.812 ns) with the clock ungated at the
macros. The macro clock pins and the fixed charge are the same in both
outlines, because the activity is the same. The other macro pins differ by
the load of the read data nets.

===================================  =========  =========  ========  ========
group                                base (mW)  revB (mW)  base (%)  revB (%)
===================================  =========  =========  ========  ========
macro clock pins (rclk, wclk)        45.642     45.642     56.8      57.0
macro data, address and enable pins  0.164      0.153      0.2       0.2
macro fixed charge                   24.000     24.000     29.8      30.0
macro clock taps                     0.302      0.301      0.4       0.4
other clock buffers                  2.549      2.148      3.2       2.7
clock gates                          0.152      0.149      0.2       0.2
registers                            4.863      4.891      6.0       6.1
logic                                1.007      1.061      1.3       1.3
repair buffers                       0.613      0.556      0.8       0.7
hold buffers                         0.081      0.053      0.1       0.1
fill and tap                         0.000      0.000      0.0       0.0
leakage                              1.050      1.049      1.3       1.3
power_mw                             80.425     80.003     100.0     100.0
standard cells, leakage included     9.588      9.177      11.9      11.5
===================================  =========  =========  ========  ========

The groups add up to power_mw within 0.0001 mW in both outlines. The
script fails beyond 0.01 mW. The groups are formed as follows:

- Macro clock pins: the toggle rate of each ``rclk`` and ``wclk`` in the
  activity (2.12089e9 transitions/s, the clock's own) times 1.345 pJ a
  transition from the Liberty, 5.705 mW a macro. The rest of the macro's
  internal and switching power (data, address, enable and the read data
  nets) is the second row.
- Macro fixed charge: the limits add 3.0 mW to each macro. No design change
  recovers it, nor the macros' leakage (8 x 0.129 mW = 1.03 mW of the
  leakage row).
- Macro clock taps are the tree's ``clkbuf_macro_*`` buffers. The other
  clock buffers are the rest of ``clkbuf_*``, those behind the clock gates
  included. Clock gates are the 90 ICGx1 cells with their gated nets.
- Repair buffers are the ``rebuffer*``, ``remap*`` and ``load_slew*`` cells of
  the timing repair. Hold buffers are the hold repair's ``hold<N>`` cells
  (1,204 in the base, 983 in revision B).

Standard cells by unit
----------------------

The unit comes from the flat instance name. A clock buffer is named after
the net it drives, so buffers behind a unit's gates count with that unit,
and those on the free-running clock form the clock root. The idle share is
one minus the mean clock rate of the unit's registers, taken from their
``CLK`` pins in the activity, and it is set by the duty of the gate enables
that drive them.

========================  =====  ==========  ==============  ==========  =========  =========  ==========
unit                      cells  clock (mW)  registers (mW)  logic (mW)  base (mW)  revB (mW)  idle share
========================  =====  ==========  ==============  ==========  =========  =========  ==========
u_lane (8)                5,013  1.002       1.824           0.222       3.053      2.888      0.24
u_writer (2)              1,681  0.415       0.915           0.137       1.469      1.397      0.24
u_plane                   2,874  0.170       0.524           0.179       0.876      0.866      0.31
u_zs_b*_h* (4)            317    0.324       0.471           0.002       0.798      0.753      0.24
u_color_b*_h* (4)         512    0.290       0.309           0.063       0.662      0.640      0.42
repair buffers            1,375  0           0               0.613       0.614      0.556
clock root                80     0.573       0               0           0.573      0.508
u_input                   877    0.085       0.310           0.024       0.421      0.414      0.72
u_forward                 294    0.041       0.209           0.010       0.260      0.268      0.10
u_resolve                 1,136  0.019       0.082           0.117       0.219      0.225      0.89
top-level logic           605    0           0               0.166       0.166      0.217
u_tag                     3,506  0.030       0.052           0.060       0.143      0.145      0.93
u_mask_out                106    0.022       0.067           0.008       0.097      0.095      0.43
hold buffers              1,204  0           0               0.081       0.081      0.053
u_query                   211    0.015       0.036           0.004       0.056      0.056      0.63
u_coverage                77     0.018       0.024           0.010       0.052      0.051      0.45
u_reset                   37     0           0.041           0           0.041      0.041
spares, 1.2 cells, ports  830    0           0               0.004       0.005      0.005
========================  =====  ==========  ==============  ==========  =========  =========  ==========

The clock, register and logic columns are the base's. Registers on the
free-running clock draw 0.29 mW in all, 0.14 mW of it in ``u_forward``'s
slot valids and fields and 0.05 mW in ``u_input``.

Macro accesses
--------------

The counts are the same for both outlines. A cycle is counted at each
rising clock edge of the run, reset included.

=============  =====  ======  =====  =======  ==============  ================
macro          reads  writes  both   neither  reads not used  writes unchanged
=============  =====  ======  =====  =======  ==============  ================
u_zs_b0_h0     3,988  2,438   2,392  1,250    2,452           703
u_zs_b0_h1     3,988  2,393   2,350  1,253    2,498           678
u_zs_b1_h0     3,988  2,488   2,457  1,265    2,387           742
u_zs_b1_h1     3,988  2,341   2,318  1,273    2,536           683
u_color_b0_h0  5,012  1,540   1,508  240      3,982           37
u_color_b0_h1  1,024  1,538   0      2,722    122             31
u_color_b1_h0  5,012  1,500   1,478  250      4,011           25
u_color_b1_h1  1,024  1,493   0      2,767    139             44
=============  =====  ======  =====  =======  ==============  ================

Every read and write count equals the duty of ``ren_in`` or ``wen_in`` in
the activity times 5,284 cycles to the second decimal (for example
0.754731 x 5,284 = 3,988.00 reads of each depth/stencil macro). The activity
comes from the final netlist and the counts from the RTL, so the two runs
agree cycle for cycle at the macro enables. A run of the same files in
Verilator, outside make, gave the same counts.

Each beat of a quad reads all four depth/stencil macros and half 0 of both
color macros, which supplies the single color of a single pixel. The resolve
sweep reads all four color macros, 128 addresses a tile. The reads whose
data the pipeline does not use, by bank:

==============================================  ======  ======
read                                            bank 0  bank 1
==============================================  ======  ======
beat reads                                      3,988   3,988
served by the forward registers                 12      12
of a cleared pixel (operand is the clear)       1,391   1,377
of a pixel with no covered sample               806     798
depth/stencil half 0, no covered sample         243     200
depth/stencil half 1, no covered sample         289     349
color half 0, expanded pixel                    818     839
color half 0, single pixel, mask full or empty  833     846
color half 0, single color used                 128     116
sweep reads                                     1,024   1,024
sweep of a cleared pixel (both halves)          122     139
sweep of a single pixel (half 1 not used)       491     494
==============================================  ======  ======

The classes are exclusive in this order, so a forwarded read of a cleared
pixel counts as forwarded. Of 7,976 color beat reads, 244 supply a color
that is stored. In bank 0, 735 color writes to each half store one color in
all four slots of a pixel whose new tag is single, and 732 in bank 1. The
monitor checks that each of them carries four equal slots.

Figures for the plan
--------------------

Every figure below is 2 x 1.345 pJ (the Liberty's energy of a rising and a
falling edge) times a count of cycles, over the 4,982.812 ns of the
workload. A pin with a clock gate gets its two edges only in a cycle with
its access.

=====================================================  =========  ===========================================
figure                                                 mW         count
=====================================================  =========  ===========================================
macro clock pins now                                   45.64      16 pins x 5,284 cycles
one gate a macro on both pins, enabled by either port  11.90      cycles with neither access (11,020)
gate on rclk, enabled by the read                      7.69       cycles without a read (14,248)
gate on wclk, enabled by the write                     14.33      cycles without a write (26,541)
then no read whose data is not used                    9.79       reads not used (18,127)
then no write that changes nothing                     1.59       writes unchanged (2,943)
then one slot for a single color                       1.32       half 1 writes of single pixels (1,467) and
                                                                  sweep reads of their half 1 (985)
=====================================================  =========  ===========================================

- Separate gates on ``rclk`` and ``wclk`` recover 22.02 mW, which would
  bring the base to about 58.4 mW and revision B to about 58.0 mW, against
  64.3 and 64.0 mW. An ICGx1 of this design draws 1.7 uW on the workload
  (0.152 mW over 90), so sixteen gates cost about 0.03 mW before their
  enable logic and the changed macro taps (0.30 mW now).
- Suppressing the unused reads needs the tag, the coverage and the forward
  hits at the issuing edge, where today the tag is read on that edge and the
  hits are found at S1. It is a change of the read-modify-write pipeline.
- The last three rows add to the gates. An unchanged half 1 write of a
  single pixel is counted in both of the last two rows, at most 75 writes
  (0.04 mW).
- The standard cells draw 9.59 mW (base). Their registers already stop in
  their units' idle cycles, since the lanes, writers and plane gate every
  register with the beat slots. A gate on a whole unit would add only the
  idle part of the free-running registers (0.08 mW in all) and of the clock
  gates' own 0.15 mW, and logic toggled by inputs while the unit idles (at
  most idle share x logic: lanes 0.05, plane 0.06, resolve 0.10 mW).
- The clock tree draws 3.00 mW in the base (root 0.57, macro taps 0.30,
  buffers behind the gates 1.98, gates 0.15) and 2.60 mW in revision B, as
  the sign-off's clock_power_mw has it. Hold buffers draw 0.08 and 0.05 mW,
  so their share decides nothing.

What was not checked
--------------------

The figures rest on the macros' typical-only Liberty and on one workload,
and are estimates. The access classes were counted on the RTL with eight
lanes. The enables agree with the netlist's activity, while the pipeline
classes do not appear in it. The four-lane build was not counted. The
savings leave out the gates' enable logic and the change of the macro taps
and the tree that the gates bring.
