Run 019: release 1.1
====================

Release 1.1 is commit ``d0e4d55``, tagged ``v1.1``. It holds the RTL,
constraints and layout scripts of release 1.0, and the change of run 018 in
``eco/`` and ``flow/eco_change.tcl``. Since run 018's commit ``7c4b392`` only
comments of the change's script and the documents have changed. The release
was built once by ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` in a
clean clone of the commit, with an empty ``build/`` linked to a folder under
``/var/cache``. That one command built release 1.0's database from synthesis
through its timing round, applied the change in the flow variant ``eco1``,
wrote both hand-off folders, proved the change's netlist equal to the patched
RTL, and then ran ``signoff run --release`` on ``mctf`` and on ``mctf_eco1``,
one after the other, each followed by the own checks on its database.

Verdicts
--------

::

    SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mctf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: mctf and mctf_eco1 done, exit 0

Both reports mark their run as a release. The ``record`` check compared each
run's figures with ``runs/signoff.csv``: 21 of 21 for ``mctf`` (the rows of
run 016) and 21 of 21 for ``mctf_eco1`` (the rows of run 018), so the
rebuild from a clean checkout gave both layouts' figures unchanged.

.. list-table::
   :header-rows: 1

   * - step
     - duration
     - peak memory of the process tree
   * - flow, synthesis to both hand-off folders and the change's equivalence
       proof
     - 12 min
     -
   * - ``signoff run signoff/mctf.toml --release`` at three jobs
     - 6,897 s
     - 25.5 GiB at 2,211 s
   * - own checks on release 1.0's database
     - about 1 min
     -
   * - ``signoff run signoff/mctf_eco1.toml --release`` at three jobs
     - 7,156 s
     - 28.0 GiB at 2,254 s
   * - own checks on the change's database
     - about 1 min
     -

The whole command took 4 h 9 min (4:08:35 by ``time``). The runs
followed one another, and the guard found 46 GB free before each.

The layouts are the ones judged before. ``mctf_final.def`` and
``mctf_eco1_final.def`` of the release build have the md5 sums of the build
that runs 017 and 018 judged (``9684578e`` and ``68aea5c6``), and the
change's synthesized netlist is the same file as in run 018.

Lines of the two runs::

    mctf                                              mctf_eco1
    N/A   frozen       nothing frozen                 PASS  frozen       7 of 7 items passed, 429 s
    PASS  bench        16 of 16 items passed, 939 s   PASS  bench        16 of 16 items passed, 1604 s
    PASS  slack        36 of 36 items passed, 2329 s  PASS  slack        36 of 36 items passed, 1731 s
    PASS  gatesim      24 of 24 items passed, 5760 s  PASS  gatesim      24 of 24 items passed, 6045 s
    PASS  drc          3 of 3 items passed, 6743 s    PASS  drc          3 of 3 items passed, 7076 s
    PASS  mutants      2 of 2 items passed, 6880 s    PASS  mutants      2 of 2 items passed, 7130 s
    PASS  goals        2 of 2 items passed, 0 s       PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s     PASS  record       21 of 21 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mctf`` (release 1.0's layout)
     - ``mctf_eco1`` (release 1.1)
   * - setup slack, ``func``, SS / TT / FF
     - +39.0 / +164.8 / +216.9 ps
     - +39.0 / +165.0 / +216.7 ps
   * - hold slack, ``func``, SS / TT / FF
     - +33.7 / +23.0 / +9.0 ps
     - +33.7 / +23.0 / +9.0 ps
   * - ``shift`` setup at SS, hold at FF
     - +729.7 ps, +9.0 ps
     - +729.7 ps, +9.0 ps
   * - frozen check against release 1.0
     - not applicable
     - 7 of 7: 27 cells added, 0 removed, 0 resized, 0 moved, 83 nets routed again
   * - synthesized cells, routed instances, cell area
     - 132,770, 164,669, 25,930 um2
     - 132,229 (patched copy), 164,696, 25,935 um2
   * - final utilization
     - 60.49%
     - 60.50%
   * - clock skew at ``clk`` registers (sign-off), port registers from their mean
     - 48.6 ps, 25.4 ps
     - 48.6 ps, 25.4 ps
   * - router markers, DRC beyond stock rules, LVS
     - 0, 0 (75,666 stock markers), 7 of 7
     - 0, 0 (75,678 stock markers), 7 of 7
   * - power on the workload, IR drop (estimates)
     - 196.4 mW, 2.02%
     - 196.4 mW, 2.02%
   * - throughput on the workload
     - 3,073.3 Msamples/s
     - 3,073.3 Msamples/s
   * - coverage, mutants
     - 99.89% / 99.86%; 30 of 30, 20 of 20
     - 99.89% / 99.86%; 30 of 30, 20 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - equivalence of the change's final netlist to the patched RTL (``make eco1-equiv``)
     - not applicable
     - EQUIVALENT

Own checks on the release 1.1 database and hand-off folder::

    rules report: 803 clock trunk nets, 0 segments below M6 away from pins, 0 unrouted
    rules report: 84246 padded cells, 0 pairs closer than their padding
    rules report: 1804 reserved M7 tracks, 84380 M7 shapes, 0 on a reserved track
    skew: clk      33005 registers, latency 356.2 to 407.9 ps, skew 51.6 ps
    skew: ring_clk   321 registers, latency 102.0 to 108.2 ps, skew 6.1 ps
    skew: 959 port registers, mean 377.9 ps, farthest u_w_ref_skid.in_ready$_DFF_P_ at 27.1 ps from it
    slvt: SLVT share 8.0%, limit 25.0%
    util: starting utilization 52.08%, target 52.0% within 0.5 points
    scan shift: simulating 1133 cycles on 32 chains
    scan shift: PASS
    xcheck: PASS
    outline: PASS, LEF, GDS and DEF all match the frozen outline
    timing model: PASS, every interface within 5 ps in func and shift at SS, TT, FF

The own checks on release 1.0's database in the same command gave the lines
of run 017 and ended with ``timing model: PASS, every interface within 5 ps
in func at SS, TT, FF``. The largest difference between a Liberty view of
release 1.1 and flat timing is 0.7 ps (``s_*`` output setup at SS and TT,
``func`` and ``shift``).

``make faults`` on the release build (103 s) failed every own check on its
broken input, as it must, the ``shift`` views of the change's folder
included::

    rules report fault: the check failed on the broken input, as it must
    skew fault: the check failed on the broken input, as it must
    slvt fault: the check failed on the broken input, as it must
    util fault: the check failed on the broken input, as it must
    scan shift fault: the check failed on the broken input, as it must
    xcheck fault: the check failed on the broken input, as it must
    outline fault: the check failed on the broken input, as it must
    timing model fault: the check failed on the broken input, as it must
    timing model missing view fault: the check failed on the broken input, as it must
    timing model shift fault: the check failed on the broken input, as it must

Hand-off
--------

``make views`` wrote ``build/handoff`` (release 1.0's layout, unchanged in
content from run 017) and ``build/eco1/handoff`` (release 1.1). The manifest
of release 1.1, without the checksums and the build folder::

    # mctf hand-off views, written at commit d0e4d55
    # The three SPEF files are one extraction: the kit's rules hold one corner.
    file                 view          corner or mode
    mctf.gds             GDS           -
    mctf.lef             abstract LEF  -
    mctf.def             DEF           -
    mctf.v               netlist       -
    mctf_SS.lib          Liberty       SS
    mctf_TT.lib          Liberty       TT
    mctf_FF.lib          Liberty       FF
    mctf_shift_SS.lib    Liberty       shift at SS
    mctf_shift_TT.lib    Liberty       shift at TT
    mctf_shift_FF.lib    Liberty       shift at FF
    mctf_SS.spef         SPEF          SS
    mctf_TT.spef         SPEF          TT
    mctf_FF.spef         SPEF          FF
    sdc/mctf_func.sdc    SDC           func
    sdc/mctf_shift.sdc   SDC           shift
    sdc/mctf_common.sdc  SDC           func, shift
    rules_report.txt     rules report  -

Each Liberty view was written in a session that loads only its own corner.

What is open
------------

- ``signoff/pending`` holds one row, ``early/mctf_eco1:exceptions:paths``, a
  fault of the command in the early run on the change's unstitched
  synthesized netlist. It was tried again with sign-off 1.6d before this run
  and failed as before (4 of 11 exceptions match no path). Neither release
  run reads it: both whole runs passed every item with the release bars.
- Hold at FF is +9.0 ps on an SRAM write-data pin in both layouts.
- The hand-off SPEF is the flow's extraction. Power, IR drop and every SRAM
  path rest on the SRAMs' typical-only views, so they are estimates.
- The bench's ``rst_n`` sweeps across a ``CTRL`` transfer start after the
  write has left the testbench, and no offset gave the old set, so the branch
  that then checks the next frame has not run. By the interface page the
  core takes the old set only when its reload request reaches the ring side
  before the write lands in ``CTRL``. The reset and the request's
  synchronizer take longer than the write does at every offset of the sweep,
  so a sweep that starts a few ``ring_clk`` cycles before the write would be
  needed to reach the branch. This is reasoning, not a run.
