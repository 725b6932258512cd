Verification of Kefalonia-ROP
=============================

The top-level testbench ``rop_tb`` drives ``rop`` only through its ports and
judges every output pin in every cycle against its own reference model. It was
written from the specification and the interface document, without the RTL.
A second reference model, in Python, writes the case files in tests/cases/,
and one run of the bench replays them, so the two models check each other.

How the bench works
-------------------

One clocked process runs at every falling edge. It applies the packet and the
pixel pair that the rising edge before it transferred, then checks the
outputs of the cycle that this edge began. The stimulus tasks then set the
inputs, which hold until the next rising edge. One picosecond later the
outputs are read again, since no output may follow an input within a cycle.

Each accepted packet goes to the scoreboard at once, in transfer order. A QUAD
schedules its masks for edge N+L and a QUERY_END its result for edge N+L. A
RESOLVE takes a copy of the 128 pairs that the tile holds at that moment, so
packets of the next tile can never change them. B and L come from the same
``ROP_LANES`` define that the RTL reads (B = 2, L = 8 by default; B = 4,
L = 10 with four lanes).

The bench keeps its own random generator, seeded by ``+seed``, so that a run
repeats exactly whatever the simulator does with its own seeds. Values are
drawn one at a time in a fixed order, never two within one argument list and
never in a branch that a simulator may evaluate without taking it, so every
simulator runs the same stimulus for a seed. ``make bench-simulators`` (in CI) runs every
run of the bench on the RTL in the second simulator and requires the same
summary line (cycles, transfers, checks) as the sign-off command's run.
``make bench-simulators-fault`` edits one summary and removes another, and
expects both to be reported.

What the scoreboard models
--------------------------

We keep the visible state of each sample: its depth, stencil and color. The
tag only decides how the block stores a pixel, and every entry of the
specification's color table reduces to "samples in the color mask take the
quad's color, the others keep theirs", so the tag is not modelled. A CLEAR and
a reset write the clear values into every sample.

The model covers:

* coverage as the AND of raster coverage, shader mask and alpha to coverage,
  with the dither thresholds by pixel position;
* per-sample depth from the pixel depth, both slopes and the four sample
  positions, with the arithmetic shift and the clamp;
* front and back stencil state chosen by the back-facing bit, the eight
  compare functions, the read and write masks and the eight operations;
* the covered, passing and color masks, with depth and stencil updated on
  every covered sample whatever the color write enable;
* the render state loaded by STATE, applied from the next packet;
* resolve as the rounded mean of the four sample colors per channel, in
  address order, with ``last`` on address 127;
* the occlusion counter, zeroed by QUERY_BEGIN and by reset, and counting
  whether or not a query is open;
* reset to the state, clear values and counter of the specification.

Checks at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - rule checked
   * - ``w_quad_ready``
     - low for the B-1 cycles after each transfer and high again in the next one, unless a CLEAR or RESOLVE waits; back within 4L cycles after CLEAR and within 128 + 4L cycles plus the stalled cycles after RESOLVE; never low otherwise
   * - ``w_quad_data``
     - random data with random valid while ready is low, in most runs, so a packet taken while ready is low shows up as an extra mask, pair or result
   * - ``e_mask_valid``, ``e_mask_data``
     - high exactly in the cycle from edge N+L with the model's masks, low in every other cycle
   * - ``n_occl_*``
     - high exactly in the cycle from edge N+L with the id and the model's count, low otherwise
   * - ``e_pix_*``
     - every offered pair equals the next expected pair; valid and data hold until taken; no pair is offered with no resolve pending; 128 pairs in 128 consecutive cycles when ``e_pix_ready`` was high from the RESOLVE on
   * - all outputs
     - unchanged within a cycle after the inputs change
   * - reset
     - the interface document's table cycle by cycle: outputs as before at R, ready and valids low from R+1 to H+2, ready high and valids low at H+3; masks and results due after R never appear; the pair stream ends without ``last``

A second class of check compares the scoreboard with values worked out by
hand in the directed runs (masks of particular quads and resolved colors of
particular pixels). A disagreement there points at the bench, and the summary
line counts such cases apart.

Runs
----

The twelve runs of the bench are selected by ``+test`` (and ``+seed``). A run
can name several tests with commas between them, and the bench resets the
block before each test after the first. Sign-off allows twelve runs, so
``color_only`` runs behind ``depth_only`` (``+test=depth_only,color_only``) and
``reset_clear`` ahead of ``reset`` (``+test=reset_clear,reset``), where it
starts from the power-up reset. All runs together take under one second of
simulation at either lane count.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review finding
   * - ``+test=workload``
     - eight tiles of rasterized triangles with depth test, alpha to coverage and dither on one tile and stencil on another, with the sender always valid and ``e_pix_ready`` high (about 5,300 cycles with eight lanes); prints the figures below and also gives the power activity
     -
   * - ``+test=same_pixel``
     - quads on one pixel and on its neighbors 1 to 4 slots apart, with 0 to 3 idle cycles, depth and stencil feeding back; a directed case puts different depths in the two banks of one column
     - DR4 (with four lanes)
   * - ``+test=expand``
     - partial coverage on cleared, single and expanded pixels in the next slot, back to single; a single pixel partly covered by a quad whose covered samples fail the depth test, and one where a slope makes only one of them pass
     - DR2
   * - ``+test=depth_only``
     - depth pre-pass with color write off on cleared pixels (full and partial), then a farther quad and an equal one with color on
     - DR1
   * - ``+test=color_only``
     - a tile that leaves depth 000010 and stencil 5A in every macro word, then first writes on cleared pixels with depth write and stencil off (full and partial coverage, a partial pass from a slope, color write off, every covered sample failing), each probed at 300000 by a quad 0, 10 or 20 idle cycles behind it and then by a stencil EQUAL 00; last, random first writes over the whole tile probed the same way
     - DR12
   * - ``+test=stencil``
     - stencil marking with color off then EQUAL, NEVER with stencil-fail REPLACE then EQUAL, depth-fail INCR on a single and an expanded pixel from both faces, then random stencil states
     - DR1
   * - ``+test=state``
     - a STATE in front of every quad with no gap, random states with unused bits set, random sample positions and alpha settings at one pixel
     -
   * - ``+test=tile``
     - CLEAR and RESOLVE right behind quads, random and long ``e_pix_ready`` stalls, next-tile packets accepted while pairs are queued, two RESOLVEs in a row, ready toggling every cycle
     -
   * - ``+test=query``
     - a count since reset with no QUERY_BEGIN, QUERY_BEGIN and QUERY_END right behind quads, results around CLEAR and RESOLVE, reserved packets
     -
   * - ``+test=reset``
     - reset in mid-traffic with valid held high, during a resolve stalled by ``e_pix_ready``, during a CLEAR drain and right after a transfer, for 4 to 7 cycles; a QUAD, CLEAR or RESOLVE goes in at edge H+4 and must see a cleared tile with the default state
     - DR7
   * - ``+test=reset_clear``
     - with no CLEAR, a depth test LESS, stencil EQUAL and NOTEQUAL probes against 00, a QUERY_END and a RESOLVE, first after the power-up reset, then after a tile with other clear values ended by a reset between tiles, in mid-traffic or around the CLEAR drain (nine rounds); masks, count and colors must follow FFFFFF, 00 and 00000000
     - DR13
   * - ``+test=random +seed=1``, ``+seed=2``
     - 1,600 packets of every kind, random idle cycles, random junk while ready is low, random ``e_pix_ready`` and up to three resets
     -
   * - ``+test=cases``
     - replays every case named in tests/cases/index.txt from a reset and compares the masks, pairs and results, each stream in order, with the case's ``.out`` file; fails if the files cannot be read
     - DR1, DR2 (case files)

