Record 012: the interface page read as a testbench specification
================================================================

The interface page was read on its own, with the requirements as background,
as if a testbench had to be written from it and nothing else. Each point below
could not be decided from its text at commit ``6975770``.

Open points found on reading
----------------------------

.. list-table::
   :header-rows: 1

   * - #
     - point
     - where in the page
     - what could not be decided
   * - 1
     - readiness of the block's own outputs
     - Ports
     - Whether the block, as a sender, also holds ``valid`` and data until the
       beat transfers, and whether ``valid`` may fall between the beats of a
       block (gaps).
   * - 2
     - ready without valid
     - Ports
     - Whether an input's ``ready`` can depend on its ``valid`` in the same
       cycle, or an output's ``valid`` on its ``ready``.
   * - 3
     - scan ports in normal operation
     - Ports
     - Which value ``scan_en`` and ``scan_in`` must have in normal operation,
       and which clock "both" means for them.
   * - 4
     - order of ``n_vec`` against ``n_rsrc``
     - Lead of the refinement streams
     - How far the vector of a block may lead or trail its 16 ``n_rsrc``
       beats, and whether either stream waits for the other.
   * - 5
     - exact measure of the lead
     - Lead of the refinement streams
     - "one row and three blocks" is not given as a count of beats or blocks
       at a stated moment (accepted ``n_vec`` beats against accepted
       ``n_bsrc`` blocks, or completed blocks), so the bound cannot be checked
       cycle by cycle.
   * - 6
     - lead at the frame edges
     - Lead of the refinement streams
     - What the lead is near the end of a frame, where no row follows, and
       when refinement data of the next frame is accepted (after the last
       ``n_bsrc`` beat, after the last ``s_out`` beat, or later).
   * - 7
     - lead of ``w_ref`` against the other streams
     - Reference stream
     - How far the reference stream may run ahead of or behind the north
       streams, whether the block ever waits for ``w_ref`` before taking
       ``n_rsrc`` or ``n_bsrc``, and what the fabric must not wait for
       to avoid a deadlock.
   * - 8
     - reference of the next frame
     - Reference stream
     - The reference of frame ``k + 1`` is the output of frame ``k``. Whether
       the block finishes every ``s_out`` beat of frame ``k`` without any
       ``w_ref`` beat of frame ``k + 1``, and what the first frame after a
       reset uses as reference.
   * - 9
     - unused bits of window words
     - Reference stream
     - Whether bits 63 to 60 of a word, and the padding words of a column's
       last beat, are ignored or must be 0.
   * - 10
     - ``s_vec`` against ``s_out``
     - Vector output stream
     - How far ``s_vec`` may run ahead of ``s_out``, and whether ``s_out``
       waits while ``s_vec_ready`` is held at 0 (or the reverse), so whether
       an encoder that takes both together can deadlock the block.
   * - 11
     - latency and timeouts
     - Throughput
     - No figure for the time from a block's last input beat to its first
       ``s_out`` beat, from a ring request to its response, or from a
       configuration write to the core, so a testbench has no basis for a
       timeout.
   * - 12
     - input rates
     - Throughput
     - Whether each input stream can take one beat every cycle when the block
       is not busy, or only one block per slot.
   * - 13
     - frame start
     - Configuration crossing
     - "between frames" and "when the frame starts" are not tied to an event at
       the ports, so which set a frame uses cannot be predicted for a write
       near a frame edge.
   * - 14
     - write close to a frame start
     - Configuration crossing
     - Whether the outcome of a write that arrives while a frame starts is
       fixed or free (old or new set), and how many ``ring_clk`` cycles
       before the frame start a write must end to be applied to that frame.
   * - 15
     - response header
     - Register ring
     - Which node number, address and tag the response header carries (the
       requester's, the block's own, or the request's unchanged).
   * - 16
     - data beat of a read request
     - Register ring
     - Whether the data beat of a read request must be sent, and whether its
       value matters.
   * - 17
     - responses and reserved kinds addressed to the block
     - Register ring
     - Whether a response (kind 3) or kind 0 carrying ``NODE_ID`` is forwarded
       or consumed.
   * - 18
     - ring latency and throughput
     - Register ring
     - How many ``ring_clk`` cycles a forwarded or answered transaction takes,
       whether back-to-back transactions are accepted every cycle, and how
       much the node buffers when ``e_ring_out_ready`` is 0.
   * - 19
     - read of an unmapped address
     - Register ring
     - Only the write to an unmapped address is said to return 0. A read of
       0x07 to 0xFF is not described.
   * - 20
     - reserved bits
     - Register ring
     - Whether the bits outside the listed fields (``CTRL`` 31:1,
       ``FRAME_SIZE`` 15:11 and 31:26, ``NOISE`` 31:16, ``STATUS`` 31:3,
       ``FRAMES`` 31:16) are stored, read back, or read as 0.
   * - 21
     - read-back of an illegal size
     - Register ring
     - Whether ``FRAME_SIZE`` reads back the written ``BW`` and ``BH`` or the
       nearest legal values.
   * - 22
     - ``SIZE_ERR`` timing
     - Register ring
     - Whether ``SIZE_ERR`` is set once or at every frame that starts with an
       illegal size, and whether a legal write clears anything.
   * - 23
     - ``VEC_CLAMPED`` timing
     - Vector stream
     - When the bit is set (at the accepted ``n_vec`` beat, at refinement)
       and how long it takes to be seen in ``STATUS``.
   * - 24
     - ``FRAMES`` update
     - Register ring
     - What "completed" means (last ``n_bsrc`` beat, last ``s_out`` beat), how
       late the count is seen, whether it wraps at 16 bits, what a ring reset
       alone does to it, and whether a core reset clears it immediately.
   * - 25
     - ``CORE_RESET`` with both resets
     - Resets
     - Whether the bit is set after both resets together, and what a ring
       reset alone does to a pending event of the core.
   * - 26
     - status event against a clear
     - Register ring, Collisions and order
     - The same ``ring_clk`` cycle of a core report cannot be seen at the
       ports. Whether an event that occurs while a status transfer is busy is
       kept for the next transfer or can be lost.
   * - 27
     - ring write and read of one register
     - Collisions and order
     - The ring carries one transaction at a time, but the page does not say
       that a read right after a write returns the written value while the
       crossing is still busy.
   * - 28
     - ring reset during a ring transaction
     - Resets
     - "drops a ring transaction in flight" does not say what is seen at
       ``e_ring_out``: whether half a transaction (a header without its data
       beat) can leave the block, and whether a header already taken is lost.
   * - 29
     - core reset during a ring transaction
     - Resets
     - Whether a ring read or write is answered normally while the core is in
       reset, and the value of ``FRAMES`` and ``STATUS`` then.
   * - 30
     - ready at reset entry
     - Resets
     - How many cycles after ``rst_n`` falls the readies fall, and whether a
       beat taken in those cycles is dropped. The same for ``ring_rst_n``.
   * - 31
     - output valid at reset
     - Resets
     - Whether ``s_out_valid``, ``s_vec_valid`` and ``e_ring_out_valid`` fall
       at a reset with a beat pending, against the hold rule of point 1.
   * - 32
     - time to ready after ``rst_n``
     - Resets
     - How many ``clk`` cycles after ``rst_n`` rises the readies come back,
       and the first cycle in which an access is accepted after each reset.
   * - 33
     - core reset while the ring stays in reset
     - Resets
     - Whether the core waits for ever when ``ring_rst_n`` is still 0 after
       ``rst_n`` rises, and whether the other clock must run during a reset.
   * - 34
     - frame position after ``rst_n``
     - Resets
     - Whether every stream restarts at block 0 of a frame, including
       ``w_ref`` at strip -1, and what the senders must do with beats they
       were offering.
   * - 35
     - ``n_bsrc`` and ``n_rsrc`` ready against one reset
     - Resets, Lead of the refinement streams
     - Whether the two source streams' readies fall and rise in the same
       cycle at a reset, so that no stream can take a beat that another
       stream's state has dropped.
   * - 36
     - equal SADs and ``N`` of 0
     - Collisions and order, Register ring
     - The tie rule is given, but not the result for ``N = 0`` or a weight of
       0 in ``WEIGHTS`` (whether the output is the source exactly).
   * - 37
     - ``NODE_ID`` range
     - Register ring
     - Which values of the parameter are legal (6 bits) and which node the
       testbench should use.
