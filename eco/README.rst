Release 1.2 functional patch
============================

Release 1.2 adds the sample disable mask to the STATE packet (bits
[119:116], see the specification, section Coverage). The frozen ``rtl/``,
``tb/``, ``model/`` and ``tests/cases/`` stay as release 1.1 left them, so
that make still builds 1.1's layouts, which are the start of the ECO. The
change to them is held here as unified diffs:

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``sample_disable_rtl.patch``
     - ``rtl/rop_pkg.sv``, ``rtl/rop.sv``, ``rtl/rop_coverage.sv``
     - ``STATE_SAMPLE_DISABLE`` (116), the four-bit register ``sample_disable``
       in the coverage unit's state copy (reset to 0, on the clock gate
       ``u_gate_state``), and ``& ~sample_disable`` in ``covered_next``
   * - ``sample_disable_model.patch``
     - ``model/packets.py``, ``model/rop_model.py``, ``model/gen_cases.py``,
       ``model/test_model.py``
     - the field, its encoding and reset value, random STATE draws of it,
       the directed case ``sample_disable`` and unit tests
   * - ``sample_disable_tb.patch``
     - ``tb/rop_tb_pkg.sv``, ``tb/rop_tb.sv``
     - the field in the bench's state and scoreboard, random draws, the
       case folder as a plusarg, and the tests ``sample_mask``,
       ``mask_reset`` and ``legacy_cases``

