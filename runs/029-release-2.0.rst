Run 029: release 2.0
====================

Release 2.0 is commit ``67b460f``, tagged ``v2.0``. Its RTL, constraints and
layout scripts are those of commit ``848f35d`` (run 028); the two commits
after it change the README and ``runs/signoff.csv``, whose ``mctf`` rows a
recording run on run 028's build renewed for release 2.0 (``signoff run
--only lock,design,bench,size,placement,routing,slack,power,constrained,exceptions
--record -j 3``, SIGNOFF PARTIAL with 10 checks passed, 8,270 s, peak
21.5 GiB).

The release was built once by ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4 THREADS=4`` in a clean clone of the commit, with an empty
``build/`` linked to a folder under ``/var/cache``. That one command ran
synthesis, floorplan, scan, placement, clock tree, routing, GDS and the ECO
round, wrote the hand-off views, and then ran ``signoff run --release`` on
``mctf`` at four jobs, followed by the own checks on its database.

Verdict
-------

::

    SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks and sign-off of signoff/mctf.toml done, exit 0

The report marks the run as a release (``release: true``). The ``record``
check compared the run's figures with ``runs/signoff.csv``: 21 of 21 equal
within their tolerance, so the rebuild from a clean checkout gave the
recorded figures.

.. list-table::
   :header-rows: 1

   * - step
     - duration
     - peak memory of the process tree
   * - flow, synthesis to the hand-off views
     - about 9 min (clock tree 97 s, global route 60 s, detailed route 82 s,
       ECO round 42 s)
     -
   * - ``signoff run signoff/mctf.toml --release`` at four jobs
     - 6,134 s
     - 30.0 GiB at 1,278 s
   * - own checks on the release database
     - about 2 min
     -

The whole command took 1 h 54 min (113m39s by ``time``). The guard found
46 GB available before the sign-off run.

The layout is the one that run 028 built: ``mctf_final.def`` of the release
build has run 028's md5 sum (``d8ca5034``), and the synthesized netlist
too (``8d46bbb8``), so the flow at four threads repeats exactly.

Lines of the run, with the time from its start at which each check ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  crossings    5 of 5 items passed, 327 s
    PASS  coverage     3 of 3 items passed, 328 s
    PASS  lvs          7 of 7 items passed, 1531 s
    PASS  macros       11 of 11 items passed, 1592 s
    PASS  rtl          7 of 7 items passed, 1694 s
    PASS  electrical   13 of 13 items passed, 1756 s
    PASS  parasitics   3 of 3 items passed, 1760 s
    PASS  slack        36 of 36 items passed, 1766 s
    PASS  corners      11 of 11 items passed, 1766 s
    PASS  power        4 of 4 items passed, 2292 s
    PASS  ir           2 of 2 items passed, 3183 s
    PASS  gatesim      24 of 24 items passed, 4383 s
    PASS  exceptions   3 of 3 items passed, 4784 s
    PASS  clocks       16 of 16 items passed, 4786 s
    PASS  constrained  19 of 19 items passed, 4786 s
    PASS  sdc          23 of 23 items passed, 4786 s
    PASS  routing      6 of 6 items passed, 5417 s
    PASS  drc          3 of 3 items passed, 5908 s
    PASS  mutants      2 of 2 items passed, 6110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

Notes that the run printed and that bound what the figures mean:

- ``equiv``: compared only with ``scan_en`` at 0; the 32 ``scan_out``
  outputs are not compared.
