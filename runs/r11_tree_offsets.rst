r11: offsets built by the tree, signed off and rejected
=======================================================

Trial t5 of r10 was laid out in full for both outlines and signed off
(``make signoff SIGNOFF_FLAGS=--record``, 4 threads, 28 minutes on 15 cores
with nothing else running). Its stage scripts were those of commit f45a5c2,
with the macro offset at 65 ps and the 12 ps hold margin on global routes:

- the kit's hold buffers (RVT) for hold repair;
- the tree builds the west registers 20 ps and the macro clock pins 65 ps
  before its mean arrival at SS;
- hold repair keeps 8 ps after the tree and 12 ps on global routes, and pads
  nothing beyond that;
- an input left without a buffer after hold repair gets one at its pin.

Result::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: clock-compare failed

The clock comparison, revision B against the base::

    corner  arrival                     base   rev B  change
    SS      mean                       229.2   218.9   -10.3  FAIL
    SS      earliest port register     208.6   199.0    -9.6  PASS
    SS      latest port register       234.4   221.3   -13.1  FAIL
    TT      mean                       165.9   158.1    -7.8  PASS
    TT      earliest port register     151.0   142.9    -8.1  PASS
    TT      latest port register       171.4   160.5   -10.9  FAIL
    FF      mean                       130.0   123.4    -6.6  PASS
    FF      earliest port register     118.2   110.9    -7.3  PASS
    FF      latest port register       135.2   125.9    -9.3  PASS
    clocks: FAIL, 3 arrivals moved by more than 10 ps

Every other own check passed.

.. list-table:: Against release 1.0 (sign-off figures; power at TT on the workload)
   :header-rows: 1

   * - figure
     - base 1.0
     - base r11
     - rev. B r11
   * - hold buffers
     - 2,700
     - 1,075
     - 983
   * - cells placed, cell area
     - 21,436, 3,370.0 um2
     - 19,982, 3,244.9 um2
     - 19,982, 3,239.6 um2
   * - setup SS, hold FF
     - +33.7, +8.5 ps
     - +30.2, +8.5 ps
     - +34.1, +7.0 ps
   * - mean flop arrival at SS
     - 198.3 ps
     - 229.2 ps
     - 218.9 ps
   * - clock buffers of the tree
     - 476
     - 698
     - 697
   * - power: total, macros, standard cells
     - 80.73, 70.84, 9.90 mW
     - 81.08, 70.84, 10.25 mW
     - 81.03, 70.82, 10.21 mW
   * - of which clock, combinational
     - 3.00, 2.02 mW
     - 3.69, 1.69 mW
     - 3.64, 1.68 mW

Diagnosis:

- **Clock power.** Building the offsets into the tree raised all of the
  tree. The macros came 56 ps before the mean, not 65. Everything else came
  about 30 ps later than in 1.0, with 222 more clock buffers. The clock
  power rose by 0.69 mW. The 1,625 fewer hold buffers saved 0.33 mW of
  combinational power, so the standard cells drew 0.35 mW more than in 1.0,
  against the target of no more.
- **Revision B.** With the macros at 65 ps, the branch to the macros set the
  depth of the whole tree. Revision B's macros are 4 um nearer the clock
  entry, so its whole tree came about 10 ps earlier than the base's.
  Trials t6 and t9 of r10 (macros at 25 and 40 ps) matched the two outlines
  within 2 ps on global routes, but kept the deeper tree and its clock
  buffers.
- **Integration.** The mean arrival moved 31 ps from 1.0's. That is an
  interface change, which the recovery did not need.

Fix (run r12): the tree is built as in 1.0 for the flops and clock gates
alone. The macro clock pins join it afterwards through a buffer each, fed
from the net of the ungated tree that brings them about 50 ps early (trial
t12). The west registers keep the tree's arrival. ``runs/signoff.csv``
written by this run was not kept; r12 wrote it again.
