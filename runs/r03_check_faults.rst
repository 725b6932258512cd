r03: planted faults in the CI checks
====================================

We planted one fault at a time in a clone of commit eed1a6e and ran the CI step that must stop on it. The clone
had a build folder of its own, and the synthesized netlist of r01 was copied into it, so the layout started from
the same 16,965 cells as r02. No committed file was changed. After each fault the edited file was restored from
git before the next was planted. Before the first fault, ``make place``, ``make check-floorplan``,
``make cases-check`` and ``make equivalence`` all passed on the clone (4 threads).

The lines quoted below are the project's own messages. The tools' lines from the same runs are kept in
``tools/log_excerpts/r03_check_faults.txt``. Every failing step ended with make's exit code 2 after its recipe
had exited with 1.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 34 8

   * - fault
     - how it was planted
     - stage that stopped
     - error lines
     - exit code
   * - \(a) unconstrained endpoint
     - ``n_occl_valid`` taken out of ``north_outputs`` in ``constraints/ports.tcl``, so that the port has no output
       delay
     - ``make place``, floorplan stage (setup check)
     - ``the constraints leave gaps:``, followed by the list that names ``n_occl_valid`` as the one
       unconstrained endpoint, then ``layout: floorplan failed, see build/rop/logs/floorplan.log``
     - 1 (make 2)
   * - \(b) constraint that matches nothing
     - ``set_false_path -to [get_ports n_debug*]`` added at the end of ``constraints/ports.tcl``
     - ``make place``, floorplan stage, right after the constraints are read
     - ``constraints name objects that do not exist:`` with the warning for ``n_debug*``, then
       ``layout: floorplan failed, see build/rop/logs/floorplan.log``
     - 1 (make 2)
   * - \(c) macro outside the core
     - odb edit after the macro placement in ``flow/floorplan.tcl``: ``u_color_b1_h1`` set to PLACED, moved 2 um
       south (y = 0.16 um, core edge at 2.16 um) and set FIRM again
     - ``make place``, floorplan stage
     - ``macro u_color_b1_h1.u_macro lies outside the core``
     - 1 (make 2)
   * - \(c) overlapping macros
     - the same edit, moving ``u_color_b1_h1`` 1 um west onto ``u_color_b1_h0``
     - ``make place``, floorplan stage
     - ``macro u_color_b1_h1.u_macro overlaps another macro``
     - 1 (make 2)
   * - \(c) macro off the manufacturing grid
     - ``place_macro`` at the seam plus 0.0005 um, and in a second run an odb move of one database unit
     - none, all four stages passed (see below)
     - none
     - 0
   * - \(c) macro pins off the M4 tracks (the check that replaced the grid test)
     - odb edit ahead of the macro checks in a copy of ``flow/floorplan.tcl``: ``u_color_b1_h1`` moved 12 nm north
     - floorplan stage
     - ``macro u_color_b1_h1.u_macro pin rdata_out[0] is off the M4 tracks``
     - 1
   * - \(d) unconnected supply pin
     - odb edit in ``flow/place.tcl`` after the last ``global_connect``: VDD of ``u_plane._3186_``
       (NAND2x1_ASAP7_75t_R) disconnected
     - ``make place``, place stage
     - ``supply pin u_plane._3186_/VDD is not connected``, then
       ``layout: place failed, see build/rop/logs/place.log``
     - 1 (make 2)
   * - \(e) one gate changed
     - copy of ``rop_placed.v`` with ``u_plane._3186_`` changed from NAND2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_R
       (same pins), checked by ``make equivalence EQUIV_NETLIST=build/faults/rop_placed_one_gate.v``
     - ``make equivalence``
     - both runs of the check (values left open by the RTL free, then as don't cares) found the netlists not
       equivalent, then
       ``make: *** [tools/synth.mk:86: build/rop/equivalence/passed.txt] Error 1``
     - 1 (make 2)
   * - \(f) edited case file
     - third line of ``tests/cases/depth_prepass.in``: idle count 0 changed to 1
     - ``make cases-check``
     - ``cases: differs depth_prepass.in`` and
       ``cases: generated files differ from the committed ones``
     - 1 (make 2)

Off-grid macro not caught
-------------------------

The grid test then in ``flow/floorplan.tcl`` could never fail. The technology LEF gives 1000 database units per
micron and a manufacturing grid of 0.001 um, so the grid is one database unit, and ``xMin % grid`` is zero for any
location that the database can hold. A ``place_macro`` call at 104.0045 um put ``u_color_b1_h1`` at 104.005 um,
rounded to the next unit, and the flow went on through placement. A move of one unit by odb did the same.

The test was replaced by one that can fail and matters to the router: every signal pin of every macro must have
its centre on an M4 track. A macro moved 12 nm north then stops the floorplan stage (last row of the table), and
the clean flow still passes with the same placed DEF as r02.

The same layout, with a 1 nm gap between ``u_color_b1_h0`` and ``u_color_b1_h1``, also passed
``scripts/check_floorplan.py``, since its back-to-back and south-edge tests allowed 1 nm. Both now require exact
abutment.

Notes
-----

* Each change to the constraints runs synthesis again. For (b), synthesis only warned and dropped the
  command, so the floorplan stage was the first to stop.
* A supply pin disconnected before the place stage is joined to its net again by ``global_connect``, so (d) was
  planted after the last ``global_connect``, just ahead of the check.
* For (e), the diagnosis of the check named other cells downstream, not ``u_plane._3186_``. The step took
  2 min 17 s, against 14 s for a pass, because the rule runs the check a second time after a failure whenever
  the RTL leaves values open.
* The constraint check looks for the timer's warnings, so a query with ``-quiet`` would pass it unreported. No
  constraint uses ``-quiet``, and we did not plant one.

Clean rerun
-----------

With every file restored and the layout results and stamps deleted, the clone ran all four layout stages again,
and ``make place``, ``make check-floorplan`` (0 failed), ``make cases-check`` (12 cases match, 26 tests) and
``make equivalence`` (equivalent) each exited with 0. The placed netlist was the same, byte for byte, as the
one that r02 left in the main build, with a worst slack of +37.4 ps at SS.
