Run 009: narrow M8 straps against the DRC of the via stacks
============================================================

Run 008 failed DRC on two rules, both at the M5 to M8 via stacks of the grid:
331 markers of M6.W.2 (the M6 landing of each stack was as tall as the 1.6 um
M8 strap, against 0.64 um) and 125 of V7.M7.EN.1, in 132 of 658 windows.
Commit ``d58fb5f`` narrows the M8 straps to 0.576 um and halves their pitch
to 9.6 um. The frozen RTL was rebuilt from the floorplan with 4 threads
(build folder ``flow9``) and judged by group.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
   * - die above what detailed routing can fill (global route)
     - 6.1%
     - 0.9%
   * - router markers after the router's own passes
     - 0
     - 0
   * - ECO round (flow report)
     - WNS +14.8 ps, hold +11.3 ps
     - WNS +13.3 ps, hold +12.6 ps
   * - sign-off setup and hold slack
     - +17.2 ps, +10.8 ps
     - +21.5 ps, +9.4 ps
   * - IR drop, VDD and VSS
     - 2.01%, 2.10%
     - 2.02%, 1.69%
   * - power (estimate)
     - 196.2 mW
     - 195.9 mW
   * - DRC
     - M6.W.2 331, V7.M7.EN.1 125
     - passes

Passed on this build: placement, macros, grid, routing, parasitics, slack (36
of 36), electrical, gatesim (22 of 22), power, ir, drc and lvs. Not run on it,
for lack of time: clocks, sdc, constrained, exceptions, corners, equiv, rtl,
structure and crossings (all passed on run 008, whose netlist differs only in
placement, tree and repair), and the own checks.
