Fleece-MCTF microarchitecture
=============================

This page gives the signals between the units of ``mctf`` and the rules that
each side keeps. Everything here is on ``clk`` unless it names ``ring_clk``.
``rst`` is the core's synchronous active-high logic reset. Sizes and helper
functions are in ``rtl/mctf_pkg.sv``.

Strips and frames
-----------------

``mctf_win_fill`` sequences the frame. A frame is ``BH + 1`` strips,
``s = -1`` to ``BH - 1`` (interface page). Strip ``s`` serves blending of block
row ``s`` (none for ``s = -1``) and refinement of block row ``s + 1`` (none for
``s = BH - 1``).

Between frames the fill is idle (``frame_idle`` = 1). The ring's core side
applies a received configuration only while ``frame_idle`` is 1, and raises
``cfg_valid`` once a set has been applied since reset. The fill leaves idle,
pulses ``frame_start`` and starts strip -1 when ``cfg_valid`` is 1 and no
received set is waiting (``cfg_pending`` = 0). Configuration outputs are stable
from ``frame_start`` until the next ``frame_idle``.

A strip ends when the fill has written all ``NWC`` columns, refinement reports
``rf_row_done`` and the interpolator reports ``ip_row_done``. The fill then
starts the next strip (``strip`` + 1, ``fill_cols`` = 0) in the same cycle, or
after strip ``BH - 1`` pulses ``frame_done`` and goes idle.

Column liveness
~~~~~~~~~~~~~~~

``fill_cols`` counts the columns of the current strip that are completely
written. A consumer working on block column ``c`` may read once
``fill_cols > col_hi(c)``. The fill writes column ``u`` only while
``u - 24 < col_lo(c)`` for the ``next_col`` of each consumer that is not done
with the strip, so no word is replaced before every reader has finished with it.
``rf_next_col`` and ``ip_next_col`` are the block columns of the job in progress,
or of the next job when idle, so that a consumer that waits for input still
protects its columns.

Signals
-------