The workload prints three figures, which the locked goals bound:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - 8 lanes
     - 4 lanes
   * - ``cycles_per_quad``
     - mean spacing of back-to-back QUAD transfers
     - 2.00
     - 4.00
   * - ``resolve_cycles``
     - first to last pair of a sweep with ``e_pix_ready`` high
     - 128
     - 128
   * - ``mask_latency``
     - longest transfer-to-mask delay seen
     - 8
     - 10

The workload also fails unless the spacing is exactly B and every sweep took
128 cycles.

Four lanes
----------

The same bench is built a second time with ``ROP_LANES=4`` (DR3, DR4), by a
second sign-off configuration (``signoff/rop_lanes4.toml`` with
``designs/rop_lanes4.json``). The RTL and the bench read the same define, so
no parameter is overridden. It runs the same tests with the random seeds 3
and 4, except ``color_only`` and ``reset_clear``, which its run list does not
name. Both pass at four lanes when run by hand. Its goals are not judged,
because the locked throughput goal is that of eight lanes. CI runs its design
and bench checks.

Mutants
-------

The mutant check of the eight-lane configuration caught 28 of 30 mutants
over all modules and 19 of 20 in control logic (``make signoff-function``).
The three survivors change nothing that the ports can show:

* ``rop_writer``, ``write_all`` with ``|color_mask`` inverted or with
  ``(|color_mask) | was_cleared`` stuck at 1. Every way into the single state
  writes all four color slots with the one color, so a single pixel holds
  that color in every slot. Writing all slots again, or only the masked ones,
  then leaves the same words in the macro. No test can tell them apart, and
  the proof that replaces such a mutant did not finish.
* ``rop_sram``, reset value of ``read_pending`` inverted. It only opens the
  read data register's clock gate for one more cycle after reset, and that
  register is not used before the first read.

From release 1.6 the two ``write_all`` mutants change the number of
``wclk`` edges at the color macros, and the specification now states which
macro words a quad writes (section Macro writes). Release 1.7's bench counts
the writes and catches both (section Release 1.7 bench), so the draw of
``signoff/rop_fast_lp.toml`` caught 30 of 30 over all modules and 19 of 20
in control logic (run r27). The one survivor left is ``read_pending``, which
no macro pin shows either. The configurations up to release 1.6 keep their
own bench and the three survivors above.

Running the bench
-----------------

Sign-off builds and runs everything from the project's root::

    signoff run signoff/rop.toml --only design,bench

By hand, the simulator is given the package of the RTL first, then the other
RTL files, the macro and clock gate models in tb/models/, the bench package
and the bench. One run is then, for example::

    obj_dir/rop_tb +test=reset +period_ns=0.943

Add ``+define+ROP_LANES=4`` to the build for the four-lane block. Each run
ends with a summary line (cycles, transfers, checks, errors) and then
``BENCH PASS`` or ``BENCH FAIL``. The first 40 errors are printed with their
cycle and the expected and actual values. A watchdog ends a run that passes
60,000 cycles.

Gate-level simulation
---------------------

Two simulations run on netlists in four states, with the kit's cell models
and no timing. Every flop, clock gate latch and macro word starts unknown, so
a netlist has to leave that state through its own reset or scan path. The kit
models only its RVT cells. ``scripts/gate_cells.py`` writes a copy of them
under the LVT and SLVT names into the build folder, since a cell's function
does not depend on its threshold voltage. The macros use the model in
tb/models/. Each target takes its netlist from a make variable and fails when
the netlist or chain file is missing.

Scan shift
~~~~~~~~~~

``make scan-shift`` shifts all 16 chains of ``SCAN_NETLIST`` at once, in the
order given by ``SCAN_CHAINS``. Both default to the routed results,
``build/rop/final/rop.v`` and ``build/rop/final/scan_chains.txt``. The harness
``tb/gate/rop_scan_tb.sv`` holds ``scan_en`` high and clocks at 10 ns. It
drives zeros and then ones, each for four edges more than the longest chain,
and then a pseudo-random stream of its own on each chain.
``scripts/scan_shift.py`` writes the harness's list of flops from the chain
file and checks the dump of the run:

* the chain file has 16 chains whose lengths differ by one at most, every
  scan flop of the netlist is listed once and every listed name is in the
  netlist;
* once a chain is full, its ``scan_out`` carries its ``scan_in`` delayed by
  the chain length, inverted when the length is odd because the scan flop has
  only a QN output;
* at each of the last 16 edges every flop holds the bit that its position in
  the chain file predicts, which checks the order as well as the length.

``make scan-shift-fault`` runs the same check on copies made with the faults
of ``tests/cases/scan_shift_fault.txt``. SI of two flops in chains 2 and 9 is
exchanged in the netlist, and one flop of chain 5 is left out of the chain
file. The target passes only if the check fails with the balance and coverage
lines and the stream and order lines of those chains, while chain 0 passes.

Four-state reset
~~~~~~~~~~~~~~~~

``make reset-x`` runs ``tb/gate/rop_reset_x_tb.sv`` on the RTL, on the
synthesized netlist and on ``GATE_NETLIST``, which is the routed netlist by
default. ``rst_n`` is low for exactly the specified 4 edges from power-on,
with ``scan_en`` and every other input at 0. The harness checks every cycle
for 400 cycles:

.. list-table::
   :header-rows: 1

   * - cycle from edge
     - check
   * - before R
     - the four control outputs are unknown, or the run did not start from unknown flops
   * - R
     - none, the outputs are as before reset
   * - R+1 to H+2
     - ``w_quad_ready``, ``e_mask_valid``, ``e_pix_valid`` and ``n_occl_valid`` are 0
   * - H+3
     - ``w_quad_ready`` is 1 and the three valids are 0
   * - H+4 on
     - the four control outputs are 0 or 1, and each data output is known while its valid is high

From H+3 on, ``e_pix_ready`` follows a pseudo-random sequence and eleven
packets are offered, the first one taken at H+4: a QUAD that makes a pixel
single and one that expands it, a STATE with the depth test on, a query
around a passing and a failing QUAD, RESOLVE, CLEAR, a QUAD and a second
QUERY_END. The run also fails unless every packet is taken and 5 masks, 2
query results and 128 pairs with one ``last`` leave the block.

The specification defines a data output only together with its valid, so
``e_mask_data``, ``e_pix_data``, ``n_occl_id`` and ``n_occl_count`` may be
unknown while their valid is low. In the RTL and in every netlist
``e_mask_data`` and ``n_occl_id`` stay unknown until the first mask and the
first query result.
``scan_out`` is not checked, because it shows flops without reset and is read
only in shift mode.

``make reset-x-fault`` runs a copy of the synthesized netlist in which the
flop ``u_input.drain_count[0]`` feeds back its own value, as a state flop
left out of the reset would, and expects ``w_quad_ready`` to be reported
unknown. The drain counter is read only while a CLEAR or RESOLVE waits, so the
fault shows from H+23, after the RESOLVE, and not in the idle cycles after
reset. This is why the harness sends traffic.

The testbench itself runs on the synthesized and the routed netlist under
the sign-off command (``gatesim``), from random and all-ones starts, so it is
not repeated here.

Results
~~~~~~~

On the routed netlist of run r05 the 4,659 scan flops form 16 chains of 291
and 292 flops. The check compared 613 or 614 bits at each ``scan_out`` over
904 shift edges. 1,292 of the SI pins are reached through buffers or inverter
pairs that hold repair added, and the chains still shift with the expected
polarity and order. The reset check passed on the RTL, the synthesized and
the routed netlist of r05, and both fault targets reported their faults. Each
simulation takes under 4 s.

These runs leave out:

