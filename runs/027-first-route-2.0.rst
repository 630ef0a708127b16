Run 027: first route and first whole run of release 2.0
=======================================================

The RTL of commit ``248f647`` (run 024's placement, with the blend weights
registered) went through ``make cts route finish eco views`` at 6 threads in
its placed build, and then through ``make signoff-run SIGNOFF_JOBS=2``, the
first whole sign-off run of release 2.0. The flow took under 15 minutes from
the placed database to the hand-off folder.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree and repair
     - 28,505 hold buffers (18,364 endpoints, 19,835 of the final hold
       buffers drive a scan input), setup +31.2 ps and hold +10.0 ps in the
       flow's timing, utilization 73.6%
   * - global route
     - no overflow (2,265 gcell edges over the adjusted capacity, none short
       of tracks)
   * - detailed route
     - 25,204 router markers in the first pass, 0 after 7 passes, 88 s
   * - finish
     - setup +32.9 ps, 219,704 standard cells, utilization 73.7%
   * - ECO round
     - 6,294 hold buffers and 9,576 cells resized for a hold margin of
       14 ps, 0 router markers, setup +26.4 ps and hold +13.8 ps in the
       flow's timing, 225,999 standard cells, utilization 74.2%

The 36,117 hold buffers take about 2,700 um2, 4.5% of the core. Most sit on
the scan path between neighbouring flip-flops, where the clock skew of the
tree (bounded to 40 ps) exceeds a flip-flop's clock-to-output less its hold
time at the fast corner, the 8 ps of hold uncertainty and the flow's margin.

Whole run
---------

The run was stopped after 2 hours 12 minutes, with 31 of the 132 DRC windows,
the gate-level bench and the mutants still running, to move to the merged RTL
of runs 025 and 026. Up to then::

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: n_rsrc_valid
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed

Not judged: ``drc``, ``routing``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``mutants``, ``gatesim``, ``goals`` and ``record``, and the
own checks that follow a whole run.

Port buffer
-----------

The flow buffers every input port before global placement, and the
timing-driven global placement then rebuffers port nets. On ``n_rsrc_valid``
it left the port wired straight into the skid buffer's ``AND2x4`` (``push``),
320 um from the pin. In release 1.x the same step kept the buffer. The
hook after global placement (``flow/port_buffers.tcl``) now puts a buffer
back on any data input whose single load is not a buffer or an inverter. On
the merged RTL it put back one buffer, on ``n_rsrc_valid``.

The same placement showed ``w_ref_valid`` reaching 641 entry enables of its
skid buffer (-82 to -103 ps placed at SS). The skid buffer behind a pin now
loads the free entry in every ready cycle, valid or not, so the valid pin
drives only the count (commit ``c055d96``). While the port is ready at most
one entry holds a beat, and the write pointer names the other one.
