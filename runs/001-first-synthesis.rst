Run 001: first synthesis at 3, 4 and 5 lanes
============================================

The RTL of commit ``3a72e03`` was synthesized at ``LANES`` = 3, 4 and 5 with
the project's synthesis script (SS corner, RVT and LVT, 943 ps, registers kept
as written). Only the default of ``LANES`` in ``mctf`` was changed between the
three runs. Cells are counted by unit from the flat netlist, which names every
cell after its unit.

.. list-table::
   :header-rows: 1

   * - unit
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - ``u_predict`` (interpolator, blender, temporal filter)
     - 67,793
     - 77,391
     - 87,328
   * - ``u_refine``
     - 37,412
     - 37,650
     - 37,062
   * - ``u_sched`` (scheduler and alignment network)
     - 19,154
     - 19,733
     - 19,615
   * - ``u_fill``
     - 2,805
     - 2,769
     - 2,826
   * - ``u_vstore``
     - 2,692
     - 2,683
     - 2,738
   * - SRAM wrappers (16 window banks)
     - 2,208
     - 2,208
     - 2,208
   * - port skid buffers
     - 3,454
     - 3,459
     - 3,449
   * - ``u_ring``
     - 873
     - 878
     - 880
   * - top-level glue and reset synchronizers
     - 3,392
     - 3,404
     - 3,513
   * - total
     - 139,783
     - 150,175
     - 159,619
   * - registers
     - 32,805
     - 33,586
     - 34,367
   * - area, macros included (um2)
     - 30,872
     - 32,097
     - 33,274

Each lane costs about 10,000 cells, and the fixed part of the block is about
110,000 cells, so no lane count comes near the planned 50,000. The plan's
estimates were 12,000 cells for refinement against 37,650 here, 9,500 for the
scheduler and alignment network against 19,733, and about 20,000 for the lane
units against 77,391.

Lane count
----------

Three lanes give the count nearest 50,000, but they break two requirements.
A row of eight samples then takes three cycles, so the last samples of every
row reach the output register 16 cycles after their read, one more than the
limit of 15 (the RTL latency assertion fires 12 times per block). The block
slot also grows to 36 cycles, which caps the output at 2,827 Msamples/s, below
the 3,000 that 8K60 needs. ``LANES`` therefore stays at 4, the smallest count
that meets both.

What follows
------------

The size is the block's largest open item. Two rewrites were started from this
run: a prediction path with at most two vertical filters per predicted sample
and narrower intermediates, and a two-pass refinement that reads the 14 x 14
region again once the half-pel winner is known, instead of storing all
half-pel planes. A study of the refinement found no single-pass structure
below about 26,000 cells at 24 cycles a block, because the quarter-pel step
must wait for the half-pel winner while the next block's rows already stream
in.