* timing, since the cells are zero-delay models and no delays are annotated;
* scan capture, since only shift mode is simulated;
* a reset in mid-traffic from unknown state, since the harness applies only
  the power-on reset (the bench's ``reset`` run covers resets in mid-traffic
  on a netlist that has already left the unknown state).

Layout reports
--------------

Three scripts report on a placed, clock tree or routed DEF. ``make reports``
runs all of them on ``REPORT_DEF`` (by default ``build/rop/final/rop.def``)
and fails if any of them fails. It reads the DEF as it stands and does not
build it, so a missing DEF fails.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - fails on
   * - ``scripts/utilization.py``
     - utilization of the whole core and of the five regions
     - a region more than 10 points or the core more than 2 points from the starting target, an unknown or unplaced cell
   * - ``scripts/vt_share.py``
     - share of SLVT, LVT and RVT cells, by the master suffix ``_SL``, ``_L`` or ``_R``
     - SLVT above 32% of the standard cells, a master that is not in the LEF or has no Vt suffix
   * - ``scripts/clock_report.py``
     - clock insertion delay, skew and clock pin slew at SS, TT and FF, and the arrival at the port registers
     - a figure that cannot be measured
   * - ``scripts/hold_buffers.py``
     - the hold repair's buffers (``hold`` and a number) by master, their area and share of the standard cells
     - more than 1,350 in the base or 1,455 in revision B (half of release 1.0's 2,700 and 2,910), a hold-named cell that is not a buffer, a DEF without components

Utilization is the area of the standard cells over the free core area, which
is the core less the macros and their 2 um halos, as in the floorplan
document. Taps, fill, decap and end cap cells are not counted, since
synthesis never makes them, and the script prints how many it left out. The
regions are cut at the seams of the macro pairs. The targets are stated only
for the start (49% for the base outline, 54% for revision B), so, as in
the floorplan check, the counted area is scaled back to the synthesized area
of ``REPORT_NETLIST`` before it is compared. The unscaled share is printed
beside it and has no limit.

The Vt share counts the same cells, from a DEF or a flat netlist. Leaving out
taps and fill can only raise the SLVT share.

The clock report runs one OpenROAD session for each corner, because a session
with several corners mixes them. Each reads the kit's Liberty for its corner
(the macro's typical view at every corner), the DEF and
``constraints/rop_func.sdc`` with ``clock_tree_built`` set, so the clock is
propagated. A routed DEF is extracted with the kit's rules, and any other DEF
gets parasitics estimated from placement. An arrival is taken midway between
the early and late arrival of the rising edge. The report gives, at each
corner:

- the least, mean and greatest arrival at the register clock pins and at the
  macro clock pins, and the skew between the registers;
- the worst slew at those pins;
- the registers behind the input ports and in front of the output ports
  (``clk`` and the scan ports left out), and how far each lies from the mean
  register arrival. The full list goes to
  ``clock_<corner>_port_registers.txt``.

The limits on these figures (clock pin slew at TT, and the port registers'
distance from the mean) belong to the clock check of sign-off, so the report
gives the figures without a verdict. It fails when the clock port drives a
clock pin directly (no tree was built), when a clock pin has no clock, when a
register takes the falling edge, when no macro clock pin or no port register
is found, and on a session that fails, times out or leaves an incomplete
record. ``--ideal`` reports a placed DEF with an ideal clock, which only
tries out the script.

``make reports-fault`` writes faulty layouts with ``tests/cases/report_faults.py``
and expects each script to fail and to name every planted fault:

- utilization: one region overfull, one empty, one that only decap cells
  would bring to the target, an unknown master and an unplaced cell;
- Vt share: four SLVT cells of nine and a master that no LEF holds;
- clock report: three flops on the clock port with no tree, one of them on
  the falling edge, a flop with no clock and no macro;
- hold buffers: four against a limit of three, and a hold-named inverter,
  beside a flop named ``hold_state`` that must not count; a DEF without a
  components section;
- a missing DEF, for the utilization and the hold buffer scripts.

The hold buffer count finds the buffers by the name that hold repair gives
them. A hold buffer named otherwise, or hold fixed by sizing, is not
counted.

Revision B against the base
---------------------------

Revision B is laid out from the base's stitched netlist, and the checks
above run on it as ``make revb-TARGET`` (for example ``make revb-reports``).
Its scan shift reads the base's chain file, so each flop of its routed
netlist must hold its bit in the base's order. Three scripts compare it
with the base and fail on any difference outside their rules:

.. list-table::
   :header-rows: 1

   * - target
     - compares
     - planted fault (``*-fault``)
   * - ``make chain-compare``
     - the chain order files of both placements, flop by flop
     - two neighbours of chain 3 swapped, the last flop of chain 7 moved to chain 8
   * - ``make clock-compare``
     - the clock reports: mean register arrival and the earliest and latest port register arrival at SS, TT and FF, each within 10 ps
     - revision B's SS mean put 12 ps after the base's
   * - ``make pin-compare``
     - the final DEFs, the LEF abstracts and the pin order files, pin by pin: west, east and south exact, north in the same order at the same x on the new edge, supply pins at the same x
     - ``w_quad_data[12]`` moved by one track, ``scan_in[3]`` swapped with its east neighbour, in each of the three formats

In run r08 all three passed, and each fault target reported its faults. The
clock comparison's first fault case, which delayed revision B's mean by
12 ps from its own value, passed there and was replaced.

Release 1.2 bench
-----------------

Release 1.2 adds the sample disable mask to STATE. The frozen RTL, bench,
model and case files stay as release 1.1 left them, so that make still builds
1.1's layouts. The change to all of them is the patch in ``eco/``, which
``make eco-source`` applies to a copy in ``build/eco/src``. The patched model
then writes the copy's case files again, because the random cases put random
bits into STATE bits [119:116], which 1.1 ignores and 1.2 reads. The
configurations ``signoff/rop_eco.toml`` and ``signoff/rop_eco_lanes4.toml``
(with ``designs/rop_eco.json`` and ``designs/rop_eco_lanes4.json``) run the
patched bench on the patched RTL at eight and four lanes. The bench reads its
case folder from ``+cases``, which names the copy's folder.

The patched bench keeps every run and check of 1.1's. Its random states draw
the new field (0 in about half of them), and its scoreboard removes the disabled
samples from coverage. The new directed tests ride in existing runs, so the
run count stays at twelve:

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it does
   * - ``legacy_cases``
     - ``+test=cases,legacy_cases``
     - replays release 1.1's case files (``+legacy_cases``, the frozen
       ``tests/cases``) with bits [119:116] of every STATE cleared and
       compares with 1.1's expected outputs, so the mask at 0 gives 1.1's
       outputs on 1.1's stimulus
   * - ``sample_mask``
     - ``+test=state,sample_mask``
     - every sample disabled over a tile that already holds written pixels,
       with depth and stencil writes, every stencil operation and color on,
       inside a query: zero masks at the fixed latency, a count of 0, and
       probes after the mask is cleared that find depth, stencil and color
       unchanged; a STATE that changes the mask between two quads on one
       pixel, 1 to 4 slots ahead of the second quad; a single-color pixel
       made partial by the mask, 2 to 5 slots and more after the quad that
       wrote it, expanded with its color from a forward register or from
       the macro; random states and masks at one position, slot after slot
   * - ``mask_reset``
     - ``+test=reset_clear,reset,mask_reset``
     - nonzero masks loaded, reset in mid-traffic with valid held high and
       a STATE with every sample disabled offered at edges R and R+1, then a
       quad taken at edge H+4, the first edge at which a transfer can
       happen, which must be fully covered (mask 0 after reset)

The patched model has a directed case of its own, ``sample_disable``, in the
copy's case files, and unit tests for the field's encoding, reset value and
coverage.

``make eco-mutants`` plants single faults in the patched lines of the copy's
RTL, because the sign-off command's draw of 50 mutants over all modules
rarely lands on five lines. The mutants are listed in
``tests/cases/eco_mutants.txt``, each as a patched line and its mutated form:
each register bit stuck at 0 and at 1, the reset value lost or set to 1111,
the load lost, the inversion dropped, the last AND turned into an OR, the
bits rotated, and the field read one bit higher, one bit lower or with its
halves swapped. The runner (``eco/mutants.py``) compiles all of them into one
scratch copy, each behind a select set by the plusarg ``+eco_mutant``, so one
build serves the list. With no mutant selected, every run that the list names
must pass. Each mutant then runs its named runs in order until one fails or
hangs. A surviving mutant fails the target, and so does a list entry whose
mutated line equals the patched one.

``make eco-function`` runs the patched copy's lock, design, bench, coverage
and mutant checks (``signoff/rop_eco.toml``), the four-lane design and bench
checks (``signoff/rop_eco_lanes4.toml``), the patched model's unit tests and
case check, and ``eco-mutants``. CI runs it. It took 4 minutes 48 seconds
with a layout run beside it, the copy already made.

Results of the patched copy against the frozen tree of release 1.1, each
from its own sign-off run with the same checks (lock, design, bench,
coverage, mutants):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 patch
   * - lines covered
     - 100%
     - 100%
   * - branches covered
     - 100%
     - 100%
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - ``cycles_per_quad``, ``mask_latency``
     - 2.00, 8
     - 2.00, 8
   * - simulation of all twelve runs
     - 1.0 s
     - 1.3 s

- The survivors of the draw are the three of release 1.1 (see Mutants
  above). The draw has no mutant in the patched lines. The draws of seeds 2
  and 3 (``--seed``) also passed both bars and drew none there either. Their
  survivors all lie in release 1.1's modules (``rop_writer``, ``rop_sram``,
  ``rop_mask_out``, ``rop_resolve``, ``rop_input``, ``rop_clock_gate``).
