Run 028: the merged release 2.0 through the whole flow and sign-off
===================================================================

The refinement loop of run 025 and the prediction path's area recovery of
run 026 were merged with the port buffer hook of run 027. The merged RTL gave
the same bench figures as run 025 (16 of 16, 4,119.7 Msamples/s, 38.1 cycles
a block with unrelated vectors) and started at 59.4% of the frozen core, but
placed timing at SS missed by far:

.. list-table::
   :header-rows: 1

   * - placement
     - WNS, TNS (ps)
     - worst groups
   * - merged RTL
     - -198.7, -45,469
     - a vertical filter's last sum mapped as a ripple of 10 full adders
       (228 endpoints); ``w_ref_valid`` into 641 entry enables of its skid
       buffer (-103.3); the interpolator into the blender (-82.2)
   * - with the skid buffer change (commit ``c055d96``) and the rest of
       run 026
     - -87.2, -1,455
     - the interpolator into the blender (37 endpoints); ``w_ref_valid``
       into the skid buffer's ready (-40.4)
   * - with the blender's carry-save first stage (commit ``9add694``)
     - -115.4, -2,106
     - a half-pel vertical sum with weak drivers (40 endpoints, SDFHx1 and
       INVx1 driving 9 to 12 fF); the interpolator into the blender (-48.7);
       the quarter-pel centre (-48.1)

The first synthesis of the merged RTL had estimated the clock missed by
84 ps and relaxed its mapping, which gave the ripple adder. Each later
synthesis met its own estimate within 59 ps, and its worst placed paths moved
from unit to unit, so placed WNS on this RTL depends on the synthesis as
much as on the RTL.

Two RTL changes went in. The skid buffer behind a pin loads its free entry in
every ready cycle (commit ``c055d96``), so a port's valid drives only the
entry count. The blender keeps its first stage in carry-save form and its
second stage takes both rows of each pair (commit ``9add694``), which takes
the 16-bit carry-propagate adder out of the path from the interpolator's
sample registers. The bench gave the same figures after each.

The last placement (-115.4 ps) went on through the clock tree. Repair after
the tree, with its 20 ps setup margin, closed every path, and the flow ran to
the ECO round without a change:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 154,125 cells, 25,331.7 um2, starting utilization 59.49%
   * - placement
     - 31 ``clk`` chains of 1,352 to 1,354 flops, one ``ring_clk`` chain of
       321; 0 input buffers put back by the port buffer hook
   * - clock tree and repair
     - setup +28.3 ps in the flow's timing, 14,632 hold buffers
   * - detailed route
     - 0 router markers
   * - ECO round
     - 5,628 hold buffers for 1,671 endpoints, setup +20.8 ps and hold
       +14.3 ps in the flow's timing, 209,403 standard cells, 32,403.5 um2,
       utilization 70.9%

Own checks on the ECO round's database, run beside the sign-off run::

   rules report: 1293 clock trunk nets, 0 segments below M6 away from pins, 0 unrouted
   rules report: 100602 padded cells, 0 pairs closer than their padding
   rules report: 1804 reserved M7 tracks, 89268 M7 shapes, 0 on a reserved track
   skew: clk      41937 registers, latency 461.1 to 529.1 ps, skew 68.0 ps
   skew: 960 port registers, mean 482.7 ps, farthest u_w_ref_skid.g_from_pin.entry0[171]$_DFFE_PP_ at 21.5 ps from it
   slvt: SLVT share 5.8%, limit 25.0%
   util: starting utilization 59.49%, at most 60.0% (the requirements' 52.0% sized the frozen outline)
   scan shift: PASS
   xcheck: PASS
   outline: PASS, LEF, GDS and DEF all match the frozen outline
   timing model: PASS, every interface within 5 ps in func and shift at SS, TT, FF

CI (``.ci/run`` on a clean clone of ``848f35d`` with an empty HOME) passed in
1,089 s: lines 100%, branches 99.76%, mutants 28 of 30 and 19 of 20, the
placement check without a listed miss, equivalence and the early run.

Whole run
---------

``make signoff-run SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` started on the
build of commit ``848f35d`` and was stopped after 2 hours 12 minutes
to land the work, with 78 of its 132 DRC windows done and ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``mutants``, ``goals`` and
``record`` not reached, so it gave no verdict and wrote no
``runs/signoff.csv``. Every check that it finished passed::

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed

The port buffer item of ``electrical``, which failed in run 027, passes.
The worst slacks in sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``func``
     - +32.2 ps
     - +177.2 ps
     - +26.7 ps
     - +13.4 ps
   * - ``shift``
     - +701.2 ps
     - +833.1 ps
     - +26.7 ps
     - +13.4 ps

The static drop is 2.15% on VDD and 1.71% on VSS. Because DRC windows ran
one at a time behind the timing and gate-level jobs, ``signoff run --only
drc -j 4`` ran on the same build into a folder of its own (1,459 s)::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 132 of the die's 658 windows; --seed draws others
           note: 81572 markers lie in 13 rules that stock blocks break too, and are not judged

A run of ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``
and ``goals`` beside it was stopped when the machine had 3 GB of memory
left, and judged nothing. ``mutants`` on the same RTL passed in CI (28 of 30
and 19 of 20), and the bench's figures meet the throughput goal, but
neither counts as this run's. Release 2.0 is therefore not signed off: one
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone is the next
step.
