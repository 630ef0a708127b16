Run 026: area recovery in the prediction path
=============================================

Run 024 left the release 2.0 netlist at 26,243 um2 of cells, a starting
utilization of 61.0% in the frozen core against the 60% that the plan allows.
The frozen core holds 25,537 um2 of cells at 60%, so at least 700 um2 had to
go, and the prediction path (``u_predict``) was the place that release 1.0's
plan named for it. The work below changes no output sample and no cycle.
``signoff run signoff/mctf.toml --only design,bench -j 4`` gives 16 of 16 with
``bench_output_msps=3758`` and ``bench_cycles_per_block=38.9`` at the last
commit and at five earlier points of the series, and ``make ci-unit`` passes
at the last commit.

What was large
--------------

``make synth`` at commit ``3246836`` splits the prediction path as follows.
The row buffers, primed rows and holding registers are nearly all flip-flops
and their input selects, and their size follows from the plan. The 16 vertical
filters were the largest block of logic. A synthesis with the chroma weighting
taken out of them, made only to measure it, gave filters 838 um2 smaller, so
about a quarter of the lane logic served chroma rows, in which the luma 6-tap
adders stand idle.

.. list-table::
   :header-rows: 1

   * - part of ``u_predict``
     - registers
     - um2
   * - vertical filters with their lane selects (16)
     - 1,888
     - 3,056.7
   * - row buffers and holding registers (6)
     - 6,207
     - 3,072.0
   * - primed rows (6)
     - 5,014
     - 1,857.8
   * - read sequencer
     - 1,675
     - 1,356.6
   * - horizontal filters (4) and the routing to the buffers
     - 2,299
     - 1,572.7
   * - blender
     - 352
     - 486.7
   * - temporal filter with its FIFOs
     - 2,216
     - 937.6

What was changed
----------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ``f1212ba``
     - The chroma column weightings take the four places of the luma inner
       sums, and the row weighting takes the integer 6-tap's final adder. The
       chroma flag is registered per prediction, like the group selects.
   * - ``ed08c40``
     - The read sequencer keeps no register that is never set (buffer numbers
       of jobs and of the own read, copy bits that no buffer can set), and its
       setup stage selects the neighbour set from the queue in one step.
   * - ``db3dfef``
     - Lanes 0 and 1 take a chroma sample's right-hand neighbour from the lane
       two on, which selects the same column anyway.
   * - ``7bfd5c5``
     - Each horizontal 6-tap is finished before its register, which holds 16
       bits instead of the two halves (25 bits).
   * - ``fe7fbc3``
     - No primed luma row keeps the last integer column, which only chroma
       rows read.
   * - ``5741606``
     - The full and half samples ride in the outer sum of the 6-tap that the
       position leaves unused, so the first filter stage holds 20 registers
       fewer.
   * - ``835dff0``
     - The row queue has three entries, which every row in flight fits, with
       an assertion that fires at two.
   * - ``71dee5d``, ``4a61ccd``, ``e0c5dbb``
     - The sequencer puts the kept reads straight into slots in list order,
       keeps each buffer's read in the place of its buffer instead of moving
       the reads together, and sets the first-word mask bit where reads are
       placed. The order of reads, and so every grant, is the same.
   * - ``f60a989``
     - The blender change of ``0369412`` (weight bit 5 constant, no constant
       sum bits) is withdrawn, because placement with it ended 18 ps further
       from the aim.

The filters were compared with the previous ones on 4 million random inputs
at both pipeline depths, every position and both colour planes, before the
bench ran. Each commit message gives the synthesis figures of its own step.

Results
-------

``make synth floorplan place check-place placed-paths THREADS=4`` at commit
``f60a989``, beside the same targets run again at ``3246836`` (which repeat
run 024 exactly):

