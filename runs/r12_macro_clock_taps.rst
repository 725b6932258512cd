r12: macro clock pins joined after the tree, signed off; taps reviewed
======================================================================

Trial t12 of r10 was laid out in full for both outlines and signed off
(``make signoff SIGNOFF_FLAGS=--record`` at commit 3cd00ff, 4 threads, on
15 cores with two trials running beside it). The tree is built for the
flops and clock gates alone. Each macro then gets a BUFx12f at its two clock
pins, fed from the ungated tree net that brings them nearest 50 ps before
the mean flop arrival at SS. Hold repair works as in r11.

Result::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed. The clock comparison's largest change was 3.7 ps
(the SS mean, 199.7 against 196.0 ps). The hold buffer counts were 1,176 of
at most 1,350 and 1,280 of at most 1,455.

.. list-table:: Sign-off figures against release 1.0 (power at TT on the workload)
   :header-rows: 1

   * - figure
     - base 1.0
     - base r12
     - rev. B 1.0
     - rev. B r12
   * - hold buffers
     - 2,700
     - 1,176
     - 2,910
     - 1,280
   * - cells placed, cell area
     - 21,436, 3,370.0 um2
     - 19,906, 3,212.6 um2
     - 21,565, 3,371.5 um2
     - 19,736, 3,185.9 um2
   * - setup SS, hold FF
     - +33.7, +8.5 ps
     - +44.1, +8.4 ps
     - +35.6, +8.1 ps
     - +31.6, +7.1 ps
   * - power: total, macros, standard cells
     - 80.73, 70.84, 9.90 mW
     - 80.37, 70.83, 9.54 mW
     - 80.74, 70.82, 9.92 mW
     - 79.96, 70.83, 9.14 mW

A second review of this layout then found a fault that no check had shown:

- In revision B, the buffer of ``u_zs_b0_h1`` took its clock from
  ``clknet_leaf_0_clk``, 39 um away. That net also clocks the gate of the 352
  west input registers.
- Taken out in a what-if timing on placement estimates, that one buffer moved
  the west registers by 10.2 ps at SS. The clock comparison passed only
  because it bounds the earliest and latest port register, and the
  documents' statement that the flops keep the tree's arrival was false.
- The offsets file measured against the mean before the moves, and at SS
  only.

Fix (run r13):

- A macro takes its clock only from a net that drives buffers alone, through
  a small buffer (BUFx4) at that net's driver, so the long wire to the macro
  loads no flop or clock gate net.
- The choice is made twice with the measured delay, and aims at the latest
  net that brings the pins at least 50 ps early.
- The clock tree stage measures every flop's arrival before and after the
  macros join. It stops when one moves by more than 5 ps.

  - An intermediate version without the small buffer stopped there: a flop
    moved by 14.2 ps against a limit then set at 3 ps.
  - In trial t14, the version kept, flops moved by 2.8 ps (base) and 4.2 ps
    (revision B).
- The offsets file gives each macro pin's offset at SS and FF against the
  mean after the moves.
- The stage scripts that repair hold stop if the router's own options are not
  given.

``runs/signoff.csv`` written by this run was replaced by r13's.
