=========
ECO notes
=========

Release 1.2 ECO
===============

Release 1.2 adds the sample disable mask to STATE bits [119:116] (see the
specification, sections Coverage and Render state). The change reaches the
silicon as a functional ECO on release 1.1's routed layouts of both
outlines. We keep 1.1's RTL, bench, scripts and constraints as they are, so
that make still builds 1.1's final databases, and we patch those databases by
hand. Nothing else of 1.1 is redone.

RTL change
----------

The patch in ``eco/`` changes three RTL files in a copy under ``build/eco``:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rop_pkg.sv``
     - ``STATE_SAMPLE_DISABLE = 116``
   * - ``rop.sv``
     - ``u_coverage`` takes ``in_data[119:116]`` as ``sample_disable_bits``
   * - ``rop_coverage.sv``
     - register ``sample_disable[3:0]`` in the state copy, on the existing
       clock gate ``u_gate_state`` and reset to 0; the coverage of each pixel
       is ANDed with ``~sample_disable``

The state copy loads while a STATE packet issues into S1, and a quad's
coverage is formed from the copy in the cycle that the quad issues. A quad
ahead of the STATE therefore uses the old mask and a quad behind it the new
one, as for alpha to coverage, and no cycle or stage is added.

Netlist patch
-------------

No tool computes the functional patch. The patched RTL is synthesized on its
own (``make eco-synth``), and that netlist is the reference of the ECO's
equivalence proof. The patch that ``flow/eco_sample_disable.tcl`` makes in each
outline's 1.1 database is the smallest that the logic allows:

.. list-table::
   :header-rows: 1

   * - cells
     - function
     - connections
   * - 4 ``SDFHx1`` named ``u_coverage.sample_disable[s]``
     - the mask's registers, scan flops like every other register
     - CLK on the net of ``u_gate_state``'s output, SE on the state copy's
       scan enable net, QN is the inverted mask bit
   * - 4 ``NOR2x1`` (``eco12_disable_reset_s``)
     - synchronous reset, as for the state copy's other registers
     - inputs: QN of ``u_input.in_data[116+s]`` and the reset net of the
       alpha-to-coverage register's reset gate
   * - 8 ``AND2x2`` (``eco12_covered_and_l``)
     - coverage of lane l without the disabled sample
     - between the old D net of ``u_coverage.s1_covered[l]`` and its D pin,
       with QN of ``sample_disable[l mod 4]`` as the other input
   * - ``HB1xp67`` to ``HB4xp67`` as needed (``hold<N>``)
     - hold repair of the new paths alone
     - at a new path's end pin

The script finds every object by the RTL names of registers and pins: the
state copy's register ``alpha_to_coverage`` gives the gated clock, the scan
enable and, through its reset gate, the reset net; ``in_data[116]`` to
``[119]`` give the data; ``s1_covered[0]`` to ``[7]`` give the coverage
nets. No synthesized gate or net name is used. It stops if the reset gate is
not a NOR of ``in_data[113]`` (through buffers) and one other net, which is
how synthesis built the state copy in 1.1, or if two registers share an RTL
name.

Scan
----

The four registers join the scan chains, so full scan is kept. The 16 chains
are within one flop of each other in 1.1 (three of 292 flops, thirteen of
291), and the architecture keeps them so. Each new register therefore goes
into a different chain of 291 flops, the one whose nearest flop is closest to
it, and is stitched in ahead of that flop (never ahead of a chain's first
flop, which stays the port register of its ``scan_in``). The base ECO writes
this choice to ``build/rop_eco/eco/stitch.txt``, and revision B's ECO repeats it, so that both outlines
keep one chain order. The chain file is then traced from the patched
database, through the buffers and inverter pairs that repair put on some scan
paths, and must equal the planned order. After the ECO seven chains hold 292
flops and nine hold 291.

Placement and routing
---------------------

- Fill within 6 um of each new cell is removed. Every 1.1 cell is locked, the
  new cells are legalized into free sites near their loads, and the script
  stops if any 1.1 cell changed master, place or orientation.
