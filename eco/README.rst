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
