Run 002: workload throughput and bank arbitration
=================================================

The bench's workload run on the RTL of commit ``6eaf827`` gave
``FIGURE output_msps 2000.0`` against the goal of 3,000 Msamples/s. The case
was then two frames of 64 x 3 blocks. In such a frame the refinement-only strip
at the start of each frame and the window refill at the start of each row take
about a third of the time, while an 8K frame spreads them over 540 rows and
1,024 blocks. The workload case was therefore regenerated as one frame of
256 x 2 blocks (commit ``3a72e03``), and the figure rose to 2,639 with the same
RTL.

Diagnosis
---------

The first strip of the frame refines 256 blocks with no blending. It took
about 10,100 cycles, 39 cycles a block, although the refinement alone needs 22
cycles a block when every read is granted. The fill needs 19.2 beats a block
and the refinement 14 row reads, and with ``bank = (4u + v) mod 16`` a fill
beat (five consecutive banks) and a refinement read (banks four apart)
share a bank in 13 of 16 alignments, or always when the read takes four
words. The fill has priority, so the two take about 34 bank cycles a block
between them, and the refinement sets the pace of blending, which waits
for the neighbour vectors.

Trials, each a full bench build with one change (scratch builds, not
committed):

.. list-table::
   :header-rows: 1

   * - variant
     - workload (Msamples/s)
     - unrelated vectors (cycles a block)
   * - as committed: ``(4u + v) mod 16``, fill before refinement
     - 2,639
     - 59.0
   * - ``(5u + v) mod 16``, so that a row spreads over all 16 banks
     - 2,551
     - 56.4
   * - ``(u + v) mod 16``
     - bench failed (not investigated)
     -
   * - refinement before fill
     - 2,541
     - 61.0
   * - fill and refinement alternate when they collide
     - 2,701
     - 59.1

None of these reaches the goal, because the collision between fill and
refinement is structural: five consecutive banks always meet a 4-word
refinement read, and meet a 3-word read in 13 of 16 alignments. The mapping
stays as specified.

Open
----

The goal of 3,000 Msamples/s is not met. The cure needs a fill beat and a
refinement read that can share a cycle, for example refinement reads by column
(four consecutive rows of one word column, which miss a fill beat in 7 of 16
offsets), or a wider refinement read port. Both change the refinement's read
order and are left for the refinement rewrite.
