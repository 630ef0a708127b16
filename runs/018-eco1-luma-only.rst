Run 018: luma-only filtering on the release 1.0 layout
======================================================

Engineering change 1 adds ``CTRL.CHROMA_BYPASS`` to release 1.0 as a
functional change on its routed database. ``make eco1-src eco1-synth eco1``
applied the patch to a copy of the sources, synthesized the copy, and ran
``flow/eco_change.tcl`` with ``eco/luma_only.tcl`` on the final database and
SPEF of the release's own timing round, in the flow variant ``eco1`` at 4
threads. The start database is the one of run 017: a rebuild of the release
in a clean clone of this commit gave the same ``6_final.def`` byte for byte.
``signoff run signoff/mctf_eco1.toml --record`` then judged the change's
design, bench, synthesized netlist, DEF and GDS in one whole run at three
jobs, and wrote the first ``mctf_eco1`` rows of ``runs/signoff.csv``.

The edits
---------

The script finds each object from the release's registers by name and from
the gates between them by structure, and stops if a gate is not the function
that the patch was written for. It adds 8 scan flops and 19 gates and removes
nothing.

.. list-table::
   :header-rows: 1

   * - where
     - new flops
     - new gates
   * - ``CTRL`` bit 1 (``ring_clk``)
     - ``u_ring.u_regs.chroma_bypass``
     - AO32 for the write with the ring reset, INV, AO31 that joins the
       read data of bit 1 where ``FRAME_SIZE`` bit 1 enters it
   * - configuration crossing
     - ``cfg_hold[70]`` (``ring_clk``), ``cfg_received[70]``,
       ``cfg_chroma_bypass`` (``clk``)
     - INV, NOR2 with the core reset
   * - temporal filter
     - ``chroma_bypass[0]``, ``chroma_bypass[1]``
     - two OAI22 on the load enables of ``weight[0]`` and ``weight[8]``,
       AO22 and OR2 for the keep term, eight AND2 at the ``t1_weight`` inputs
   * - blender
     - ``w1_chroma``, ``bl_chroma``
     - INV on bit 3 of the interpolator's last row index, INV

Each flop hangs on its sibling's clock net, takes its sibling's scan enable
and enters its sibling's chain just ahead of it. Only the new cells were
legalized, with every start cell locked, and 73 nets were taken up and
routed again (46 of them had wires). The router left no marker. The round
took 20 s, and ``make eco1`` with the final report and the GDS 77 s.

What failed on the way
----------------------

The first build took the row's chroma flag from the existing inverter on the
row index with the fewest loads. That inverter (``rebuffer8879``) feeds a
BUFx5 with 38 loads on the blender's critical weight selection, and the new
load and wire slowed it::

    before: stage_index[11]/QN -> rebuffer35140 (INVx1) ... w1_upper[30]/D   1180.9 ps   slack 49.6 ps
    after:  stage_index[11]/QN -> rebuffer8879 (INVx1, 2 loads, 67 ps slew)
            -> rebuffer36710 (BUFx5, 38 loads) ... w1_upper[30]/D           1213.0 ps   slack 17.6 ps

The worst setup slack of the flow's timing fell from 29.2 to 17.6 ps. The flag
now comes from an inverter of its own beside the row index register, and the
worst slack stayed at 29.2 ps.

The frozen check then stopped in its netlist reader, because a new gate and
its output net had one name (``u_predict.u_tfilt.eco_keep``). The script now
gives cells and nets distinct names and refuses a name that is taken.