- The nets whose pins changed lose their wires, and the router routes them
  incrementally. Fill is placed again in the gaps.
- Extraction, GDS, views and pictures follow with 1.1's rules.

Timing of the patch
-------------------

The new paths are the data paths from ``in_data[116:119]`` into the mask
registers, the mask registers into the eight S1 coverage registers, and the
shift paths through the new chain places. Each end under the global route's
hold margin (12 ps at FF), timed before routing, gets a hold buffer at its
pin, and a larger one or another until the margin is met. An end still
short after three buffers stops the stage, since it needs another fix.
After extraction the script times every new path end, the whole
design's worst setup and hold slack and its slew, capacitance and fanout
violations, and stops if a new path end or the design misses, or if there
are more electrical violations than in 1.1. It lists every other end whose
slack moved by over 5 ps. No other path is repaired. Each of these stops
fails on a planted start (``make eco-stage-fault``, ``eco-hold-bound-fault``,
``eco-patch-setup-fault``, ``eco-worst-setup-fault``,
``eco-reset-slew-fault`` and ``eco-worst-hold-fault``) or a planted limit
(``eco-capacitance-fault`` and ``eco-fanout-fault``). The start of
``eco-worst-hold-fault`` has a hold buffer between the state copy's clock
gate and its registers. It holds by 4.0 ps, and the four mask registers
routed onto the buffer's net take ``alpha_to_coverage``'s scan input to
-37 ps. Every net that the patch loads stays over 40 fF under its library
limit and no fanout limit is set, so the capacitance and fanout stops run on
the real start with a limit given to the stage by the fault target alone.
The limits of 26.6 fF and 22 loads lie between the scan enable net's load
before and after its four new SE pins (24.9 to 30.5 fF, 20 to 24 loads), so
that the count after exceeds the count before.

Sign-off
--------

``signoff/rop_eco.toml`` and ``signoff/rop_revb_eco.toml`` include the same
locked limits. Each has a ``[frozen]`` table whose start is that outline's
1.1 final DEF, keeping ports, pins, pin order, outline, placement and clock
tree, with only the four new registers excepted from the clock tree (they are
new sinks of the gated clock net). Their goals are those of the ECO: at most
40 cells added and 10 resized, none moved or removed, and at most 100 nets
routed again. The base ECO's equivalence is proved against the synthesized
patched RTL, and revision B's against the base ECO's final netlist.

Release 1.3 spare cells
=======================

Release 1.3 puts clusters of unused cells into 1.2's routed layouts of both
outlines, so that a logic fix found after the base layers are made can be
wired in the metal layers alone. Nothing of 1.2 moves or changes size, and
only the spares' own tie nets are routed. The fix itself is the next
release's work and is not planned here.

Fixes that this logic can need
------------------------------

The block is a pipeline of registers and narrow gate cones between them.
The fixes that its logic can need are of a few kinds, and each sets a part
of the cluster:

.. list-table::
   :header-rows: 1

   * - fix
     - cells
   * - a term gated by a new or existing condition (1.2's mask was one AND
       per lane)
     - AND2, NAND2, NOR2, OR2
   * - an inverted condition or a polarity mistake at a register's QN
     - INV
   * - a wrong compare or sign bit (depth test, stencil operation, plane
       slope)
     - XOR2, with INV for XNOR
   * - a select or priority error, a held value
     - AOI22 with INV as a 2:1 mux or a hold mux, AOI21, OAI21
   * - a new state bit, a delayed or held flag (1.2 needed four)
     - scan flop, with a NOR2 for its synchronous reset and a hold mux for
       an enable
   * - hold on a new path or a new scan stitch (1.2 needed a hold buffer at
       each new scan input)
     - HB1 and HB4 hold buffers
   * - a long new wire of up to 30 um, a fanout to all lanes
     - BUF with useful drive

Cluster mix
-----------