How make applies it
-------------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
to ``build/eco/src``, applies every ``eco/*.patch`` there with ``patch -p1
--fuzz=0``, so a hunk that does not apply exactly stops the build, and then
runs the patched ``gen_cases.py`` in the copy. The random cases change,
because their STATE packets carry random bits in [119:116], which 1.1
ignores. The copy is made again whenever a patch or one of the copied files
changes in content. ``ECO_RTL_FILES`` lists the copy's RTL in the order of
``design.json``.

``designs/rop_eco.json`` and ``designs/rop_eco_lanes4.json`` name the copy's
RTL, bench and model. ``make eco-function`` runs the patched copy's checks
(the verification notes, section Release 1.2 bench, give the list), and CI
runs it. ``mutants.py`` is the runner of ``make eco-mutants``, which plants
the mutants of ``tests/cases/eco_mutants.txt`` in the patched lines.

Changing the patch
------------------

Edit a copy of the frozen files and write the diffs again from the project's
root view, with paths ``a/rtl/...`` and ``b/rtl/...``, one patch per folder.
Keep the RTL change to the lines above, since the physical ECO finds the new
registers by the names ``sample_disable`` and ``u_gate_state``.

Release 1.4 functional patch
============================

Release 1.4 adds the alpha-to-coverage order to STATE bit [120] (see the
specification, section Coverage). Its patches stand in ``eco/1.4/`` and
apply on top of release 1.2's, which stay as they are, so that make still
builds 1.2 from ``eco/*.patch`` alone.

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``alpha_order_rtl.patch``
     - ``rtl/rop_pkg.sv``, ``rtl/rop.sv``, ``rtl/rop_coverage.sv``
     - ``STATE_ALPHA_ORDER`` (120), the one-bit register ``alpha_order`` in
       the coverage unit's state copy (reset to 0, on the clock gate
       ``u_gate_state``), and the four bits of ``alpha_mask``, which need
       at least 1, 3, 4 and 2 samples with the bit set
   * - ``alpha_order_model.patch``
     - ``model/packets.py``, ``model/rop_model.py``, ``model/gen_cases.py``,
       ``model/test_model.py``
     - the field, its encoding and reset value, random STATE draws of it,
       the directed case ``alpha_order`` and unit tests
   * - ``alpha_order_tb.patch``
     - ``tb/rop_tb_pkg.sv``, ``tb/rop_tb.sv``
     - the field in the bench's state and scoreboard, random draws, the
       tests ``alpha_order``, ``order_reset`` and ``cases_1_3``, and bit 120
       cleared with [119:116] in the replay of 1.1's cases

The patch writes ``alpha_mask`` as four ``assign`` lines in place of 1.1's
``always_comb`` block. The logic is the same with the bit clear, and each
mask bit is then a line that the mutant runner can change.

How make applies it
-------------------

``make metal-source`` (``mk/metal_function.mk``) copies ``rtl/``, ``tb/``,
``model/`` and ``tests/cases/`` to ``build/metal/src`` and applies every
``eco/*.patch`` there, then every ``eco/1.4/*.patch``, each set in name order
with ``patch -p1 --fuzz=0``. Between the two sets the model of 1.2 writes its
case files to ``build/metal/src/tests/cases_1_3``. Release 1.3 has 1.2's
function, so these are the cases that 1.3's outputs are judged by, and they
equal the case files of ``make eco-source``. After the second set the model
of 1.4 writes the copy's ``tests/cases``. The copy is made again whenever a
patch of either set or one of the copied files changes in content.
``METAL_RTL_FILES`` lists the copy's RTL in the order of ``design.json``.

``designs/rop_metal.json`` and ``designs/rop_metal_lanes4.json`` name the
copy's RTL, bench and model. ``make metal-function`` runs the patched copy's
checks (the verification notes, section Release 1.4 bench, give the list),
and CI runs it. ``make metal-mutants`` plants the mutants of
``tests/cases/metal_mutants.txt`` with ``mutants.py``.

To change the patch, apply 1.2's patches to a copy of the frozen files and
copy that again. Edit the second copy and write the diffs against the first
from the project's root view, with paths ``a/rtl/...`` and ``b/rtl/...``, one
patch per folder. Keep the names ``alpha_order``, ``u_gate_state``,
``alpha_mask`` and ``s1_covered``, which the metal-only change and the ECO
notes use.

Release 1.6 functional patch
============================

Release 1.6 gates the two clock pins of every macro. In each ``rop_sram``
two new clock gates, ``u_gate_rclk`` and ``u_gate_wclk``, drive the nets
``clock_macro_read`` and ``clock_macro_write`` to the macro's ``rclk`` and
``wclk``, enabled by the port's own ``read_enable`` and ``write_enable``,
with the test enable on ``scan_en``. Their reset input is tied low, so the
macro takes no edge in reset and, in the functional mode, one only in a
cycle with an access on that port. In scan shift both pins are clocked as
before. The patches stand in ``eco/1.6/`` and apply on top of release 1.2's
and 1.4's, which stay as they are.

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``macro_gate_rtl.patch``
     - ``rtl/rop_sram.sv``
     - the two gates and the macro's clock pins on their outputs; every
       other line is 1.4's
   * - ``macro_gate_tb.patch``
     - ``tb/rop_tb.sv``, ``tb/models/fakeregfile_128x64.sv``,
       ``tb/rop_macro_clock_check.sv`` (new)
     - the clock pin check in the macro's model, the counts that the bench
       prints and judges at the end of every run, and the test
       ``scan_shift``

The gates change neither what the read-modify-write pipeline reads or writes
nor the cycle in which it does, so the model in ``model/`` has no patch in
this set. The copy's model and case files are release 1.4's.

How make applies it
-------------------

``make lp-source`` (``mk/lp_function.mk``) copies ``rtl/``, ``tb/``,
``model/`` and ``tests/cases/`` to ``build/lp/src``, applies 1.2's patches,
lets the model of 1.2 write ``tests/cases_1_3``, applies 1.4's patches, lets
the model of 1.4 write the copy's ``tests/cases``, and then applies 1.6's
patches, each set in name order with ``patch -p1 --fuzz=0``. The copy is
made again whenever a patch of any of the three sets or one of the copied
files changes in content. ``LP_RTL_FILES`` lists the copy's RTL in the order
of ``design.json``.

``designs/rop_lp.json`` and ``designs/rop_lp_lanes4.json`` name the copy's
RTL, bench and model. Their bench files include the copy's macro model, so
that the check runs wherever the bench does, on the RTL and on netlists.
``make lp-function`` runs the patched copy's checks (the verification
notes, section Release 1.6 bench, give the list), and CI runs it. ``make
lp-mutants`` plants the mutants of ``tests/cases/lp_mutants.txt`` with
``mutants.py``. A line that several instances share (``.scan_en``,
``.reset`` and ``.clock`` of the gates) is named in that list with the key
``within`` and the instance whose port list holds it.

To change the patch, apply 1.2's and 1.4's patches to a copy of the frozen
files and copy that again. Edit the second copy and write the diffs against
the first as for 1.4. Keep the instance names ``u_gate_rclk`` and
``u_gate_wclk`` and the nets ``clock_macro_read`` and
``clock_macro_write``, which the layout flow and the documents use.

Release 1.7 bench patch
=======================

Release 1.7 lays out release 1.6's function in the speed grade, so it
changes no RTL. Its one patch, ``eco/1.7/macro_write_tb.patch``, changes
``tb/rop_tb.sv`` alone: the bench keeps each pixel's tag, counts the writes
that the specification's section Macro writes gives for each macro half,
and compares them with the ``wclk`` edges that 1.6's clock check counts.
``eco/1.7/mutants.txt`` lists the mutants of ``make fast-lp-mutants``, the
two ``write_all`` survivors of 1.4 and 1.6 among them. The list stands here,
not in ``tests/cases/``, because that folder is frozen.

``make fast-lp-source`` (``mk/fast_lp_function.mk``) copies ``build/lp/src``
to ``build/fast_lp/src`` and applies the patch there. It stops if the copy's
``rtl/`` then differs from ``build/lp/src/rtl``, since the layouts of 1.7
read the RTL of ``build/lp/src``. ``designs/rop_fast_lp.json`` and
``designs/rop_fast_lp_lanes4.json`` name that RTL and the copy's bench,
model and cases, and ``make fast-lp-function`` runs the checks that the
verification notes, section Release 1.7 bench, give. CI runs it. The ECO
notes say how to write the patch again.

Release 1.9 read rule patch
===========================

Release 1.9 makes a macro read only where its data is used (the
specification, section Macro reads). Its patches in ``eco/1.9/`` apply on top
of release 1.7's copy, which holds the RTL patches of releases 1.2, 1.4 and
1.6 and the bench patches of releases 1.2 to 1.7.

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``read_rule_rtl.patch``
     - ``rtl/rop.sv``, ``rtl/rop_input.sv``, ``rtl/rop_coverage.sv``,
       ``rtl/rop_tag.sv``, ``rtl/rop_forward.sv``, ``rtl/rop_resolve.sv``
     - the touched flags of the issuing beat (``issue_touched``), its banks
       (``issue_bank``), the tags at the read address (``tag_now``), the hit
       flags at S1 against S2, T and U counting touched beats only
       (``hit_*_next``, registered as ``s1_hit_*``), the read enables
       ``zs_read`` and ``color_read`` of the read rule, and the sweep's
       reads chosen by the tags; the resolve's read address is selected by
       ``sweep_active``
   * - ``read_rule_tb.patch``
     - ``tb/rop_tb.sv``, ``tb/models/fakeregfile_128x64.sv``,
       ``tb/rop_macro_read_check.sv`` (new)
     - the read check in the macro's model, the reads that the scoreboard
       plans for every quad and sweep, the counts that the bench prints and
       judges at the end of every run, and the test ``read_rule``
   * - ``read_rule_model.patch``
     - ``model/murphi/pipeline.m``
     - the touched flag of each beat, the read rule at S1, hits on touched
       beats only, the checks that a read is made exactly when its word is
       used, the sweep, and five faulty variants (the models document,
       section Release 1.9)

``make rr-source`` (``mk/rr_function.mk``) copies ``build/fast_lp/src`` to
``build/rr/src`` and applies every patch of ``eco/1.9/`` there in name order
with ``patch -p1 --fuzz=0``. The copy is made again whenever a patch or
release 1.7's copy changes in content. ``RR_RTL_FILES`` lists the copy's RTL
in the order of ``design.json``. ``designs/rop_rr.json`` and
``designs/rop_rr_lanes4.json`` name the copy's RTL, bench and model, and
``make rr-function`` runs the checks that the verification notes, section
Release 1.9 bench, give. CI runs it. ``eco/1.9/mutants.txt`` lists the
mutants of ``make rr-mutants``, which change the patched lines. ``make
rr-model`` and ``make rr-model-faults`` (``mk/rr_model.mk``) check the
copy's pipeline model, outside CI. The Python reference model and the case
files are release 1.4's, since the function at the ports is release 1.6's.

To change the patch, apply the patches of releases 1.2 to 1.7 to a copy of
the frozen files (``make fast-lp-source`` leaves it in ``build/fast_lp/src``)
and copy that again. Edit the second copy and write the diffs against the
first as for release 1.4.

Release 1.10 ready in reset patch
=================================

Release 1.10 clears ``w_quad_ready`` at the first edge that samples ``rst_n``
low, so that no port accepts a transfer while the block is in reset (the
specification, section Reset). Its patches in ``eco/1.10/`` apply on top of
release 1.9's copy for the standard grade and on top of release 1.7's copy
for the speed grade.

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``ready_reset_rtl.patch``
     - ``rtl/rop.sv``, ``rtl/rop_input.sv``
     - ``rst_n`` wired to the input unit, and ``ready_clear = ~rst_n |
       reset_first | reset``, which clears the ready register
   * - ``ready_reset_tb.patch``
     - ``tb/rop_tb.sv``
     - the monitor's check that ``w_quad_ready`` is 0 in the cycle from edge
       R and that no packet is taken from R+1 to H+3, and the test
       ``reset_ready``

``make ready-source`` and ``make fast-ready-source``
(``mk/ready_function.mk``) copy ``build/rr/src`` to ``build/ready/src`` and
``build/fast_lp/src`` to ``build/fast_ready/src`` and apply every patch of
``eco/1.10/`` there in name order with ``patch -p1 --fuzz=0``. ``designs/``
names each copy's RTL, bench and model at eight and four lanes, and ``make
ready-function`` and ``make fast-ready-function`` run the checks that the
verification notes, section Release 1.10 bench, give. CI runs both.
``eco/1.10/mutants.txt`` lists the mutants of ``make ready-mutants`` and
``make fast-ready-mutants``, which change the patched lines. To change the
patch, copy ``build/rr/src`` and write the diffs against it as for release
1.9.
