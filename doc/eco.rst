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
pin. After extraction the script times every new path end, the whole
design's worst setup and hold slack and its slew, capacitance and fanout
violations, and stops if a new path end or the design misses, or if there
are more electrical violations than in 1.1. It lists every other end whose
slack moved by over 5 ps. No other path is repaired.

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
