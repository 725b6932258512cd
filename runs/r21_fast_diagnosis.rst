r21: release 1.4's function at 833 ps with the standard grade's settings
=========================================================================

This run is the speed grade's diagnosis. The RTL with 1.2's and 1.4's
patches was synthesized against ``constraints/rop_fast_func.sdc`` (833 ps,
28 ps setup uncertainty, 5% OCV, scan flops and clock gates in) and laid out
in the base and revision B outlines by the standard grade's stages and
settings, with the fast flow SDC (commit 919058a, four threads). The end
classes come from ``flow/setup_diagnosis.tcl``, the hold groups from
``flow/hold_diagnosis.tcl`` as in r10.

Synthesis
---------

=======================  =====================  =====================
figure                   1.4 at 943 ps (r19)    1.5 at 833 ps (r21)
=======================  =====================  =====================
cells, registers         17,045, 4,664          17,173, 4,664
area with macros         4,798.1 um2            4,811.5 um2
LVT, RVT, SLVT           46.2, 50.5, 3.3%       41.7, 53.1, 5.3%
estimate                 met by 1 ps            missed by 9 ps
=======================  =====================  =====================

The estimate's worst path is a north output (``u_query.occl_count`` to
``n_occl_count``), which the layout meets by over 100 ps once the port
budget counts from the tree's mean arrival. The plane's 27-bit depth sums
are built with a wider carry network at 833 ps: 11.1 um2 each against 8.6,
their outputs 28 ps earlier by synthesis's estimate.

Placement, ideal clocks
-----------------------

No end fails. The worst is +5.3 ps, TNS 0, and 39 ends are under 50 ps:

============  ========  =========  ========
class         under 0   under 50   least
============  ========  =========  ========
macro_read    0         16         +5.3 ps
plane_offset  0         17         +19.7 ps
depth_add     0         6          +36.7 ps
============  ========  =========  ========

The worst path runs from a read register of ``u_color_b0_h1`` through two
FAx1 in RVT of the resolve adders to ``u_resolve.pix_data[5]``: 8 levels,
669 ps of cells and 10 ps of wire, 2 LVT and 6 RVT cells. The plane offsets'
worst has 19 levels (11 LVT, 8 SLVT).

After the tree and routing
--------------------------

The flow read +26.5 ps after the tree and its repair, +28.3 ps on the routed
and extracted layout and +32.1 ps (hold +7.4 ps) at the final stage, with no
router violation. Revision B read +37.7 ps and +10.0 ps. Routed, 41 ends are
under 50 ps: depth_add 19 (least +32.1 ps, 22 levels), plane_offset 9
(+33.6 ps), the lanes 6 (+41.4 ps, behind ``u_forward.lane_select``), ports 5
(+44.7 ps) and the resolve sweep's tag read 2 (+43.3 ps).

A sign-off of both layouts, not recorded, passed every check but ``record``:

============================  =============  =============
figure                        base           revision B
============================  =============  =============
setup SS / hold FF            +35.7 / +6.0   +45.1 / +8.9
power at TT on the workload   90.9 mW        90.9 mW
IR drop VDD                   0.90%          0.90%
============================  =============  =============

Hold before repair
------------------

The hold diagnosis of the final base layout, against 1.4's base:

===========  ==============  =================  ==============  =================
group        1.4 ends < 8    1.4 hold buffers   r21 ends < 8    r21 hold buffers
===========  ==============  =================  ==============  =================
shift        165             326                115             290
west         352             682                349             471
macro        57              89                 326             356
reg2reg      26              104                6               65
other        3               3                  2               2
total        603             1,204              798             1,184
===========  ==============  =================  ==============  =================

Faster cells shortened no group. The macro group grew because three macros'
clock pins came 50.4 to 55.2 ps after the mean flop arrival at SS (25.7 to
29.2 ps at FF), where the plan has them 50 ps before it
(``cts/clock_offsets.txt``). In the fast tree no net that drives buffers
alone lies within 40 um of those macros and arrives early enough, and the
stage then took the earliest net in reach, a level-3 net at about 178 ps.
Nothing stopped it, and their inputs took the hold buffers.

Decision
--------

The period itself needs no structural change: synthesis, given 833 ps, and
the existing repair close both outlines. Run r22 fixes the macro clocks and
keeps more hold in hand (the floorplan notes, section Speed grade at
1.2 GHz; design review DR64 and DR68).
