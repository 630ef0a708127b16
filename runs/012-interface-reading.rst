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

Resolution
----------

Each point was answered from the RTL, the reference model and the testbench,
and the interface page now states the outcome. Section names are those of the
interface page.

.. list-table::
   :header-rows: 1

   * - #
     - resolution
   * - 1
     - Ports: the block holds its outputs too, and gaps are allowed anywhere.
   * - 2
     - Ports: readies are registered, output valids do not depend on ready.
   * - 3
     - Ports: ``scan_en`` 0, ``scan_in`` ignored, both clocks shift at 10 ns.
   * - 4
     - Refinement source stream: the two streams are taken independently.
   * - 5
     - Not changed here. The lead paragraph is written by another change; its
       bound of ``BW + 3`` blocks, as the testbench applies it (accepted
       ``n_vec`` block against the ``n_bsrc`` block on offer), is unchanged.
   * - 6
     - Frame start and end: the frame end, the frame start in port terms, and
       the two beats each port register takes early. Note that the lead
       paragraph's "never takes refinement data for the next frame" holds for
       the logic, not for those two port beats.
   * - 7
     - Reference stream: column ``u`` waits for column ``u - 24`` to be free,
       and neither side may wait for the other.
   * - 8
     - Reference stream: the output of a frame completes without the next
       reference; the first frame after a reset uses what the fabric sends.
   * - 9
     - Reference stream: bits 63 to 60 and the padding words are ignored.
   * - 10
     - Vector output stream: the first beat of a block is held on ``s_out``
       until its vector has been offered (run 011); ``s_vec`` leads by up to
       six blocks.
   * - 11
     - Throughput: latency is not fixed, so a testbench uses an idle limit.
       Ring and crossing figures are in Register ring and Configuration
       crossing. Left open as a weakness below.
   * - 12
     - Throughput: one beat a cycle while the buffer has room.
   * - 13
     - Frame start and end.
   * - 14
     - Configuration crossing: crossing time ``T`` and the table of which frame
       uses a write, free in between.
   * - 15
     - Register ring: the request header with kind 3.
   * - 16
     - Register ring: the data beat is required and ignored.
   * - 17
     - Register ring: always forwarded.
   * - 18
     - Register ring: one cycle forwarded, two for response data, three cycles
       per answered transaction, order kept under back-pressure.
   * - 19
     - Registers: 0.
   * - 20
     - Registers: read as 0, writes ignored.
   * - 21
     - Registers: the written values, clamped only in the core.
   * - 22
     - Registers: at every frame start with a clamped size.
   * - 23
     - Registers: set when refinement takes the vector, seen ``T`` after the
       block's ``s_vec`` beat.
   * - 24
     - Registers: counted at the frame end, seen ``T`` after the last
       ``s_out`` beat, wraps, 0 after a ring reset until the next report, 0
       from the ``CORE_RESET`` report after a core reset.
   * - 25
     - Resets: set after both resets; a report in flight at a ring reset may
       show again.
   * - 26
     - Registers: events during a transfer go with the next one. Collisions
       and order: a clear and a report within ``T`` of each other are free.
   * - 27
     - Collisions and order: cannot meet; a read after a write returns the
       written value.
   * - 28
     - Resets: half a transaction can leave, and the first beat after the reset
       is a header. A finding, below.
   * - 29
     - Collisions and order: the ring is not affected by a core reset.
   * - 30
     - Resets: beats transfer on the first three edges after the pin falls and
       are dropped.
   * - 31
     - Resets: output valids fall from the fourth edge, the only exception to
       the hold rule.
   * - 32
     - Resets: readies return together within ``T`` after ``rst_n`` rises, or
       after the later reset for both.
   * - 33
     - Resets: each clock must run during its own reset; the core waits for the
       ring.
   * - 34
     - Resets: every stream restarts at block 0, ``w_ref`` at strip -1.
   * - 35
     - Resets: all four input readies fall and return on the same edge.
   * - 36
     - Registers (``CTRL``) and the specification, "Temporal filter": a weight
       of 0 gives the source exactly; ``N = 0`` gives ``W0`` only for a SAD of
       0.
   * - 37
     - Register ring: 0 to 63, default 5, which the testbench uses.

Figures measured on the RTL
---------------------------

