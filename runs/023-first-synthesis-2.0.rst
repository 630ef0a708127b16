Run 023: first synthesis of release 2.0
=======================================

``make synth`` synthesized the release 2.0 RTL of commit ``dbb9c1c`` (both
refinement engines with three region slots, the bank order and strip turn of
run 021, and the interpolator's second set of row buffers) with the synthesis
derates of commit ``55a11bd``, 5% over the constraints' own. The same script
on release 1.1's RTL (commit ``d374ad1``) gives the first column. Areas are
standard cells only, from ``build/synth/unit_cells.txt``.

The budget of each unit starts from release 1.1 and adds the growth that the
plan gives for release 2.0: the second set of row buffers (about 10,900 cells
and 2,300 um2, review row T4) in the interpolator, the quarter-pel engine in
refinement with what is left of the planned 150,000 cells, and a few hundred
cells for the scheduler and fill.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1, cells and um2
     - budget, cells and um2
     - release 2.0, cells and um2
     - against budget, um2
   * - interpolator (``u_predict.u_interp``)
     - 52,078, 7,720.5
     - 62,978, 10,020
     - 67,925, 10,889.6
     - +870
   * - refinement (``u_refine``)
     - 32,490, 5,969.8
     - 37,890, 6,970
     - 45,020, 8,095.4
     - +1,125
   * - scheduler and alignment (``u_sched``)
     - 24,517, 3,611.2
     - 24,800, 3,650
     - 24,806, 3,583.1
     - -67
   * - fill (``u_fill``)
     - 2,861, 434.6
     - 2,950, 450
     - 2,908, 450.5
     - 0
   * - blender and temporal filter
     - 7,944, 1,350.6
     - as release 1.1
     - 8,296, 1,402.4
     - +52
   * - rest of the block
     - 12,814, 1,836.9
     - as release 1.1
     - 11,947, 1,747.7
     - -89
   * - total
     - 132,704, 20,923.6
     - 149,376, 24,278
     - 160,902, 26,168.7
     - +1,891

The block is 7% above the planned 150,000 cells. Two units account for it.
Refinement's second engine needs its own 6-tap array and SAD rows, because
both engines are busy in the same cycles, and a store of half-pel samples for
it came out larger (at least 2,800 um2 in a synthesis of the store alone).
Three region slots and three source buffers, narrower sums and the feed
registers taken from the slots recovered 1,070 um2 of the first version's
9,021 um2, and a second copy of each vertical sum then cost 151 um2 back for
placed timing. The interpolator holds a holding register for each prediction's
next row beside the primed rows, which the plan's 5,472 bits leave out.

The frozen core takes 60% at most of cells, taps and macros, which leaves
25,537 um2 for cells at this tap count. The release 2.0 netlist starts at
61.1% by the core sizing script (60.9% in the placement check), so about
640 um2 must still be recovered before the floorplan holds the limit. The
prediction path, which release 1.0's plan named for recovery, is the next
place to look. The block is neither padded nor cut to reach a size.
