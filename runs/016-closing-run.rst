Run 016: the closing build, SIGNOFF PASS
========================================

Commit ``280d221`` was built in a clean clone with an empty ``build/`` by the
steps of ``make signoff``, at 4 threads: ``make synth floorplan place``,
``make cts route finish eco`` and ``make views`` (together about 11 minutes),
then ``make signoff-run``, which runs one whole ``signoff run`` at three jobs
with ``--record`` and then the own checks. The run took 7,321 s and its
process tree peaked at 25.7 GiB at 2,596 s, so three jobs fit the 48 GB
machine with room to spare. Against run 015 it adds the scan pins that stand
inside the die (commit ``85af36e``) and the two view checks among the own
checks.

::

    SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 7152 s
    PASS  mutants      2 of 2 items passed, 7300 s
    PASS  gatesim      24 of 24 items passed, 5877 s

Failures by class
-----------------

No check failed in this run, nor in the part of run 015 that ran. The class
that failed before this round was the bench (``stalls`` with seed 22, and with
it gate-level simulation and mutants), fixed in the RTL (run 011). The own
outline check failed once on run 013's views (GDS 461.70 x 135.10 um) and
passes here.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009 (frozen RTL)
     - run 016
   * - setup slack at SS, ``func``
     - +21.5 ps
     - +39.0 ps
   * - hold slack at FF
     - +9.4 ps
     - +9.0 ps
   * - flow's slack after the ECO round, setup and hold
     - +13.3 ps, +12.6 ps
     - +29.2 ps, +11.9 ps
   * - synthesized cells, routed instances (run 008 for the frozen RTL)
     - 132,025, 164,313
     - 132,770, 164,669
   * - IR drop, VDD and VSS
     - 2.02%, 1.69%
     - 2.02%, 1.70%
   * - power on the workload (estimate)
     - 195.9 mW
     - 196.4 mW
   * - DRC markers beyond stock rules
     - 0
     - 0
   * - mutants caught, all and control
     - one survivor
     - 30 of 30, 20 of 20

Hold at FF is 0.4 ps under run 009's figure. The worst path ends on an SRAM
write-data pin::

    Startpoint: u_sched.bank_wdata[746]$_DFF_P_
    Endpoint: g_wbank[11].u_sram.u_macro
      ... g_wbank[11].u_sram.u_macro/wd_in[42] (fakeram7_128x64)

The ECO round repairs hold to 14 ps in the flow's timing but stopped at
+11.9 ps, and sign-off reads the SRAM pins about 3 ps lower. It passes the
specification's limit (8 ps of uncertainty inside the figure); the next ECO
round can add a delay cell at that pin.

Own checks
----------

::

    rules report: 803 clock trunk nets, 0 segments below M6 away from pins, 0 unrouted
    rules report: 84233 padded cells, 0 pairs closer than their padding
    rules report: 1804 reserved M7 tracks, 84347 M7 shapes, 0 on a reserved track
    skew: clk      32999 registers, latency 356.2 to 407.9 ps, skew 51.6 ps
    skew: 959 port registers, mean 377.9 ps, farthest u_w_ref_skid.in_ready$_DFF_P_ at 27.1 ps from it
    slvt: SLVT share 8.0%, limit 25.0%
    util: starting utilization 52.08%, target 52.0% within 0.5 points
    scan shift: simulation PASS
    xcheck: PASS
    outline: PASS, LEF, GDS and DEF all match the frozen outline
    timing model: PASS, every interface within 5 ps at SS, FF

The timing model's largest difference is 0.7 ps (SS, ``s_*`` output setup).
The hand-off folder's manifest names commit ``280d221`` and this build folder
for every file.

Not run
-------

The release run (``--release``) was not made on this build. The fault targets
of the own checks (``make faults``) were not rerun on this build; the view
checks' faults were run on run 013's views.