Every cluster holds the same seventeen spares and two tie cells. The gates
are LVT at x1 or x2. A fix adds a level and a few micrometres of wire to a
path, and the design's worst register paths have only 27 to 41 ps of setup
slack at SS in the flow's own timing (run r15), so the spares take the
faster flavor. Their leakage stays small against the block's (below). The
flop is the design's own scan flop, ``SDFHx1`` in LVT, so that a new state
bit times like its neighbours. The hold buffers are the RVT ``HB1xp67`` and
``HB4xp67`` that hold repair uses (about 16 and 45 ps at FF). The buffer is
``BUFx4f``, which drives a 30 um wire and eight loads at SS.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - inputs tied to
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 0 on CLK, D, SE and SI
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 0
   * - nand2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0, 0
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 1, 1
   * - and2
     - ``AND2x2_ASAP7_75t_L``
     - 2
     - 0, 0
   * - or2
     - ``OR2x2_ASAP7_75t_L``
     - 1
     - 1, 1
   * - xor2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0, 0
   * - aoi21
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 1, 1, 1
   * - oai21
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0, 0, 0
   * - aoi22
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 0, 0, 0, 0
   * - buf
     - ``BUFx4f_ASAP7_75t_L``
     - 1
     - 1
   * - hold1, hold4
     - ``HB1xp67_ASAP7_75t_R``, ``HB4xp67_ASAP7_75t_R``
     - 1 each
     - 1
   * - tie low, tie high
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - 

One cluster covers 2.01 um2 and 7.5 um of row, and its tie low and tie high
cells drive 20 and 15 inputs.

Tie-off
-------

Every spare input is tied through the cluster's own ``TIELO`` or ``TIEHI``
cell, never to a rail, so that a fix can cut the tie in metal and reuse the
pin. No tie net leaves its cluster, so a fix in one cluster never disturbs
another. Each gate takes the input state of lowest leakage at SS in the
kit's Liberty, the corner where leakage is largest. For the NAND2, NOR2,
AND2, OR2, AOI21 and OAI21 that is the state which turns off the series
stack. Every combinational output then sits at a known level (INV, NAND2,
OR2, OAI21, AOI22, BUF and both hold buffers at 1, the others at 0), and
every output is left open.

The spare flop takes 0 on its clock, data, scan enable and scan input. A
clock held low never clocks the flop, so it adds no sink, load or skew to
the tree that 1.2 built, and no path to time. Its QN holds whatever value it
took at power-up, unknown but steady, and drives nothing.

A later fix that uses the flop cuts the CLK tie and joins the pin to a leaf
net of the tree near the cluster, in the subtree that clocks the registers
it talks to: for a register on a gated clock, a leaf net below that gate.
The gates' own output nets are two or three buffer levels above their
registers (50 to 90 ps at SS), so a flop on one would clock that much early.
The new sink is listed by name as an exception in that fix's ``[frozen]``
clock tree, as 1.2's four mask registers were, and the fix times its
arrival against the port register limit where the flop is a port register.
A register that needs its own enable and no existing clock gate takes a hold
mux (AOI22 and INV) at D on a free-running leaf, because the clusters hold
no clock gate.

Scan and test
-------------

The spares stay out of the scan chains. Stitching them in would change 1.2's
chain order and lengths for no function, and a flop whose clock is held low
cannot shift. Full scan of the function is kept: every functional register
stays on its chain as 1.2 stitched it. The scan shift check traces all 16
chains and leaves out of its count only the flops named ``spare_*`` with a
tied clock. A fix that brings a spare flop into use stitches it into a chain
and joins its SE to a ``scan_en`` buffer net in the same metal change, as
1.2's ECO did with its new registers.

The spares' own stuck-at faults cannot be observed, about 100 per cluster
or 4,000 in all, and are classified as tied or unused in any fault count.

Places
------

Every register and clock gate must lie within 15 um of a complete cluster,
measured in Manhattan distance from the cell's centre to every cell of the
cluster. Legalizing a cluster's 19 cells around their target spreads them
by about 3 um, so the targets are set for 12 um from every point of the
standard-cell area that the floorplan leaves.