.. list-table::
   :header-rows: 1

   * - unit
     - ``3246836``, cells and um2
     - ``f60a989``, cells and um2
   * - prediction path (``u_predict``)
     - 76,503, 12,352.4
     - 69,937, 11,445.2
   * - refinement (``u_refine``)
     - 45,254, 8,115.5
     - 42,227, 7,833.6
   * - scheduler and alignment (``u_sched``)
     - 24,894, 3,579.3
     - 23,786, 3,515.6
   * - rest of the block
     - 14,859, 2,195.7
     - 14,474, 2,179.1
   * - block (the 22 macros count as cells, not as area)
     - 161,510, 26,242.9
     - 150,424, 24,973.5

.. list-table::
   :header-rows: 1

   * - part of ``u_predict``
     - ``3246836`` (um2)
     - ``f60a989`` (um2)
   * - vertical filters with their lane selects
     - 3,056.7
     - 2,622.3
   * - row buffers and holding registers
     - 3,072.0
     - 3,052.1
   * - primed rows
     - 1,857.8
     - 1,813.1
   * - read sequencer
     - 1,356.6
     - 1,048.4
   * - horizontal filters and the routing to the buffers
     - 1,572.7
     - 1,508.7
   * - blender
     - 486.7
     - 459.6
   * - temporal filter
     - 937.6
     - 932.5

The placement check and the placed paths at SS::

   size_core: 150402 cells, 24973.5 um2; 22 macros, 9991.9 um2
   check-place: PASS utilization                  58.9% of a 59770.4 um2 core, at most 60% (outline sized for 52%)
   check-place: INFO placed utilization           66.2% after scan, buffers and repair
   check-place: PASS scan chains                  32 chains, 42402 flops, one domain each
   wns max -44.17
   tns max -804.58
   u_predict.u_interp -> u_predict.u_blend                18      -44.2
   u_refine.u_half -> u_refine.u_half                     16      -37.9
   u_refine.u_quarter -> u_refine.u_quarter               14      -36.2
   u_sched.u_align -> u_predict.u_interp                   3       -4.4

The starting utilization falls from 61.0% to 58.9%, and WNS moves from
-29.7 ps to -44.2 ps (TNS -540 to -805 ps), within the aim of 5% of the
period. The worst paths now run from the vertical filters' sample registers
into the blender's first stage, where the sample nets are buffered across the
lanes before the first gate of the blender.

Scatter of synthesis
--------------------

Synthesis of the whole block moves the area of units that did not change by
up to 250 um2 between runs, so a step of under 50 um2 cannot be seen in one
run, and the per-step figures in the commit messages carry that scatter. In
the final run synthesis estimated a path from the fill into the scheduler
132 ps short and then aimed at what it could reach, which also lowered the
unchanged refinement unit by 282 um2. At commit ``e0c5dbb`` a synthesis that
met its own estimate to within 16 ps gave 25,505.1 um2 for the block and
11,659.3 um2 for the prediction path (-693 um2), a starting utilization of
59.9% by the sizing script, with placed WNS -62.6 ps. The recovery in the
prediction path is therefore between 690 and 910 um2, and the margin below
60% depends on how synthesis treats the rest of the block.

Tried and not kept
------------------

- Crossing the interpolator's bank words by window-row residue in the
  alignment network, four banks a word instead of sixteen, saved 439 um2 of
  ``u_align``. The scheduler's own unit test grants reads of one residue in
  one cycle when their banks differ, which the crossbar cannot serve, so it
  was withdrawn.
- Registering the aligned read ahead of the horizontal filter (130 bits a
  slot instead of 228) cost 111 um2 more, because the filter and the routing
  then share one cycle and synthesis sped both up.
- Averaging the pair in the second filter stage and holding the sample once
  more cost 155 um2 in the filters, for the same reason.

Not checked
-----------

Equivalence of the placed netlist, the early sign-off, coverage, mutants,
the gate-level bench, the random-start reset runs, the clock tree, routing
and hold were not run on these commits. Of ``make ci-faults`` only the
interpolator line (``-DSWAP_SLOT_DATA``) was run, and it fails as it must.
``make accounting`` passes at ``f60a989`` with both runs' figures unchanged.
