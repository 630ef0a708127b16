Run 022: cycle accounting of release 2.0
========================================

Every core clock cycle of the bench's ``workload`` and ``unrelated`` runs was
given one cause in each unit, on the release 2.0 RTL of commit ``dbb9c1c``
(two refinement engines, the bank order and strip turn of run 021, and the
interpolator's read-ahead). No RTL was changed. ``make accounting`` at commit
``3a1f464`` built the probe with the options of the sign-off's bench build and
ran both tests with ``+period_ns=0.943`` and ``+verilator+seed+1``. Both runs
print ``BENCH PASS`` and ``ACCOUNTING PASS``, and their figures equal those of
``signoff run signoff/mctf.toml --only design,bench -j 4`` on the same RTL
(``design`` 14 of 14, ``bench`` 16 of 16, ``bench_output_msps=3758``,
``bench_cycles_per_block=38.9``). The tables below are taken from
``build/accounting/workload.txt`` and ``build/accounting/unrelated.txt``.

The probe after the change
--------------------------

The probe read release 1.1's row sequencer and pass engine by name and no
longer built. It now reads the new sequencer's own state and has six units:
the interpolator, the half-pel engine (``u_half``), the quarter-pel engine
(``u_quarter``), the refinement reads, the window fill and the ``s_out`` port.
Its rules are unchanged. Every unit has exactly one cause in every cycle, the
causes add up in every tally, and the whole run, the output window and the
block intervals must equal the bench's own counters.

The interpolator is now charged by its own read. A row leaves when its own read
is placed, and the next own read may not follow in the cycle after, so a row
takes two cycles at best. Those two cycles are the causes "own read placed" and
"second cycle of the row". Every other cycle is a loss, and it goes to what
holds the own read back, in this order:

#. the current row is waiting for source beats or output room,
#. the row's other reads are not all placed,
#. the primes that the row commits are not all in their buffers (block start
   at luma row 0 and chroma row 0, lower neighbours at luma row 4 and chroma
   row 2),
#. no row is ready but one is in the setup stages, charged to what last
   emptied the stages (a neighbour set wait, a turn, or nothing),
#. the setup stage is taken by a prime event,
#. no block is loaded: neighbour set (refinement behind, or the store's
   latency), window columns, the strip turn.

The engines are charged from their own ``busy`` flags. The half-pel engine
waits for a complete region or for its source buffer, and the quarter-pel
engine waits for the half-pel best, which the probe follows from the half-pel
pass's last row to the handover. When all three region slots are held, a
refinement read is charged to the step of the oldest slot.

The probe also times each refined block from its first read request to the
vector store write, and compares that write with the blended block that
needs it. Block ``(r, c)`` asks the store for a neighbour set that holds
``(r + 1, c + 1)``, and the store holds the request until that block is
written.

``make accounting-fault`` breaks the probe three ways on the unrelated run and
passes only because each broken run fails::

   count:  check: the causes of interpolator add up to 3105 cycles in whole run, not 3393
   cause:  [accounting] ERROR at cycle 1252: interpolator has 0 causes (000000000000000000000000)
   double: check: 423 unit cycles have no cause or more than one

Workload
--------

The output window holds 13,870 cycles for 512 blocks, 27.09 cycles a block.
Row 1, which is only blended, runs at exactly 24.00 cycles a block between its
first and last beats. Row 0, which is blended while refinement works on row 1,
runs at 29.55 (7,566 cycles), and the turn between them leaves 160 cycles
without a beat. The ``s_out`` port never waits for ``s_out_ready``, and no
unit waits for source beats or output room. The goal of 4,000 Msamples/s
allows 13,030 cycles for the window, so 840 of the 1,422 cycles that row 0
loses against 24 cycles a block must go.

