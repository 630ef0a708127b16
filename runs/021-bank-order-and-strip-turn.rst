Run 021: bank order and the strip turn
======================================

The cycle accounting of run 020 showed two losses in the window's own units.
Refinement reads lost 11.53 cycles a block to bank grants in the strip that
blends row 0 and refines row 1 (5.29 to the interpolator, 6.24 to the fill), so
14 reads and a start cycle took 26.53 cycles a block, above the 24-cycle slot.
The turn from row 0 to row 1 left 261 cycles without an output beat, because
the fill started a strip only when the row was done, although block 0 of the
next row needs 17 word columns (255 west beats). Both were changed on the RTL
of release 1.1, and ``make accounting`` was repeated after each commit. The
interpolator still sets the output rate on this RTL, so the changes show
mostly in the refinement and turn figures.

Bank order
----------

The scheduler served the fill's parked words and new beat ahead of the
refinement read. A new beat can park the words that it loses and still be
taken, while a refinement read that loses a word takes another cycle, so
commit ``30efaca`` serves the parked words, then the refinement read, then the
new beat. Run 002 found refinement ahead of the fill slower, but the fill then
wrote only whole beats and had no park. Refinement ahead of the park as well
was tried in a scratch build and left, because the park then waits for
refinement and the fill falls behind:

.. list-table::
   :header-rows: 1

   * - order after the interpolator, workload
     - refinement grant waits, strip 0 (a block)
     - fill bank waits, strip 0 (a block)
     - ``output_msps``
   * - park, beat, refinement (release 1.1)
     - 11.53
     - 1.98
     - 3,073.3
   * - park, refinement, beat (``30efaca``)
     - 6.59
     - 2.71
     - 3,145.2
   * - refinement, park, beat (not kept)
     - 6.84
     - 4.09
     - 3,135.0

With the new order the refinement reads wait for the grants only at the
interpolator (4.69 cycles a block) and at parked words (1.90). In strip -1,
where nothing blends, the fill no longer holds them at all (5.77 before). The
reads then run into the window's own limit: they wait 11.36 cycles a block for
columns in strip 0, while the fill waits 9.83 for the interpolator to free a
column, so refinement stays within its three blocks of lead. The fill still
writes 20.92 beats a block and finishes each strip before the readers.

Strip turn
----------

Commit ``8f62b19`` lets the fill go on into the next strip once every column of
a strip is taken, in the ring slots that the current strip no longer reads.
Column 0 of the next strip takes the slot after the current strip's last
column, so each strip has a ring offset and the word address becomes
``5 * ((u + o) mod 24) + floor(v / 16)``, with the bank unchanged. The last
block of a row holds 17 columns (16 when ``BW`` mod 3 is 2), so 7 (or 8)
columns are written ahead. On the workload the fill wrote all 7 before each
turn: 5,460 beats in strip -1 and 5,355 in strip 0, where the strips hold 5,250.
From the accounting of the workload::

   turn 0 to 1: 156 cycles without a beat; from the last beat of row 0:
     interpolator reports row 0 done at -18, the fill ends strip 0 at -18
     block (1, 0) starts at 134 with 17 columns of strip 1, its first row setup at 137
     from the fill's strip end to block (1, 0) start: 152 cycles

The 152 cycles are the 150 beats of the 10 columns still to come and two
cycles.

Results
-------

Every figure comes from ``make accounting`` at the commit named, and the
``output_msps`` and ``cycles_per_block`` figures equal those of ``signoff run
signoff/mctf.toml --only design,bench`` on the same RTL (``build/fill_base``,
``build/fill_sched``, ``build/fill``; design 14 of 14, bench 16 of 16 at each).

.. list-table::
   :header-rows: 1

   * - figure
     - ``aeb8e43`` (release 1.1)
     - ``30efaca``
     - ``8f62b19``
   * - workload ``output_msps``
     - 3,073.3
     - 3,145.2
     - 3,165.3
   * - workload output window, cycles a block
     - 33.12
     - 32.37
     - 32.16
   * - strip 0 (blend row 0, refine row 1), cycles a block
     - 36.54
     - 34.94
     - 34.53
   * - refinement reads in strip 0: granted, start and grant waits, cycles a
       block
     - 26.53
     - 21.59
     - 21.59
   * - rows 0 and 1, cycles a block between their first and last beats
     - 34.95, 30.28
     - 33.44, 30.28
     - 33.44, 30.28
   * - workload turn from row 0 to row 1, cycles without a beat
     - 261
     - 261
     - 156
   * - workload block (0, 0) start, cycles into strip 0
     - 400
     - 380
     - 275
   * - unrelated turns, cycles without a beat (row 0 to 1, row 1 to 2)
     - 412, 267
     - 390, 267
     - 270, 147
   * - unrelated ``cycles_per_block``
     - 58.8
     - 58.8
     - 58.8
   * - synthesized cells, ``u_sched`` and ``u_fill`` (``make synth``)
     - 24,325 and 2,677
     -
     - 25,112 and 2,562

The turn into a strip that also refines gains as much. In the unrelated run,
block (1, 0) waits for the refined vectors of blocks (2, 0) and (2, 1), whose
reads waited 238 cycles for their columns and now wait 135. The interpolator
waits 235 cycles for the neighbour set instead of 377, and the rest of the
270-cycle turn is the two blocks' refinement passes.

At synthesis the block has 132,898 cells against 132,251 at ``aeb8e43``
(20,917 um2 of cells against 20,828 without the macros), most of the growth in
the ring offset of the 16 read word addresses. Timed on the
synthesized netlist at SS with wires by fan-out, every scheduler and fill
register keeps positive setup slack (bank addresses +54.8 ps, +51.2 before),
and the synthesis estimate misses the clock by 16 ps at ``w_ref_ready``, as
before (17 ps).

Checks
------

The unit tests were extended to the ring offset (``make ci-unit`` steps). The
scheduler test turns 61 strips with 805 columns written ahead and every ring
offset used, and the bank map test checks every start column at every offset
and every strip turn, 2,919,123 checks. ``ci-faults`` gains two runs that must
fail: a next strip's offset one slot short fails 13,248 turn windows, and a
test fill that runs one column too far into the next strip makes the
scheduler's assertion fire::

   strip -1: refinement read of column 57 with 81 columns filled, newest 0 of the next strip

In a scratch build of the whole block whose fill took the interpolator's limit
one column too far, the bench's unrelated run hit the same assertion ("strip 0:
interpolator read 0 of column 6 with 26 columns filled, newest 4 of the next
strip") and the workload run failed on the bench's own window check. ``make
reset-random`` passed its 16 runs and ``make accounting-fault`` failed its
three broken tallies, as they must.

Open
----

The figures rest on the release 1.1 interpolator and refinement. With the
interpolator at a row every 2 cycles the fill has less time at the end of a
strip, since the readers free its columns faster. The fill takes 20 beats a
block, and each of the 7 columns ahead is freed at the same rate, the last one
when the interpolator starts the row's last block, so it is expected to keep
writing all 7 ahead. That is not yet measured, and neither are the refinement
grant waits with the faster interpolator's bank use. The probe's "cols in"
column now shows only the frame's last strip, because the fill no longer
stops at the end of the others.
