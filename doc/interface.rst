Fleece-MCTF interface
=====================

This page gives everything that can be seen at the ports and in the registers of
``mctf``, the motion-compensated temporal denoiser. You can verify the block from
it alone. The function itself (refinement, interpolation, blending and the
temporal filter) is defined in the specification, section "Function". The
reference model under ``model/`` computes it bit for bit and also models the
ring registers and the ring node of section "Register ring".

Ports
-----

Every stream is a valid/ready pair with data. A beat transfers on a rising edge
of its clock when valid and ready are both 1. A sender must hold valid and data
until the beat transfers, and the block does the same on its outputs. Either
side may leave gaps between beats, also within a block. Samples are 10 bits,
packed low sample first (sample ``i`` of a beat in bits ``10*i+9`` to
``10*i``).

Every port is registered in a two-entry buffer. An input's ready comes from a
register and never depends on its valid in the same cycle, and an output's valid
never depends on its ready. You may therefore raise valid without waiting for
ready, and hold ready at 1 while nothing is offered. The only exception to the
hold rule is a reset, which clears the port registers (section "Resets").

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - content
   * - north
     - ``n_vec_valid``, ``n_vec_ready``, ``n_vec_data``
     - in, out, in
     - 32
     - ``clk``
     - integer-pel vector of one block
   * - north
     - ``n_rsrc_valid``, ``n_rsrc_ready``, ``n_rsrc_data``
     - in, out, in
     - 40
     - ``clk``
     - source luma for refinement, four samples a beat
   * - north
     - ``n_bsrc_valid``, ``n_bsrc_ready``, ``n_bsrc_data``
     - in, out, in
     - 40
     - ``clk``
     - source luma and chroma for blending, four samples a beat
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock, core reset (active low, asynchronous)
   * - south
     - ``s_out_valid``, ``s_out_ready``, ``s_out_data``
     - out, in, out
     - 40
     - ``clk``
     - denoised luma and chroma, four samples a beat
   * - south
     - ``s_vec_valid``, ``s_vec_ready``, ``s_vec_data``
     - out, in, out
     - 32
     - ``clk``
     - refined quarter-pel vector and SAD of one block
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 32, 32
     - both
     - scan shift enable and 32 chains
   * - west
     - ``w_ref_valid``, ``w_ref_ready``, ``w_ref_data``
     - in, out, in
     - 320
     - ``clk``
     - reference window words, five a beat
   * - east
     - ``e_ring_in_valid``, ``e_ring_in_ready``, ``e_ring_in_data``
     - in, out, in
     - 32
     - ``ring_clk``
     - register ring input
   * - east
     - ``e_ring_out_valid``, ``e_ring_out_ready``, ``e_ring_out_data``
     - out, in, out
     - 32
     - ``ring_clk``
     - register ring output
   * - east
     - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock, ring reset (active low, asynchronous)

In normal operation ``scan_en`` must be 0. ``scan_in`` is then ignored, and
``scan_out`` is 0 in the RTL because the chains are stitched in the layout. Each
chain stays within one clock domain, so ``clk`` and ``ring_clk`` both shift
(10 ns) while ``scan_en`` is 1.

Frames and blocks
-----------------

A frame is ``BW`` blocks wide and ``BH`` blocks high (``FRAME_SIZE`` register),
so the luma picture is ``W = 8*BW`` by ``H = 8*BH`` samples and each chroma
picture ``W/2`` by ``H/2`` (4:2:0). Block ``(r, c)`` covers luma rows ``8r`` to
``8r+7`` and columns ``8c`` to ``8c+7``, and chroma rows and columns ``4r`` to
``4r+3`` and ``4c`` to ``4c+3``. Every stream sends blocks in raster order
(block index ``r*BW + c``), frame after frame, with no gap or marker between
frames. The block counts each stream's beats and knows where a frame ends.

Vector stream (``n_vec``)
~~~~~~~~~~~~~~~~~~~~~~~~~

One beat a block. ``n_vec_data[15:0]`` is the horizontal component and
``n_vec_data[31:16]`` the vertical component of the integer-pel vector, both
two's complement. A vector outside ``-40 <= x <= 40`` or ``-12 <= y <= 12`` is
clamped to that range and sets ``STATUS.VEC_CLAMPED``.

