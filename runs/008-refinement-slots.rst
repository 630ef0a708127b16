Run 008: refinement from register slots, and the layout rebuilt
================================================================

Review finding A1 put the workload at 2,328 Msamples/s against the goal of
3,000, because refinement read each block's region twice and its reads rarely
shared a cycle with a fill beat. Commit ``9459a49`` reads each 14 x 14 region
once into one of three 1,960-bit register slots, runs both refinement passes
from the slots, and lets the scheduler serve fill and refinement words in the
banks that the interpolator leaves free, with a one-beat holding register for
fill words not yet written. The layout was then rebuilt from synthesis with 8
threads (build folder ``flow8``, commit ``9459a49`` with the route and ECO
marker repair of commit ``cae3621``).

Bench
-----

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 006)
     - after
   * - workload ``output_msps``
     - 2,328
     - 3,073
   * - unrelated vectors, cycles a block
     - 60.9
     - 58.8
   * - first block row of a strip, cycles a block
     - 47
     - 36.5
   * - blending-only row, cycles a block
     - 35
     - 31.3

Every bench run passes bit for bit against the unchanged model and cases, and
neither the latency nor the reach assertion fired. Coverage and mutants pass.
The blending-only row is now paced by the interpolator's row sequencing, which
leaves about 2% of margin on the goal.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 006
     - run 008
   * - synthesis
     - 120,957 cells, 26,895 registers
     - 132,047 cells, 33,314 registers (refinement 32,008, scheduler 25,126)
   * - floorplan
     - core 438.5 x 125.3 um, 52.03%
     - core 457.4 x 130.7 um, 51.90%
   * - placement (flow report, SS)
     - 135,702 instances, WNS -39.1 ps, TNS -787 ps
     - 145,205 instances, WNS -113.5 ps, TNS -6,702 ps
   * - after the tree and its repair
     - not recorded
     - WNS +19.9 ps, hold +9.2 ps
   * - detailed route
     - 0 markers
     - 0 markers after the router's own passes
   * - ECO round
     - WNS +15.4 ps, hold +10.3 ps
     - 3,603 hold cells, 2 markers cleared in one reroute round; WNS +14.8
       ps, hold +11.3 ps
   * - final
     - 151,315 cells, 7.5% SLVT
     - 164,313 cells, 7.1% SLVT, 60.3% utilization

The placed WNS of -113.5 ps is worse than the -47 ps that earlier runs kept
to, because the six thousand new slot and holding registers load the clock
and the refinement region. Repair after the tree closed it.

Sign-off
--------

The command ran in three groups on this build, each with its own output
folder.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing, parasitics, corners, electrical,
       clocks, sdc, constrained, exceptions
     - pass; antenna N/A (the kit has no antenna rules)
   * - slack, 36 items
     - pass; setup +17.2 ps at SS in ``func`` (``w_ref_valid`` to the west
       skid buffer), hold +10.8 ps at FF
   * - gatesim, 22 items
     - pass
   * - power
     - 196.2 mW on the workload, 132.4 mW of it in the SRAMs (estimate:
       typical-only SRAM views, 3 mW added to each)
   * - ir
     - pass: 2.01% on VDD, 2.10% on VSS
   * - equiv, rtl, structure, crossings
     - pass; the RTL match rests on 20,000 random cycles for 3,598 of its
       101,688 compare points (the fill's column counters), and both
       comparisons hold ``scan_en`` at 0 and leave the scan outputs out
   * - lvs
     - pass, by tracing metal and vias to the cells' pins (the kit has no LVS
       deck), with the SRAMs as black boxes
   * - lock, design, bench, coverage, mutants, size, goals
     - pass; two mutants survive (``rtl/mctf_rdseq.sv`` line 422 and
       ``rtl/mctf_ring_cross.sv`` line 267); frozen, rebuilt, levels, faults
       and record N/A

Own checks on the ECO database: rules report passes, ``clk`` skew 36.9 ps,
port registers within 10.2 ps of their mean, SLVT 7.1%, scan shift through
all 32 chains, no control output unknown after reset. The views target wrote
the abstract LEF, the three Liberty views (one session each), SDC, netlist,
SPEF and GDS.
