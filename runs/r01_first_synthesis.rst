r01: first synthesis and the lane count
=======================================

The full RTL at commit c9ca28b was synthesized at the SS corner (LVT, RVT and
SLVT cells, the macro's typical view) by ``make synth``, once with
``LANES`` = 8 and once with ``ROP_LANES=4`` in a separate build folder.

.. list-table:: Cells by module, LANES = 8
   :header-rows: 1

   * - module
     - instances
     - cells
     - share
   * - rop_lane
     - 8
     - 4,819
     - 28.4%
   * - rop_tag
     - 1
     - 3,460
     - 20.4%
   * - rop_plane
     - 1
     - 2,905
     - 17.1%
   * - rop_writer
     - 2
     - 1,596
     - 9.4%
   * - rop_resolve
     - 1
     - 1,099
     - 6.5%
   * - rop_input
     - 1
     - 831
     - 4.9%
   * - rop_sram (read registers)
     - 8
     - 752
     - 4.4%
   * - the rest
     -
     - 1,503
     - 8.9%
   * - total
     -
     - 16,965
     -

4,659 of the cells are flops and 90 are clock gates. The Vt mix is 45.8% LVT,
51.0% RVT and 3.2% SLVT, against a limit of 32% SLVT. Synthesis estimates
the 943 ps clock met with 8 ps to spare.

With four lanes the total is 11,956 cells.

Decision
--------

The specification estimated about 50,000 cells, set mostly by the sample
lanes. Both lane counts are far below that: the lanes are 602 cells each, and
the depth/stencil state lives in the macros, not in flops. Eight lanes is the
nearer count, so ``LANES`` stays 8, which also gives the planned throughput of
one quad every two cycles. The size estimate of the specification is corrected
to about 17,000 cells. No logic was added to reach a size.

The smaller logic makes the outline smaller than the plan's 160 x 100 um, so
the macros take most of its width (r02).
