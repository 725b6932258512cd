r04: first pass through clock tree, routing and sign-off
=========================================================

The placed design of the trial netlist went through the new stages: clock
tree, repair at SS and FF, global and detailed routing, fill, the ECO stage
and the GDS merge (commit 1c4c561, 8 threads). The flow's constraints leave
``scan_en`` free, so hold repair sees the shift paths too.

Routing at the macro pins
-------------------------

The first detailed route ended with 628 markers, all on M4 at two macro pin
edges (x = 61.5 and 69.6 um): corner spacing, end-of-line and short markers
between pin wires and the macro's own M4 supply stripes, which stop 24 nm
inside the pin edge. The router had dropped V4 vias straight onto the pins
from M5 tracks that pass over them. Their M4 landings then sit against the
ends of the supply stripes.

A wider channel was tried first (5.5 um for 4 um, one run). The markers moved
with the macros to the west and east pin edges (696 markers at x = 15.5 and
110.9 um), so channel width was not the cause. Which pin edges failed
followed where the M5 tracks fell on the 24 nm pins: where no track crossed a
pin, the router left it on M4, as it should.

Fix: each pair seam moves by whole sites until no M5 track passes within
8 nm of a pin of either macro of the pair. The floorplan stage stops if a pin
still lies under a track. The channel is back at 4 um.

.. list-table::
   :header-rows: 1

   * - route
     - markers after detailed routing
   * - seams on the site grid, 4 um channel
     - 628 (M4 at x = 61.5 and 69.6 um)
   * - seams on the site grid, 5.5 um channel
     - 696 (M4 at x = 15.5 and 110.9 um)
   * - seams clear of M5 tracks, 4 um channel
     - 0

Sign-off
--------

``signoff run signoff/rop.toml`` on this layout failed two checks:

- ``electrical`` (port_buffers): ``w_quad_valid`` drove an AND gate straight
  from its pin. Synthesis had put no buffer there, since the other inputs go
  to registers.
- ``record``: ``runs/signoff.csv`` did not exist yet.

Every other check passed, among them slack in both modes at SS, TT and FF
(setup +45.4 ps at SS, hold +6.6 ps at FF), clocks, routing, drc, lvs, ir
(0.80%) and gatesim. The fix for the port buffer is in run r05.
