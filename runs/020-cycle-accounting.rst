Run 020: cycle accounting of release 1.1
========================================

Every core clock cycle of the bench's ``workload`` and ``unrelated`` runs was
given one cause in each unit, on the RTL of commit ``d374ad1``, which is
release 1.1 with its change folded into the sources. No RTL was changed. The
probe in ``tests/probe`` makes the bench's top a child of its own top and reads
the design by hierarchical names, so the locked testbench, cases and runs are
used as they are. ``make accounting`` at commit ``34b5180`` built it with the
options of the sign-off's bench build and ran both tests with
``+period_ns=0.943`` and ``+verilator+seed+1``. Both runs print ``BENCH PASS``
with the probe in, and their figures equal those of ``signoff run
signoff/mctf.toml --only design,bench`` on the same RTL (``design`` 14 of 14,
``bench`` 16 of 16, ``bench_output_msps=3073.3``,
``bench_cycles_per_block=58.8``). The tables below are taken from
``build/accounting/workload.txt`` and ``build/accounting/unrelated.txt``.

How the probe counts
--------------------

The probe samples the design at the clock edge that ends each cycle, as the
bench's own monitors do, and gives each unit exactly one cause from the unit's
own state. The units are the interpolator with its row sequencer, the
refinement's pass engine, the refinement's read engine, the window fill seen
from its write port, and the ``s_out`` port. Where several conditions hold at
once, a fixed order picks one. The interpolator counts the issue stage first,
then its setup stages, then what keeps the next block from starting. The pass
engine counts a wait for the half-pel best ahead of a wait for a region. The
read engine and the fill count the condition that their own ``ready`` terms
test first.

The probe tallies the whole run, the output window (first to last ``s_out``
beat, which ``FIGURE output_msps`` measures), the block intervals that
``FIGURE cycles_per_block`` sums, each output row and each turn between rows,
and each strip of the fill. It fails its run when a unit has no cause or
more than one in any cycle, when a unit's causes do not add up to the cycles
of any tally, when a bank has two states in a cycle, or when its whole run,
output window or block intervals differ from the bench's own counters. Both
runs end in ``ACCOUNTING PASS``. ``make accounting-fault`` breaks the probe
three ways on the unrelated run and passes only because each broken run
fails::

   count:  check: the causes of interpolator add up to 3953 cycles in whole run, not 4241
   cause:  [accounting] ERROR at cycle 1376: interpolator has 0 causes (00000000000000000000)
   double: check: 423 unit cycles have no cause or more than one

Workload
--------

The output window holds 16,960 cycles for 512 blocks, 33.12 cycles a block
against the 24 of the block slot. The ``s_out`` port gives a beat in 12,288 of
them and has no beat ready in the rest (3,371 with the output FIFO empty and
1,301 with a beat on its way into the port register). No cycle waits for
``s_out_ready``, for source beats or for output room, so the interpolator's
rows set the rate. The table splits its cycles.

.. list-table::
   :header-rows: 1

   * - interpolator cause, workload output window
     - cycles
     - a block
   * - row setup cycle
     - 6,134
     - 11.98
   * - issue, first cycle of the row
     - 4,582
     - 8.95
   * - issue, later cycle of the row
     - 531
     - 1.04
   * - issue, own reads clash (part granted)
     - 980
     - 1.91
   * - prime at block start (luma row 0, chroma row 0)
     - 2,105
     - 4.11
   * - prime of the lower neighbours (luma row 4, chroma row 2)
     - 864
     - 1.69
   * - block setup stages
     - 451
     - 0.88
   * - neighbour set, refinement behind
     - 677
     - 1.32
   * - neighbour set, vector store latency
     - 366
     - 0.71
   * - waiting for window columns (strip turn)
     - 249
     - 0.49
   * - strip turn and frame end, other
     - 21
     - 0.04
   * - total
     - 16,960
     - 33.12

The strips show where each unit waits. Strip -1 refines row 0 before the
window opens, strip 0 blends row 0 and refines row 1, and strip 1 blends row 1.
Figures are cycles a block over the row's 256 blocks.