- At four lanes the patched bench passes every run, with 4 cycles a quad
  and a mask latency of 10.
- ``eco-mutants`` caught 17 of 17 in 32 to 36 s, most of it the one build.
  A planted mutant that changes nothing (``4'b0000`` written as ``4'h0``)
  survived, and the target failed as it should.
- The patched bench on release 1.1's RTL fails ``sample_mask``,
  ``mask_reset``, ``state`` and the regenerated ``cases``, and passes
  ``legacy_cases`` and ``workload``, so the new tests see the field and the
  replay of 1.1's cases does not depend on it.

Not run on the patched copy here: gate-level simulation, synthesis,
equivalence and the layout checks, which belong to the ECO's own sign-off
run on its netlist and layout.

Release 1.2 layouts
-------------------

The ECO's sign-off configurations run the patched bench on the synthesized
patched netlist and on each ECO'd final netlist (``gatesim``), and prove
the base ECO's final netlist against the patched synthesis (``equiv``) and
the patched RTL (``rtl``), and revision B's against the base ECO's
(``equiv``). ``make eco-own-checks`` runs the project's own checks on both
ECO'd layouts:

- scan shift through all 16 chains with the ECO's chain file (revision B's
  netlist against the base ECO's file);
- the four-state reset check on both final netlists;
- utilization by region, SLVT share, clock report and hold buffer count,
  which counts the ECO's hold buffers too, since they take the same
  ``hold<N>`` names;
- revision B's chain, clock and pin comparisons against the base ECO;
- the pins of each outline against release 1.1 in DEF, LEF and pin order
  file, each of which must give 0 differences;
- ``eco-stage-fault``: a start database whose state copy takes STATE bit
  114 in place of 113 must stop the ECO stage with its reset gate message;
  ``eco-hold-bound-fault``, ``eco-patch-setup-fault``,
  ``eco-worst-setup-fault`` and ``eco-reset-slew-fault`` plant starts that
  must stop it on its hold bound, a patch end's setup, the design's worst
  setup and new slew violations (added after release 1.2, run r17);
  ``eco-worst-hold-fault`` (a hold buffer planted between the state copy's
  clock gate and its registers), ``eco-capacitance-fault`` and
  ``eco-fanout-fault`` (planted limits just under the scan enable net that
  the patch loads) stop it on the design's worst hold after extraction and
  on new capacitance and fanout violations (added with release 1.4).

All passed in run r15, the four later faults in run r17, and the last
three in the release run of 1.4. The
comparison scripts are those of revision B, whose planted faults are run by
``make signoff`` on 1.1's layouts.

Release 1.3 layouts
-------------------

The spare configurations run the same bench on the final netlists
(``gatesim``), prove the base spare layout's netlist against the patched
synthesis (``equiv``) and the patched RTL (``rtl``), and revision B's
against the base spare netlist (``equiv``), so that the proof covers the
spares. ``make spare-own-checks`` runs on both spare layouts:

- scan shift through all 16 chains (revision B against the base's chain
  file). The check leaves out of its count only the 42 flops named
  ``spare_*`` and fails if one of them is on a chain;
- the four-state reset check, utilization by region, SLVT share, the clock
  report (which lists the spare flops' tied clocks apart and fails any other
  clock pin that no clock reaches) and hold buffer count;
- revision B's chain, clock and pin comparisons against the base, and the
  pins of each outline against release 1.2;
- the spare check (``scripts/spare_check.py``): cluster count and mix, every
  register and clock gate within 15 um of a complete cluster, each input's
  tie level in its own cluster, open outputs, no spare in a chain or on a
  functional net, area share, output levels and leakage;
- ``spare-check-fault``: a cluster taken out, a floating input, a tie net
  into a second cluster, a chained spare, a DEF without nets and a missing
  DEF, each of which the spare check must fail and name;
- ``spare-moved-fault``, ``spare-floating-fault``, ``spare-setup-fault`` and
  ``spare-hold-fault``: a planted start or plan must stop the spare stage on
  a changed start cell, an untied input and the design's worst setup and
  hold;
- ``spare-slew-fault``, ``spare-capacitance-fault`` and
  ``spare-fanout-fault`` (added with release 1.4): a planted plan that puts
  each spare flop's QN on its cluster's tie high net, so that 42 nets become
  loaded signals, with a planted slew, capacitance or fanout limit, must
  stop the spare stage on more violations than the start had. The real plan
  loads no functional net and its tie nets are constants, which those checks
  skip, so a planted limit alone cannot fire.

All passed in run r17, and the three later faults in the release run of
1.4.

Release 1.4 bench
-----------------

Release 1.4 adds the alpha-to-coverage order to STATE bit [120]. As for
release 1.2, the frozen RTL, bench, model and case files stay as they are.
The change is a second patch set in ``eco/1.4/``, which ``make
metal-source`` applies on top of 1.2's patches to a copy in
``build/metal/src``. Between the two sets the model of 1.2 writes release
1.3's case files to the copy's ``tests/cases_1_3`` (1.3 has 1.2's function,
and the files equal those of ``make eco-source``). After them the model of
1.4 writes the copy's own case files, whose random STATE packets now draw
the bit. The configurations ``signoff/rop_metal.toml`` and
``signoff/rop_metal_lanes4.toml`` (with ``designs/rop_metal.json`` and
``designs/rop_metal_lanes4.json``) run the patched bench on the patched RTL
at eight and four lanes.

