Run 005: first full pass to GDS and sign-off by group
=====================================================

The RTL and flow of commit ``8cb6693`` were built from synthesis to GDS with
8 threads (build folder ``flow3``), the scripted ECO round was run on the
routed database, and the sign-off command was run one group at a time, each
with its own output folder, because a whole run at about 150,000 placed cells
needs more memory than the machine has.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 120,957 cells, 26,895 registers
   * - floorplan
     - core 438.5 x 125.3 um, 52.03% starting utilization
   * - placement
     - 135,702 instances, WNS -39.1 ps, TNS -787 ps at SS (flow report)
   * - global route
     - no overflow on the real capacity; WNS +10.6 ps (flow report)
   * - detailed route
     - 0 router markers, 1.39 m of wire, 1,685,374 vias
   * - ECO round
     - 3,328 hold cells and 3 resized; WNS +15.4 ps, hold +10.3 ps (flow
       report); 0 router markers
   * - final
     - 151,315 cells (no fill, decap or tap), 60.1% utilization, 7.5% SLVT

Own checks on the ECO database: rules report passes, ``clk`` skew 48.1 ps over
26,576 registers, port registers within 14.0 ps of their mean, ``ring_clk``
skew 6.2 ps, SRAM clock pins -3.7 to +27.1 ps off the register mean, SLVT
7.5%, starting utilization 52.03%, scan shift through all 32 chains, and no
control output unknown after reset.

Sign-off groups
---------------

``layout``: placement, macros, grid and routing pass; antenna is N/A (the kit
has no antenna rules). ``power`` and ``ir`` could not run, because the
workload run fails on the final netlist:

::

   [tb] ERROR at cycle 12565: s_vec frame 0 of workload (job 0) block 1:
        got 003707ee, expected 003207ee
   [tb] 1 frames, 12288 s_out beats, 1762 mismatches

``timing``, first pass: slack failed 6 of 36 items, all on scan ports in
``func`` (``scan_in[9]`` to a scan input pin, -4.374 ns; a chain's last flop
to ``scan_out[13]``, -4.330 ns), because the specification's 5 ns budget for
those ports cannot fit a 0.943 ns clock. Electrical failed on three hold cells
of the ECO round that drove long SRAM address nets (36 fF, 0.84 ns slew at SS).

Fixes before the second timing pass: the scan ports get eleven core cycles in
``func`` by multicycle paths, with a reason in the constraints, and every bench
run now drives ``scan_in`` at random with ``scan_en`` low, which shows that no
flop takes them in ``func``; the ECO round ends with ``repair_design``.

``timing``, second pass: slack passes all 36 items (setup and hold, both modes,
SS, TT and FF). Electrical fails only ``port_buffers``: 28 ``scan_out`` ports
are driven by a chain's last flop, which also feeds logic. The stitch now puts
a buffer between each chain's last flop and its ``scan_out`` port.

What was not run
----------------

``logic`` (equivalence, RTL match, structure, crossings), ``decks`` (DRC and
LVS), ``gatesim`` over all runs and ``project`` were not run on this build.
The equivalence proof of the placed netlist ends undecided in CI.
