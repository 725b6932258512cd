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
repeats exactly whatever the simulator does with its own seeds.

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

The twelve runs of the bench are selected by ``+test`` (and ``+seed``). All of
them together take under one second of simulation at either lane count.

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
no parameter is overridden. It runs the same twelve runs with the random
seeds 3 and 4. Its goals are not judged, because the locked throughput goal
is that of eight lanes. CI runs its design and bench checks.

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

What is not checked
-------------------

* Macro contents, tag values and the internal forward registers, which are
  not visible at the ports. A wrong tag shows up only through the colors and
  masks it produces.
* The exact number of cycles that CLEAR and RESOLVE keep ``w_quad_ready`` low,
  which the specification leaves free. Only the bounds above are checked.
* The exact cycle at which a pair is first offered, beyond order, content,
  stability and the 128-cycle sweep.
* Wrap of the 32-bit occlusion counter, which no run reaches.
* Scan shift and ``scan_out``, and unknown values after reset. The bench
  holds ``scan_en`` and ``scan_in`` at 0 and runs in two states. The scan
  shift simulation and the four-state reset simulation that cover them are
  not written yet.
* The outputs in the first cycle of the power-on reset, which are undefined.