The patched bench keeps every run and check of 1.2's. Its random states set
the bit in about half of them, and its scoreboard takes the samples of alpha
to coverage in the order that the bit selects. The new tests ride in
existing runs, so the run count stays at twelve:

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it does
   * - ``alpha_order``
     - ``+test=state,sample_mask,alpha_order``
     - every n from 0 to 4 at every pixel of the quad, at the lowest and the
       highest alpha that give it, in both orders, with and without dither
       (40 quads, each held to a table of the specification's masks); the
       bit set, cleared and set again by STATE packets between three quads
       on one pixel under a depth test, the STATE 1 to 4 slots ahead of the
       quad behind it, then depth probes that show which samples each quad
       wrote; the bit set with alpha to coverage off, which must cover every
       sample at any alpha, each time followed by a STATE in the fixed
       order; random states with alpha to coverage on in three of four, at
       one position, slot after slot
   * - ``order_reset``
     - ``+test=reset_clear,reset,mask_reset,order_reset``
     - the bit set with alpha to coverage on and dither on or off, reset in
       mid-traffic with valid held high and a STATE with the bit set offered
       at edges R and R+1; then at edge H+4, the first edge at which a
       transfer can happen, a STATE in the fixed order, in the spread order
       or with the bit set and alpha to coverage off, or a quad (fully
       covered) and then a STATE; the quad behind it must follow the STATE
       after the reset alone, and the count must start again from 0
   * - ``cases_1_3``
     - ``+test=cases,legacy_cases,cases_1_3``
     - replays release 1.3's case files (``+cases_1_3``, the copy's
       ``tests/cases_1_3``) with bit 120 of every STATE cleared and compares
       with 1.3's expected outputs
   * - ``legacy_cases``
     - ``+test=cases,legacy_cases,cases_1_3``
     - as in 1.2, with bits [120:116] of every STATE cleared

The patched model has a directed case of its own, ``alpha_order``, in the
copy's case files, and unit tests for the field's encoding, reset value and
masks.

``make metal-mutants`` plants the 27 mutants of
``tests/cases/metal_mutants.txt`` in the patched lines with 1.2's runner
(``eco/mutants.py``): the field read one bit higher or lower, from the
dither bit, or tied to 0 or 1; the load lost, inverted or stuck at 1; and
for each mask bit its count in the spread order changed, the order ignored,
the orders swapped, its count in the fixed order changed, or the bit acting
while alpha to coverage is off, with the order of bit 3 also taken from the
dither bit. The RTL patch writes the mask as four ``assign`` lines so that
the runner can change each bit. The reset line of ``alpha_order`` has no
mutant. Every STATE loads the bit together with ``alpha_to_coverage``,
which resets to 0, so the reset value cannot reach a port. A reset value of
1 and a lost reset, planted by hand, passed all twelve runs.

``make metal-function`` runs the patched copy's lock, design, bench,
coverage and mutant checks (``signoff/rop_metal.toml``, which needs no
layout file for these checks), the four-lane design and bench checks
(``signoff/rop_metal_lanes4.toml``), the patched model's unit tests and
case check, and ``metal-mutants``. CI runs it.

Results of ``make metal-function`` on 2026-12-20, from a clean copy
(sign-off runs ``build/signoff/metal_function`` and
``build/signoff/metal_lanes4``), against 1.2's from the section above:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 and 1.3
     - release 1.4 patch
   * - lines covered
     - 100% (359)
     - 100% (353)
   * - branches covered
     - 100% (122)
     - 100% (120)
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - ``metal-mutants`` (``eco-mutants`` for 1.2)
     - 17 of 17
     - 27 of 27
   * - ``cycles_per_quad``, ``mask_latency``, eight lanes
     - 2.00, 8
     - 2.00, 8
   * - ``cycles_per_quad``, ``mask_latency``, four lanes
     - 4.00, 10
     - 4.00, 10
   * - simulation of all twelve runs, eight and four lanes
     - 1.3 s, not recorded
     - 1.2 s, 1.1 s

- The line and branch counts fell because 1.1's ``always_comb`` block of
  the mask went. The coverage check counts procedural code only, so the four
  ``assign`` lines of the mask are not in its figures, and the targeted
  mutants stand in for them.
- The survivors of the draw are the three of release 1.1 (see Mutants
  above). The draw has one mutant in ``rop_coverage``, in 1.1's dither
  threshold, which was caught, and none in the patched lines.
- ``metal-mutants`` caught 27 of 27 in 43 s. Run by hand, the test
  ``alpha_order`` alone catches all 27, and ``order_reset`` all but the
  mutant that drops the enable of mask bit 0. A planted mutant that changes
  nothing (``STATE_ALPHA_ORDER`` written as ``120``) survived, and the
  target failed as it should.
- The patched bench on release 1.2's RTL fails ``alpha_order``,
  ``order_reset``, ``state``, ``random`` and the regenerated ``cases``, and
  passes ``workload``, ``legacy_cases`` and ``cases_1_3`` (by hand), so the
  new tests see the bit and the replays of 1.1's and 1.3's cases do not
  depend on it. Replayed on 1.4's RTL without bit 120 cleared, 1.3's case
  files fail (7 errors in 13 cases, by hand), because junk in their STATE
  packets sets the bit.
- ``make metal-function`` took 4 minutes 13 seconds with the copy already
  made, and 5 minutes 31 seconds with a layout run beside it after a clean
  ``make metal-source`` (3 s).

Not run on the patched copy here: gate-level simulation, synthesis,
equivalence and the layout checks, which belong to the metal-only change's
own sign-off run on its netlist and layout.

Release 1.4 layouts
-------------------

The metal-only configurations run the patched bench on the final netlists
(``gatesim``), prove the base metal-only netlist against the synthesis of
the RTL with both patches (``equiv``) and the patched RTL (``rtl``), and
revision B's against the base metal-only netlist (``equiv``). ``make
metal-own-checks`` runs on both metal-only layouts:

- scan shift through all 16 chains with 1.4's chain file (revision B
  against the base's file). The new register, ``spare_03_flop_0``, shifts
  in chain 7. A spare flop counts with the functional flops once it is in
  the chain file or its clock has left the tie; the 41 spare flops still on
  their ties are left out, and one clocked spare flop missing from the chain
  file fails the check (``metal-scan-shift-fault``, which also plants a tied
  spare flop into chain 8);
- the four-state reset check, utilization by region, SLVT share, the clock
  report (the new register has the clock arrival of ``alpha_to_coverage``)
  and hold buffer count;
- revision B's chain, clock and pin comparisons against the base, and the
  pins of each outline against release 1.3 in DEF, LEF and pin order file;
- the spare check with the taken spares counted apart (``--taken``): every
  taken spare must be a spare of the listed cell with no input on a tie and
  a driven output, the free spares are checked as in 1.3, and the distance
  from the farthest register or clock gate to a complete cluster is given
  without a limit. ``metal-spare-check-fault`` plants a taken spare still on
  its tie, a chained spare not listed, a short line and a missing list;
- ``metal-layers-fault``: a metal-only DEF with one M6 segment moved, which
  the layer comparison must fail;
- the stage's planted faults (``metal-moved-fault``,
  ``metal-floating-fault``, ``metal-end-setup-fault``,
  ``metal-setup-fault``, ``metal-hold-fault``, ``metal-hold-bound-fault``,
  ``metal-electrical-fault``, ``metal-wiring-fault`` and
  ``metal-cut-points-fault``), each of which must stop the stage with its
  own message. The test case notes list the planted starts and hooks.

All passed on both outlines (``make metal-own-checks``, 710 s on 4 threads,
before the release run). The spare check gives 20 taken spares in clusters
02, 03 and 24 of both outlines, 39 complete clusters left, and the farthest
register 21.20 um from a complete cluster in the base
(``u_input.in_data[136]``) and 20.98 um in revision B, so 1.3's reach of
15 um no longer holds for a next fix near the coverage unit and the input
registers.

Release 1.5 layouts
-------------------

