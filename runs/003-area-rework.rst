Run 003: area rework of refinement and prediction
=================================================

Run 001 put the block at 150,175 synthesized cells at 4 lanes. Two units were
rewritten with the same ports and bit-exact function, and the block was
synthesized again at commit ``9e56550`` with the same script.

Refinement
----------

The single-pass unit kept every half-pel plane of the next blocks in a slot
register of 4,330 flip-flops, because the quarter-pel step must wait about 24
cycles for the half-pel winner while the next block's rows stream in. The new
unit reads the 14 x 14 region a second time once the winner is known, computes
only what the eight quarter-pel candidates need, and shares its filters and
SAD accumulators between the two passes. It takes 28 cycles a block instead of
22 when every read is granted.

Prediction path
---------------

The blender forms each weighted product as ``w*a + (64 - w)*b`` from selected
rows instead of multipliers, and the chroma bilinear weights likewise. The
vertical filters register only the chosen quarter-pel pair, the horizontal
intermediates are stored offset in 16 bits, lane selects are decoded a cycle
early, and the FIFOs shrink to 16 and 24 beats because rows reserve room two
beats at a time. At 3 lanes the quarter-pel average moves into the second
vertical stage, which brings the last group of a row to 15 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - unit
     - run 001
     - run 003
   * - ``u_predict``
     - 77,391
     - 61,122
   * - ``u_refine``
     - 37,650
     - 25,028
   * - ``u_sched``
     - 19,733
     - 19,787
   * - rest
     - 15,401
     - 15,020
   * - total
     - 150,175
     - 120,957
   * - registers
     - 33,586
     - 26,895
   * - area with macros (um2)
     - 32,097
     - 28,000
   * - workload (Msamples/s)
     - 2,639
     - 2,328
   * - unrelated vectors (cycles a block)
     - 59.0
     - 60.9

The bench passes every run, coverage and mutants pass, and unit tests of both
units matched the reference model. The refinement's 28-cycle slot lowers the
workload rate, because refinement reads collide with fill beats (run 002).
The block stays far above the planned 50,000 cells: the 16 vertical filters of
the lanes, about 1,060 cells each alone, and 5,472 row-buffer flip-flops are a
floor that only a different lane structure would lower.
