Run 025: the refinement loop of release 2.0
===========================================

Run 022 found that the row blended while the next row is refined ran at 29.55
cycles a block, against 24.00 for the row that is only blended. Refinement of
block ``(1, c + 1)`` must write its vector before block ``(0, c)`` can start,
it took 88.4 cycles from its first read to the store, and its reads waited
8.21 cycles a block for window columns, because they started only once
``fill_cols`` passed ``col_hi`` of the block. The interpolator then waited
3.11 cycles a block for neighbour sets and could not read primes ahead. The
workload gave 3,758 Msamples/s against the goal of 4,000.

Fix
---

Commit ``8602998`` lets the half-pel engine take a region's rows as they
return, when it is free at the first row and the block's source is complete.
Its filter window shifts only on a row, and the integer row is tapped one
place deeper only when the next row followed at once, so a row keeps its
latency through gaps. A region that cannot be followed waits in its slot and
is rotated as before. The vector store writes its banks straight from the
result and counts the entry being written, so a waiting request is accepted
in the next cycle. A select function replaces the 2-bit index into the three
slots, which removes the synthesis warning on ``slot_bottom``.

Commit ``c1f295a`` starts a region's reads once ``fill_cols`` is past the
region's own last word. For the workload's vectors (``x = -4``) that is 7
columns before ``col_hi``. With this alone the workload gave 4,141.7, but the
``pairing`` run failed::

   [tb] ERROR at cycle 4833: n_vec beat of block 26 taken with n_bsrc at block 0, a lead of one row and 10 blocks

The window no longer bounded the lead. A bound from the interpolator's column,
which keeps the old reach, gave only 4,011.6. The commit therefore counts the
``n_bsrc`` blocks taken at the port and holds refinement at vector
``j + BW + 7`` and the source of block ``j + BW + 9``, which with the two-beat
skid buffers is exactly the interface's table. The ``pairing`` run reaches
one row and 9 blocks on ``n_vec`` and one row and 10 on ``n_rsrc``. The same
commit starts both running bests in the cycle of the last accumulation (the
first candidates come from the sums being formed, and one compare a cycle
remains), gives the result unregistered, and hands the neighbour set to the
interpolator from the bank output registers. A set now reaches the
interpolator's queue 4 cycles after the quarter-pel best, where it took 8
before this run.

Refinement reads ahead of the fill's parked words were tried on top of the
interpolator-column bound and not kept: 4,042.1 against 4,039.6, with the
fill then waiting 5.45 cycles a block for banks and the interpolator waiting
for window columns. The scheduler is unchanged.

Results
-------

Throughput figures come from ``make accounting`` and equal those of
``signoff run signoff/mctf.toml --only design,bench -j 4`` (design 14 of 14,
bench 16 of 16 at each commit). Areas are from ``make synth THREADS=4``
(``build/synth/unit_cells.txt``), placed timing from ``make synth floorplan
place placed-paths THREADS=4`` at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``3246836``
     - ``8602998``
     - ``c1f295a``
   * - workload ``output_msps``
     - 3,758.0
     - 3,960.1
     - 4,119.7
   * - workload output window, cycles
     - 13,870
     - 13,162
     - 12,652
   * - rows 0 and 1, cycles a block
     - 29.55, 24.00
     - 26.79, 24.00
     - 24.80, 24.00
   * - refined row 1, first read request to store write, cycles
     - 88.36
     - 74.33
     - 86.94
   * - set in the queue against the start of the block before, cycles
     - -23.92
     - -23.53
     - -15.47
   * - unrelated ``cycles_per_block``
     - 38.9
     - 38.6
     - 38.1
   * - ``u_refine``, cells and um2
     - 45,254, 8,115.5
     - 45,250, 8,130.0
     - 44,414, 8,014.7
   * - ``u_vstore``, cells and um2
     - 2,593, 456.6
     - 2,525, 440.5
     - 1,406, 277.9
   * - block cell area (um2), starting utilization
     - 26,242.9, 61.2%
     - 26,221.5, 61.1%
     - 26,017.5, 60.8%
   * - placed WNS and TNS at SS (ps)
     - -29.7, -540
     - -120.1, -1,255
     - -127.9, -1,753