The speed grade has release 1.4's function, so its configurations run 1.4's
patched bench (``designs/rop_fast.json``, the same twelve runs with the
clock at 833 ps) on the RTL and on the fast final netlists (``gatesim``),
with 1.4's coverage and mutant draw. The base's final netlist is proved
against the synthesis of the RTL with both patches at 833 ps (``equiv``),
and revision B's against the fast base's final netlist, spares included.
``make fast-own-checks`` runs on both fast layouts:

- the floorplan check of the placed fast base and revision B;
- scan shift through all 16 chains (revision B with the fast base's chain
  file) and the four-state reset check of the final netlists;
- utilization by region, SLVT share, the clock report with port register
  skew at 5% of 833 ps, and the hold buffer count;
- revision B's chain, clock and pin comparisons against the fast base;
- the pins and size of each outline against release 1.4 in DEF, LEF and pin
  order file;
- the spare check of both outlines (every register and clock gate within
  15 um of a complete cluster, the mix, ties, tie nets and chains).

The checks' own planted faults run once, on the standard grade's layouts.
The fast grade's chain order is its own, so no comparison with 1.4's chain
file is made.

Release 1.6 bench
-----------------

Release 1.6 puts a clock gate on each clock pin of every macro, so that
``rclk`` takes an edge only in a cycle with a read and ``wclk`` only in one
with a write. The change is a third patch set in ``eco/1.6/``, which ``make
lp-source`` applies on top of 1.2's and 1.4's patches to a copy in
``build/lp/src``. The model and the case files are 1.4's. The
configurations ``signoff/rop_lp.toml`` and ``signoff/rop_lp_lanes4.toml``
(with ``designs/rop_lp.json`` and ``designs/rop_lp_lanes4.json``) run the
patched bench on the patched RTL at eight and four lanes.

The gates change nothing at the ports, so the patched bench keeps every run
and check of 1.4's and adds a check of the macro clock pins. It is in the
macro's simulation model, which the bench lists among its own files, so the
same check runs on the RTL and on the synthesized and final netlists, where
the macro stays an instance of ``fakeregfile_128x64``. A ``bind`` would do
the same, but the sign-off command's design check does not accept one in
the bench's files. The model instantiates ``rop_macro_clock_check``, which
takes the testbench clock and ``scan_en`` by their names in ``rop_tb``. It
samples ``ren_in``, ``wen_in`` and ``scan_en`` at each rising edge of the
testbench clock, counts the rising edges at ``rclk`` and ``wclk``, and
judges the cycle at the falling edge:

- with ``scan_en`` low, the cycle must have exactly one ``rclk`` edge if
  ``ren_in`` was high and none if it was low, and the same for ``wclk`` and
  ``wen_in``;
- with ``scan_en`` high, it must have one edge at each pin;
- an unknown enable or ``scan_en`` is an error.

An error is reported with ``$error``, which stops Verilator at once. The
other simulator goes on, so the check also counts its errors, and the bench
fails the run on them. The check starts once the power-on reset has acted,
and covers every later reset. At the end of each run the bench prints one
line per macro with its read and write edges, its idle cycles of each port
and its scan shift cycles, for example::

    macro clocks rop_tb.dut.u_zs_b0_h0.u_macro: 1290 read and 1081 write edges, 7430 and 7639 idle cycles, 64 shift cycles, 0 errors

The run fails unless eight macros were checked, each with at least one read
and one write edge, so a build in which the check is missing, or a run in
which it saw nothing, cannot pass.

One test is new. It rides in the reset run, so the run count stays at
twelve:

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it does
   * - ``scan_shift``
     - ``+test=reset_clear,reset,mask_reset,order_reset,scan_shift``
     - two rounds of a tile, then 32 cycles with ``scan_en`` high and
       random ``scan_in``, first with ``rst_n`` high and a reset behind the
       shift, then within a reset that goes on for 10 cycles after
       ``scan_en`` falls; outputs are not judged from the shift to the end
       of the reset. A quad goes in at edge H+4 and must find a cleared
       tile, and a tile of random quads and its resolve follow

``make lp-mutants`` plants the 19 mutants of ``tests/cases/lp_mutants.txt``
in the patched lines with the runner of 1.2 and 1.4: each gate held open,
held shut, enabled by the other port or, for the read gate, by the read
data register's enable one cycle late; each gate's reset input on the
wrapper's reset; its test enable tied to 0 or 1; the read gate clocked by
the read data register's clock and the write gate by the read gate's
output; each macro pin back on the ungated clock or on the other port's
gate. The gates' outputs have no mutant of their own, since an output
port takes no expression, and the pin lines stand for them. A gate held
open, a gate opened by reset, a test enable tied to 1 and a pin on the
ungated clock change only power, so only the clock pin check catches them.
The reset and scan mutants need the reset run, where the block is reset
after the check has started and ``scan_en`` rises.

``make lp-function`` runs the patched copy's lock, design, bench, coverage
and mutant checks (``signoff/rop_lp.toml``), the four-lane design and bench
checks (``signoff/rop_lp_lanes4.toml``) and ``lp-mutants``. The model has
no patch in this set and its tests run in ``metal-function``. CI runs it.

Results of ``make lp-function THREADS=4`` on 2026-12-21 (sign-off runs
``build/signoff/lp_function`` and ``build/signoff/lp_lanes4``), against
1.4's from the section above:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 patch
     - release 1.6 patch
   * - lines covered
     - 100% (353)
     - 100% (353)
   * - branches covered
     - 100% (120)
     - 100% (120)
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - targeted mutants (``metal-mutants``, ``lp-mutants``)
     - 27 of 27
     - 19 of 19
   * - ``cycles_per_quad``, ``mask_latency``, eight lanes
     - 2.00, 8
     - 2.00, 8
   * - ``cycles_per_quad``, ``mask_latency``, four lanes
     - 4.00, 10
     - 4.00, 10
   * - simulation of all twelve runs, eight and four lanes
     - 1.2 s, 1.1 s
     - 1.6 s, 1.6 s

- Every run but the reset run prints the same summary line (cycles,
  transfers, checks) as 1.4's at both lane counts, so the stimulus,
  including the workload's, is unchanged. The reset run has 801 more cycles
  for ``scan_shift`` at eight lanes and 901 at four.
- The draw of the sign-off command is 1.4's, with the same three survivors
  (see Mutants above). It has no mutant in the new lines. The two survivors
  in ``write_all`` stay equivalent, since the gates change neither the
  slots that a write covers nor its data, so a single pixel still holds its
  color in all four slots. Planted by hand in the patched copy, both pass
  all twelve runs. The clock pin check passes them too, because each extra
  write of the same words comes with its enable and gets its edge (with
  ``write_all`` stuck at 1, ``depth_only,color_only`` gives 1,029 writes at
  ``u_color_b0_h0`` in place of 766).
- ``lp-mutants`` caught 19 of 19 in 43 s, 15 of them in ``expand``. The gate
  held open on the read port (``read_gate_open``) fails in the first cycle
  that the check judges::

      %Error: rop_macro_clock_check.sv:54: Assertion failed in rop_tb.dut.u_zs_b0_h0.u_macro.u_clock_check.report: macro clocks: 1 rclk edges in a cycle with ren_in 0

- On the RTL, all twelve runs give the same summary line and the same
  counts of every macro in the other simulator. Built with the frozen macro
  model, in which no check runs, ``expand`` fails there with ``0 macros had
  their clock pins checked, not 8``.
- The patched bench also passes on a trial placed and scan-stitched netlist
  of the patched RTL, under the sign-off command's gate-level check (all
  twelve runs from three random starts and from all ones, with the final
  netlist not given) and in the other simulator (``expand``, ``workload``
  and the reset run). ``expand`` and ``workload`` give the counts of the RTL
  runs. The reset run gives up to two more writes a macro, made by write
  enables that the shift left set before the reset clears them. The same
  netlist with the enable of one read gate tied high fails all three runs
  in the other simulator, ``expand`` with 927 errors at that macro alone.