.. list-table::
   :header-rows: 1

   * - interpolator cause, output window
     - cycles
     - a block
   * - own read placed, row leaves
     - 6,134
     - 11.98
   * - second cycle of the row
     - 6,135
     - 11.98
   * - neighbour set, refinement behind
     - 547
     - 1.07
   * - neighbour set, store latency
     - 252
     - 0.49
   * - row in setup stages after a neighbour set wait
     - 180
     - 0.35
   * - primes not in, block start (luma row 0)
     - 233
     - 0.46
   * - primes not in, lower neighbours (luma row 4)
     - 50
     - 0.10
   * - setup stage on a prime event
     - 104
     - 0.20
   * - row in setup stages, other
     - 66
     - 0.13
   * - waiting for window columns (strip turn)
     - 144
     - 0.28
   * - strip turn and frame end, other
     - 25
     - 0.05
   * - total
     - 13,870
     - 27.09

No row of the workload waits for its other reads, and chroma rows never wait
for primes. Luma row 0 takes 4.69 cycles on average from the row before
(106 of 510 rows above two cycles, 39 of them 15 or more), and luma row 4
takes 2.10. Every other row takes exactly two.

By strip, in cycles a block over the row's 256 blocks (strip -1 refines row 0
before the window opens, strip 0 blends row 0 and refines row 1, strip 1
blends row 1):

.. list-table::
   :header-rows: 1

   * - unit and cause
     - strip -1
     - strip 0
     - strip 1
   * - strip length
     - 22.45
     - 30.59
     - 24.62
   * - interpolator, own read and second cycle
     -
     - 24.00
     - 24.00
   * - interpolator, neighbour sets (refinement behind, store latency)
     -
     - 3.11, 0.98
     - 0.00, 0.02
   * - interpolator, setup stages and prime events
     -
     - 1.39
     - 0.02
   * - interpolator, primes (luma row 0, luma row 4)
     -
     - 0.91, 0.20
     -
   * - interpolator, waiting for window columns
     -
     - 0.00
     - 0.56
   * - half-pel engine, pass and start
     - 14.92
     - 15.08
     -
   * - half-pel engine, region read running, read not started
     - 1.69, 1.00
     - 11.36, 3.16
     -
   * - half-pel engine, source beats
     - 4.84
     - 0.52
     -
   * - quarter-pel engine, pass and start
     - 14.84
     - 15.16
     -
   * - quarter-pel engine, waiting for the half-pel best
     - 6.35
     - 9.33
     -
   * - refinement reads, granted and started
     - 15.00
     - 15.00
     -
   * - refinement reads, bank grants (interpolator, fill)
     - 0.00, 0.00
     - 3.35, 2.93
     -
   * - refinement reads, waiting for window columns
     - 1.37
     - 8.21
     -
   * - refinement reads, slots full (quarter-pel pass, best)
     - 5.00, 1.06
     - 0.52, 0.02
     -
   * - fill, beats written
     - 21.33
     - 20.92
     - 20.51
   * - fill, held by the interpolator's column
     - 0.00
     - 6.89
     - 0.90

Strip 0 includes the 256 cycles before block (0, 0) starts, which lie before
the output window and wait 249 cycles for its neighbour set. In strip -1 refinement runs alone at 22.45 cycles a block,
held by its three slots (6.06) and by source beats, as its unit test shows.

Each refined block of row 1 takes 88.36 cycles from its first read request to
the vector store write (blocks 1 to 254):

.. list-table::
   :header-rows: 1

   * - step, refined row 1
     - cycles
   * - first read request to last read granted (14 reads)
     - 20.32
   * - last read granted to the region's last row in its slot
     - 5.00
   * - region in its slot to half-pel pass start
     - 1.51
   * - half-pel pass
     - 14.00
   * - half-pel pass end to the handover of its best
     - 16.00
   * - quarter-pel pass
     - 14.00
   * - quarter-pel pass end to the vector store write
     - 17.53
   * - first read request to vector store write
     - 88.36
   * - store write to the store taking the request that needs it
     - 2.00
   * - request taken to its set in the queue
     - 4.00

When refinement starts the reads of block (1, c), the interpolator has
started blocks up to (0, c - 4.81) on average, 3.81 blocks behind the block
(0, c - 1) that needs the result. The set of (0, c - 1) reaches the queue
23.92 cycles after (0, c - 2) has started, so the primes of (0, c - 1) can
never be read ahead, and its start follows the set by 5.6 cycles.