That area is the core less the macros and their 2 um halos. It falls into
five channels, from the south core edge up to the halo top at 37.8 um
(35.6 um high): the west band, the gaps ZS0|C0, C0|ZS1 and ZS1|C1, and the
east band; and the full-width band above the macros. A rectangle of width
``w`` and height ``h`` with ``nx`` by ``ny`` clusters, each at the centre of
its share, has its farthest point ``w / 2nx + h / 2ny`` from the nearest
target. The smallest grid within 12 um, in the base outline:

==============  ============  =========  ==========  ========
region          w x h (um)    grid       farthest    clusters
==============  ============  =========  ==========  ========
west band       14.6 x 35.6   1 x 4      11.7        4
ZS0 | C0        5.2 x 35.6    1 x 2      11.5        2
C0 | ZS1        4.3 x 35.6    1 x 2      11.1        2
ZS1 | C1        5.2 x 35.6    1 x 2      11.5        2
east band       4.0 x 35.6    1 x 2      10.9        2
top band        116.2 x 35.4  10 x 3     11.7        30
==============  ============  =========  ==========  ========

Forty-two clusters: 798 cells and 84.5 um2, 2.6% of 1.2's standard-cell
area of 3,217.5 um2 (run r15), within the 1% to 3% that the release
targets. The top band's pitch is 11.6 um in x and 11.8 um in y, the
channels' about 17.8 um in y. The west band holds the input and coverage
registers, the channels beside the macro pins hold part of the lanes and
the resolve, and the band above holds the tags, the mask output and the rest
of every unit.

A fix that needs several registers takes flops from several clusters. A
fix like 1.2's, with four flops next to the coverage unit, then reaches
20 to 25 um from some of its registers, and its paths (390 ps of setup slack
and more) take that wire easily. A fix on one of the worst setup ends (the
plane setup's S1 offsets, lane 1's test result) cannot take a spare level at
all, since one LVT gate and 15 um of wire cost about 40 ps at SS. A fix that
needs one gate of a kind per lane or per color channel may need two
clusters for some lanes, or builds the gate from NAND2 cells of a
neighbouring cluster.

Revision B has the same list of spares (names, cells and ties) in the same
grids, so that its netlist stays the base's. Its top band is 31.4 um high,
and 10 x 3 there reaches 11.0 um. Each outline computes its regions from its
own rows, which stop at the macro halos, so revision B's top row stands
lower by the strip's share and no target falls in the strip. Revision B was
placed on its own, so a register's nearest cluster can carry another name
there. A fix that takes different spares in the two outlines renames each
to the fix's own instance name, which no mask carries, so that both
netlists and chain files stay alike.

The spare stage (``flow/spare_cells.tcl``) starts from each outline's 1.2
final database. It takes fill and decap out within 5 um of each target,
creates the cluster's cells at the target, locks every other cell, lets the
detailed placer legalize the new cells into free sites, and stops if any
start cell moved or changed cell. It ties every spare input, stops on an
input not tied in its own cluster, routes the tie nets incrementally and
fills again. The router also moves some neighbours of the new pins in its
repair passes: 64 nets in the base and 72 in revision B, against the 20
that the release allowed (run r17 records the three ways tried). After extraction it stops on a negative worst setup or hold
slack or on more slew, capacitance or fanout violations than the start had,
and lists every end whose slack moved by over 5 ps. It writes the spare
list (instance, cell, place, cluster and each input's level) as a hand-off
view and a change list. The project's spare check then measures the count,
the mix, the tie levels, the distances and the area on the final DEF.

Leakage
-------

From the kit's Liberty at the tied levels (the flop at the worse of its two
output states), one cluster leaks 16.4 nW at TT and 152 nW at SS, of which
the flop is 2.9 and 28 nW. Forty-two clusters add 0.69 uW at TT and 6.4 uW
at SS (the spare check, run r17), against the 1.05 mW of leakage that
sign-off gives 1.2 at TT (run r15). The spares draw no switching current,
so the static drop changes by their leakage alone.

Release 1.4 metal-only change
-----------------------------