- ``make lp-function`` took 5 minutes 21 seconds and 6 minutes 2 seconds
  with the copy already made, with other layout and sign-off runs beside
  it.

Not run on the patched copy here: the bench on the netlists of the release
(``gatesim``), synthesis, equivalence and the layout checks, which belong to
the release's own sign-off runs.

Release 1.7 bench
-----------------

Release 1.7 lays out release 1.6's function at 833 ps, so its RTL is that
of ``build/lp/src`` and only the bench changes. Its patch set,
``eco/1.7/macro_write_tb.patch``, changes ``tb/rop_tb.sv`` alone. ``make
fast-lp-source`` copies ``build/lp/src`` to ``build/fast_lp/src``, applies
the patch and stops if the copy's ``rtl/`` then differs from
``build/lp/src/rtl``. ``signoff/rop_fast_lp.toml``,
``signoff/rop_revb_fast_lp.toml`` and ``signoff/rop_fast_lp_lanes4.toml``
run this bench. The configurations of release 1.6 keep theirs.

The specification's section Macro writes now gives, by tag and color mask,
which halves of ZS[b] and C[b] a quad writes for each pixel. The rule uses
only what the specification already defines (the word format of each macro,
the tags, the masks, and an edge at a macro clock pin in each cycle of an
access), so it is stated at the level of the block. It fixes one point that
was free before: a cleared pixel that is covered with an empty color mask
becomes single, which decides how later quads write that pixel.

The bench keeps every check of 1.6's, the macro clock pin check included,
and adds a count of the writes of each macro half:

- The scoreboard keeps each pixel's tag, cleared by reset and CLEAR. For
  each accepted quad it adds the writes that the rule gives, from the
  covered and color masks that it already computes and the tag, and then
  moves the tag on.
- The edges come from the macro clock check, which counts a ``wclk`` edge as
  a write only in a functional cycle with ``wen_in`` high. Each macro is
  found by ``u_zs_bB_hH`` or ``u_color_bB_hH`` in its instance path, which
  the netlists keep in their escaped names.
- The counts are compared over spans. A span ends at each falling edge with
  no quad whose masks are still due, outside reset and the reset window up
  to H+3, once every process of that edge has run. A quad has written before
  its masks leave, so a span holds all the writes of its own quads.
- A span in which a reset drops a quad, a packet is transferred in the
  reset window or ``scan_en`` is high is left free, since the specification
  leaves those writes open. A span with no write expected or seen is not
  counted.
- A difference fails the run with the macro, the first edge of the span and
  both counts. A run also fails if a macro's name matches no instance or
  several, or if a macro has no write judged. At the end the bench prints
  the spans judged and left free, and for each macro the writes expected
  and seen in the judged spans, for example::

      macro writes: 40 spans judged, 0 left free
      macro writes rop_tb.dut.u_color_b0_h0.u_macro: 766 expected, 766 seen

Over the twelve runs the judged spans hold 93,219 of the 99,372 writes at
eight lanes (93.8%) and 92,114 of 97,274 at four (94.7%). Every run but
two is judged whole. The random runs leave one to three spans free, and the
reset run leaves 30 and 31 free, so 35% and 38% of its writes are judged.

``make fast-lp-mutants`` plants the five mutants of ``eco/1.7/mutants.txt``
with the runner of the earlier releases, on the RTL of ``build/lp/src`` and
the bench of the copy. Each changes the number of macro writes and nothing
at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - change in ``rop_writer``
     - release 1.6 bench
     - release 1.7 bench
   * - ``write_all_mask_inverted``
     - ``|color_mask`` inverted in ``write_all``
     - survives
     - caught by ``expand``
   * - ``write_all_stuck``
     - ``(|color_mask) | was_cleared`` stuck at 1
     - survives
     - caught by ``expand``
   * - ``color_write_every_beat``
     - a color write enable in every beat of its bank, with an empty mask
     - survives
     - caught by ``expand``
   * - ``zs_write_every_beat``
     - the same for the depth/stencil write enables
     - survives
     - caught by ``expand``
   * - ``zs_slot_all``
     - all four depth/stencil words of a covered pixel written, the
       uncovered ones with their own value
     - survives
     - caught by ``expand``

The first mismatch of ``write_all_stuck`` comes at the end of the first
tile of ``expand``::

    ERROR cycle 127: write count 49 at rop_tb.dut.u_color_b0_h0.u_macro from edge 20, expected 36

In ``depth_only,color_only`` the same mutant gives 1,029 writes at
``u_color_b0_h0`` against the 766 expected, the figure of DR75, and the
inverted one 1,020. The sign-off draw planted the inverted mutant in the
writer of bank 1, where a partial hit on a single pixel now writes one half
too few::

    ERROR cycle 127: write count 34 at rop_tb.dut.u_color_b1_h1.u_macro from edge 20, expected 35

Results of ``make fast-lp-function THREADS=4`` (run r27, sign-off runs
``build/signoff/fast_lp_function`` and ``build/signoff/fast_lp_lanes4``),
against release 1.6's from the section above:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 patch
     - release 1.7 patch
   * - lines covered
     - 100% (353)
     - 100% (353)
   * - branches covered
     - 100% (120)
     - 100% (120)
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - targeted mutants
     - 19 of 19 (``lp-mutants``)
     - 5 of 5 (``fast-lp-mutants``)
   * - ``cycles_per_quad``, ``resolve_cycles``, ``mask_latency``, eight lanes
     - 2.00, 128, 8
     - 2.00, 128, 8
   * - ``cycles_per_quad``, ``resolve_cycles``, ``mask_latency``, four lanes
     - 4.00, 128, 10
     - 4.00, 128, 10
   * - simulation of all twelve runs, eight and four lanes
     - 1.6 s, 1.6 s
     - 1.4 s, 1.4 s

- Every run gives the cycles and transfers of 1.6's bench, so the stimulus
  is unchanged. The checks rise by eight for each judged span.
- The macro clock pin check of 1.6 runs and passes at every macro in every
  run at both lane counts.
- In the other simulator, on the RTL, all twelve runs at both lane counts
  give the same summary line, spans and write counts as the sign-off runs.
- ``make fast-lp-function`` took 5 minutes 19 seconds from an empty
  ``build/fast_lp`` with ``build/lp/src`` already made: 2 s for the copy,
  209 s for the eight-lane checks, whose mutant check is the longest, 67 s
  for the four-lane design and bench checks and 37 s for
  ``fast-lp-mutants``.
- ``make fast-lp-source`` was seen to stop on a patch set that also changes
  a comment line of ``rtl/rop_writer.sv``, and on an empty patch set.

Not run here: the bench on the netlists of the release (``gatesim``), which
belongs to the release's own sign-off runs. The name lookup was tried by
hand on a trial final netlist of the speed grade and found all eight
macros.

Release 1.9 bench
-----------------

Release 1.9 makes a macro read only where its data is used (the
specification, section Macro reads). Its bench patch,
``eco/1.9/read_rule_tb.patch``, applies after the RTL patch on top of
release 1.7's copy and keeps every check of 1.6's and 1.7's, the clock pin
check and the write counts included. It adds a read check:

- ``tb/rop_macro_read_check.sv`` sits in the macro model beside 1.6's clock
  check and records every ``rclk`` edge with ``ren_in`` high and its
  ``raddr_in``, so the check runs wherever the bench runs, on the RTL and on
  netlists. Each macro is found by its instance path, as for the writes.
- The scoreboard plans the reads of each quad from what it already knows:
  the covered masks of its model, its own record of the last beat that
  touched each pixel (a hit is such a beat two to four edges back) and 1.7's
  tag of each pixel before the quad moves it on. Beat k of a quad accepted at
  edge N reads at edge N+1+k.