Unrelated vectors
-----------------

``FIGURE cycles_per_block`` sums 816 cycles over 21 block intervals, 38.86
cycles a block. No interval waits for a neighbour set, a window column, a
source beat or output room, so the row sequencer alone sets the figure.

.. list-table::
   :header-rows: 1

   * - interpolator cause, unrelated block intervals
     - cycles
     - a block
   * - own read placed, row leaves
     - 252
     - 12.00
   * - second cycle of the row
     - 251
     - 11.95
   * - row's other reads not all placed
     - 137
     - 6.52
   * - primes not in, block start (luma row 0)
     - 99
     - 4.71
   * - primes not in, lower neighbours (luma row 4)
     - 62
     - 2.95
   * - primes not in, lower neighbours (chroma row 2)
     - 5
     - 0.24
   * - row in setup stages and prime events
     - 10
     - 0.48
   * - total
     - 816
     - 38.86

The interpolator places 96.3 segment reads a block in these intervals (45.0
shifted, 12.0 own, 39.3 prime), 62% of its four read slots. Only 13 of the 313
lost cycles place four reads, so the four ports and the banks (47.9% idle) are
not the limit. The losses come from the sequencer's placement rules: a read
waits behind any earlier read on the same window row modulo 4, a prime job
places one row a buffer a cycle and only into free buffers, and the own read
goes only when the rest of its row is in. Luma row 0 takes 7.81 cycles from
the row before and luma row 4 5.33, and the other rows 2.21 to 2.62.

The refined rows of this run take 91.17 and 87.33 cycles from first read
request to store write, like the workload's.

Strip turns
-----------

.. list-table::
   :header-rows: 1

   * - turn
     - cycles without a beat
     - block 0 start after the fill's strip end
     - what the interpolator waits for
   * - workload, row 0 to row 1
     - 160
     - 152, with 17 columns
     - window columns, 133 cycles
   * - unrelated, row 0 to row 1
     - 264
     - 250, with 23 columns
     - neighbour set with refinement behind, 225 cycles
   * - unrelated, row 1 to row 2
     - 155
     - 142, with 17 columns
     - window columns, 123 cycles

A turn into a strip that only blends waits for the 10 columns that the fill
could not write ahead (150 beats and two cycles). A turn into a strip that also
refines waits for blocks (2, 0) and (2, 1), whose reads wait 163 cycles for
their columns in the turn. In the workload that turn lies before the window,
where block (0, 0) starts 256 cycles into strip 0.

Release 1.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 020, ``d374ad1``)
     - release 2.0 (``dbb9c1c``)
   * - workload ``output_msps``
     - 3,073.3
     - 3,758.0
   * - workload output window, cycles a block
     - 33.12
     - 27.09
   * - rows 0 and 1, cycles a block between their first and last beats
     - 34.95, 30.28 (run 021)
     - 29.55, 24.00
   * - strips -1, 0 and 1, cycles a block
     - 29.38, 36.54, 31.30
     - 22.45, 30.59, 24.62
   * - interpolator primes in the window, cycles a block
     - 5.80
     - 0.56
   * - interpolator neighbour set waits in strip 0, cycles a block
     - 5.61
     - 4.09
   * - refinement reads in strip 0: granted, start and grant waits
     - 26.53
     - 21.28
   * - refinement reads waiting for window columns in strip 0
     - 7.69
     - 8.21
   * - fill held by the interpolator's column in strip 0
     - 12.18
     - 6.89
   * - half-pel best after its pass's last row, cycles
     - 19
     - 16
   * - workload turn from row 0 to row 1, cycles without a beat
     - 261
     - 160
   * - unrelated ``cycles_per_block``
     - 58.8
     - 38.9
   * - unrelated turns, cycles without a beat
     - 412, 267
     - 264, 155

What keeps row 0 above 24 cycles a block
----------------------------------------