Refinement (``mctf_refine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``vec_valid``, ``vec_ready``, ``vec_data``
     - in, out, in
     - 32
     - ``n_vec`` beats after the skid buffer
   * - ``src_valid``, ``src_ready``, ``src_data``
     - in, out, in
     - 40
     - ``n_rsrc`` beats after the skid buffer
   * - ``cfg_bw``, ``cfg_bh``
     - in
     - 11, 10
     - frame size in blocks, legal values only
   * - ``frame_start``, ``strip``, ``strip_active``, ``fill_cols``
     - in
     - 1, 11 (signed), 1, 11
     - from the fill
   * - ``rd_valid``, ``rd_ready``, ``rd_col``, ``rd_row``, ``rd_offset``, ``rd_mask``
     - out, in, out, out, out, out
     - 1, 1, 11, 7, 3, 4
     - window read: words ``rd_col`` to ``rd_col + 3`` of window row ``rd_row``
       (0 to 47); ``rd_mask`` marks the words needed, so only the fourth can be 0
   * - ``rd_data_valid``, ``rd_data``
     - in
     - 1, 140
     - 14 samples, starting ``rd_offset`` samples into word ``rd_col``,
       ``RD_LAT`` edges after the request handshake, in request order
       (the handshake of a read that is served word by word completes with
       its last word)
   * - ``res_valid``, ``res_row``, ``res_col``, ``res_data``
     - out
     - 1, 10, 11, 32
     - one pulse a block: refined vector and SAD in the ``s_vec`` format
   * - ``next_col``, ``row_done``
     - out
     - 11, 1
     - liveness for the fill
   * - ``clamped``
     - out
     - 1
     - pulse when an input vector was clamped

Refinement counts its jobs from ``frame_start``: block ``(r, c)`` in raster
order from ``(0, 0)``. It accepts the vector and the 16 source beats of a block
ahead of its window reads, and reads for block ``(r, c)`` only while
``strip == r - 1`` and ``fill_cols > col_hi(c)``. After the last block of a
frame it takes no beat until the next ``frame_start``. ``row_done`` is 1 when
every block of row ``strip + 1`` has finished its reads, or when
``strip == BH - 1``.

Each block's 14 x 14 luma region is read once, in 14 row reads, into one of
three region slots (1,960 bits of registers each). The two passes over the
candidates run from the slots, one region row a cycle: the seed and half-pel
pass over all 14 rows, and, once the half-pel winner is known, the quarter-pel
pass over 13 or 14 rows, with the region moved one row down or one sample
right when the winner lies below or to the right. The passes read no bank, so
the reads of a block run while the slots feed the passes of the two blocks
before it. The passes take about 27.7 cycles a block on average, and the reads 14
cycles when every read is granted at once. ``next_col`` is the block whose
reads are in progress, or the next one, because the passes need no window
column.

Bank scheduler and alignment (``mctf_win_sched``, ``mctf_align``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler owns the 16 banks (``g_wbank[i].u_sram`` in ``mctf``). Each cycle
it serves, in this order, a prefix of the interpolator's requests, the fill's
write and the refinement's read. Interpolator requests are granted whole. The
fill and the refinement are served word by word in the banks that the
interpolator leaves free:

- A fill beat writes every word whose bank is free. The words that are left
  wait in a park register of one beat and are written ahead of the next beat,
  which may then start. ``fill_wr_ready`` is 1 once the beat's words are
  written or parked. The last beat of a column is taken only when all its
  words and every parked word are written in that cycle, so a column is
  complete in the banks when ``fill_cols`` counts it.
- A refinement read takes every word whose bank is still free, the scheduler
  keeps a mask of the words done, and ``rf_rd_ready`` is 1 in the cycle of the
  last word.

Splitting never changes what is read, because only the column being filled is
written late, and no reader uses a column before ``fill_cols`` counts it. A
granted word loads its bank's address register at that edge.

The alignment network collects the words of a split refinement read and
registers the aligned row ``RD_LAT`` = 4 edges after the handshake of its last
word: SRAM 2 (the macro samples the address, the wrapper registers the
output), word crossbar 1, sample shift 1. Interpolator data follows its grant
by the same 4 edges.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``ip_rd_valid[k]``, ``ip_rd_ready[k]``
     - in, out
     - 4 x 1
     - interpolator segment reads ``k = 0..3``; the grants form a prefix
   * - ``ip_rd_col[k]``, ``ip_rd_row[k]``, ``ip_rd_offset[k]``, ``ip_rd_mask[k]``
     - in
     - 11, 7, 3, 3
     - words ``col`` to ``col + 2`` of window row ``row`` (0 to 71)
   * - ``ip_rd_data_valid[k]``, ``ip_rd_data[k]``
     - out
     - 1, 130
     - 13 samples starting ``offset`` samples into word ``col``
   * - ``fill_wr_valid``, ``fill_wr_ready``, ``fill_wr_col``, ``fill_wr_row``, ``fill_wr_count``, ``fill_wr_data``
     - in, out, in, in, in, in
     - 1, 1, 11, 7, 3, 320
     - up to five words of one column, rows ``row`` to ``row + count - 1``

Fill (``mctf_win_fill``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``ref_valid``, ``ref_ready``, ``ref_data``
     - in, out, in
     - 320
     - ``w_ref`` beats after the skid buffer
   * - ``cfg_bw``, ``cfg_bh``, ``cfg_valid``, ``cfg_pending``
     - in
     -
     - configuration
   * - ``frame_idle``, ``frame_start``, ``frame_done``
     - out
     - 1
     - frame sequencing
   * - ``strip``, ``strip_active``, ``fill_cols``, ``strip_cols``
     - out
     - 11 (signed), 1, 11, 11
     - window state for the readers
   * - ``rf_next_col``, ``rf_row_done``, ``ip_next_col``, ``ip_row_done``
     - in
     -
     - liveness from the readers

Vector store (``mctf_vstore``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``res_valid``, ``res_row``, ``res_col``, ``res_data``
     - in
     -
     - refined vectors from refinement, in raster order
   * - ``nb_req_valid``, ``nb_req_ready``, ``nb_req_row``, ``nb_req_col``
     - in, out, in, in
     - 1, 1, 10, 11
     - request for the neighbour set of block ``(row, col)``, in blending order
   * - ``nb_valid``, ``nb_vec``, ``nb_sad``
     - out
     - 1, 9 x 16, 16
     - the nine vectors (``x`` in bits 8:0, ``y`` in 15:9), index
       ``3*(dy+1) + (dx+1)``, with neighbours outside the frame replaced by the
       block's own; ``nb_sad`` is the block's SAD
   * - ``svec_valid``, ``svec_ready``, ``svec_data``
     - out, in, out
     - 32
     - to the ``s_vec`` skid buffer
   * - ``cfg_bw``, ``cfg_bh``, ``frame_start``
     - in
     -
     -

The store accepts a request only when refinement has written block
``(row + 1, min(col + 1, BW - 1))`` (or ``row + 1 = BH``) and the ``s_vec`` queue
has room, and it pushes the block's own entry into that queue when it accepts.
Responses come in request order, at least one cycle after acceptance; at most
two requests are outstanding, and the interpolator takes every response.

Interpolator, blender and temporal filter (``mctf_interp``, ``mctf_blend``, ``mctf_tfilt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator blends row ``strip`` block by block from ``c = 0``, one output
row every ``ceil(8 / LANES)`` cycles (two at 4 lanes). Each lane filters four
predictions, and each prediction has its own row buffer of six filtered rows
(``mctf_rowbuf``): own, vertical, left, right and the two diagonals. Release
2.0 keeps that pace across block boundaries and across the switch to the
lower neighbours at luma row 4 and chroma row 2, with a second set of rows for
every prediction and a read sequencer (``mctf_rdseq``) that sets rows up ahead
of the rows being read.

.. list-table::
   :header-rows: 1

   * - rows of one prediction
     - module
     - narrow buffer (bits)
     - wide buffer (bits)
   * - six filtered rows, read by the lanes
     - ``mctf_rowbuf``
     - 704
     - 1,328
   * - next row of its own read, held until the row steps
     - ``mctf_rowbuf``
     - 124
     - 228 (vertical only)
   * - five primed luma rows and one primed chroma row
     - ``mctf_primebuf``
     - 640
     - 1,200

The four side and diagonal buffers are narrow and the vertical and own
buffers wide, so the primed rows hold 4,960 bits and the holding registers
724, beside the 5,472 bits of the row buffers.

Reading a row
^^^^^^^^^^^^^

A row needs one new window row from every prediction whose buffer reads for
itself. The own buffer's read goes alone into slot 0 in its own cycle, at
least two cycles after the own read of the row before. When it arrives, every
buffer steps at once: rows 1 to 5 move down, or for a buffer that primes at
this row the primed rows come in, and row 5 takes the buffer's held read, or
the own read for a buffer whose integer vector equals the own one. Every
sample of a row depends on the own read, so the row is stamped with it and
leaves a fixed number of cycles later. The other buffers' reads of a row go
in the cycles before, and those of the next row may go as early as the
current row's own read, behind it in the same cycle. They may go earlier
still into holding registers that the current row does not use.

Buffers whose integer vectors are equal read once. A buffer with the own
integer vector takes the own read. The vertical buffer's read can carry every
narrow buffer, and a left-hand buffer's read can carry the one to its right,
whose columns start four samples later (it then reads three words instead of
two). At the middle row, a diagonal or vertical buffer that turns to the own
integer vector, or a diagonal buffer that turns to the vector of the side
buffer above it, takes that buffer's six rows instead of priming.

Reading ahead
^^^^^^^^^^^^^

A buffer primes where its vector takes effect: every buffer at luma row 0 and
chroma row 0, and the vertical and diagonal buffers at luma row 4 and chroma
row 2 when their integer vector changes there. A luma prime reads the five
rows above the buffer's first own read, in row order, a chroma prime the one
row above. These reads go into the primed rows long before the row that
needs them, so a row that primes costs no more cycles than any other.

Luma and chroma primes run as two streams of events, each set up one event at
a time: for luma, row 0 and row 4 of each block, for chroma, row 0 and row 2.
A stream may run one block ahead of the block whose rows are set up, on the
next block's neighbour set and position. Its reads start only once the rows
that they replace have stepped into the row buffer, which may be in the cycle
of that step, behind the own read. A row that primes waits until every read of
its primes has been presented. The next block is started (``blk_start``,
which samples its weight and ``CHROMA_BYPASS``) in output order, once both
streams are done with the block before, however far its prime reads have run
ahead.

Placing the reads
^^^^^^^^^^^^^^^^^

The sequencer places each cycle's reads one cycle ahead, in this order: the
own read of the current row, the current row's other reads, the next row's
reads, then one prime read for each buffer, chroma first. It keeps a read only
if no read before it in this order has the same window row modulo 4. Reads of
different residues never share a bank, and the scheduler serves the
interpolator before the fill and refinement, so every presented read is
granted and the requests come straight from registers. An assertion checks
that every presented read is granted.

Rows are set up in a pipeline of three rows (current, next and the one after)
and claim their source and output beats in that order, each before its first
read. A row claims its two source beats in the source FIFO and two beats of
room in the output FIFO (``row_claim``, ``src_ok``, ``room_ok``), so nothing
stalls between a read and the output register. Reserving by row rather than
by block lets consecutive blocks overlap in the FIFOs. ``ip_next_col`` is the
oldest block column with reads still to be placed or presented, which is
never later than the block that a prime stream reads ahead, and
``ip_row_done`` follows the same rules as refinement's (it is 1 during
strip -1).

Temporal filter
^^^^^^^^^^^^^^^

``mctf_tfilt`` holds the source FIFO (``n_bsrc`` after its skid buffer, 18
beats) and the output FIFO (24 beats, to the ``s_out`` skid buffer), and
receives ``cfg_noise``, ``cfg_weights``, ``cfg_filter_en`` and
``cfg_chroma_bypass``. The source FIFO holds 18 beats because rows are claimed
up to two cycles earlier than in release 1.1, for the next row's reads that go
ahead of the current row's own read. With 16 beats the claim of a row whose
reads share a window row with the row before came too late, and the
workload's blending-only row took 24.05 cycles a block instead of 24.00.

The block weight and the block's bypass bit are both loaded at ``blk_start``
into the entry of the block's parity, and the blender passes each row's
chroma flag (``bl_chroma``) beside its parity, so the weight stage zeroes the
weight of a chroma row whose block was started with the bit set. A set
applied while the last block's chroma rows are in flight therefore reaches
only the next block. The output FIFO offers the first beat of a block only
after the block's ``s_vec`` beat has been offered at its port (``vec_shown``
from the top level), so an encoder that stalls ``s_vec`` alone holds
``s_out`` at the first block whose vector has not been offered, up to three
blocks on. The hold acts behind the output register and does not change the
read-to-output latency.

Register ring (``mctf_ring``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring side runs on ``ring_clk`` with ``ring_rst``; the core side of both
crossings runs on ``clk``. Core-side outputs: ``cfg_valid``, ``cfg_pending``,
``cfg_bw``, ``cfg_bh`` (clamped to their legal ranges), ``cfg_noise``,
``cfg_weights``, ``cfg_filter_en`` and, in release 1.1, ``cfg_chroma_bypass``
(bit 70 of the held set). Core-side inputs: ``frame_idle``,
``frame_done``, ``st_clamped``.

Assertions
----------

The RTL carries these assertions; each fires ``$error`` in simulation.

.. list-table::
   :header-rows: 1

   * - unit
     - assertion
   * - ``mctf_interp``, ``mctf_tfilt``
     - at most 15 cycles from the address register of a sample's latest read to
       its output register
   * - ``mctf_interp``, ``mctf_refine``
     - every sample read lies inside the reach of its block
   * - ``mctf_win_sched``
     - no read of a word column not yet written in this strip, or already
       replaced
   * - ``mctf``
     - no beat transfers on a port while the logic behind it is in reset
