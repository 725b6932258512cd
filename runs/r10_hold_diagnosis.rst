r10: hold repair of release 1.0, diagnosis and trials
=====================================================

Release 1.0 (commit 2253a25) signs off both outlines, but hold repair puts
2,700 buffers into the base (12.6% of its 21,436 placed cells) and 2,910 into
revision B. This run finds what they protect, and judges each fix at the
clock tree and global route before any detailed route. The machine has 15
cores; every layout step ran with 4 threads, two trials side by side.

Both 1.0 layouts were rebuilt from 2253a25 (``make layout-all`` and
``make revb-layout-all``); their final DEFs have release 1.0's hold buffer
counts. ``make hold-diagnosis`` (``flow/hold_diagnosis.tcl``, committed
with the fixes) read each final database with its extraction. It timed the
fast corner with the flow's constraints, in which ``scan_en`` is free, so
that shift paths are timed as hold repair saw them.

Groups: *west* starts at a west input, *other input* at another input port,
*shift* ends at a scan input pin or starts at ``scan_in``, *scan_en* starts at
the scan enable port (timed by the flow only, since both sign-off modes hold
it constant), *macro* ends at a register-file macro pin, *reg2reg* is
register to register in ``func``. No buffer protected an output.

Hold buffers by what they protect
---------------------------------

Part 1 of the script takes, for each ``hold*`` buffer, the worst early path
through it. Part 2 takes every hold buffer out, times the layout again on
placement estimates, and lists the ends under the 8 ps hold margin of the
flow, with the delay that each needs to reach it.

.. list-table:: Release 1.0, hold buffers and the ends under the margin without them
   :header-rows: 1

   * - group
     - base buffers
     - base ends, delay needed, worst slack
     - rev. B buffers
     - rev. B ends, delay needed, worst slack
   * - west
     - 1,080
     - 352, 13,525 ps, -33.7 ps
     - 1,051
     - 352, 12,150 ps, -30.7 ps
   * - macro
     - 1,181
     - 417, 6,998 ps, -24.8 ps
     - 1,463
     - 492, 9,122 ps, -30.7 ps
   * - shift
     - 252
     - 132, 1,051 ps, -36.1 ps
     - 283
     - 173, 1,139 ps, -31.1 ps
   * - reg2reg
     - 180
     - 50, 89 ps, +3.3 ps
     - 109
     - 17, 10 ps, +6.4 ps
   * - other input
     - 5
     - 2, 31 ps, -19.9 ps
     - 2
     - 1, 22 ps, -14.4 ps
   * - scan_en
     - 2
     - 1, 23 ps, -14.6 ps
     - 2
     - 1, 9 ps, -1.3 ps
   * - total
     - 2,700
     - 954
     - 2,910
     - 1,036

In the base, 1,532 of the buffers are ``BUFx4_ASAP7_75t_R`` and 1,166
``BUFx2_ASAP7_75t_R``: 21 ps of delay at FF cost 0.102 um2.

Worst path of each large group before repair
--------------------------------------------