The ring, reset and crossing figures were measured with a probe testbench in
Verilator outside the repository, at ``clk`` of 0.943 ns and 10 ns against a
``ring_clk`` of 10 ns. The probe reads internal signals, so it is not part of
the project's testbench. The bound ``T`` of 24 cycles of the slower clock is
derived from the handshake, with at most three edges of the receiving clock
for each synchronized phase and a write that waits for the whole transfer before
it, and covers every measured case. It was not measured at its worst.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk`` 0.943 ns
     - ``clk`` 10 ns
   * - forwarded beat, taken at ``e_ring_in`` to taken at ``e_ring_out``
     - 2 ``ring_clk`` edges
     - 2 ``ring_clk`` edges
   * - response data after the request's data beat
     - 3 ``ring_clk`` edges
     - 3 ``ring_clk`` edges
   * - write to core, idle crossing (from the register write)
     - 2 ``ring_clk`` edges
     - 4 edges
   * - write to core, behind another write
     - 5 ``ring_clk`` edges
     - 11 edges
   * - ``rst_n`` rises to input readies, short and long core reset
     - 67 and 69 ``clk`` edges (6 to 7 ``ring_clk``)
     - 16 and 17 edges
   * - input readies after ``rst_n``, first edge with any of them at 1
     - all four at 1 on that edge, both resets
     - all four, both resets
   * - frame start to ``SIZE_ERR`` and ``CORE_RESET`` in ``STATUS``
     - 5 ``ring_clk`` edges
     - 6 edges
   * - ``rst_n`` falls to the last beat taken at ``w_ref``
     - third ``clk`` edge
     - not measured

Differences in the testbench
----------------------------

``tb/mctf_tb.sv``, lines 653 to 668 (``svec_order_check``): the check fails
when the first ``s_out`` beat of block ``k`` is offered before the vector of
block ``k``. In the ``stalls`` run the encoder stalls ``s_vec_ready`` on its
own generator (line 494, used at line 503, since ``pairing_on`` is 0 there).
On the RTL of this reading, block 1's first beat left while block 0's vector
was still on offer, so block 1's vector came a cycle late. This is the
failure of ``test=stalls,seed=22``. The page was first read as requiring the
order only once every earlier vector has been taken, which would make the
check too strict. The interface's earlier text gave the order without that
condition, so the RTL was changed instead to hold the first beat of a block
until its vector has been offered (run 011), and the check stands as
written.

No other difference between the testbench and the page was found in the
checks that were read: the port-quiet checks at reset (lines 801 to 862), the
frame-boundary check with two skid beats (lines 699 to 725), the window check
(lines 727 to 759), the 30 ``ring_clk`` cycles waited before ``STATUS`` and
``FRAMES`` are read, and the sweep that accepts the old or the new set after a
core reset.

Findings
--------

.. list-table::
   :header-rows: 1

   * - finding
     - where
     - what follows
   * - A ring reset of this node alone can cut a transaction in two. A header
       forwarded before the reset leaves without its data beat, and a data
       beat offered after the reset is taken as a header, which shifts the
       framing of every later transaction (seen in the probe: a read of
       ``CTRL`` sent after the reset was forwarded instead of answered).
     - ``rtl/mctf_ring_node.sv`` (``data_beat`` restarts at 0), port buffers in
       ``rtl/mctf.sv``
     - The page requires the ring's nodes to be reset together. The
       testbench's ring reset runs with no ring transaction in flight, so this
       case is not tested.
   * - After a core reset the set crosses twice: the reload request stays up
       in the ring domain for two ``ring_clk`` cycles after the core has taken
       it, so ``cfg_dirty`` is set again and the same set is sent and kept
       pending until the next frame start.
     - ``rtl/mctf_ring_cross.sv``, ``reload`` and ``cfg_dirty``
     - Not visible at the ports, because the values are equal. No change.
   * - The start-up sequence of the integration notes says that every ready
       stays at 0 after both resets are released until the registers are
       written. The ring reset makes the ring side send its reset values, so
       the core opens its streams and starts a 2 x 2 frame without any write.
     - integration notes, section "Start-up sequence"; ``cfg_dirty`` in
       ``rtl/mctf_ring_cross.sv``
     - The interface page now gives the order that starts with your own set
       (program while ``rst_n`` is low, as the testbench does). The
       integration notes are outside this change and were not edited.
   * - No bound on the time between a block's inputs and its outputs.
     - bank scheduler, as the page's collision table states
     - A testbench can only detect a hang with an idle limit (the testbench
       uses 30,000 cycles).

What was run
------------

``python3 -m pytest -q model``: 55 passed, with the new register and ring node
tests, each of which was seen to fail on a changed copy of the model (wrong
``CTRL`` mask, ``STATUS`` cleared by 0, every node answered, wrong ``ID``,
``FRAMES`` not wrapped, wrong ``BW`` limit, ``CTRL`` not carried into the set).
The testbench was built in Verilator with the RTL and run once,
``test=stalls,seed=22``, to find the cause above: ``BENCH FAIL``, one error,
no data mismatch. The other bench runs, coverage, mutants and the rest of the
sign-off were not run for this change, which touches only the interface page,
the model and this record.
