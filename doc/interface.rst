Fleece-MCTF interface
=====================

This page gives everything that can be seen at the ports and in the registers of
``mctf``, the motion-compensated temporal denoiser. You can verify the block from
it alone. The function itself (refinement, interpolation, blending and the
temporal filter) is defined in the specification, section "Function", and the
reference model under ``model/`` computes it bit for bit.

Ports
-----

Every stream is a valid/ready pair with data. A beat transfers on a rising edge
of its clock when valid and ready are both 1. A sender must hold valid and data
until the beat transfers. Samples are 10 bits, packed low sample first (sample
``i`` of a beat in bits ``10*i+9`` to ``10*i``).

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
     - scan shift enable and 32 chains; ``scan_out`` is 0 in the RTL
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
``(r+1, c+1)``, so the block needs ``n_vec`` and ``n_rsrc`` at least one row
and two blocks ahead of ``n_bsrc`` before it can blend. The search block must
offer ``n_vec`` and ``n_rsrc`` without waiting for ``n_bsrc`` to be accepted,
up to a lead of ``BW + 3`` blocks; otherwise both sides wait forever.

The search block may also run further ahead. The block then takes refinement
data as far as its window allows, and never further than the following table
gives, where block ``j`` (in raster order) holds the next ``n_bsrc`` beat to be
accepted:

.. list-table::
   :header-rows: 1

   * - stream
     - furthest beat accepted
   * - ``n_vec``
     - the beat of block ``j + BW + 9``
   * - ``n_rsrc``
     - beat 1 of block ``j + BW + 10``

The lead is largest when ``n_bsrc`` or ``s_out`` stops while row ``r`` blends.
The window then keeps the columns of block ``(r, c)``, which blending waits
for, so refinement can read up to block ``(r+1, c+6)`` when ``c mod 3 = 1``
and up to ``(r+1, c+5)`` otherwise. Its three source buffers take the next
three blocks, and beats 0 and 1 of the block after them wait in the port's
skid buffer.

Within its own frame, the block never takes refinement data for the next frame
before the last block of the current frame has been blended, because a new
configuration is applied only between frames.

Reference stream (``w_ref``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame-store fabric sends the previous denoised frame as window words. A
word holds six samples in bits ``10*i+9`` to ``10*i`` (``i = 0`` to 5); bits 63
to 60 are 0. A beat holds five words, word ``j`` in bits ``64*j+63`` to
``64*j``.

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
1, and words 2 to 4 are padding, which the block ignores. The next column starts
in a new beat.

Samples outside the picture are sent as the nearest edge sample: luma sample
``(x, y)`` is sent as ``(clamp(x, 0, W-1), clamp(y, 0, H-1))`` and chroma
likewise within ``W/2`` by ``H/2``. The fabric replicates the edges on all four
sides; the block never pads.

Output stream (``s_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Twenty-four beats a block in the order of ``n_bsrc``: 16 luma beats, then 8
beats of interleaved Cb/Cr pairs.

Vector output stream (``s_vec``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One beat a block, in ``s_out`` order, offered no later than the first
``s_out`` beat of its block. An encoder may take each vector together with its
block's samples.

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

Register ring
-------------

The ring carries transactions of two beats on ``ring_clk``: a header, then a
data beat. The node forwards every transaction it does not own unchanged and in
order. It answers a request addressed to its own node number by sending a
response in its place: the header with kind 3, then the register's value (the
value after the write, for a write).

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31:30
     - kind: 1 write request, 2 read request, 3 response, 0 reserved (forwarded)
   * - 29:24
     - node number; this block answers to ``NODE_ID`` (parameter, default 5)
   * - 23:16
     - register address
   * - 15:0
     - tag, returned unchanged

A write to a read-only or unmapped address changes nothing and returns the
register's value (0 for an unmapped address).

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
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``FILTER_EN``: 0 sends the source unchanged (weight 0)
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
     - bits 15:0 frames completed since the core reset

A ``BW`` or ``BH`` outside its range is taken as the nearest legal value and sets
``STATUS.SIZE_ERR`` when the frame starts. ``STATUS.CORE_RESET`` is set when
the core domain asks for a reload after its own reset. ``STATUS`` bits are
sticky; a write of 1 clears a bit. When the core reports a bit in the same
``ring_clk`` cycle as a write clears it, the bit stays set.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``FRAME_SIZE``, ``NOISE`` and ``WEIGHTS`` cross to ``clk`` as one
set. After every write to one of them, and whenever the core asks for a reload,
the ring side copies the set into held registers and raises a request; the core
takes the set when it sees the request, acknowledges, and the request and
acknowledge fall in turn (four phases). A write during a transfer is sent by
the next transfer, so the core always ends with the last value written. The
core keeps the set it received and applies it only between frames, so every
frame uses the set that was in force when it started. Status crosses back the
same way.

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
   * - ring write to a configuration register while the core takes a reload
     - the core takes the set held at the request; the write starts another
       transfer, and the core applies the last set at the next frame start
   * - status bit set by the core while a ring write clears it
     - the bit stays set
   * - equal SADs among refinement candidates
     - the earlier candidate in the order of the specification is kept

Resets
------

The two resets are asynchronous at their pins. Each is synchronized in its own
domain and cleared synchronously inside. The port registers of a domain leave
reset together with the logic behind them and no port accepts a beat while that
logic is in reset.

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
       0 until the set has arrived and been applied. ``STATUS.CORE_RESET`` is
       set.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - returns the registers to their reset values, drops a ring transaction in
       flight and clears the ring side of both crossings. The core keeps
       working on its set, receives the reset values as a new set and applies
       them at its next frame start.
   * - both
     - both of the above
     - the core waits for the set as after ``rst_n`` alone, and receives the
       reset values.

A transfer that is in flight when the other domain resets either completes with
the set held at its request, or is taken again after the reset; the core never
takes a set that is changing.

Throughput
----------

With the default four lanes a block slot is 24 cycles, 4 samples a cycle. The
slot stretches when the window banks are over-subscribed, mostly when a block's
neighbours all have different vectors, and each block row starts with a refill
of the window. The figures measured by the testbench are in the specification.
