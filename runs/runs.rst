Runs
====

Every run that decided something, with the stage it reached. Slack figures
are the flow's own reports at SS for setup and at FF for hold unless the row
names the sign-off command. Area is the cell area without macros, fill, decap
or taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router markers
     - sign-off DRC markers
     - area (um2)
     - record
   * - 001
     - ``3a72e03``
     - synthesis at 3, 4 and 5 lanes
     - -21, -19, -16 (estimate)
     -
     -
     -
     -
     -
     - 20,881, 22,105, 23,283
     - ``001-first-synthesis.rst``
   * - 002
     - ``6eaf827``
     - RTL bench, arbitration trials
     -
     -
     -
     -
     -
     -
     -
     - ``002-workload-throughput.rst``
   * - 003
     - ``9e56550``
     - synthesis after the area rework
     - -5 (estimate)
     -
     -
     -
     -
     -
     - 18,368
     - ``003-area-rework.rst``
   * - 004
     - ``9e56550``
     - detailed route (``flow1``, ``flow2``)
     - +15.7
     - 0
     - +4.9
     - none
     - 64, then 2 opens
     - not run
     - 22,818
     - ``004-first-route.rst``
   * - 005
     - ``8cb6693``
     - GDS, ECO, sign-off by group (``flow3``)
     - +15.4; sign-off slack passes
     - 0
     - +10.3
     - none
     - 0
     - not run
     - 22,818
     - ``005-first-full-pass.rst``
   * - 006
     - ``fe9e635``
     - GDS, ECO, gate-level workload (``flow6``)
     - +15.4
     - 0
     - +10.3
     - none
     - 0
     - not run
     - 22,818
     - ``006-scan-tie-net.rst``
   * - 007
     - ``2d3b28b``
     - GDS, ECO, sign-off layout and timing in part (``flow7``)
     - +10.3; sign-off slack passes
     - 0
     - +10.1
     - none
     - 0 after one reroute round
     - not run
     -
     - ``007-grid-and-port-buffers.rst``
   * - 008
     - ``9459a49``, ``cae3621``
     - GDS, ECO, sign-off by group (``flow8``)
     - +14.8; sign-off +17.2
     - 0
     - +11.3; sign-off +10.8
     - none
     - 0
     - 456 (M6.W.2 331, V7.M7.EN.1 125)
     - 25,811
     - ``008-refinement-slots.rst``
   * - 009
     - ``d58fb5f``
     - GDS, ECO, sign-off by group in part (``flow9``)
     - +13.3; sign-off +21.5
     - 0
     - +12.6; sign-off +9.4
     - none
     - 0
     - 0
     - 25,799
     - ``009-narrow-m8.rst``
   * - 010
     - ``6975770``, ``5818fee``
     - RTL bench, ``stalls`` over 50 and 1,000 further seeds
     -
     -
     -
     -
     -
     -
     -
     - ``010-seed-sweep.rst``
   * - 011
     - ``5818fee``
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     -
     - ``011-stall-order.rst``
   * - 012
     - ``6975770``
     - interface page read as a new user, model tests
     -
     -
     -
     -
     -
     -
     -
     - ``012-interface-reading.rst``
   * - 013
     - ``f270bc8``, ``5153f98``
     - hand-off views and their checks on the build of ``f270bc8``
     -
     -
     -
     -
     -
     -
     -
     - ``013-timing-model.rst``
   * - 014
     - ``09dc992``
     - ECO round, four settings (flow only)
     - +0.8, then +26.7
     - 0
     - +11.5, then +14.0
     - none
     - 0
     - not run
     -
     - ``014-setup-margin.rst``
   * - 015
     - ``efe3711``
     - whole sign-off run, stopped after 75 minutes with 20 checks passed
     - +26.7
     - 0
     - +14.0
     - none
     - 0
     - not reached
     -
     - ``015-first-whole-run.rst``
   * - 016
     - ``280d221``
     - GDS, ECO, views, one whole sign-off run: SIGNOFF PASS
     - +29.2; sign-off +39.0
     - 0
     - +11.9; sign-off +9.0
     - none
     - 0
     - 0
     - 25,930
     - ``016-closing-run.rst``
   * - 017
     - ``d9adb97``
     - release 1.0: ``make signoff`` from a clean clone (SIGNOFF PASS, record
       equal to run 016), then ``signoff run --release`` (SIGNOFF PASS, release)
     - +29.2; sign-off +39.0
     - 0
     - +11.9; sign-off +9.0
     - none
     - 0
     - 0
     - 25,930
     - ``017-release-1.0.rst``
   * - 018
     - ``7c4b392``
     - luma-only change (``mctf_eco1``) on the release 1.0 database:
       27 cells added, none removed or moved; whole run SIGNOFF PASS with
       ``--record``
     - +29.2; sign-off +39.0
     - 0
     - +11.9; sign-off +9.0
     - none
     - 0
     - 0
     - 25,935
     - ``018-eco1-luma-only.rst``
   * - 019
     - ``d0e4d55``
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       clone, ``mctf`` and ``mctf_eco1`` both SIGNOFF PASS with the release
       bars, records equal to runs 016 and 018
     - +29.2; sign-off +39.0
     - 0
     - +11.9; sign-off +9.0
     - none
     - 0
     - 0
     - 25,930 and 25,935
     - ``019-release-1.1.rst``
   * - 020
     - ``d374ad1``
     - RTL bench with the cycle accounting probe, ``workload`` and
       ``unrelated``: every cycle by unit and cause
     -
     -
     -
     -
     -
     -
     -
     - ``020-cycle-accounting.rst``
   * - 021
     - ``8f62b19``
     - RTL bench and cycle accounting: bank order and the strip turn, with
       synthesis by unit
     - -16 (estimate)
     -
     -
     -
     -
     -
     - 20,917
     - ``021-bank-order-and-strip-turn.rst``
   * - 022
     - ``dbb9c1c``
     - RTL bench with the cycle accounting probe on release 2.0, ``workload``
       and ``unrelated``: row 0 loses 5.63 cycles a block to the loop through
       the window and refinement
     -
     -
     -
     -
     -
     -
     -
     - ``022-accounting-release-2.0.rst``
   * - 023
     - ``dbb9c1c``
     - synthesis of release 2.0, cells and area by unit against the budget
     -
     -
     -
     -
     -
     -
     - 26,169
     - ``023-first-synthesis-2.0.rst``
   * - 024
     - ``dbb9c1c``
     - trial placement of release 2.0 (starting utilization 60.9%), then
       with the blend weights registered per lane (``87bd27f``)
     - -79.3, then -29.7
     - -3,492, then -540
     -
     -
     -
     -
     - 26,169 (synthesis)
     - ``024-trial-placement-2.0.rst``
   * - 025
     - ``c1f295a``
     - RTL bench and cycle accounting: the refinement loop (workload 4,119.7
       Msamples/s), synthesis by unit and trial placement
     - -127.9
     - -1,753
     -
     -
     -
     -
     - 26,018 (synthesis)
     - ``025-refinement-loop.rst``
   * - 026
     - ``f60a989``
     - area recovery in the prediction path, synthesis and trial placement
       (starting utilization 58.9%)
     - -44.2
     - -805
     -
     -
     -
     -
     - 24,974
     - ``026-prediction-area.rst``
   * - 027
     - ``248f647``
     - first route of release 2.0 and a whole sign-off run, stopped after
       2 h 12 min (``electrical`` failed on one port buffer)
     - +26.4
     - 0
     - +13.8
     - 0
     - 0
     - not reached
     - 34,338
     - ``027-first-route-2.0.rst``
   * - 028
     - ``848f35d``
     - merged release 2.0 through the ECO round, then a whole sign-off run
       (stopped after 21 checks passed, ``drc`` in its own run)
     - +20.8
     - 0
     - +14.3
     - 0
     - 0
     - 0 beyond stock rules
     - 32,404
     - ``028-merged-2.0.rst``
   * - 029
     - ``67b460f``
     - release 2.0: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       clone, SIGNOFF PASS with the release bars, record equal to the
       recording run on run 028's build
     - +20.8; sign-off +32.2
     - 0
     - +14.3; sign-off +13.4
     - none
     - 0
     - 0 beyond stock rules
     - 32,404
     - ``029-release-2.0.rst``
   * - 030
     - ``5d3b8e7``, ``f23f5a3``
     - release 2.1 layout (``s_vec`` read ahead, ``scan_en`` timed in
       ``shift``) through the ECO round and the hand-off views, two
       recording runs of sign-off's figure checks
     - +43.1 (flow, after the ECO round); sign-off +49.7
     - 0
     - +13.7; sign-off +12.5
     - none
     - 0
     - not run
     - 31,945
     - ``030-release-2.1-layout.rst``
   * - 031
     - ``c13d42f``
     - release 2.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       clone, SIGNOFF PASS with the release bars, record equal to run 030's
       recording runs (a first attempt on ``8e80757`` stopped on
       ``crossings`` in ``shift``)
     - +43.1; sign-off +49.7
     - 0
     - +13.7; sign-off +12.5
     - none
     - 0
     - 0 beyond stock rules
     - 31,945
     - ``031-release-2.1.rst``

``signoff.csv`` is written by ``signoff run --record`` and holds the figures
that the ``record`` check compares. Its ``mctf`` rows were last written by
the two recording runs of run 030 on the build of the release 2.1 layout: the
first gave the figures of ``lock``, ``design``, ``bench``, ``size``,
``placement``, ``routing``, ``slack`` and ``power``, the second, with the
final constraints, those of ``slack``, ``constrained`` and ``exceptions``, and
run 031 compared its clean rebuild with them (21 of 21). Its ``mctf_eco1`` rows were
written by the whole run of run 018, and run 019 compared its rebuild with
them; the configuration ``mctf_eco1`` is found only in release 1.1's commit.
