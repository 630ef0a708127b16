Run 031: release 2.1
====================

Release 2.1 is commit ``c13d42f``, tagged ``v2.1``. Its RTL and layout
scripts are those of run 030, and its constraints those of commit
``f23f5a3``; the commits after them add documents, the renewed
``runs/signoff.csv`` and the two crossing entries of the ``shift`` mode.

The release was built by ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4 THREADS=4`` in a clean clone of the commit, with an empty
``build/`` linked to a folder under ``/var/cache``. That one command ran
synthesis, floorplan, scan, placement, clock tree, routing, GDS and the ECO
round, wrote the hand-off views, and then ran ``signoff run --release`` on
``mctf`` at four jobs, followed by the own checks on its database.

A first attempt, on commit ``8e80757``, was stopped after 26 minutes:
``crossings`` failed in ``shift``, which sign-off now searches because
``scan_en`` is free there::

    FAIL  crossings    5 of 7 items passed, 665 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.u_sync.meta (clk).
            fail qualified/u_ring.u_cross.cfg_hold: in mode shift, u_ring.u_cross.cfg_received[52] takes u_ring.u_cross.cfg_hold with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk

The core reset reaches only its synchronizer in ``shift`` as in ``func``, and
the held set is qualified by the synchronized request, whose ``ring_clk``
flop has its scan enable held at 1 in ``shift``. Commit ``c13d42f`` gives
``shift`` its own entries for both, the set as scheme ``other`` with its
reason. ``--only crossings`` on run 030's build then passed 9 of 9, and the
release run was started again from that commit.

Verdict
-------

::

    SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks and sign-off of signoff/mctf.toml done, exit 0

The report marks the run as a release (``release: true``). The ``record``
check compared the run's figures with ``runs/signoff.csv``: 21 of 21 equal
within their tolerance. The final DEF and the synthesized netlist have run
030's md5 sums (``44250eb1``, ``101fca1f``), so the flow at four threads
repeated the layout exactly.

.. list-table::
   :header-rows: 1

   * - step
     - duration
     - peak memory of the process tree
   * - flow, synthesis to the hand-off views
     - about 8 min (clock tree 75 s, global route 45 s, detailed route 41 s,
       ECO round 41 s)
     -
   * - ``signoff run signoff/mctf.toml --release`` at four jobs
     - 7,245 s
     - 30.3 GiB at 752 s
   * - own checks on the release database
     - about 3 min
     -

The whole command took 2 h 11 min (131m14s by ``time``).

Lines of the run, with the time from its start at which each check ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  structure    6 of 6 items passed, 109 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  bench        16 of 16 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  crossings    9 of 9 items passed, 591 s
    PASS  macros       11 of 11 items passed, 893 s
    PASS  equiv        6 of 6 items passed, 1163 s
    PASS  lvs          7 of 7 items passed, 1625 s
    PASS  electrical   13 of 13 items passed, 2040 s
    PASS  parasitics   3 of 3 items passed, 2043 s
    PASS  slack        36 of 36 items passed, 2057 s
    PASS  corners      11 of 11 items passed, 2057 s
    PASS  power        4 of 4 items passed, 2413 s
    PASS  rtl          7 of 7 items passed, 2437 s
    PASS  ir           2 of 2 items passed, 3740 s
    PASS  exceptions   3 of 3 items passed, 5157 s
    PASS  constrained  19 of 19 items passed, 5159 s
    PASS  clocks       16 of 16 items passed, 5160 s
    PASS  sdc          23 of 23 items passed, 5160 s
    PASS  gatesim      24 of 24 items passed, 5648 s
    PASS  routing      6 of 6 items passed, 6419 s
    PASS  drc          3 of 3 items passed, 7059 s
    PASS  mutants      2 of 2 items passed, 7220 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

Notes that the run printed and that bound what the figures mean:

- ``equiv``: compared only with ``scan_en`` at 0; the 32 ``scan_out``
  outputs are not compared.
- ``rtl``: not a full proof; 2,819 of 128,682 compare points (among them
  bits of the window fill's size registers) rest on 20,000 random cycles.
- ``crossings``: the ``shift`` entry of the held set (scheme ``other``) is
  taken on its reason and not verified; paths along the scan chains are not
  searched.
- ``slack``, ``power``, ``ir``: paths, power and drop that touch the SRAMs
  are estimates, since their views are typical only.
- ``power``: activity comes from a run without cell delays, so glitch power
  is left out.
- ``drc``: the deck ran on 132 of the die's 658 windows; 80,464 markers lie
  in 13 rules that stock blocks break too and are not judged.

The bench run ``vec_lead`` is an extra bench, which a release run leaves
out; CI's coverage and mutants checks and ``make vec-lead`` run it.

Figures
-------

The figures equal run 030's, which the ``record`` check confirms. Those that
only a whole run gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 029)
     - release 2.1 (run 031)
   * - static IR drop, VDD and VSS (estimate)
     - 2.15%, 1.71%
     - 2.40% (16.8 mV), 1.71% (11.9 mV)
   * - LVS
     - 7 of 7, 0 shorts, 0 opens of 215,587 nets
     - 7 of 7, 0 shorts, 0 opens of 213,261 nets
   * - DRC beyond stock rules
     - 0 (81,572 markers in 13 stock rules)
     - 0 (80,464 markers in 13 stock rules)
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - coverage, mutants
     - 100% / 99.76%, 28 of 30 and 19 of 20
     - 100% / 99.65%, 28 of 30 and 19 of 20 (the same three survivors)
   * - ``clk`` skew (sign-off), clock pin slew at TT
     - 63.7 ps, 40.1 ps
     - 46.5 ps, 43.8 ps

Branch coverage lists one new point, ``mctf_vstore.sv`` line 366, where a
neighbour read takes a queue entry; in the bench the store's own reads always
come first, and only its unit test takes that path.

Own checks on the release database
----------------------------------

Every own script passed on the release database: rules report (1,459 trunk
nets with 0 segments below M6, 101,191 padded cells with 0 pairs too close,
0 shapes on 1,804 reserved M7 tracks), skew (``clk`` 48.5 ps over 41,991
registers, mean 394.8 ps at SS), SLVT 7.1%, utilization (59.61% at the start,
at most 60%), scan shift through all 32 chains, four-state reset check,
``scan-en-ring`` (setup +2,875.1 ps at SS, hold +619.9 ps at FF over 323 scan
enables), outline (LEF, GDS and DEF 461.70 x 135.00 um) and timing model
(``func`` and ``shift`` at SS, TT and FF, every interface within 5 ps).