.. list-table::
   :header-rows: 1

   * - unit and cause
     - strip -1
     - strip 0
     - strip 1
   * - strip length
     - 29.38
     - 36.54
     - 31.30
   * - interpolator, row setup cycles
     -
     - 12.00
     - 12.00
   * - interpolator, issue cycles (first, later, clash)
     -
     - 12.11
     - 11.72
   * - interpolator, primes at block start
     -
     - 3.36
     - 4.88
   * - interpolator, primes of the lower neighbours
     -
     - 1.69
     - 1.69
   * - interpolator, waiting for neighbour sets
     -
     - 5.61
     - 0.02
   * - interpolator, block setup stages
     -
     - 1.76
     - 0.01
   * - interpolator, waiting for window columns
     -
     - 0.00
     - 0.97
   * - refinement passes, half-pel and quarter-pel
     - 27.27
     - 27.73
     -
   * - refinement passes, waiting for the best with the next region unread
     - 0.64
     - 5.97
     -
   * - refinement passes, waiting for a region
     - 1.13
     - 1.61
     -
   * - refinement reads, granted and started
     - 15.00
     - 15.00
     -
   * - refinement reads, waiting for grants (interpolator, fill)
     - 0.00, 5.77
     - 5.29, 6.24
     -
   * - refinement reads, waiting for window columns
     - 0.99
     - 7.69
     -
   * - refinement reads, waiting for a free region slot
     - 7.61
     - 1.77
     -
   * - fill, beats written
     - 20.92
     - 20.92
     - 20.92
   * - fill, held by a reader's column (interpolator, refinement)
     - 0.00, 6.95
     - 12.18, 0.00
     - 6.82, 0.00

The interpolator's rows, from each row's setup cycle to its last grant, take
29.68 cycles a block against 24. Luma row 0 takes 3.80 cycles and luma row 4
3.22, chroma rows 0 and 2 take 2.31 and 2.56, and every other row about 2.2.
Of the luma row 4 rows, 71 take 8 cycles and 13 take 9, and 72 chroma row 2
rows take 5. These are the rows that prime
three lower neighbours one at a time. The extra 5.68 cycles a block fall on
the block-start rows (2.11), the rows of the lower neighbours (1.78) and the
other rows' later and clashing issue cycles (1.79).

Each half-pel best reaches the pass engine 19 cycles after the pass's last
region row, on every block. When the next region is not yet read, the engine
waits all of them before the quarter-pel pass.

The turn from row 0 to row 1 leaves 261 cycles without a beat. Counted from
the last beat of row 0, the interpolator issues its last read and the fill
ends strip 0 in the same cycle, 18 cycles before that beat. The fill then
writes 255 beats, and block (1, 0) starts 257 cycles after the strip end, at
cycle 239, with 17 columns of strip 1. Its first row setup follows at 242 and
its first beat at 262. In the 261 cycles the fill writes 260 beats and waits
for a bank once, and the interpolator waits 238 cycles for window columns.
The fill had written strip 0 completely 160 cycles before the strip end and
waited for the readers since.

Bank use in the output window is 76.2 interpolator words, 97.0 fill words
(10.6 of them parked) and 22.4 refinement words a block (46.2 for each refined
block over the run), with 334.4 of the 530 bank cycles of a block idle.

Unrelated vectors
-----------------

``FIGURE cycles_per_block`` sums 1,235 cycles over 21 block intervals, 58.81
cycles a block. In every one of them the interpolator is issuing or setting up
a row, so nothing outside the row sequencer sets this figure.

.. list-table::
   :header-rows: 1

   * - interpolator cause, unrelated block intervals
     - cycles
     - a block
   * - row setup cycle
     - 247
     - 11.76
   * - issue, first cycle of the row
     - 54
     - 2.57
   * - issue, later cycle of the row
     - 170
     - 8.10
   * - issue, own reads clash (part granted)
     - 284
     - 13.52
   * - prime at block start (luma row 0, chroma row 0)
     - 300
     - 14.29
   * - prime of the lower neighbours (luma row 4, chroma row 2)
     - 180
     - 8.57
   * - total
     - 1,235
     - 58.81

Over the frame's 24 blocks, luma rows 1 to 3 take 3.62 cycles each, a setup
cycle and 2.62 cycles of shifted reads, and 14 of the 24 luma row 1 rows need
more than two cycles for their shifted reads alone. Luma row 0 takes 10.17
cycles and luma row 4 8.25. The interpolator reads 236.2 words a block in the
output window, against the 310 that the block plan's budget gives for nine
vectors at average alignment. Note that 18 of the 24 blocks of this 8 x 3
frame lie on its edge, where a neighbour outside the frame takes the block's
own vector and is not read.