Release 1.4 adds the alpha-to-coverage order, STATE bit [120] (see the
specification, sections Coverage and Render state), as a change to the metal
layers alone of 1.3's routed layouts of both outlines. Every cell of 1.3,
spares, fill and decap included, keeps its master, place and orientation.
The change only moves pins from one net to another: spare inputs leave
their ties for functional nets, spare outputs take the loads that they now
drive, and those loads leave their old drivers. The plan below was written
before the stage; where building the stage changed it, the text gives the
stage as it runs (run r19) and the review's rows (DR51 to DR63) name what
changed.

Logic
~~~~~

With alpha to coverage on, a pixel's alpha and threshold give a sample
count ``n``, and the thermometer mask ``m[k] = (n > k)`` covers samples 0 to
``n - 1``; with it off, every ``m[k]`` is 1. The new bit takes the order
0, 3, 1, 2, which is a fixed permutation of the same four terms:

.. list-table::
   :header-rows: 1

   * - sample
     - bit clear
     - bit set
   * - 0
     - ``m[0]``
     - ``m[0]``
   * - 1
     - ``m[1]``
     - ``m[2]``
   * - 2
     - ``m[2]``
     - ``m[3]``
   * - 3
     - ``m[3]``
     - ``m[1]``

Since ``m[3] <= m[2] <= m[1]``, samples 1 and 2 can only lose coverage when
the bit is set, and sample 3 can only gain it. With ``o`` the new register,
``a`` the state copy's ``alpha_to_coverage``, ``RS[k]`` a sample's raster
and shader bits, ``d[k]`` its ``sample_disable`` bit, ``RSM[k] = RS[k] &
m[k]`` the coverage input of 1.2's AND at lane ``k`` and ``D[k] = RSM[k] &
~d[k]`` that AND's output, the next state of ``s1_covered[k]`` in each
pixel group of four lanes becomes:

- ``oa = o & a``, once for the design (a NOR2 of the two registers' QN
  nets);
- sample 1: ``D[1] & ~(oa & ~m[2])``;
- sample 2: ``D[2] & ~(oa & ~m[3])``;
- sample 3: 1.2's AND with its coverage input taken from ``RSM[3] | (oa &
  RS[3] & m[1])`` in place of ``RSM[3]``.

While alpha to coverage is off, ``oa`` is 0 and every lane keeps 1.3's
logic, so the bit has no effect, as the specification requires.

Cut points
~~~~~~~~~~

Synthesis merged the mask into each lane's raster and shader logic, so no
single net carries ``m[2]`` or ``m[3]``. The stage finds its nets by
function, never by a synthesized gate or net name:
``scripts/metal_cut_points.py`` reads the outline's 1.3 final netlist and
the kit's Liberty, simulates the fan-in of each group's four
``s1_covered`` D pins from the RTL registers that feed them
(``u_input.in_data``, ``u_input.in_beat``, ``u_coverage.alpha_to_coverage``,
``dither`` and ``sample_disable``), and compares every net with the mask
terms of the model's alpha rule under the same register values. The terms
depend on 13 registers of a group (bits 3 to 7 of its two pixels' alpha,
``in_beat``, ``dither`` and ``alpha_to_coverage``), so every combination of
them is simulated four times with the other registers at random. It must
find, for each group, nets ``P`` and ``Q`` whose OR is ``~m[2]`` (and
another pair for ``~m[3]``) while alpha to coverage is on, a pair whose AND
is ``~m[1]``, and the net ``~RS[3]``. It lists every match and takes the
shallowest; in both outlines each term has exactly one match, and the same
nets. It then simulates the patched cone on vectors drawn apart from the
search and stops if it differs from the rule in any of them, or if a term
has no match. The registers give the rest: ``s1_covered[k]`` the cut D pins
and, through 1.2's AND at each, ``D[k]`` and ``RSM[3]``;
``alpha_to_coverage`` the gated clock and, through its reset gate NOR(~bit
113, reset), the reset net and the register behind its inverter (below);
``in_data[120]`` the data.

Spares
~~~~~~