Refinement now runs 4.3 blocks ahead of blending, and its latency grew back
to 86.9 cycles because the half-pel engine is mostly busy when a region
arrives and rotates the slot. The row is no longer held by that latency but by
the reads' bank grants. From ``build/accounting/workload.txt``, row 0::

   interpolator       primes not in, block start (luma row 0)               112      0.44     1.8%
   interpolator       primes not in, lower neighbours (luma row 4)           39      0.15     0.6%
   interpolator       total                                                6348     24.80   100.0%
   refinement reads   row read granted                                     3495     13.65    55.1%
   refinement reads   bank grants, banks held by interpolator              1222      4.77    19.3%
   refinement reads   bank grants, banks held by fill                      1220      4.77    19.2%

The reads take 24.2 cycles a block, so refinement cannot build more lead, and
a block's set arrives about 15 cycles after the block before has started. The
turn from row 0 to row 1 stays at 160 cycles. In the unrelated run the turn
from row 0 to row 1 fell from 264 to 246 cycles.

The streaming half-pel pass gives nothing on the workload once the reads start
early, but it holds the loop shorter where the region's last word lies near
``col_hi``. In a scratch run outside the testbench, with every vector of the
workload set to ``x = 40`` (outputs then mismatch, and only the timing was
read), row 0 took 35.03 cycles a block on ``3246836``, 33.71 on ``c1f295a``
without the streaming pass and 32.31 with it.

Placement
---------

The refinement groups improved (half-pel engine -29.7 to -10.8 ps, quarter-pel
engine -21.8 to -0.8 ps), but the prediction path, whose RTL is unchanged,
moved from -29.7 to -127.9 ps::

   u_predict.u_interp -> u_predict.u_blend                27     -127.9  u_predict.u_interp.g_lane[2].g_pred[3].u_vfilt.sample[4]$_DFF_P_/QN -> u_predict.u_blend.w1_lower[47]$_DFF_P_/D
   u_predict.u_interp -> u_predict.u_interp               15      -56.6  u_predict.u_interp.pick[4]$_DFF_P_/QN -> u_predict.u_interp.g_lane[0].g_pred[2].u_vfilt.tap_inner[12]$_DFF_P_/D
   u_refine.u_half -> u_refine.u_half                      3      -10.8
   u_refine.u_quarter -> u_refine.u_quarter                3       -0.8

The worst path runs from a vertical filter's sample register through a
buffer of fan-out 10 into the blender's first-stage weighting, four
full-adder stages and a carry chain in one cycle. Every netlist of this run gives
such a swing: commit ``8602998`` alone gives -120.1 ps in the interpolator, and
``c1f295a`` with the store's set register put back gives -105.4 ps. The
Two more placements of ``3246836`` with one change each separate the causes.
With only the slot select function the block gives -35.6 ps. With that and
the store of ``8602998``, which only drops about 60 registers of the store's
write stage, it gives -82.2 ps, and the failing paths then lie in the
interpolator's read sequencer (-82.2), the interpolator to blender (-76.2)
and the fill (-43.1). The prediction path's margin therefore moves with
changes elsewhere in the block, as run 024 saw for the quarter-pel engine,
and the aim of about -47 ps is missed. A fix belongs in the prediction path's
RTL, as commit ``87bd27f`` did for the blend weights. The placement check gives 60.6% utilization (60.9% before), still above 60%.

Checks
------

New or changed tests, each seen to fail on its fault in ``ci-faults``:

.. list-table::
   :header-rows: 1

   * - test
     - fault
     - failure
   * - ``run_refine.sh``: passes that follow the reads, with and without gaps
     - ``STREAM_TAP_FAULT``, the integer row tapped as if rows had no gaps
     - ``SAD ..., expected``
   * - ``run_refine.sh +mode=lead``: every vector and source beat within the
       lead over ``n_bsrc``, and the limit reached
     - ``LEAD_FAULT``, the lead counts ignored
     - ``vector ... taken with n_bsrc at block``
   * - ``run_vstore.sh`` (new): every set against a model, no request before
       its neighbour, a waiting request taken one cycle after the write
     - ``SAME_CYCLE_FAULT``, ``EARLY_FAULT``, ``LATE_FAULT``
     - wrong set, ``taken before block``, ``waited more than one cycle``

``make ci-unit`` passes, ``make reset-random`` passes its 16 runs, and ``make
accounting-fault`` fails its three broken tallies, as it must. The probe has
a new half-pel cause (``half-pel pass, next region row not in``) and a new
read cause (``vector held back, lead over n_bsrc``).

Not run: coverage, mutants, gate-level simulation, equivalence, the early
sign-off, clock tree, routing and the whole sign-off. The lead counts are
checked by the testbench's ``pairing`` run and by the unit test, not by a
proof.
