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
starts the next strip (``strip`` + 1) in the same cycle, with ``fill_cols`` set
to the columns of that strip that it has already written, or after strip
``BH - 1`` pulses ``frame_done`` and goes idle.

Writing ahead
~~~~~~~~~~~~~

Each strip continues the window's ring where the strip before it ended. Column 0
of strip ``s + 1`` lies in the ring slot after the last column of strip ``s``,
so the ring offset (``ring_offset``, the slot of column 0) is 0 for strip -1
and moves on by ``NWC`` mod 24 at every turn (specification page, section "Bank
mapping").

Once every column of strip ``s < BH - 1`` is taken, the fill goes on with
columns 0, 1, ... of strip ``s + 1``. Column ``j`` of the next strip replaces
column ``NWC + j - 24`` of the current one, so the fill treats it as column
``NWC + j`` under the liveness rule below, and it enters the window only when
every reader has finished with the column that it replaces. Because the last
block of a row holds its 17 (or 16) columns to the end, 7 (or 8) columns are
written ahead (specification page, section "Reference window"). They are
counted apart and appear in ``fill_cols`` only at the turn, so the readers'
rules are the same in every strip. The fill never writes ahead of the frame's
last strip, because the fabric may hold the next frame's reference until this
frame's output has left (interface page, section "Reference stream").

Note that the scheduler decodes every read with the ring offset of the current
strip. A reader must therefore have been granted every read of a strip before
it reports ``row_done``, as both readers do.

Column liveness
~~~~~~~~~~~~~~~

``fill_cols`` counts the columns of the current strip that are completely
written. The interpolator starts block column ``c`` once
``fill_cols > col_hi(c)``, and refinement starts the reads of a block once
``fill_cols`` is past the last word of the block's own region. The fill writes column ``u`` only while
``u - 24 < col_lo(c)`` for the ``next_col`` of each consumer that is not done
with the strip, where ``u`` counts on past ``NWC`` into the next strip, so no word
is replaced before every reader has finished with it.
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
   * - ``bsrc_block``
     - in
     - 1
     - pulse for each block of 24 ``n_bsrc`` beats taken at the port, a cycle
       after its last beat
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
ahead of its window reads, the source at most three blocks ahead, and reads for
block ``(r, c)`` only while ``strip == r - 1`` and ``fill_cols`` is past the
last word of the block's region (``rd_col + 2``, or ``rd_col + 3`` when
``rd_offset`` is 5). After the last block of a frame it takes no beat until the
next ``frame_start``.

Because a region is read as soon as its own words are in, the window no longer
bounds how far refinement takes its streams. The top counts the ``n_bsrc``
blocks taken at the port (``bsrc_block``), and refinement keeps two counts from
reset, across frames: vectors taken less ``n_bsrc`` blocks, and source blocks
taken less ``n_bsrc`` blocks. It takes a vector only while the first is at most
``BW + 7`` and a source beat only while the second is at most ``BW + 9``. Each
port's skid buffer holds two more beats, so the port takes ``n_vec`` up to
block ``j + BW + 9`` and ``n_rsrc`` up to beat 1 of block ``j + BW + 10``,
which is the interface page's table. The count runs a cycle behind the port,
which only delays refinement. ``row_done`` is 1 when every block of row ``strip + 1`` has
finished its reads, or when ``strip == BH - 1``.

Each block's 14 x 14 luma region is read once, in 14 row reads, into one of
three region slots (1,960 bits of registers each). Two engines take the region
one row at a time, and neither reads a bank:

.. list-table::
   :header-rows: 1

   * - engine
     - instance
     - candidates
     - region rows
   * - half-pel
     - ``u_half``
     - the seed and the eight half-pel positions
     - 14
   * - quarter-pel
     - ``u_quarter``
     - the eight quarter-pel positions around the half-pel best
     - 14, the region moved one sample right when the best lies to the right

Each engine has its own 6-tap filter array and its own running best, which
keeps the one-cycle update (a 16-bit compare and a vector select) and the tie
order of the specification. A running best starts in the cycle of its pass's
last accumulation and takes the first candidates (the seed and candidate 1 in
the half-pel engine, candidate 0 in the quarter-pel engine) from the sums
being formed. The half-pel best is therefore known 15 cycles after the engine
takes its last region row. In that cycle the half-pel engine hands the
best SAD and vector to the quarter-pel engine, which starts its pass on the
same slot and seeds its running best with them, and the half-pel engine takes
the next region. The quarter-pel engine is always free at a handover, because
handovers are at least one 14-row pass apart. Both engines take blocks in
order, so the results reach the vector store in raster order, exactly as in
release 1.1.