Per group one cluster serves: an OAI21 for sample 1 (``~((P | Q) & oa)``
into an AND2 with ``D[1]``); for sample 2 the cluster's only OAI21 is
taken, so an OR2 and a NAND2 build it; for sample 3 an AOI21 gives
``RS[3] & m[1]``, the AOI22 with both B inputs on ``RSM[3]`` acts as a
second AOI21, and an INV restores the polarity before 1.2's AND. The
shared part is the flop, a NOR2 as its reset gate, an INV for its reset
(below) and a NOR2 for ``oa``: 20 spares in all. The stage takes for each
role the nearest free spare of its kind, in Manhattan distance between cell
centres from the centroid of the cells whose pins it joins (for a lane's
gates the lane's S1 register or 1.2's AND). Group 0 and the shared roles
take 12 spares of cluster 03, group 1 takes 7 of cluster 02 and its sample
3 INV from cluster 03, whose second INV lies nearer than cluster 02's. The
reset inverter comes from cluster 24, next to the design's own inverter of
the coverage unit's reset. Every spare lies within 7 um of its centroid in
the base and within 10.4 um in revision B, the reset inverter aside (3.0 um
in the base, 35.7 um in revision B, whose reset inverter was placed
elsewhere).

Both outlines must keep one function and one chain order. A renamed spare
reads as one cell removed and one added in the frozen check with
``base_layers``: a 1.3 base DEF with ``spare_00_flop_0`` renamed gave
cells_added 1 and cells_removed 1 with base_layers passing (the frozen
check alone, run r19), which the release's goals of 0 forbid. 1.3's rule
to rename the spares that a fix takes (DR41) is therefore dropped. The base
stage writes its choice of spares and chain place to
``build/rop_metal/metal/plan.txt``, and revision B's stage takes the same
spares by name and the same chain place, checks that each is still free
and reports its distance there. The netlists then hold the same gates and
chain order; the scan enable net that the new register joins is chosen in
each outline (below), and a hold buffer, had one been needed, would be
too.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The new register ``o`` is the cluster's spare flop. Its CLK joins the state
copy's gated clock net, which the state copy's clock gate drives directly
(no buffer stands below that gate), so it clocks with
``alpha_to_coverage``, ``dither`` and the sample disable mask, and loads
when a STATE packet issues, as the rest of the render state does. The new
sink is the only exception to the frozen clock tree. Its D takes
NOR(~in_data[120], reset) from a spare NOR2, the form of every state copy
register, so it resets to 0 whenever the reset holds the state copy's clock
on. The coverage unit's reset net runs on M6 and M7 in the base, and a net
with wiring above M5 may not change (below), so the NOR2 takes the reset
from a spare INV on the QN of the reset register ``u_reset.reset[1]``,
which also drives the design's own inverter of that net; the two nets carry
one signal and change on the same edge.