The first whole run failed ``parasitics`` on 19 nets of the new flops, and
``power`` and ``ir`` stopped ("net
``u_predict.u_tfilt.chroma_bypass\[0\]$_DFFE_PP_`` not found"). The release
stores a register's bit index in escaped brackets, and the new registers had
plain ones, so sign-off's extraction and its netlist named them apart. The
script now escapes the brackets of new register names and gives their output
nets plain names. ``--only frozen,parasitics,power,ir`` then passed 4 of 4,
and the whole run below followed. Its first attempt was stopped after
``rtl``, so it left no record.

Frozen check
------------

::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 8 changes
    cells_added 27, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 83

The 83 rerouted nets are the 27 new ones, 46 whose pins changed and 10
neighbours that the router moved. The changed clock nets are the seven leaf
nets that gained a sink. No trunk net was touched.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 017)
     - with the change (run 018)
   * - flow's timing, worst setup at SS, hold at FF
     - +29.2 ps, +11.9 ps
     - +29.2 ps, +11.9 ps
   * - touched endpoints, setup and hold, flow's extraction
     -
     - +122.6 ps, +16.9 ps
   * - sign-off setup slack, ``func``, SS / TT / FF
     - +39.0 / +164.8 / +216.9 ps
     - +39.0 / +165.0 / +216.7 ps
   * - sign-off hold slack, ``func``, SS / TT / FF
     - +33.7 / +23.0 / +9.0 ps
     - +33.7 / +23.0 / +9.0 ps
   * - routed instances, cell area
     - 164,669, 25,930 um2
     - 164,696, 25,935 um2
   * - router markers, DRC beyond stock rules, LVS
     - 0, 0, 7 of 7
     - 0, 0 (75,678 stock markers), 7 of 7
   * - padded cells, reserved M7 tracks used
     - 84,233, 0
     - 84,246, 0
   * - ``clk`` and ``ring_clk`` registers, skew at SS (own script)
     - 32,999 and 319, 51.6 ps
     - 33,005 and 321, 51.6 ps
   * - SLVT share
     - 8.0%
     - 8.0%
   * - scan chains (flops)
     - 1,064 to 1,067, and 319
     - 1,064 to 1,069, and 321
   * - power on the workload (estimate)
     - 196.4 mW
     - 196.4 mW

Chains 18 and 22 gained one flop, chains 24, 30 and 31 two. The ``clk``
chains now spread over 1,064 to 1,069 flops, because chain 30 was already the
longest and took the received and applied bits.

Sign-off
--------

The whole run at three jobs on the build of commit ``7c4b392`` took
7,027 s with a peak of 29.5 GiB (at 516 s), and the own checks after it
passed on the change's database and hand-off folder::

    SIGNOFF PASS mctf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 454 s
    PASS  bench        16 of 16 items passed, 1440 s
    PASS  slack        36 of 36 items passed, 1742 s
    PASS  gatesim      24 of 24 items passed, 5870 s
    PASS  drc          3 of 3 items passed, 6882 s
    PASS  mutants      2 of 2 items passed, 6997 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared

    rules report: PASS
    skew: clk      33005 registers, latency 356.2 to 407.9 ps, skew 51.6 ps
    slvt: SLVT share 8.0%, limit 25.0%
    scan shift: PASS
    xcheck: PASS
    outline: PASS, LEF, GDS and DEF all match the frozen outline
    timing model: PASS, every interface within 5 ps in func and shift at SS, TT, FF

Setup at SS and hold at FF stay at release 1.0's +39.0 and +9.0 ps, so the
change gives no margin away. TT setup reads 0.2 ps better and FF setup 0.2 ps
worse, from the nets routed again. Coverage of the patched copy is 99.89% of
lines and 99.86% of branches, mutants 30 of 30 and 20 of 20, power on the
workload 196.4 mW and IR drop 2.02% (estimates). ``make eco1-equiv`` proved
the final netlist equal to the patched RTL in 61 s. ``make interface-slack``
on the change's views put every interface margin within 0.6 ps of release
1.0's. CI passed on a clean clone of ``9ed5eac`` in 11 min 38 s.

What failed or went unchecked
-----------------------------

- CI runs ``signoff run --early`` of ``mctf_eco1`` on its synthesized
  netlist, whose scan chains are not stitched. It fails the four scan-port
  multicycle paths of ``func`` for matching no path, although its help says
  that it does not judge that before the chains are stitched. The row
  ``early/mctf_eco1:exceptions:paths`` in ``signoff/pending`` holds it as a
  fault of the command. The same constraints match on the stitched layout,
  in the block's early run in CI and in the whole run above.
- The two ``rst_n`` sweeps of the bench accept that the frame after a core
  reset shows either the old or the new set, but no offset gave the old one,
  so that branch of the check has not run.
- This run is not the release of 1.1. That is one ``make signoff
  SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit,
  which judges ``mctf`` and then ``mctf_eco1``.