FF corner, flow constraints, arrivals in ps. Derates: 0.95 early and 1.05
late on cells and nets, 0.90 and 1.10 on the macros' cells; hold
uncertainty 8 ps. A port path starts at the mean register arrival (the
reference register's early arrival) and ends at the capture register's late
arrival, so it gets no reconvergence credit.

.. list-table::
   :header-rows: 1

   * - outline, group
     - start, end
     - launch clock
     - data
     - capture clock
     - hold time, CRPR
     - slack
   * - base, west
     - ``w_quad_data[329]`` to ``u_input.in_data[329]``
     - 108.0 (mean)
     - 109.4
     - 128.7
     - 6.5, 0
     - -33.7
   * - base, macro
     - ``g_writer[1].u_writer.u_slot_data[107]`` to ``u_color_b1_h1.u_macro/wdata_in[43]``
     - 111.4
     - 160.7
     - 134.6 (``wclk``)
     - 50.0, -7.1
     - -24.8
   * - base, shift
     - ``scan_in[9]`` to ``u_query.occl_id[1]/SI``
     - 108.0 (mean)
     - 110.5
     - 132.1
     - 6.5, 0
     - -36.1
   * - revision B, west
     - ``w_quad_data[1]`` to ``u_input.in_data[1]``
     - 106.0 (mean)
     - 107.6
     - 123.5
     - 6.8, 0
     - -30.7
   * - revision B, macro
     - ``g_writer[0].u_writer.u_slot_data[65]`` to ``u_color_b0_h1.u_macro``
     - 103.4
     - 154.1
     - 130.7 (``wclk``)
     - 50.0, -3.9
     - -30.7
   * - revision B, shift
     - ``scan_in[9]`` to ``u_query.occl_id[1]/SI``
     - 106.0 (mean)
     - 108.3
     - 124.8
     - 6.6, 0
     - -31.1

Diagnosis:

- **West.** Each of the 352 ``w_quad_data`` inputs goes straight into its
  register, with no cell between. The minimum input delay is 0 from the mean
  arrival, and the port register's clock came about 20 ps after it on these
  estimates. The derates (about 11 ps between early and late on a 110 ps
  tree), the uncertainty and the hold time add the rest: about 42 ps per
  input to reach the margin, which took three ``BUFx4`` or ``BUFx2`` each.
- **Macro.** The macros' 50 ps hold time (typical-only view) needs about
  58 ps of data delay when their clock pins arrive with the registers that
  drive them. They arrived about 23 ps after those registers, because the tree
  balanced them as sinks at the ends of its deepest branches. The macro input
  paths have 189 ps (read address) to 573 ps of setup slack at SS, so their
  clock can come much earlier.
- **Shift.** The 16 ``scan_in`` inputs and the links between flops of
  different clock gates have no logic. The skew between gated branches sets
  the need.
- **Buffer size.** ``dont_use_cells`` bars every ``*xp*`` cell, which also
  bars the kit's hold buffers HB1xp67 to HB4xp67. HB4xp67_R gives 35 ps at
  FF on the area of a BUFx4 (0.102 um2), which gives 19 ps.

Trials
------

Each trial started from 1.0's placed base (placed DEF sha256 67baf6fe...,
unchanged by every fix). It ran the clock tree stage and the global route
stage with their repairs, and stopped before detailed routing. Hold buffers
are counted after each stage. Slack is the router's estimate on global
routes; the mean flop arrival at SS is on the same estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers, tree / global route
     - setup SS, hold FF
     - mean arrival SS, base / rev. B
     - clock buffers
   * - 1.0
     - none
     - 2,371 / 2,700
     - +22.9, +9.6 ps
     -
     - 476
   * - t1
     - kit's hold buffers (RVT) for hold repair after the tree
     - 1,085 / 1,599
     - +22.1, +9.6 ps
     - 215.1 / 210.9 ps
     - 476
   * - t2
     - t1, and the tree builds west registers 20 ps and macro clock pins 50 ps early
     - 796 / 1,370
     - +27.6, +10.0 ps
     - 244.1 ps
     -
   * - t3
     - t2, and hold repair keeps the margin and pads nothing beyond it
     - 796 / 803
     - +27.6, +8.0 ps
     -
     -
   * - t5
     - t3, macros 65 ps early, 12 ps margin on global routes
     - 588 / 1,075
     - +20.8, +12.0 ps
     - 244.4 / 238.3 ps
     - 698
   * - t6, t9
     - as t5, macros 25 and 40 ps early
     - 1,106 and 1,130 at global route
     - +22.4, +21.0 ps setup
     - 239.8 / 238.2, 236.2 / 236.9 ps
     - 664, 751
   * - t7, t8
     - as t5, only the west offset, and only the macro offset
     - 1,731 and 1,228 at global route
     - +24.5, +22.2 ps setup
     - 247.4 and 278.3 ps
     - 672, 733
   * - t10
     - as t5 without any offset
     - 1,563 at global route
     - +22.0 ps setup
     - 213.8 ps
     - 476
   * - t12
     - as t10, and each macro's clock pins get a buffer after the tree, fed from the ungated net nearest 50 ps early
     - 1,176 at global route (rev. B 1,280)
     - +24.4 ps setup (rev. B +21.0)
     - 215.6 / 208.4 ps
     - 470 + 8 (rev. B 306 + 8)
   * - t13
     - as t12, fed only from nets that drive buffers alone, through a BUFx4 at the net's driver
     - 1,269 at global route (rev. B 899)
     - +21.7 ps setup (rev. B +21.1)
     - 215.1 / 206.2 ps
     - 470 + 16
   * - t14
     - as t13, the latest net that brings the pins at least 50 ps early
     - 1,200 at global route (rev. B 980)
     - +22.9 ps setup (rev. B +21.7)
     - 214.9 / 207.6 ps
     - 470 + 16

- t1's global route stage still used only ``BUFx2``/``BUFx4``: it was cut from
  the route script before that script got the hold buffers.
- **Padding (t2 to t3).** With skew on purpose, hold repair at global route
  also padded 811 ends that already met the 8 ps margin, for coupling. It took
  567 buffers for this, 0.6% of the area. No limit asks for that padding,
  and sign-off has no crosstalk analysis. Hold repair now keeps the stated
  margin at every end and pads nothing beyond it.
- **Offsets built by the tree (t2 to t9).** The tree builder can build a
  latency set on a clock pin as skew, and then remove that latency. This
  raised the whole tree rather than taking the chosen pins earlier:

  - the mean flop arrival rose by 25 to 63 ps on these estimates;
  - the clock buffers rose from 476 to 664 to 751.

  With the macros 65 ps early, revision B's mean came out 6 ps before the
  base's on these estimates. Run r11 signed off that layout (t5) in full. It
  failed the clock comparison, and its standard cells drew more power than
  1.0's.
- **Offsets after the tree (t12).** The tree is built for the flops and clock
  gates alone, as in 1.0, and the macro clock pins join it afterwards.

  - Each macro gets a BUFx12f at its two clock pins, fed from the net of the
    ungated tree that brings them nearest the planned offset.
  - The buffer's delay with its wires, measured after a first choice, sets a
    second choice.
  - The macros came 39 to 65 ps early at SS (asked 50), with 8 buffers more
    than the tree's own. The mean and the tree were as in 1.0.

  The west registers could not be moved the same way: their clock gate
  already hangs two levels below the root. One level up is 45 to 50 ps at SS,
  at the edge of the 47 ps (5% of the period) that sign-off allows a port
  register from the mean. They keep the tree's arrival.

- **Taps only on nets that drive buffers (t13, t14).** A review of run r12
  found that a macro buffer fed from a leaf net loads that net's flops and
  clock gates. In revision B this moved the west input registers by 10 ps.
  The macros now take their clock only from nets that drive buffers alone,
  through a BUFx4 at the net's driver. The stage measures every flop before
  and after and stops past a limit.

  - A first version without the BUFx4 stopped there: a flop moved by 14.2 ps
    against a limit of 3 ps.
  - With the BUFx4, flops moved by up to 2.3 ps (t13). Aiming at the latest
    net that is at least 50 ps early (t14) moved them by 2.8 ps in the base
    and 4.2 ps in revision B; the limit is now 5 ps.

The layout of t14 is release 1.1's; run r13 signs it off.