Refinement source stream (``n_rsrc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen beats a block: the 64 luma samples of the block in raster order, row 0
first, two beats a row (beat ``2y`` holds columns 0 to 3 of row ``y``).

The block takes ``n_vec`` and ``n_rsrc`` independently. It never needs one of
them to run ahead of the other, so you can pace them block by block or send each
as fast as it is taken.

Blending source stream (``n_bsrc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twenty-four beats a block: the 16 luma beats in the same order as ``n_rsrc``,
then eight chroma beats. Chroma is sent as interleaved Cb/Cr pairs in raster
order of the 4x4 chroma block: beat ``16 + j`` holds ``Cb[2j], Cr[2j],
Cb[2j+1], Cr[2j+1]``, where chroma sample ``k`` lies in row ``k / 4`` and column
``k % 4``.

Lead of the refinement streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Refinement runs one block row ahead of blending. Blending block ``(r, c)``
needs the refined vectors of its eight neighbours, the last of them
``(r+1, c+1)``. While it waits for them, ``n_bsrc`` stops within block
``(r, c)``, because the source FIFO and the port register hold fewer beats
than a block has. The search block must therefore offer ``n_vec`` and
``n_rsrc`` without waiting for ``n_bsrc`` to be accepted, up to block
``j + BW + 2`` while the next ``n_bsrc`` beat belongs to block ``j`` (in
raster order); otherwise both sides wait forever. At that lead the block
keeps running but below its rate. The throughput in *Fleece-MCTF
specification*, section "Measured throughput", holds when the search block
offers both streams as far as the block takes them, which the table below
limits.

The search block may also run further ahead. The block then takes refinement
data as far as its window allows, and never further than the following table
gives, with block ``j`` as above:

.. list-table::
   :header-rows: 1

   * - stream
     - furthest beat accepted
   * - ``n_vec``
     - the beat of block ``j + BW + 9``
   * - ``n_rsrc``
     - beat 1 of block ``j + BW + 10``

The block counts the ``n_bsrc`` blocks taken and stops taking ``n_vec`` and
``n_rsrc`` at these beats, the last two of each in the port's skid buffer. The
lead is reached when ``n_bsrc`` or ``s_out`` stops while row ``r`` blends and
the window holds the regions of the blocks ahead.

Within its own frame, the block never takes refinement data for the next frame
before the last block of the current frame has been blended, because a new
configuration is applied only between frames.

Reference stream (``w_ref``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame-store fabric sends the previous denoised frame as window words. A
word holds six samples in bits ``10*i+9`` to ``10*i`` (``i = 0`` to 5). Bits 63
to 60 should be 0 and are ignored. A beat holds five words, word ``j`` in bits
``64*j+63`` to ``64*j``.

The fabric sends one strip for each block row of blending and one more ahead of
the first row, so a frame has ``BH + 1`` strips, ``s = -1`` to ``BH - 1``. Strip
``s`` serves blending of row ``s`` and refinement of row ``s + 1``. It covers
luma rows ``8s - 16`` to ``8s + 31`` and chroma rows ``4s - 8`` to ``4s + 15``.

A strip is sent as ``NWC = floor((W + 43) / 6) + 9`` word columns, ``u = 0`` to
``NWC - 1``, left to right. Word column ``u`` covers luma columns ``6u - 48`` to
``6u - 43`` and chroma columns ``3u - 24`` to ``3u - 22``. Each word column is
72 words sent top to bottom:

.. list-table::
   :header-rows: 1

   * - window row ``v``
     - word content
   * - 0 to 47
     - luma row ``8s - 16 + v``, sample ``i`` at luma column ``6u - 48 + i``
   * - 48 to 71
     - chroma row ``4s - 8 + (v - 48)``; sample ``i`` is Cb for even ``i`` and Cr
       for odd ``i``, at chroma column ``3u - 24 + floor(i / 2)``

The 72 words of a column take 15 beats: beat ``b`` holds rows ``5b`` to
``5b + 4``. The last beat of every column holds rows 70 and 71 in words 0 and
1, and words 2 to 4 are padding, which the block ignores whatever their value.
The next column starts in a new beat.

Samples outside the picture are sent as the nearest edge sample. Luma sample
``(x, y)`` is sent as ``(clamp(x, 0, W-1), clamp(y, 0, H-1))`` and chroma
likewise within ``W/2`` by ``H/2``. The fabric replicates the edges on all four
sides, and the block never pads.

The window holds 24 word columns. The block takes word column ``u`` of a strip
only after the window no longer needs column ``u - 24``, that is after
refinement has read the last block that needs it and every ``n_bsrc`` beat of
the row's blocks ``c`` with ``floor((8c + 4) / 6) <= u - 24`` has been taken.
Once every column of a strip has been taken, the block goes on with the first
columns of the next strip of the same frame. Column ``j`` of the next strip is
taken under the same rule as column ``NWC + j`` of the current strip, so at
most 8 columns come ahead of the turn. The port register may hold two beats
beyond that. The fabric must therefore
offer ``w_ref`` without waiting for any other stream, and the search block must
offer ``n_vec``, ``n_rsrc`` and ``n_bsrc`` without waiting for ``w_ref``.
Otherwise both sides can wait forever.

The reference of a frame is the output of the frame before. The block delivers
every ``s_out`` beat of a frame without taking any ``w_ref`` beat of the next
frame beyond the two that its port register holds, so the fabric may wait for
the whole output before it sends the next reference. The first frame after a
reset is filtered against whatever the fabric sends.

Output stream (``s_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Twenty-four beats a block in the order of ``n_bsrc``: 16 luma beats, then 8
beats of interleaved Cb/Cr pairs.

Vector output stream (``s_vec``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One beat a block, in ``s_out`` order. The vector of a block is offered no
later than the first ``s_out`` beat of that block: the first beat of a block
waits inside the block, with ``s_out_valid`` at 0, until its vector has been
offered. An encoder may therefore take each vector together with the first
sample beat of its block. The block never waits for ``s_out`` to be taken
before it offers a vector, and ``s_vec`` runs at most three blocks ahead of
``s_out``. The lead counts every vector offered on ``s_vec``, taken or not,
against the blocks whose first ``s_out`` beat has been taken. Because the port shows one vector at a time, an encoder that holds
``s_vec_ready`` at 0 stops ``s_out`` at the first block whose vector has not
been offered, up to three blocks on. The encoder must therefore take each
vector without waiting for ``s_out`` beats of a later block.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - horizontal component, quarter-pel, two's complement (-163 to 163)
   * - 15:9
     - vertical component, quarter-pel, two's complement (-51 to 51)
   * - 31:16
     - SAD of the chosen candidate

Frame start and end
~~~~~~~~~~~~~~~~~~~

A frame ends when blending has read the last row of its last block, which is
after the last ``n_bsrc`` beat of the frame has been taken. The next frame
starts as soon as the configuration received meanwhile, if any, has been applied
(section "Configuration crossing"), which takes one or two ``clk`` cycles. The
frame start is therefore after the last ``n_bsrc`` beat of the frame before has
been taken and before the third ``w_ref`` beat of the new frame is taken. After
a reset, the first frame starts when the first set has been applied.

Before a frame starts, each input port register takes up to two beats of it
(hence the third ``w_ref`` beat above), and ``n_bsrc`` goes on as far as the 18
beats of the source FIFO allow. The
``s_out`` beats of a frame may still leave after the next frame has started.

Register ring
-------------

The ring carries transactions of exactly two beats on ``ring_clk``: a header,
then a data beat. The node counts beats from its reset on, and the first beat it
takes after the ring reset is a header. It forwards every transaction it does
not own unchanged and in order. It answers a write or read request addressed to
its own node number by sending a response in its place, so responses keep the
order of the requests.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31:30
     - kind: 1 write request, 2 read request, 3 response, 0 reserved
   * - 29:24
     - node number; this block answers to ``NODE_ID`` (parameter, 0 to 63,
       default 5)
   * - 23:16
     - register address
   * - 15:0
     - tag

The response header is the request header with the kind set to 3, so it carries
``NODE_ID``, the address and the tag unchanged. The response data beat is the
register's value after the write, for a write. A read request must still carry
its data beat, whose value is ignored. Responses and kind 0 are always
forwarded, also when they carry ``NODE_ID``.

.. list-table::
   :header-rows: 1

   * - beat
     - offered at ``e_ring_out``
   * - forwarded beat, response header
     - one ``ring_clk`` cycle after it is taken at ``e_ring_in``
   * - response data
     - two cycles after the request's data beat is taken

These hold for a beat that reaches an idle node while
``e_ring_out_ready`` is 1. A beat behind an answered transaction leaves up to
two cycles later.

Forwarded transactions pass at one beat a cycle. A transaction that the block
answers takes three cycles at ``e_ring_in``, because ready is 0 for one cycle
while the response data leaves. When ``e_ring_out_ready`` is 0, the port
registers hold up to two beats on each side and ``e_ring_in_ready`` falls. No
beat is lost or reordered.

Registers
~~~~~~~~~

Bits outside the listed fields read as 0 and ignore writes. A read of an
unmapped address (0x07 to 0xFF) returns 0. A write to a read-only or unmapped
address changes nothing and returns the register's value (0 for an unmapped
address).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D435446
     - block identifier ("MCTF")
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``FILTER_EN``: 0 sends the source unchanged (weight 0);
       bit 1 ``CHROMA_BYPASS``: 1 sends Cb and Cr unchanged while
       ``FILTER_EN`` is 1 (release 1.1; release 1.0 reads it as 0)
   * - 0x02
     - ``FRAME_SIZE``
     - RW
     - 0x00020002
     - bits 10:0 ``BW`` (2 to 1024), bits 25:16 ``BH`` (2 to 540)
   * - 0x03
     - ``NOISE``
     - RW
     - 0x00000100
     - bits 15:0 noise level ``N``
   * - 0x04
     - ``WEIGHTS``
     - RW
     - 0x204080C0
     - bits 7:0 ``W0``, 15:8 ``W1``, 23:16 ``W2``, 31:24 ``W3``
   * - 0x05
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``VEC_CLAMPED``, bit 1 ``SIZE_ERR``, bit 2 ``CORE_RESET``
   * - 0x06
     - ``FRAMES``
     - RO
     - 0
     - bits 15:0 frames completed since the core reset, wrapping at 16 bits

``FRAME_SIZE`` reads back the values written. A ``BW`` or ``BH`` outside its
range is taken by the core as the nearest legal value (``BW`` of 0 as 2, 2047
as 1024) and sets ``STATUS.SIZE_ERR``.

``STATUS`` bits are sticky, and a write of 1 clears a bit. The core reports its
events and its frame count over the status crossing, so they reach the
registers a little later than they happen at the ports. The last column gives
the point after which a testbench can expect them, with ``T`` the crossing time
of section "Configuration crossing".

.. list-table::
   :header-rows: 1

   * - field
     - set or loaded when
     - seen in the register by
   * - ``VEC_CLAMPED``
     - refinement takes a vector outside the reach
     - ``T`` after that block's ``s_vec`` beat is offered
   * - ``SIZE_ERR``
     - every frame starts with a clamped ``BW`` or ``BH``
     - ``T`` after the frame's third ``w_ref`` beat is taken
   * - ``CORE_RESET``
     - the core has received its set after a core reset
     - ``T`` after the input readies return
   * - ``FRAMES``
     - the core counts a frame at its end (section "Frame start and end")
     - ``T`` after the frame's last ``s_out`` beat is taken

An event that occurs while a status transfer is under way is kept and sent with
the next one, so no event is lost. ``FRAMES`` is loaded with every status
transfer. It reads 0 from the report that sets ``CORE_RESET``, and keeps its old
value until then.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``FRAME_SIZE``, ``NOISE`` and ``WEIGHTS`` cross to ``clk`` as one
set. After every write to one of them, and whenever the core asks for a reload,
the ring side copies the set into held registers and raises a request. The core
takes the set when it sees the request and acknowledges, and the request and
acknowledge fall in turn (four phases). A write during a transfer is sent by
the next transfer, so the core always ends with the last value written. The
core keeps the set it received and applies it only at a frame start, so every
frame uses the last set that the core had taken when the frame started. Status
crosses back the same way.

The crossing time ``T`` is 24 cycles of the slower of ``clk`` and ``ring_clk``.
The crossings need no ratio between the two clocks, so ``ring_clk`` may be
slower or faster than ``clk``. Timing is signed off with ``ring_clk`` at
10 ns.
Every transfer, including one that waits for the transfer before it, ends
within ``T``. A write reaches the core within ``T`` after its response data
leaves the block. Which frame applies it follows from the frame start:

.. list-table::
   :header-rows: 1

   * - response data of the write leaves
     - first frame that uses the write
   * - ``T`` or more before the last ``n_bsrc`` beat of frame ``f - 1`` is
       taken
     - frame ``f``
   * - after the third ``w_ref`` beat of frame ``f`` is taken
     - frame ``f + 1``
   * - in between
     - frame ``f`` or ``f + 1``; the order is free, and a frame never mixes
       two sets

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - fill write and read of the same window word in one cycle
     - cannot happen: a word column is written only after every block that reads
       it has finished, and read only after it is written
   * - two reads on one window bank in one cycle
     - the interpolator's read goes first, then the fill write, then the
       refinement read. A fill beat or a refinement row may be served word by
       word over several cycles in the banks left free, and a request waits,
       with no fixed bound, until all its words are served. The order changes
       timing, never results
   * - refinement write and blending read in the vector store
     - the write goes first; a blend never reads an entry before it is written
   * - ring write and ring read of one register
     - cannot meet, because the node serves one transaction at a time. A read
       after a write returns the value written, whether or not the set has
       crossed yet
   * - ring write to a configuration register while the core takes a reload
     - the core takes the set held at the request; the write starts another
       transfer, and the core applies the last set at the next frame start
   * - configuration write near a frame start
     - old or new set, as the table of section "Configuration crossing" gives
   * - status report from the core while a ring read of ``STATUS`` or
       ``FRAMES`` is answered
     - the response holds the value before or after the report; the order is
       free, and the next read shows the report
   * - status bit reported by the core while a ring write clears it
     - when both reach the register in the same ``ring_clk`` cycle, the bit
       stays set. Because that cycle cannot be seen at the ports, a testbench
       must accept either value when the write and the event lie within ``T``
       of each other
   * - back-to-back ring transactions
     - taken one after the other, with no gap needed between them
   * - core reset during a ring transaction
     - the ring is not affected; the registers answer as usual and keep their
       values, and ``STATUS`` and ``FRAMES`` change only with the status report
       after the reset
   * - ring reset during a ring transaction
     - see section "Resets"
   * - equal SADs among refinement candidates
     - the earlier candidate in the order of the specification is kept

Resets
------

The two resets are asynchronous at their pins. Each is synchronized in its own
domain by two flip-flops and cleared synchronously inside, so each clock must
run during its own reset. The port registers of a domain are cleared one edge
before the logic behind them and released together with it, and no port accepts
a beat while that logic is in reset.

The synchronizer delays the effect of the pin. Beats can still transfer on the
first three edges of the domain's clock after the pin falls, and these beats
are dropped with everything else. From the fourth edge on, every ready and
every output valid of the domain is 0 until at least the third edge of its
clock after the pin rises. Outputs that were offered and not taken are
withdrawn, which is the only case where a valid falls before its beat
transfers. After ``rst_n`` the output valids stay 0 until the first block of
the new frame has been computed, which follows from the readies.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - clears every core register, drops every block and beat in flight on the
       ``clk`` streams, and restarts at a frame start. The registers keep their
       values. The core then asks for a reload and keeps every stream's ready at
       0 until the set has arrived and been applied. All four input readies
       return on the same edge, within ``T`` after the ``rst_n`` pin rises.
       When a configuration transfer was already under way at the reset,
       they can return before the ring side has seen a ``ring_clk`` edge
       after the pin rises.
       ``STATUS.CORE_RESET`` is then set and ``FRAMES`` reads 0. The first
       frame uses every write whose response data left before the pin fell.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - returns the registers, ``STATUS`` and ``FRAMES`` included, to their
       reset values, drops the ring beats in flight and clears the ring side
       of both crossings. The core keeps working on its set, receives the
       reset values as a new set within ``T`` after the pin rises and
       applies them at its next frame start.
       ``FRAMES`` reads 0 until the next status report, which loads the
       core's count.
   * - both
     - both of the above
     - the core waits for the set as after ``rst_n`` alone, and receives the
       reset values when ``rst_n`` rises at least four ``ring_clk`` cycles
       after ``ring_rst_n`` falls. Its readies then return within ``T`` after
       the later of the two pins rises. A ring reset whose pin falls later,
       also while the core waits for its set, acts only from the fourth
       ``ring_clk`` edge after the fall. The core may then start with a set
       sent before that and apply the reset values at its next frame start,
       as after ``ring_rst_n`` alone.

The core opens its streams as soon as it has a set, whether or not you have
written one. To start with your own set, release ``ring_rst_n`` first, program
the registers while ``rst_n`` is still low, and then release ``rst_n``. If you
release both resets together, the first frame runs with the reset values
(2 x 2 blocks), and a set written during it applies from the next frame.

After ``rst_n`` every ``clk`` stream starts again at block 0 of a frame, and
``w_ref`` at strip -1, word column 0. The senders drop the beats they were
offering and may offer the new frame from the first cycle after the reset,
and the block takes it once its readies return. The interrupted frame is not
counted in ``FRAMES``.

A ring reset can cut a transaction in two. A header that left before the reset
reaches the next node without its data beat, and a data beat offered after the
reset is taken as a header. The nodes of the ring must therefore be reset
together, and every sender on the ring must restart at a header after the reset.

A transfer of the configuration or status crossing that is in flight when the
other domain resets either completes with the set held at its request, or is
taken again after the reset. The core never takes a set that is changing. A
status report that was in flight at a ring reset may therefore show its events
again after the reset.

Throughput
----------

With the default four lanes a block slot is 24 cycles, 4 samples a cycle. The
slot stretches when the window banks are over-subscribed, mostly when a block's
neighbours all have different vectors, and each block row starts with a refill
of the window. The figures measured by the testbench are in the specification.

Each input port takes one beat a cycle while its buffer has room. The time from
a block's inputs to its outputs is not fixed, because the bank arbitration has
no fixed bound, so a testbench should detect a hang with a generous idle limit
rather than a latency.