- The sweep's reads are planned cycle by cycle from eight edges after the
  RESOLVE (the six-cycle drain and two cycles to start), issuing only while
  fewer than four pairs are out, by the pairs that the bench sees leave, with
  the tags as the RESOLVE finds them.
- At each falling edge every macro is compared for read or no read and for
  the address. A difference fails the run with an ``ERROR`` line. Between a
  reset and edge H+3 a read passes only if a packet in flight could make it,
  and during a scan shift and the reset after it no read is judged. A macro
  with no judged read fails the run.
- At the end the bench prints, for each macro, the reads expected and seen,
  those in reset windows, the reads by beats and by the sweep, the reads left
  out by class and the reads that release 1.6's rule would make.

The test ``read_rule`` holds the planned counts of short directed sequences
against hand-worked figures: a quad on a cleared pixel right behind one that
makes it single, a partial hit on a single pixel, a STATE between two quads
on one pixel, an untouched quad in the forward window, the sweep behind the
last quad, a quad that touches only one pixel, and tags that differ between
the two banks of a column. It shares a run with ``expand``, since the bench
configuration takes twelve runs at most.

On ``test=workload`` at eight lanes the check judges 11,682 reads, every one
expected and seen (run r31):

.. list-table::
   :header-rows: 1

   * - macro
     - reads (beats, sweep)
     - release 1.6's rule
   * - ``u_zs_b0_h0``, ``u_zs_b0_h1``
     - 1,780 each (1,780, 0)
     - 3,988 each
   * - ``u_zs_b1_h0``, ``u_zs_b1_h1``
     - 1,804 each (1,804, 0)
     - 3,988 each
   * - ``u_color_b0_h0``
     - 1,863 (961, 902)
     - 5,012
   * - ``u_color_b0_h1``
     - 411 (0, 411)
     - 1,024
   * - ``u_color_b1_h0``
     - 1,849 (964, 885)
     - 5,012
   * - ``u_color_b1_h1``
     - 391 (0, 391)
     - 1,024

The reads that release 1.6's rule would make equal the read edges of
release 1.6's RTL on the same run. ``make rr-mutants`` plants the 22
mutants of ``eco/1.9/mutants.txt``, all on lines of the RTL patch, with the
runner of the earlier releases. Eleven make reads beyond the rule (reads
despite a hit, on a cleared tag, for an untouched pixel, of the single color
of an expanded pixel, of sweep halves that the filter does not use, the
pre-1.9 enables and a stuck touched flag). Each survives all twelve runs of
release 1.7's bench and is caught by the read check in
``expand,read_rule``. The other eleven leave reads out that a result needs,
or take the wrong hit or tag (the color or depth/stencil read skipped for a
single pixel, hits on untouched beats from U, D1 and D2, sweep halves left
out, and four on the hit flags and tags), and the port checks of release
1.7's bench catch them as well. ``make rr-function`` runs the lock, design,
bench, coverage and mutant checks of ``signoff/rop_rr.toml``, the bench at
four lanes and ``make rr-mutants`` (run r31: every check passed, 100% of
lines and branches, the sign-off's own draw 30 of 30 and 19 of 20 control
mutants, the survivor being 1.6's ``read_pending`` reset value, and 22 of 22
of the list).

Under the sign-off's ``gatesim`` the same bench, read check included, ran
on the synthesized and final netlists of release 1.9's three layouts in the
release run r32, from random and all-ones starts, and all 24 runs of each
passed (``u_zs_b0_h0``: 1,780 reads expected and seen on the workload's
final netlist).

What the read check leaves open:

- A read that is missing inside a reset window is not flagged, since the
  quads that a reset drops may or may not read.
- ``hit_u_untouched`` and ``hit_d1_untouched`` cannot occur at four lanes,
  where a pixel comes back four beats later at the earliest, so the mutant
  run is at eight lanes.
- The sweep's first read eight edges after the RESOLVE is the block's own
  latency, which the specification does not fix. A change of it fails the
  check and needs the bench to follow.

Release 1.10 bench
------------------

Release 1.10 clears ``w_quad_ready`` at the first edge that samples
``rst_n`` low (the specification, section Reset). Its bench patch,
``eco/1.10/ready_reset_tb.patch``, applies after the RTL patch on top of
release 1.9's copy (standard grade) and release 1.7's copy (speed grade) and
keeps every check of those benches. It changes the monitor and adds a test:

- In the cycle from edge R the monitor expects ``w_quad_ready`` 0, where it
  judged the value before as in any other cycle, and a transfer at any edge
  from R+1 to H+3 fails the run.
- The test ``reset_ready`` makes 24 resets. Each offers one packet, of each
  kind in turn (quad, STATE, CLEAR, QUERY_END), in the cycle from edge R,
  after an idle period or at edge distances 0 to B+1 from the last transfer,
  with reset lengths of 4 to 6 edges. After each reset the first packet must
  go in at H+4, on the default state and a cleared tile, and the occlusion
  count must be that of the packets after reset alone. It runs with the other
  reset tests (``reset_clear``, ``reset``, ``mask_reset``, ``order_reset``,
  ``scan_shift``), since the bench configuration takes twelve runs at most.

``make ready-function`` and ``make fast-ready-function`` run the lock,
design, bench, coverage and mutant checks of ``signoff/rop_ready.toml`` and
``signoff/rop_fast_ready.toml``, the design and bench at four lanes and the
mutants of ``eco/1.10/mutants.txt`` (run r33: every check passed in both
grades, the bench's 15 items, 24 packets offered in the cycle from edge R
by ``reset_ready`` and that cycle judged 53 times in the reset group, and 5
of 5 listed mutants caught, each by the reset group).
The five mutants drop ``~rst_n`` or the reset register from the clear,
invert it, tie the input unit's ``rst_n`` high or feed it from the reset
tree. Dropping ``reset_first`` from the clear is not listed, since with
``rst_n`` low for the four edges that the specification asks, ``~rst_n`` and
the reset tree cover every edge that it covers. The sign-off's own draw
leaves one survivor, release 1.6's ``read_pending`` reset value, as before.
The patched bench fails release 1.9's RTL with 48 errors in the reset group.

What the check leaves open:

- ``reset_ready`` run alone fails the read check's rule that every macro has
  a judged read, since its quads all fall in reset windows; it passes in its
  group, which is how the configuration runs it.
- The locked bench still expects the value from before reset at edge R
  (``locked_bench_ready_at_reset`` in ``tb/pending``), so the frozen
  ``rtl/`` and the patched copies are judged by different benches there.

What is not checked
-------------------

* Macro contents, tag values and the internal forward registers, which are
  not visible at the ports. A wrong tag shows up only through the colors and
  masks it produces, and in release 1.7's bench through the macro writes.
* Macro reads before release 1.9. The bench of releases 1.6 and 1.7 counts
  the read edges but compares them with nothing. From release 1.9 the read
  check above compares every read.
* The exact edges at which ``w_quad_ready`` rises after a CLEAR (N+8) and a
  RESOLVE (N+138 plus the queue's waits), which the specification gives. The
  bench checks the bounds above and prints the longest waits, which are 8
  and 138 cycles in release 1.10's runs without a stalled queue (run r33).
* The edge at which the first pair is offered (N+11 in the specification),
  beyond order, content, stability and the 128-cycle sweep.
* Wrap of the 32-bit occlusion counter, which no run reaches.
* Scan shift and ``scan_out``, and unknown values after reset, in the bench.
  It holds ``scan_en`` and ``scan_in`` at 0 and runs in two states. The gate
  level simulations above cover both on the netlists. Release 1.6's test
  ``scan_shift`` raises ``scan_en`` but judges only the macro clock pins
  while it is high.
* The outputs in the first cycle of the power-on reset, which are undefined.
