Run 007: power grid pitch, scan port buffers and router markers
===============================================================

Run 006 left three layout faults: static IR drop of 3.42% on VDD and 3.16% on
VSS against 3%, 28 ``scan_out`` ports without a buffer, and a detailed route
whose clean result depended on luck. This run changed the grid, the scan
stitch and the routing steps, and rebuilt the RTL of run 006 from the
floorplan on with 8 threads (build folder ``flow7``, commits ``c56aefa`` to
``2d3b28b``).

IR drop
-------

The segment currents of run 006's drop analysis show where the drop builds
up. Each SRAM draws about 5 mA at one point. Up to 0.9 mA runs up each M5
strap over the bank to the nearest M8 strap, and the M8 strap over the bank
row carries up to 6 mA sideways to the nearest M9 strap, 40 um apart:

::

   M8,89.6840,9.8280,M8,92.6190,9.9870,5.974e-03
   M5,132.6920,7.9920,M5,132.6920,8.6190,8.959e-04

The worst bank (``g_wbank[10]`` at x = 113.6 um) lies midway between two M9
straps. Candidate grids were compared by an estimate of our own on the
placed layout, with the workload's power per instance from run 006 and the
sign-off resistances, which gave 3.39% for the old grid against sign-off's
3.42%:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - cost
   * - as in run 006 (M8 19.2 um, M9 40 um)
     - 3.39%
     -
     -
   * - M9 every 10 um
     - 1.98%
     - 1.81%
     - none, M9 holds only the grid
   * - M9 every 8 um
     - 1.92%
     -
     - none
   * - M8 every 9.6 um and M9 every 10 um
     - 1.16%
     - 1.05%
     - twice the M5 to M8 via stacks, each blocking about 25 M6 tracks
   * - M9 every 10 um, at most 4 or 8 cut rows in each M5 to M8 stack
     - 3.69%, 2.91%
     -
     - stacks block fewer M6 tracks

M9 every 10 um was taken, because it costs no routing track. Denser M8 would
have halved the figure again, but M6 over the banks is the tightest routing
in the block (below), and fewer cut rows add more drop than they save.

Scan port buffers
-----------------

The stitch now drives each ``scan_out`` port through a BUFx2 placed at the
pin. The same change in run 005 had left 13 router shorts. Those shorts were
not at the buffers but on M6 over the banks, beside the M5 to M8 via stacks,
and the rebuilt layout of this run showed 14 in the same places.

Router markers
--------------

Global routing names the tightest gcells over the banks, at 123% of what
detailed routing can fill:

::

   [INFO GRT-9011] Tightest area (163.0, 17.1) (165.3, 19.4) um: 123% of what
   detailed routing can fill; 6.6% of the die is above 100%.

Over a macro M6 is the only horizontal layer, and the route step had given
global routing 90% of M6 everywhere. Global routing now holds back 35% of M6
over each macro, and the nets at any marker that detailed routing leaves are
taken up and routed again from their guides, for at most three rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tightest gcell
     - 123% over bank 12
     - 114% beside bank 1
   * - die above 100%
     - 6.6%
     - 6.1%
   * - markers after the router's own passes
     - 14
     - 13
   * - markers after the repair
     -
     - 0 after one round (17 nets)

Sign-off
--------

The groups ``layout`` and ``timing`` were started on this build with three
jobs. Grid, placement, macros, routing, parasitics, corners and slack (36 of
36) passed, and electrical passed every item, so the ``port_buffers`` row
left the pending list. The run was stopped before ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` had reported, because the RTL change of
run 008 replaced this build. IR drop, gate-level simulation and power were
not run on it. The own checks passed on its ECO database: ``clk`` skew 55.3
ps, port registers within 11.7 ps of their mean, SLVT 8.1%, scan shift
through all 32 chains, no control output unknown after reset, and the rules
report.
