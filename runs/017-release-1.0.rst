Run 017: release 1.0
====================

Release 1.0 is commit ``d9adb97``, tagged ``v1.0``. It holds the same RTL,
constraints and flow as run 016's commit ``280d221``, with only documents and
records changed since. The release was built once by ``make signoff`` in a
clean clone with an empty ``build/`` (linked to a folder under ``/var/cache``)
at 4 threads, with ``SIGNOFF_FLAGS`` empty so that the ``record`` check
compares the rebuilt figures with ``runs/signoff.csv`` of run 016 instead of
writing them anew. ``signoff run signoff/mctf.toml --release`` then judged
the same build, into a folder of its own.

Verdicts
--------

::

    make signoff:  SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release:     SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (report: release true)

.. list-table::
   :header-rows: 1

   * - run
     - duration
     - peak memory of the process tree
   * - flow, synthesis to hand-off views (``make synth floorplan place``,
       ``make cts route finish eco``, ``make views``)
     - about 10 min
     -
   * - whole ``signoff run`` at three jobs (in ``make signoff``)
     - 7,258 s
     - 26.9 GiB at 2,757 s
   * - own checks after it
     - about 4 min
     -
   * - ``signoff run --release`` at three jobs
     - 6,817 s
     - 24.3 GiB at 2,887 s

Lines of the release run::

    PASS  slack        36 of 36 items passed, 2170 s
    PASS  gatesim      24 of 24 items passed, 5603 s
    PASS  drc          3 of 3 items passed, 6761 s
    PASS  mutants      2 of 2 items passed, 6796 s
    PASS  record       21 of 21 items passed, 0 s

Its report marks the run as a release. With ``signoff/pending`` empty and no
extra bench, it judged the same items as the first run and gave the same
figures. It ran beside a gate-level run of the later testbench (below) and a
CI run, and was shorter than the first run by 441 s.

The ``record`` check passed 21 of 21 figures: the rebuild from a clean
checkout gave exactly run 016's figures, so the flow repeats at a fixed
thread count.

Figures
-------

Every figure below is the release build's, from the ``make signoff`` run.
They equal run 016's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +39.0 / +164.8 / +216.9 ps
   * - hold slack, ``func``, SS / TT / FF
     - +33.7 / +23.0 / +9.0 ps
   * - ``shift`` setup at SS, hold at FF
     - +729.7 ps, +9.0 ps
   * - worst hold path (FF)
     - ``u_sched.bank_wdata[746]`` to ``g_wbank[11].u_sram.u_macro/wd_in[42]``
   * - synthesized cells, routed instances, cell area
     - 132,770, 164,669, 25,930 um2
   * - die, core, final utilization
     - 461.70 x 135.00 um (62,330 um2), 457.38 x 130.68 um, 60.49%
   * - clock skew (own script, SS), port registers
     - 51.6 ps over 32,999 registers, 27.1 ps over 959 (sign-off 25.4 ps)
   * - IR drop, VDD and VSS
     - 2.02% (14.1 mV), 1.70% (11.9 mV)
   * - power on the workload (estimate)
     - 196.4 mW
   * - DRC beyond stock rules, LVS
     - 0 (132 of 658 windows), 7 of 7
   * - throughput on the workload
     - 3,073.3 Msamples/s
   * - coverage, mutants
     - lines 99.89%, branches 99.86%; 30 of 30 and 20 of 20
   * - gate-level simulation
     - 24 of 24

Own checks on the release build::

    rules report: 803 clock trunk nets, 0 segments below M6 away from pins, 0 unrouted
    rules report: 84233 padded cells, 0 pairs closer than their padding
    rules report: 1804 reserved M7 tracks, 84347 M7 shapes, 0 on a reserved track
    skew: clk      32999 registers, latency 356.2 to 407.9 ps, skew 51.6 ps
    skew: 959 port registers, mean 377.9 ps, farthest u_w_ref_skid.in_ready$_DFF_P_ at 27.1 ps from it
    slvt: SLVT share 8.0%, limit 25.0%
    util: starting utilization 52.08%, target 52.0% within 0.5 points
    scan shift: PASS
    xcheck: PASS
    outline: PASS, LEF, GDS and DEF all match the frozen outline
    timing model: PASS, every interface within 5 ps at SS, FF

