Run 006: the scan-out tie net and the final netlist
===================================================

In run 005 the workload passed on the synthesized netlist but failed on the
final one with 1,762 of 12,288 beats wrong, so power and IR drop could not
run. The structure check of the same database flagged one net:

::

   fail drivers: 1 nets with drivers that can fight not listed under
        [[allow]] what = "drivers": scan_out[0]

Netlists written from the databases after floorplan, placement, clock tree,
global route and detailed route all passed the workload in gate-level
simulation, and so did a netlist written from the ECO database itself. Only
the netlist that sign-off writes from the DEF failed. The DEF holds a net
named ``scan_out[0]`` that ties a constant input of the blender
(``u_predict.u_blend.bl_carry[22]``) to a tie cell: synthesis had shared the
RTL's tie-off of ``scan_out[0]`` with that input, and the scan stitch moved the
port to chain 0's last flop but left the net with its old name. Read back from
the DEF, that name merges with the port, so the tie cell and the flop drive
one net.

The stitch now renames such a net (``scan_out_tie_0``). The rebuilt layout
(build folder ``flow6``, commit ``fe9e635``) is the same as run 005's in every
cell and wire but this net's name: 0 router markers, WNS -39.1 ps after
placement and +15.4 ps after the ECO round (flow reports).

.. list-table::
   :header-rows: 1

   * - check
     - run 005
     - run 006
   * - structure
     - 5 of 6, drivers fail
     - 6 of 6
   * - gate-level workload on the final netlist
     - 1,762 beats wrong
     - passes from three random starts and from all ones
   * - crossings
     - 5 of 6, a shift-mode reset entry matched nothing
     - 5 of 5, entry removed (commit ``21c645f``)

Sign-off groups ``gatesim``, ``power`` and ``ir`` were then run on this build.
Gate-level simulation passes every run on the synthesized and final netlists
from three random starts and from all ones (22 items). The workload gives
184.2 mW, an estimate because the SRAM views are typical only and 3 mW is
added for each SRAM. Static IR drop fails:

::

   fail drop/VDD: 3.4243 % (at most 3), 24 mV at g_wbank[10].u_sram.u_macro
   fail drop/VSS: 3.1619 % (at most 3), 22.1 mV at g_wbank[6].u_sram.u_macro

The worst points lie at window banks, where the M5 straps that cross the SRAM
supply pins are the only path down from the M8/M9 mesh. Denser M5 straps over
the banks and a tighter M8/M9 pitch are the next change; they were not tried.