The flop joins a chain of 291 flops, ahead of the flop of such a chain
nearest to it in a straight line between cell centres, never a chain's
first flop and never a flop whose SI net has wiring above M5. That leaves
eight chains of 292 flops and eight of 291, as the architecture's balance
of one flop requires. Chains 0 to 6 hold 292 flops since 1.2 and run past
the coverage unit; the chains of 291 run far from it, and the nearer places
have SI nets on M6, so the stage takes chain 7 ahead of
``g_lane[5].u_lane.d1_word[7]`` (40.7 um away in the base, 44.1 um in
revision B). The new flop's SI takes the net at that flop's SI pin, which is
``g_lane[5].u_lane._0069_``, a functional net of lane 5 (through a buffer
or not, the rule takes the SI pin's net), and that flop's SI takes the new
flop's QN. Both new wires are about 45 um long, with about 700 ps of setup
slack in shift. Chain 7 then holds 292 flops and the bits ahead of the new
place reach ``scan_out[7]`` one shift later and inverted (integration notes,
section Scan chains). Its SE joins the scan enable net of the nearest
register whose net has no wiring above M5: the state copy's own in the base
(``net14``), another in revision B (``net30``), since revision B's state
copy's runs on M6. The chain file is traced again from the patched
database and must equal the planned order.

Timing and hold
~~~~~~~~~~~~~~~

The new register launches on the state copy's gated clock and is captured,
through ``oa``, by the S1 registers on another gated clock. Its D path
starts at ``in_data[120]`` on the input registers' gated clock and its SI
path at the flop ahead in chain 7, on a lane's gated clock, and both end on
the state copy's gate output, which arrives about 27 ps after the
free-running leaves at FF, so they are the hold risks. Before routing the
stage times at FF, with the new nets timed by their pins alone, the new
flop's D and SI, the next flop's SI and the eight S1 D pins; an end under
the 12 ps margin takes the nearest free hold buffer (HB1, then HB4) at its
pin, and three at one end stop the stage. None was needed: after
extraction the new D and SI ends hold by 14.6 and 19.1 ps in the base
(21.7 and 20.6 ps in revision B). The state copy's existing sinks, which
gain a seventh sink on their clock net, are judged by the list of moved
ends and by the design's worst hold, which stays at +8.0 and +6.7 ps in the
flow's timing.

The S1 coverage registers start with 390 to 446 ps of setup slack at SS in
the base and 186 to 351 ps in revision B (flow timing). The two or three
spare levels and the wire to the clusters cost up to 86 ps in the base
(``s1_covered[3]/D`` 395.8 to 309.4 ps) and up to 111 ps in revision B
(``s1_covered[7]/D`` 350.9 to 239.6 ps), which leaves at least 125.6 ps
(``s1_covered[3]/D`` in revision B).

Layers
~~~~~~

The change touches M1 to M5 and V1 to V4 at most. A net whose pins change
loses its wiring only if it lost a pin (its stub would otherwise touch a pin
of another net); a net that only gains pins keeps its wiring, and the
router adds the branch. The global router's incremental session starts with
signal layers M2 to M5, so the changed nets' guides stand there. The
detailed router does not keep to the guides' layers, and a top layer of M5
makes it route again every net with wire above M5 (2,328 nets). The stage
therefore holds every net with wiring above M5 (2,460 in the base) as
special wiring while the changed nets are routed with a top layer of M5,
then gives them back. The router's own report of the violations left after
this held routing must be empty, and so must a check with every net in
place. Nets that stay on M1 to M5 are not held, so the router could
still move one out of the way; none was moved (run r19 gives the attempts).
A net with wiring above M5 can therefore neither gain nor lose a pin, and
the stage stops if the plan asks for that. After routing,
``scripts/compare_layers.py`` compares every wire and via of the final DEF
with 1.3's, special wiring included, counts the nets routed again and stops
the stage on any difference on M6 to M9 or V5 to V8.

Sign-off
~~~~~~~~

``signoff/rop_metal.toml`` and ``signoff/rop_revb_metal.toml`` include the
same locked limits. The base's equivalence reference is the synthesis of
the RTL with 1.2's and 1.4's patches (``make metal-synth``), revision B's
the base metal-only layout's final netlist. Each ``[frozen]`` table starts
from that outline's 1.3 final DEF and keeps ``base_layers``, ports, the
clock tree (the new register's clock pin excepted by name), pins, pin
order and outline. The command reads the ``layers`` of ``[frozen]`` as
layers that must not change (a list of M1 to M5 failed on every new via),
so the table names M6 to M9 and V5 to V8, the layers that the change must
leave alone, and the rewired layers are the rest. The goals are 0 cells
added, removed, resized and moved, and at most 100 nets routed again.

Stops
~~~~~

The stage stops on a start cell added, removed, moved or resized (fill and
decap included); on a spare input left floating; on a new path end with
negative setup or hold slack after extraction; on a negative worst setup
or hold slack of the design; on more slew, capacitance or fanout violations
than 1.3 had; on a violation in the router's report of the held routing
or in the check with every net given back; and on a changed wire above M5.
Each stop is seen to fail on a planted input (``make metal-stage-faults``).

The stage places no cell, so no start can make it move one, and a hook
(``ROP_FAULT_MOVE``) moves a decap by one site after the start is recorded.
Another hook leaves the B input of group 0's spare OAI21 open once it has
left its tie. Eight hold buffers ahead of the coverage input of 1.2's AND at
lane 0 make that new end miss setup, while the cut-point search still finds
the lane. The design's worst setup path rebuilt in RVT, and two hold
buffers ahead of the clock pin of ``u_forward.u_order[5]``, make the design
miss setup and hold away from the change. Limits of 20 ps slew, 1 fF and a
fanout of 4, set for the count after the change only, stop it on the
electrical counts, and M1 to M4 given as the layers of the final comparison
stop it on the new M5 wires. Eight hold buffers ahead of the lane 0
register's clock pin also exceed the three hold buffers that an end may
take. The cut-point search stops on a netlist in which lane 1's coverage
gate has two inputs exchanged, and the layer comparison fails on a final
DEF with one M6 segment moved (``make metal-own-checks``). A start in which
the reset register's QN net, which the new register's reset copy joins,
carries a via stack to a short M6 segment stops the stage on a changed net
with wiring above M5.

Two plants reach the router's report. A start in which the QN net of
``u_reset.reset[2]`` holds a copy of a clock net's M6 segment leaves a
short between two held nets, and the router reports it (five violations)
although it routes neither net. A hook (``ROP_FAULT_BLOCK``) puts
obstructions on M1 and M2 over the bounding box of the B input of group 0's
spare OAI21 before the held routing. The box also covers the A1 and A2
inputs, and all three join new nets there, so the router must wire through
the obstructions. It leaves one short on M2 for each of the three nets, so
this fault is made by the router and is not in the start.

The check with every net given back is reached through a hook alone
(``ROP_FAULT_BLOCK_AFTER``), which puts the same obstructions in after the
router's report is read and stops the stage on six violations. Both plants
above also stop the check when the router's report is not read: the
start's short did so in release 1.4, and a trial run of the obstruction
hook without the new stop gave the same three shorts in the check. We know
of no fault that the check finds and the router's report misses, so the
two stops overlap. A missing report, or one with text but no readable
violation, also stops the stage, and these two stops have no planted
input.

Release 1.7 bench patch
=======================

Release 1.7 lays out release 1.6's function in the speed grade of both
outlines, so it has no RTL change and no physical ECO. Its one patch set,
in ``eco/1.7/``, gives the bench a count of the macro writes, which the
specification now fixes (section Macro writes). It applies on top of
1.2's, 1.4's and 1.6's, which stay as they are, so that make still builds
1.6 from them alone.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``macro_write_tb.patch``
     - ``tb/rop_tb.sv`` only: each pixel's tag in the scoreboard, the
       writes expected at each macro half, and their comparison with the
       ``wclk`` edges of 1.6's macro clock check over spans with no quad in
       flight
   * - ``mutants.txt``
     - the two ``write_all`` mutants that survived 1.4 and 1.6, and three
       more in the write enables and depth/stencil slots of ``rop_writer``,
       each of which changes only the number of writes

``make fast-lp-source`` (``mk/fast_lp_function.mk``) copies
``build/lp/src``, the result of ``make lp-source``, to ``build/fast_lp/src``
and applies every ``eco/1.7/*.patch`` in name order with ``patch -p1
--fuzz=0``. It stops if there is no patch, and if the copy's ``rtl/`` then
differs from ``build/lp/src/rtl`` in any file, because the layouts of 1.7
read the RTL of ``build/lp/src``. The copy is made again whenever a patch
of this set or ``build/lp/src`` changes.

``designs/rop_fast_lp.json`` and ``designs/rop_fast_lp_lanes4.json`` name
the RTL of ``build/lp/src`` and the bench, model and cases of the copy.
``make fast-lp-function`` runs the lock, design, bench, coverage and mutant
checks of ``signoff/rop_fast_lp.toml``, the design and bench checks of
``signoff/rop_fast_lp_lanes4.toml`` and ``make fast-lp-mutants``, which
plants the list above with ``eco/mutants.py``. The verification notes,
section Release 1.7 bench, give the results (run r27).

To change the patch, copy ``build/lp/src/tb`` twice, edit the second copy
and write the diff against the first from the project's root view, with
paths ``a/tb/...`` and ``b/tb/...``.