The output window of this run, 2,043 cycles, holds two turns. The turn from
row 1 to row 2 leaves 267 cycles without a beat, like the workload's. The turn
from row 0 to row 1 leaves 412, because block (1, 0) needs the refined vectors
of blocks (2, 0) and (2, 1), which refinement can read only in strip 1. Its
reads wait 238 cycles for the 17 columns of their region, and the interpolator
waits 377 cycles for the neighbour set. Block (1, 0) starts 402 cycles after
the strip end. In the workload such a turn lies before the output window, from
strip -1 to strip 0, where block (0, 0) starts 400 cycles into strip 0.

Plan against measurement
------------------------

The block plan, section "Release 2.0: the 24-cycle block slot", lists four
losses under "Where the cycles go", and the release 2.0 review gives them as
findings T1 to T3.

.. list-table::
   :header-rows: 1

   * - loss
     - plan
     - measured (run 020)
     - verdict
   * - refinement passes
     - 27.7 cycles a block, 36.5 in a row refined and blended at once, from
       one SAD array serving both passes
     - passes 27.73 and row 36.54 in strip 0, passes 27.27 and row 29.38 in
       strip -1
     - figures confirmed. The cause holds in strip -1 only. In strip 0 the SAD
       array is busy 27.73 of 36.54 cycles and waits 5.97 for the best with
       the next region unread, and the reads are held by bank grants and by
       window columns (see below)
   * - interpolator priming
     - 31.3 cycles a block in a row only blended, from priming each switched
       buffer alone at block start and at luma row 4 and chroma row 2
     - strip 1 31.30, with 6.57 cycles of primes (4.88 at block start, 1.69 at
       the lower neighbours); rows of 8 and 5 cycles as T1 gives (71 and 72)
     - confirmed. The goal of 4,000 Msamples/s allows 742 cycles without a
       beat in the window, 481 beside the 261-cycle turn, and the lower
       neighbours' primes alone take 864, as T1 says
   * - interpolator row setup
     - 58.8 cycles a block with nine vectors, about 43 with every read granted
     - 58.81, all in the row sequencer. Without the 13.52 cycles of clashing
       own reads 45.29 would remain
     - confirmed, with the own-read clashes as a loss of their own
   * - strip turn
     - at least 253 cycles a block row, 17 columns of 15 beats
     - 261 cycles without a beat, 257 from the fill's strip end to block 0
       start (255 beats and 2 cycles), 18 of them hidden under the last row's
       output
     - confirmed for a turn into the frame's last strip, which refines
       nothing. A turn into a strip that also refines takes about 400 cycles

Losses the plan does not list
-----------------------------

The accounting shows these, none of them in the plan's table:

- Refinement reads lose 11.53 cycles a block to bank grants in strip 0, 5.29
  to the interpolator and 6.24 to the fill. With 14 granted reads and one
  start cycle they use 26.53 cycles a block, more than the 24-cycle slot, so
  the scheduler starves them in a row that refines and blends.
- In strip 0 refinement and the interpolator hold each other back through the
  window. The fill waits 12.18 cycles a block for the interpolator to free a
  column, the refinement reads wait 7.69 for columns not yet written,
  the pass engine then waits 5.97 for a half-pel best with no next region,
  and the interpolator waits 5.61 for the neighbour sets that refinement has
  not written.
- The half-pel best arrives 19 cycles after its pass. A second SAD array hides
  this only when the next region has been read.
- Each wait for a neighbour set exposes the vector store's request latency
  (1.43 cycles a block in strip 0) and the interpolator's block setup stages
  (1.76).
- The interpolator's own reads clash in the banks for 1.91 cycles a block in
  the workload window and 13.52 in the unrelated intervals. A row of up to
  eight reads leaves every two cycles only if these clashes are avoided.
- A strip turn into a strip that also refines takes about 400 cycles, not 260,
  because the next row's first block waits for two blocks of refinement that
  start only after the fill has written 17 columns.
- The fill finishes each strip early and then waits, 160 cycles at the end of
  strip 0 and 134 at the end of strip 1. That is the room that a fill starting
  the next strip early has to work with.

No cycle of either run waits for source beats, for output room or for
``s_out_ready``. The fill waits for ``w_ref`` beats only after the frame has
ended, when it has started the next frame, for which the bench sends nothing,
and in two cycles before the core reset takes effect.

Open
----

The probe accounts single-frame runs only, and it checks that the run
completed one frame. It reads the release 1.1 RTL by name, so release 2.0 needs
its causes mapped to the new sequencer before the accounting can be repeated
after the change. The probe does not run in CI. The ``s_out`` port's two
no-beat causes follow from the interpolator's rows and are not losses of
their own.
