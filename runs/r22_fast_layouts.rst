r22: the speed grade with early macro clocks and more hold in hand
===================================================================

Run r22 rebuilt the four fast layouts (base and revision B, each without
and with release 1.3's spare list) after the two fixes that r21 and the
review asked for (design review DR64 and DR68, commit 87cc75a, four
threads):

- The tree stage of the fast grade widens its search for a macro's tap net
  in 40 um steps up to 80 um, and never takes the clock port's own net. The
  stage now stops when a macro clock pin comes after the mean flop arrival
  at SS, in both grades.
- The fast grade repairs hold to 14 ps on global routes (12 ps in the
  standard grade).

A first try widened the search to 120 um. In revision B its second pass
put three macros' tap buffers on the clock port's net and moved flops by
9.3 ps, so the tree stage stopped on its 5 ps bound. The port's net was then
taken out of the search and the limit set to 80 um.

.. image:: r22_fast_placed.png

The placed fast base, before the tree: the same outline, macro pairs, pins
and regions as 1.4, with the standard cells placed afresh.

Macro clocks
------------

============================  =====================  =====================
macro clock pins at SS        r21                    r22
============================  =====================  =====================
base, offset from the mean    -78.7 to +55.2 ps      -77.8 to -54.7 ps
revision B                    -68.3 to -29.8 ps      -67.5 to -30.2 ps
largest flop move (limit 5)   3.0 and 2.6 ps         4.4 and 3.6 ps
============================  =====================  =====================

Every macro of the base now taps the root buffer's net (45 to 48 ps), since
its tap buffer's feed adds 88 to 111 ps.

Results
-------

Both configurations passed every check of ``signoff run`` but ``record``
(no row yet), and the project's own checks all passed on both outlines
(``make fast-own-checks``). A second run of the same DEFs with ``--record``
wrote their rows (sha256 of ``final/rop.def`` d05df6ec... base, 04d186db...
revision B)::

    SIGNOFF PASS rop_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The standard grade's eight DEFs, rebuilt with the changed tree stage and
settings, are byte-identical to r20's.

==============================  =================  =================
figure                          base r21 -> r22    revision B r21 -> r22
==============================  =================  =================
setup SS (sign-off)             +35.7 -> +39.0 ps  +45.1 -> +35.1 ps
hold FF (sign-off)              +6.0 -> +8.0 ps    +8.9 -> +9.5 ps
setup / hold in the flow        +32.1 / +7.4 ->    +37.7 / +10.0 ->
                                +30.5 / +10.6 ps   +23.5 / +11.2 ps
hold buffers                    1,184 -> 1,080     1,114 -> 1,281
ends under 8 ps before repair   798 -> 470         not counted
IR drop VDD                     0.90% -> 0.90%     0.90% -> 0.90%
==============================  =================  =================

Before repair, 470 ends of the base are under the hold margin: shift 115,
west 349, macro 0, register to register 4, other inputs 2 (1.4: 603, with
57 macro ends). The worst hold end at sign-off is the west input
``w_quad_data[172]`` at FF (+8.0 ps), as in 1.4. The worst setup path runs
through the plane offsets (17 levels, 628 ps of cells, half of them SLVT).
Routed, the base has 48 ends under 50 ps: plane offsets 12 (least
+30.5 ps in the flow), depth add 18 (+36.0 ps), lanes 14 (+33.3 ps, the
word update behind ``t_stored``) and macro reads 4 (+41.8 ps). No clock
gate enable is among them.

Global routing marked 45 congested cells in the base (17 in 1.4), all at
the macro pin edges of the two middle channels, and detailed routing ended
with no violation in both outlines.

.. image:: r22_fast_congestion.png

What was not checked
--------------------

The hold diagnosis was run on the base only. The figures of power and IR
drop rest on the macros' typical-only model and are estimates.