The half-pel engine follows a region's rows as they return when it is free at
the region's first row and the block's source is complete, and its pass then
ends with the last row. Rows may come with gaps, so its filter window shifts
only on a row, and two cycles after a row the integer row is tapped one place
deeper only when the next row followed at once. Every row then keeps a fixed
latency to the candidate differences. A region that arrives while the engine
is busy, or before its source, waits in its slot, and the engine later
rotates the slot once, one row a cycle. Source buffers are counted as they
complete, because a full buffer may still hold the block three places back
while its quarter-pel pass runs.

A slot is a shift register. Returned rows shift in at the top, a waiting
region's half-pel pass rotates it once, and the quarter-pel engine takes its
row from the bottom of the slot, so neither engine keeps a feed register. A slot is held from the block's
first read to the last row of its quarter-pel pass, and in that last row the
next region's first row may already shift in. While every slot is held, the
next region's reads therefore start once the oldest slot's quarter-pel pass
has reached row 7, because a returned row arrives ``RD_LAT + 2`` cycles after
the start at the earliest. A source buffer (one of three) is held from the
block's first beat to the last source row of its quarter-pel pass, so the
source is at most three blocks ahead of the window reads. ``next_col`` is
the block whose reads are in progress, or the next one, because the engines
need no window column.

The refinement unit test (``tests/unit/run_refine.sh``) measures the spacing of
results inside a block row (run 025):

.. list-table::
   :header-rows: 1

   * - run
     - reads granted
     - cycles a block, average
     - range
   * - ``full``
     - every cycle
     - 21.18
     - 15 to 33
   * - ``blend``
     - 65% of cycles, about 21.6 cycles for a region's 14 reads
     - 22.81
     - 16 to 41
   * - ``stalls`` (seeds 1 and 7)
     - 60% of cycles, with the streams stalled
     - 27.48 and 27.14
     - 17 to 75
   * - ``lead``
     - 65% of cycles, with ``n_bsrc`` blocks taken at random
     - 30.85
     - 15 to 115

With every read granted the three source buffers set the pace, because a
buffer takes the next block's 16 beats only after the quarter-pel pass has
used it, and a result follows its block's first read request by 62 to 87
cycles. The ``blend`` run grants reads as the bank scheduler does in a strip
that also blends. There a block leaves every 22.8 cycles, inside the 24 cycles
of the interpolator's block slot, and the test fails above 24. The ``stalls``
run is held by its read grants and by the window, which its fill writes at
the port's rate. Its spacing inside a row is larger than in release 2.0's
first version (25.06) because a row's first results now come earlier, while
each frame takes the same time. The ``lead`` run holds refinement at its lead
over ``n_bsrc`` and checks every vector and source beat against it.

The quarter-pel engine re-filters its slot. It could instead take the half-pel
engine's samples from a store, but that store must hold the integer and half
samples of 10 region rows (3,800 bits) for two blocks, because the half-pel
best is known only after the next block's samples have started to arrive. A
slot would then be free after the half-pel pass, and two slots would do.
Synthesized area decided the choice:

.. list-table::
   :header-rows: 1

   * - sample source of the quarter-pel engine
     - what it adds
     - cells
     - um2
   * - own 6-tap array on the block's slot (chosen)
     - ``u_quarter.u_array`` and the third region slot
     - 10,824
     - 2,100
   * - stored half-pel samples
     - two blocks of stored samples and their row select
     - 13,427
     - 2,800

The first row comes from ``make synth`` of the design, the second from a
synthesis of the store alone with the same libraries, which leaves out the
extra filter columns that the half-pel engine would need for it.

The candidate differences are formed from the filters' output registers, and
the horizontal filters take the integer row from the vertical filters' window,
which therefore shifts one cycle past the last row of a pass. Each sum of the
sample filters stores ``a + f`` without its sign bit, which is always 0, and
the centre sample is kept in 12 bits, because before clipping it lies within
-839 to 1862. Each vertical sum of columns 1 to 12 is registered twice, and the
copy feeds the four inner taps of the centre filters. A vertical sum has seven
loads over six centre filters, and the buffering of that fan-out in placement
had left the centre filters' first stage up to 65 ps short of the clock.

