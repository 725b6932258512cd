Integrating Kefalonia-ROP
=========================

``rop`` is a hard block with one clock, one synchronous reset and sixteen
scan chains. The GPU places one instance beside each of its 12 shader cores.
Its quad input faces the shader core's return path on the west, its mask and
pixel outputs face the fragment retire logic and the tile writeback on the
east, and its clock, reset, scan and occlusion-query pins are on the north
edge.

What the top must provide
-------------------------

* ``clk`` at 943 ps in functional mode and 10 ns in scan shift, entering at
  the middle of the north edge. There is no other clock and no asynchronous
  input.
* ``rst_n`` synchronous to ``clk``, active low, held low for at least 4
  cycles. The block registers it at its north edge, so the top only has to
  meet the north input budget.
* ``scan_en`` at 0 in functional operation and 1 during scan shift, and the
  sixteen ``scan_in`` bits. Capture uses the functional clock.
* Supplies VDD and VSS on the block's M9 pins. Signals must not cross the
  block on M8 or M9.

Port budgets
------------

The block meets these budgets, counted from the mean clock arrival at its
registers. The top owns the rest of each cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block (ps, maximum)
     - minimum
   * - ``w_*``
     - 420
     - 0
   * - ``e_mask_*``
     - 470
     - 0
   * - ``e_pix_*``
     - 380
     - 0
   * - north ports (``rst_n``, ``scan_*``, ``n_occl_*``)
     - 510
     - 0
   * - every port in scan shift
     - 5000
     - 0

Inputs are timed as driven by ``BUFx2_ASAP7_75t_L`` and outputs with 4 fF of
load.

Reset sharing
-------------

The fragment retire logic and the tile writeback share ``rst_n`` with this
block. When ``rst_n`` falls, ``e_mask_valid`` and ``e_pix_valid`` are low from
the second clock edge on, and stay low until three cycles after ``rst_n`` is
released. The retire logic must drop the masks of quads that it has
outstanding, and the tile writeback must drop a tile whose pixel stream ended
without ``last``. The shader core must not expect masks for quads that it sent
before reset. The exact cycles are in the interface document.

Masks have no back-pressure
---------------------------

``e_mask_valid`` is asserted exactly L cycles (8 with eight sample lanes)
after the quad was accepted. The retire logic has no buffering, so it must
take a mask in every cycle. Throughput control is on the west port only,
where ``w_quad_ready`` is a register.

Hand-off views
--------------

``make signoff`` (or ``make layout-all``) writes the views of the routed
block. None of them is committed. They are rebuilt from the checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``build/rop/final/rop.gds``
     - the kit's cells merged, the register-file macros as black boxes
   * - placed and routed database
     - ``build/rop/final/rop.def``
     -
   * - netlist
     - ``build/rop/final/rop.v``
     - scan-inserted, without taps and fill
   * - parasitics
     - ``build/rop/final/rop.spef``
     - the kit's single set of extraction rules
   * - constraints
     - ``build/rop/final/rop.sdc``
     - as the flow read them, with ``scan_en`` free
   * - abstract
     - ``build/rop/views/rop.lef``
     - every layer in use blocked over the die, supply pins on M9
   * - timing views
     - ``build/rop/views/rop_ss.lib``, ``rop_tt.lib``, ``rop_ff.lib``
     - each from a session with its own corner alone, and without the
       input driving cell, which the top counts itself
   * - pin order
     - ``build/rop/views/rop_pins.txt``
     - one line per signal pin: name, edge, offset from the south-west
       corner along the edge, layer

Pin order
---------

The pin order file is part of the hand-off. West, east and
south pins keep their exact positions in revision B. North pins keep their
order and offsets from the west end on revision B's lower north edge. There
are no south pins.

Static IR drop
--------------

The specification allows 3% of the supply on VDD and on VSS. That figure
covers this block alone, measured from its M9 pins. The drop of the chip's
grid down to those pins adds to it, so the top's grid must be planned with
its own share. The routed block drops 0.80% on VDD and 0.76% on VSS at
80.7 mW (run r06).

Revision B
----------

Revision B gives a full-width strip of the north edge to the neighbouring
texture cache. It uses the same scan-inserted netlist, clock definitions,
latency and scan chain order as the base outline. Both outlines are delivered
until the top settles on the neighbour's floorplan.