``make faults`` ran on the release build with the release commit's
scripts. Every own check failed on its broken input, as it must::

    rules report fault: the check failed on the broken input, as it must
    skew fault: the check failed on the broken input, as it must
    slvt fault: the check failed on the broken input, as it must
    util fault: the check failed on the broken input, as it must
    scan shift fault: the check failed on the broken input, as it must
    xcheck fault: the check failed on the broken input, as it must
    outline fault: the check failed on the broken input, as it must
    timing model fault: the check failed on the broken input, as it must

Hand-off
--------

``make views`` wrote the hand-off folder of the release build. Its manifest,
without the checksums and the build folder::

    # mctf hand-off views, written at commit d9adb97
    # The three SPEF files are one extraction: the kit's rules hold one corner.
    file                 view          corner or mode
    mctf.gds             GDS           -
    mctf.lef             abstract LEF  -
    mctf.def             DEF           -
    mctf.v               netlist       -
    mctf_SS.lib          Liberty       SS
    mctf_TT.lib          Liberty       TT
    mctf_FF.lib          Liberty       FF
    mctf_SS.spef         SPEF          SS
    mctf_TT.spef         SPEF          TT
    mctf_FF.spef         SPEF          FF
    sdc/mctf_func.sdc    SDC           func
    sdc/mctf_shift.sdc   SDC           shift
    sdc/mctf_common.sdc  SDC           func, shift
    rules_report.txt     rules report  -

Each Liberty view is written in a session that loads only its own corner. The
outline check passes on the LEF, GDS and DEF. The timing model check of the
release commit compares SS and FF. With the scripts of commit ``8f9ae05`` it
was run on the same views at SS, TT and FF, and every interface lies within
0.7 ps of flat timing at all three (largest difference at SS and TT, ``s_*``
output setup). The same scripts gave the clock figures of the integration
notes at FF and TT::

    skew: clk      32999 registers, latency 227.5 to 255.7 ps, skew 28.2 ps     (FF)
    skew: 959 port registers, mean 242.0 ps, farthest u_w_ref_skid.in_ready$_DFF_P_ at 13.1 ps from it
    skew: clk      32999 registers, latency 272.6 to 308.8 ps, skew 36.2 ps     (TT)

The interface margins of the integration notes come from ``make interface-slack``
(commit ``e88d2dc``) on the same views. The output margins it gives lie within
6 ps of sign-off's worst port paths (``w_ref_ready`` at SS: 185.1 ps against
190.8 ps, ``e_ring_out_data[20]`` hold at FF: 56.9 ps against 56.8 ps).

What is open
------------

- Hold at FF is +9.0 ps, on an SRAM write-data pin. It meets the
  specification (the 8 ps hold uncertainty lies inside the figure), but the
  ECO round aimed at 14 ps and reached +11.9 ps in the flow's timing.
- The hand-off SPEF is the flow's extraction with the kit's one set of rules.
  Sign-off extracts again with its own via resistances, and reads the SRAM
  input pins about 3 ps lower in hold.
- No ``shift`` timing view is written. The ``shift`` SDC is handed off.
- Power, IR drop and every SRAM path rest on the SRAMs' typical-only views,
  so they are estimates.
- The release commit's bench has twelve runs without ``park``. The ``park``
  run (review row D4), the reset window check that follows the interface page
  and the longer ring reset sweep came after the release. With the testbench
  of commit ``e88d2dc``, ``signoff run --only gatesim`` on the release build's
  netlists passed 24 of 24 items, ``park`` included, in 2,937 s at two jobs
  (peak 5.9 GiB). The functional checks passed with the same testbench on
  commit ``129150d`` (bench 16 of 16, coverage 99.89% of lines and 99.86% of
  branches, mutants 30 of 30 and 20 of 20).