``make synth`` gives these areas for refinement:

.. list-table::
   :header-rows: 1

   * - refinement
     - cells
     - um2
   * - release 1.1, one engine
     - 32,188
     - 5,948
   * - two engines, four region slots, five source buffers
     - 48,385
     - 9,021
   * - three region slots
     - 45,825
     - 8,389
   * - three source buffers
     - 43,053
     - 7,878
   * - ``a + f`` without its sign bit, centre sample in 12 bits
     - 42,446
     - 7,800
   * - second register of the vertical sums (release 2.0)
     - 43,321
     - 7,952
   * - the same RTL with the synthesis derates of run 023 (commit ``3246836``)
     - 45,254
     - 8,116
   * - half-pel pass that follows the reads, bests started a cycle earlier,
       result unregistered, lead counts (run 025)
     - 44,414
     - 8,015

Each figure comes from a synthesis of the whole block. The area of a unit also
moves when only other units change: over these syntheses the unchanged
prediction path (``u_predict``) gave 9,059 to 9,167 um2.

Bank scheduler and alignment (``mctf_win_sched``, ``mctf_align``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler owns the 16 banks (``g_wbank[i].u_sram`` in ``mctf``). Each cycle
it serves, in this order, a prefix of the interpolator's requests, the fill's
parked words, the refinement's read and the fill's new beat. Interpolator
requests are granted whole, because a lost output cycle is never made up. The
rest are served word by word in the banks that the interpolator leaves free:

- Parked words are written first, in every bank that the interpolator leaves
  free.
- A refinement read takes every word whose bank is still free, the scheduler
  keeps a mask of the words done, and ``rf_rd_ready`` is 1 in the cycle of the
  last word.
- A fill beat writes every word whose bank is still free. The words that are
  left wait in a park register of one beat and are written ahead of the next
  beat, which may then start. ``fill_wr_ready`` is 1 once the beat's words are
  written or parked. The last beat of a column is taken only when all its
  words and every parked word are written in that cycle, so a column is
  complete in the banks when ``fill_cols`` counts it.

Refinement goes ahead of a new beat because a beat can park the words that it
loses and still be taken, while a refinement read that loses a word takes
another cycle. The park goes ahead of refinement, so the fill keeps taking a
beat a cycle whenever the interpolator leaves the parked banks free. The fill
needs 20 beats a block, 83% of the cycles of a 24-cycle slot, and it is held
back by the readers' columns far more often than by banks (run 021).

Splitting never changes what is read, because only the column being filled is
written late, and no reader uses a column before ``fill_cols`` counts it. A
granted word loads its bank's address register at that edge.

Reads are decoded with ``ring_offset``, the ring slot of the current strip's
column 0. The fill's beat may belong to the next strip, so the fill gives the
beat's ring slot itself (``fill_wr_slot``). The bank of every word follows from
its column within its own strip, and the address from its ring slot.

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
     - up to five words of one column, rows ``row`` to ``row + count - 1``;
       ``col`` counts within the beat's own strip
   * - ``fill_wr_slot``, ``fill_wr_ahead``
     - in
     - 5, 1
     - ring slot of the beat's column, and 1 when the beat belongs to the next
       strip (read only by the check of reads against the fill)
   * - ``strip``, ``fill_cols``, ``ring_offset``
     - in
     - 11 (signed), 11, 5
     - from the fill; ``ring_offset`` is the ring slot of the current strip's
       column 0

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
   * - ``ring_offset``
     - out
     - 5
     - ring slot of the current strip's column 0, for the scheduler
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
   * - ``out_block``
     - in
     - 1
     - one pulse for each block whose first ``s_out`` beat was taken at the
       port, two cycles after the beat
   * - ``cfg_bw``, ``cfg_bh``, ``frame_start``
     - in
     -
     -

The store accepts a request only when refinement has written block
``(row + 1, min(col + 1, BW - 1))`` (or ``row + 1 = BH``). Responses come in
request order, at least one cycle after acceptance; at most two requests are
outstanding, and the interpolator takes every response.

The ``s_vec`` queue of four entries is filled in block order and does not wait
for blending. In every cycle without a write or an accepted request, the store
reads the own entry of the next block that has no queue entry, once refinement
has written it. A request for a block that these reads have not reached yet
takes the block's entry from its set instead, and waits for room in the queue.
Every block therefore gets exactly one entry, read no later than its set,
which is always before refinement can overwrite it. The queue passes an entry
to the ``s_vec`` skid buffer only while fewer than three of the vectors passed
there are ahead of the blocks started on ``s_out`` (``out_block``). The lead
at the port therefore never exceeds three, and a vector waits for ``s_out``
only at that lead.

Refinement gives its result (``res_valid``) in the cycle that the quarter-pel
best is known, and the store loads the bank ports from it at once. The entry
being written counts for a waiting request, so that request is accepted in
the next cycle, and its read reaches the banks after the write. ``nb_vec``
and ``nb_sad`` are formed from the bank output registers, three cycles after
acceptance, and the interpolator's queue registers them. A set therefore
reaches that queue four cycles after the quarter-pel best. The store has
848 cells of logic of its own and 1,406 with the banks' wrappers (278 um2,
run 025).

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
     - 630
     - 1,190