- ``rtl``: not a full proof; 323 of 128,520 compare points (bits of the
  horizontal filters' row taps) rest on 20,000 random cycles.
- ``slack``, ``power``, ``ir``: paths, power and drop that touch the SRAMs
  are estimates, since their views are typical only.
- ``power``: activity comes from a run without cell delays, so glitch power
  is left out.
- ``drc``: the deck ran on 132 of the die's 658 windows; 81,572 markers lie
  in 13 rules that stock blocks break too and are not judged.
- ``crossings``: the mode ``shift`` only shifts scan chains and was not
  searched.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 029)
   * - setup slack, ``func``, SS / TT / FF
     - +32.2 / +145.6 / +177.2 ps (SS: the interpolator's odd pick register
       into a vertical filter)
   * - hold slack, ``func``, SS / TT / FF
     - +26.7 / +21.5 / +13.4 ps (FF: inside the half-pel array)
   * - ``shift`` setup at SS, hold at FF
     - +701.2 ps, +13.4 ps
   * - clocks
     - skew 63.7 ps; port registers at most 29.1 ps from their mean at SS
       (limit 47.2 ps); clock pin slew 40.1 ps at TT (limit 60)
   * - workload throughput, unrelated vectors
     - 4,119.7 Msamples/s (goal 4,000), 38.1 cycles a block
   * - synthesized cells (sign-off's count), routed cells, cell area
     - 154,103 (153,609 logic, 42,258 registers), 201,372, 32,169 um2
   * - starting and final utilization (own check)
     - 59.49%, 70.93%
   * - wire length, vias
     - 1.764 m, 2,224,290
   * - router markers, DRC beyond stock rules, LVS
     - 0, 0 (81,572 stock markers), 7 of 7 (0 shorts, 0 of 215,587 nets
       open)
   * - power on the workload at TT (estimate)
     - 210.8 mW: SRAMs 132.3, sequential 37.7, combinational 27.2, clock
       13.7; internal 109.5, switching 32.3, leakage 3.0
   * - static IR drop (estimate)
     - 2.15% VDD, 1.71% VSS
   * - coverage, mutants
     - lines 100%, branches 99.76% (two branches of the interpolator not
       taken); mutants 28 of 30 and control mutants 19 of 20 caught, one
       further control mutant proved equivalent
   * - gate-level simulation
     - 24 of 24
   * - timed endpoints, exceptions, excepted endpoints, multicycles
     - 172,690, 11, 516, 21

Own checks
----------

The own checks ran on the release database after the sign-off run and all
passed (lines from the log)::

   rules report: 1293 clock trunk nets, 0 segments below M6 away from pins, 0 unrouted
   rules report: 100602 padded cells, 0 pairs closer than their padding
   rules report: 1804 reserved M7 tracks, 89268 M7 shapes, 0 on a reserved track
   rules report: PASS
   skew: clk      41937 registers, latency 461.1 to 529.1 ps, skew 68.0 ps
   skew: ring_clk   321 registers, latency 161.7 to 179.0 ps, skew 17.3 ps
   skew: 960 port registers, mean 482.7 ps, farthest u_w_ref_skid.g_from_pin.entry0[171]$_DFFE_PP_ at 21.5 ps from it
   slvt: SLVT share 5.8%, limit 25.0%
   util: starting utilization 59.49%, at most 60.0% (the requirements' 52.0% sized the frozen outline)
   util: final layout 209425 instances, 70.93%
   scan shift: PASS
   xcheck: PASS
   outline: PASS, LEF, GDS and DEF all match the frozen outline
   timing model: PASS, every interface within 5 ps in func and shift at SS, TT, FF

The scan check shifted all 32 chains on the final netlist: 31 ``clk`` chains
of 1,352 to 1,354 flops and one ``ring_clk`` chain of 321.

Hand-off views
--------------

``make views`` wrote ``build/handoff`` with its manifest: ``mctf.gds``,
``mctf.lef``, ``mctf.def``, ``mctf.v``, ``mctf_SS.lib``, ``mctf_TT.lib``,
``mctf_FF.lib``, ``mctf_shift_SS.lib``, ``mctf_shift_TT.lib``,
``mctf_shift_FF.lib``, ``mctf_SS.spef``, ``mctf_TT.spef``, ``mctf_FF.spef``,
``sdc/`` (``mctf_func.sdc``, ``mctf_shift.sdc``, ``mctf_common.sdc``) and
``rules_report.txt``. Each Liberty view was written in a session with only
its corner loaded. The outline check and the timing model check passed on
them (lines above).

What stays open
---------------

- The unrelated run gives 38.1 cycles a block against the aim of 36.
- Synthesis gives 154,103 cells (sign-off's count) against the planned
  150,000, within the size bar.
- About 20,000 hold buffers, most on scan paths between neighbouring flops.
- Three mutants survive the bench, which is locked: the fill's refinement
  limit (``mctf_win_fill.sv`` line 75) and the row sequencer's planning flag
  (``mctf_rdseq.sv`` line 779), which unit tests catch, and the sign test of
  a half-pel centre sum (``mctf_refine_array.sv`` line 17), which a unit
  test proves equal to the RTL (README).
- The ``rst_n`` sweeps' branch for the old configuration set has not run.
- Figures that rest on the SRAMs' typical-only views are estimates.