Row 0 loses 5.63 cycles a block at the interpolator (1,441 cycles over its 256
blocks), and all of it follows from one loop. The interpolator frees a window
column, the fill writes a column of the next refinement region, refinement
reads and refines the block, the store hands the set to the interpolator, and
only then can the interpolator start the block that needs it. The window's 24
ring slots allow 3.81 blocks of lead, so the fill waits 6.89 cycles a block for
the interpolator's column and the refinement reads wait 8.21 for the fill.
The loop takes 112.6 cycles (3.81 blocks at 29.55): about 12.6 from the
interpolator's block start to the read start, 88.4 of refinement, 6.0 in the
store and 5.6 from the set to the block start.

.. list-table::
   :header-rows: 1

   * - cause in row 0
     - cycles a block
     - what would remove it
   * - neighbour set, refinement behind
     - 2.14
     - a shorter loop (below)
   * - neighbour set, store latency (2 cycles to take the request, 4 to the
       queue)
     - 0.98
     - the loop, or a path from the refinement result into the set queue
   * - row in setup stages after a neighbour set wait
     - 0.70
     - sets that arrive a block early, as in row 1
   * - primes not in, luma row 0
     - 0.90
     - the same, so that the block's primes are read ahead
   * - setup stage on a prime event
     - 0.40
     - the same
   * - row in setup stages, other
     - 0.26
     - the same
   * - primes not in, luma row 4
     - 0.20
     - the same
   * - window columns and turn
     - 0.05
     -
   * - total
     - 5.63
     -

At 24 cycles a block the 3.81 blocks of lead are 91.4 cycles. The read start,
refinement and store alone take 107.0 of them, so the set would arrive about
16 cycles after its block should start. For the primes to be read ahead, as in
row 1, it must arrive before the block before starts, another 24 cycles or so.
The loop must therefore lose about 40 cycles, and by the same figures each
cycle removed gains about 0.26 cycles a block (1 / 3.81) while the loop is the
limit. These gains are estimates from the measured means, not measurements:

- The half-pel engine waits for the complete region (1.51 cycles after its last
  row) and then takes 14 cycles. A pass that follows the rows as they arrive
  would end about a cycle after the last row, 14.5 cycles earlier, which is
  about 3.8 cycles a block. That alone would bring row 0 to about 25.8 and the
  window to about 12,900 cycles, inside the goal.
- One more ring slot in the window (25 of the 25.6 that a 128-word bank holds
  at five words a slot) adds 0.75 blocks of lead, about 18 cycles at 24 cycles
  a block. This changes the window geometry in the specification.
- The refinement reads wait 6.28 cycles a block for grants in strip 0.
  Refinement ahead of the fill's parked words removes the 2.93 at the fill, but
  run 021 saw the fill fall behind with that order.
- The store takes 6.0 cycles from the write to the set in the queue. A path
  for the block being written could save about four.
- The running bests take one candidate a cycle. A half-pel best is handed over
  16 cycles after its pass, and a result reaches the store 17.53 cycles after
  its quarter-pel pass. Two candidates a cycle would
  save about eight cycles but puts a second compare in the one-cycle update
  that the block plan keeps.

The first change to make is the half-pel pass that follows the arriving rows,
because it stays inside refinement and changes no interface or geometry, and
its estimate alone meets the goal. With the extra ring slot the two give about
32 of the 40 cycles. The store path and the grant order would be needed as
well before row 0 runs at 24 cycles a block with its primes read ahead.

Open
----

- The interpolator's losses in the unrelated run are not split between the
  same-row-modulo-4 rule, the prime jobs' one row a buffer a cycle and their
  wait for free buffers. The probe shows only that the four ports are full in
  13 of the 313 lost cycles.
- "Row in setup stages after a neighbour set wait" is charged to the wait that
  emptied the stages, by the probe's own rule. The prime waits of row 0 are not
  traced to the late set, although the timeline shows that every set arrives
  after the block before has started.
- The loop figures and the gains above are derived from means over blocks 1 to
  254, not from a run of a changed RTL.
- The probe accounts single-frame runs only and does not run in CI.