The four side and diagonal buffers are narrow and the vertical and own
buffers wide, so the primed rows hold 4,900 bits and the holding registers
724, beside the 5,472 bits of the row buffers. Only chroma rows read the last
integer column of a buffer (the right-hand neighbour of its last chroma
sample), and only in rows 4 and 5. No primed luma row keeps that column,
because chroma row 0 of every block commits every buffer and row 4 then takes
the column from the primed chroma row.

Filtering a row
^^^^^^^^^^^^^^^

Each read slot's horizontal filter (``mctf_hfilt``) registers the row's
integer samples and its eight 6-tap sums, each sum offset by 10,240 into 16
bits. The routing to the buffers follows that register in the next cycle.

Each lane filters its four predictions in a vertical filter (``mctf_vfilt``)
of three stages: both 6-taps started, both finished and the pair picked, and
the quarter-pel average. A luma position never uses both outer sums of the
first stage, so the full and half samples of the pair ride in the outer sum
that the position leaves free. A chroma row uses neither 6-tap. Its two
column weightings take the places of the two inner sums (row 4 in the integer
sum, row 5 in the tap sum), and its row weighting takes the final adder of the
integer 6-tap. The chroma flag selects these operands at the start of the
first stage, so it is decoded a cycle early into a register per prediction,
like the group selects. The lanes 0 and 1 at 4 lanes take a chroma sample's
right-hand neighbour from the lane two places on, which selects that column
from the same buffer in every group.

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
if no read before it in this order has the same window row modulo 4, and the
kept reads fill the slots from slot 0 in this order. A set-up row keeps each
buffer's read in the place of its buffer, and the places of buffers that do
not read start as done. Reads of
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

An issued row waits in a queue of three entries until its data is in the
buffers. Rows are issued at least two cycles apart and leave six cycles after
issue, so three entries hold them, and an assertion checks that the queue
never holds more.

Blender
^^^^^^^

``mctf_blend`` weights the four predictions in two stages. The first mixes
each horizontal pair by the lane's weight and keeps the result in carry-save
form, two rows of 16 bits. Both rows stay below 2^16, because each row of a
carry-save sum of non-negative terms is at most the sum, which is at most
64 x 1023. The second stage mixes the two pairs by the row weight from both
rows of each pair (15 rows with the rounding constant) into ``bl_sum`` and
``bl_carry``, which the temporal filter adds. The first stage therefore has
no carry-propagate adder, which had held the path from the interpolator's
sample registers to -87 ps after placement (run 028).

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
   * - ``mctf_refine``
     - no half-pel best is handed over while the quarter-pel engine is busy,
       except in the last row of its pass
   * - ``mctf_refine``
     - no region slot is written while an engine takes rows from it, except in
       the last row of a quarter-pel pass, and no slot is taken by both engines
       at once
   * - ``mctf_refine``
     - at most eight blocks lie between their first read and their result
   * - ``mctf_refine``
     - a half-pel pass that follows the reads ends with the region's last row
   * - ``mctf_refine_half``, ``mctf_refine_quarter``
     - a pass starts accumulating only after the running best has read every
       SAD of the previous pass that it keeps no copy of
   * - ``mctf_rdseq``
     - every interpolator read that is presented is granted in its cycle
   * - ``mctf_interp``
     - the row queue never holds more issued rows than its three entries
   * - ``mctf``
     - no beat transfers on a port while the logic behind it is in reset
