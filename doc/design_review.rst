Design review
=============

The block plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below comes with the case that showed
it. The plan and this specification carry every fix. A second review of the
plan gave the cases C1 to C6, which held for the plan as written and are fixed
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Reading each vector's band once for several blocks puts 37 or more
       cycles between a read and the last output sample it feeds, against a
       limit of 15.
     - serious
     - Reads are made block by block in the block's own slot, in output-row
       order. The limit is counted from a sample's latest read, with 2 cycles
       for the SRAM, 14 in all.
     - RTL assertion on every output sample, active in every bench run
   * - R2
     - Nine different vectors need about 451 bank accesses a block (508 at
       worst alignment) against 384 in a 24-cycle slot.
     - serious
     - A neighbour that shares the block's vector is not read again, and the
       slot stretches when demand exceeds it. Both throughputs are stated in
       the specification.
     - bench ``workload`` (``FIGURE output_msps``) and ``unrelated``
       (``FIGURE cycles_per_block``)
   * - R3
     - Seed plus eight half-pel plus eight quarter-pel candidates is 17 SADs,
       and at a diagonal quarter position four samples are equally near, so
       the units and the model could disagree.
     - serious
     - 16 candidates plus the seed, a fixed order with strictly smaller
       replacing, and interpolation exactly as ITU-T H.264 clauses 8.4.2.2.1
       and 8.4.2.2.2.
     - bench ``fracpos`` against the reference model
   * - R4
     - Six-sample words against 8-column blocks give bursts of 72, 144 and 72
       words over three slots, and 22 word columns left no spare column.
     - serious
     - 24 word columns, so the fill runs ahead of the reads, and the fill is
       counted per slot.
     - bench ``workload`` and ``stalls``; RTL assertion that no read finds a
       column not yet written or already replaced
   * - R5
     - A bank taken from the ring slot collides where the ring wraps.
     - minor
     - The bank follows from the absolute word column and row,
       ``(4u + v) mod 16``.
     - unit test of the bank mapping over every start column and shape
   * - R6
     - Port widths that followed the lane count broke the 40-bit streams.
     - serious
     - Every stream is 40 bits at every lane count, with a width converter in
       the output FIFO.
     - bench at the chosen lane count; lane-count smoke test at 3, 4 and 5
   * - R7
     - With a toggle handshake, a core reset alone could leave the core on its
       reset values while the ring reads back programmed ones.
     - serious
     - Four-phase request and acknowledge with held data, a full reload after a
       core reset, and the set applied only at a frame start.
     - bench ``core_reset``, ``resets`` and ``ring``
   * - R8
     - A registered ready accepted a beat at the reset edge, which was then
       dropped.
     - serious
     - Port registers are reset with the logic behind them and held low until
       the configuration is applied.
     - RTL assertion and bench check of every port during each reset
   * - R9
     - SRAM hold buffers alone use the whole planned growth from synthesis to
       placement, so four lanes may place about 59,000 instances.
     - serious
     - The kit's hold delay cells are allowed at SRAM inputs, and ``LANES`` is
       set from the first synthesis and placement counts.
     - first synthesis and placement records under ``runs/``
   * - R10
     - Port registers at opposite ends of the strip differ by the trunk's wire
       delay alone, beyond 5% of the period.
     - serious
     - The ``clk`` pin and root lie between the port register groups with equal
       trunk length, and the skew script reports port registers against 35 ps.
     - sign-off clocks check; the project's skew script
   * - R11
     - A 16-wide band read at ``x = -40.75`` reaches column -47, outside the
       reach.
     - minor
     - Moot with block-by-block reads, which stay within ``floor(x) - 2`` to
       ``floor(x) + 11``; integer vectors are clamped to 40 and 12.
     - RTL reach assertions; bench ``edges``
   * - C1
     - An encoder that takes each vector with its block's samples holds
       ``s_vec`` until block (0, 0) arrives, while blending waits for
       refinement, which waits for ``s_vec``.
     - serious
     - ``s_vec`` leaves from the vector store when its block is blended, one
       beat a block in ``s_out`` order.
     - bench ``pairing``
   * - C2
     - A search block that runs exactly one row ahead never sends
       ``(r+1, c+1)``, which blending ``(r, c)`` needs.
     - serious
     - The interface requires ``n_vec`` and ``n_rsrc`` to advance without
       waiting for ``n_bsrc``, up to block ``j + BW + 2`` while the next
       ``n_bsrc`` beat belongs to block ``j``.
     - bench ``pairing``, whose search model offers up to block
       ``j + BW + 3``
   * - C3
     - Without a stated word order and count at the frame edges, the fill and
       the fabric lose alignment.
     - serious
     - The interface fixes the strips, ``NWC`` columns of 72 words in 15 beats
       with a padded last beat, and edge replication by the fabric.
     - every bench run, with a fabric model written from the interface
   * - C4
     - With Cb before Cr, Cr row 0 leaves 18 cycles after its read.
     - serious
     - Chroma is sent as interleaved Cb/Cr pairs on ``n_bsrc`` and ``s_out``.
     - RTL latency assertion
   * - C5
     - After a core reset the streams start a frame before the reloaded
       configuration arrives.
     - serious
     - Every stream's ready stays low until the reload has been received and
       applied.
     - bench ``core_reset`` with every stream valid from the first cycle
   * - C6
     - With a two-entry output buffer, a stall on ``s_out`` either loses
       samples in flight or holds them past 15 cycles.
     - serious
     - A block starts only when its 24 source beats are held and 24 beats of
       output FIFO room are reserved, so the pipeline never stalls after a
       read.
     - bench ``stalls``; RTL latency assertion

Review of the refinement change
-------------------------------

Refinement was changed to read each block's region twice, once for the
half-pel candidates and again for the quarter-pel candidates around the
winner, to cut its area (run 003). The change was reviewed the same way, from
the requirements and the documents, and gave these findings. Refinement now
reads its region once into register slots (run 008), which fixes A1 and A2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - A1
     - At 8K60 (960 x 540 blocks) a block has 34.0 cycles. Refinement needs
       27 to 28 read cycles and the fill 20.25 beats, and a 3-word refinement
       read can share a cycle with a fill beat in only 3 of 16 alignments, so
       the two need at least 44.6 bank cycles a block, at most 2,283
       Msamples/s before any interpolator read.
     - serious
     - Fixed. Each region is read once, 14 row reads, into one of three
       register slots, and both passes run from the slots, so the reads run
       ahead of the passes. The scheduler serves the fill beat and the
       refinement read word by word in the banks that the interpolator leaves
       free, and parks the unwritten words of a beat, so fill, refinement and
       interpolator share cycles. The workload rose from 2,328 to 3,073
       Msamples/s.
     - bench ``workload`` and ``unrelated``
   * - A2
     - The bank budget table counts one refinement pass (45 and 56 words);
       two passes read about 87 and 108 to 112.
     - minor
     - Fixed with A1. Refinement reads its region once again, so the
       table's 45 and 56 words hold.
     - bench ``workload``
   * - A3
     - With ``s_out`` stalled while block ``(r, 10)`` blends, the fill may
       write up to column 37, so refinement finishes block ``(r+1, 16)`` and
       its source buffers take ``(r+1, 19)``: a lead of one row and eight or
       nine blocks on ``n_rsrc``, against the interface's three.
     - minor
     - Fixed in the interface, which now states the lead that the fill rule
       gives: ``n_vec`` up to block ``j + BW + 9`` and ``n_rsrc`` up to beat 1
       of block ``j + BW + 10``, with the next ``n_bsrc`` beat in block ``j``.
       Refinement is unchanged.
     - bench ``pairing``, at a lead of ``j + BW + 3`` and then at the stated
       maximum
       with ``n_bsrc`` or ``s_out`` held in row 0; a check of the maximum in
       every bench run
   * - A4
     - The specification said that every refinement read shares a bank with
       every fill beat; a 3-word read at banks 0, 4, 8 and a beat at banks 9 to
       13 are granted together.
     - minor
     - The specification now states 3 of 16 alignments for 3-word reads and
       none for 4-word reads.
     - none
   * - A5
     - The collision table says that the refused request waits a cycle; a
       4-word refinement read waits through a whole fill column (15 beats) and
       longer behind interpolator reads.
     - minor
     - The interface now says that refinement waits until its banks are free,
       with no fixed bound, and that results do not change.
     - bench ``stalls``

Review of the register slots
----------------------------

The change that fixed A1 (run 008) was reviewed from the requirements, the
documents and the RTL. The review worked these cases by reading the RTL and
found no fault in any of them: a read of a parked or unwritten word, at the
ring wrap and at the start of a row or frame; a refinement row read over
several cycles while the fill writes the same row; the reuse of a slot while
a pass still reads it; a core reset with a beat parked or a row half read;
the 15-cycle read-to-output limit; and progress of every waiting request.
The depth of the scheduler's grant logic, about 19 levels by count, was left
to timing, and sign-off slack passes on run 008.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - B1
     - No bench run drives split refinement reads, parked fill beats, or a
       core reset while a beat is parked on purpose, so the cases above rest
       on reading the RTL and on the random traffic of the existing runs.
     - minor
     - Fixed with a unit test of the bank scheduler, which drives fill beats,
       interpolator and refinement reads and resets into the scheduler and its
       banks and checks every word written and read. It fails when no beat is
       parked, no read is split, or no reset finds words parked or a row half
       read. One run parks 42,329 of 109,503 beats, splits 42,493 of 62,535
       refinement reads, and places 32 of its 48 resets with words parked and
       3 with a row half read. The bench cannot see the park, so its
       ``core_reset`` run places 24 ``rst_n`` pulses while blending and the
       fill share the banks.
     - unit test of the bank scheduler in ``make ci-unit``, failing on a lost
       parked word in ``make ci-faults``; bench ``core_reset``

Surviving mutant at the status crossing
---------------------------------------

The sign-off mutant check leaves one survivor in the control draw, at
``mctf_ring_cross.sv`` line 267, where ``!cfg_ack`` is inverted in the
condition ``!reload && !cfg_ack`` that sets ``status_armed``.

The design arms the first status transfer after a core reset once the reload
has been taken (``reload`` low) and its acknowledge has gone round the ring
side and fallen again. The mutant arms it one edge after the reload is taken,
while ``cfg_ack`` is still high, which is about three ``ring_clk`` periods
earlier. The question is whether a port can see that.

Whenever the early start falls before the ring side has seen the request
that the reset dropped, the ring side answers the dropped request, and the
core takes that acknowledge as its own. The new request then reaches the
ring side late as a short pulse, which the ring side answers a second time.
A status transfer that starts in the first two ``clk`` cycles after that
second capture is acknowledged by it and dropped before any ``ring_clk`` edge
samples it, so its bits never reach ``STATUS``.

The case below is worked from the RTL with a ``ring_clk`` period of 10 ns and
a ``clk`` period of 0.943 ns. Times are in ns from the ring edge R1, and the
ring edges R2 to R6 follow every 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - time
     - design
     - mutant
   * - -8.2
     - A frame ends. ``status_request`` rises and ``status_hold`` holds
       ``FRAMES`` 1.
     - same
   * - 0.0 (R1)
     - The ring side's synchronizer samples ``status_request`` high. A ring
       write to ``NOISE`` has ``cfg_changed`` high, so ``cfg_dirty`` is set.
     - same
   * - 1.2 to 5.9
     - ``rst`` is high for 5 edges. It clears ``status_request``,
       ``status_armed`` and ``cfg_armed`` and sets ``reload``. The first edge
       after it sets ``cfg_armed``.
     - same
   * - 10.0 (R2)
     - ``cfg_request`` rises for the write. ``status_request_ring`` is high
       for the dropped request.
     - same
   * - 12.5
     - The set is taken as the reload: ``cfg_ack`` rises, ``reload`` falls.
     - same
   * - 13.5
     - ``status_armed`` stays low, because ``cfg_ack`` is high.
     - ``status_armed`` rises.
   * - 14.4
     - nothing
     - ``status_start``: ``status_request`` rises with ``CORE_RESET`` and
       ``FRAMES`` 0 in ``status_hold``.
   * - 20.0 (R3)
     - The ring side takes ``status_hold`` for the dropped request (``FRAMES``
       1) and raises ``status_ack``.
     - The ring side takes the new ``status_hold`` (``CORE_RESET``, ``FRAMES``
       0) and raises ``status_ack``. Its synchronizer samples the new request.
   * - 22.0
     - ``status_ack_core`` is high, and no request is up.
     - ``status_request`` falls on that acknowledge, 7.5 ns after it rose.
   * - 30.0 (R4)
     - ``status_ack`` falls.
     - ``status_ack`` falls and ``status_request_ring`` rises for the short
       request.
   * - 40.0 (R5)
     - ``cfg_request`` falls.
     - ``cfg_request`` falls. The ring side takes ``status_hold`` a second
       time and raises ``status_ack``.
   * - 40.8
     - A clamped vector sets ``clamped_seen``.
     - same
   * - 41.8
     - ``status_armed`` is still low, so ``clamped_seen`` is kept.
     - ``status_start``: ``status_request`` rises with ``VEC_CLAMPED``, and
       ``clamped_seen`` is cleared. ``status_ack_core`` rises for the
       capture at R5.
   * - 42.7
     - ``cfg_ack`` falls.
     - ``status_request`` falls on that acknowledge, one cycle after it rose.
   * - 43.7 to 44.6
     - ``status_armed`` rises, and ``status_start`` sends ``CORE_RESET`` and
       ``VEC_CLAMPED`` together.
     - nothing
   * - 50.0 (R6)
     - nothing
     - The synchronizer samples ``status_request`` low. The request with
       ``VEC_CLAMPED`` is never seen.
   * - 70.0 (R8)
     - ``STATUS`` reads ``CORE_RESET`` and ``VEC_CLAMPED``, ``FRAMES`` reads 0.
     - ``STATUS`` reads ``CORE_RESET`` alone, and stays so.

``STATUS.VEC_CLAMPED`` is sticky and is set when a vector is clamped
(*Fleece-MCTF interface*, sections "Vector stream" and "Register ring"), so
the mutant breaks a behaviour that the interface fixes, and a ring read can
see it. The case needs a core reset alone while a status request is in the
ring side's synchronizer, a ring write to a configuration register in the
same ``ring_clk`` cycle, and a clamped vector whose report reaches the
crossing in the first two ``clk`` cycles after the second capture. No bench
run placed these three events together, which is why the mutant survived.

A sweep of the crossing module alone, with the design and the mutant side by
side at the periods above, placed the frame end 0 to 10 ``clk`` edges after a
ring edge, with and without the write, the reset 0 to 8 edges after the next
ring edge and 4 to 6 cycles long, and the clamp 0 to 10 edges after each of
R3 to R6. Of 15,521 cases in which the clamp came after the set was applied,
the design lost no status bit and the mutant lost ``VEC_CLAMPED`` in 421.
That sweep is outside the bench. The bench's ``ring`` run now places the
case from the ports (row M1). The design and the mutant draw stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - M1
     - The mutant at ``mctf_ring_cross.sv`` line 267 loses ``VEC_CLAMPED``
       when a core reset drops a status request that the ring side has
       already sampled, a configuration write starts the reload at once, and
       a vector is clamped in the two cycles after the second capture.
     - minor
     - No change to the design, which keeps the bit. The ``ring`` run ends
       with 66 offsets of the case above. A frame end raises the status
       request in the ``ring_clk`` period before R1, a ``NOISE`` write is
       taken on R1, and the core reset rises 1, 2, 3, 4, 6 or 8 ``clk``
       edges after R1 for 6, 5, 4, 6, 5 or 4 cycles. The next frame's first
       vector, its only one beyond the reach, is taken on each of 11 ``clk``
       edges across R1 + 40 ns. ``STATUS`` must read ``CORE_RESET`` and
       ``VEC_CLAMPED``, and ``FRAMES`` 0, on every offset. The input readies
       return 11 to 12 ns after ``rst_n`` rises when the reset rises 1 to 3
       edges after R1, and 7 to 67 ns otherwise. The resets at 1 to 3 edges
       were first left out, because an earlier reset window check of the
       testbench asked for two ``ring_clk`` edges after ``rst_n`` rises.
       That check now follows the interface page (section "Resets").
     - bench ``ring``: passes on the RTL, and fails on 7 of the 66 offsets
       with the mutant applied to a copy of the RTL (``STATUS`` reads 0x4),
       3 of them with the reset 1 or 2 edges after R1. The sign-off mutant
       check catches it in that run, 20 of 20 in the control draw and 30 of 30
       in all, both with 33 offsets and with 66 (``--only`` run of the
       functional checks on commit ``129150d``).

Review of the s_out hold
------------------------

The hold that keeps the first ``s_out`` beat of a block in the output FIFO
until the block's ``s_vec`` beat has been offered (run 011) was reviewed from
the requirements, the documents and the RTL. The cases worked through were the
bound of ``vec_lead``, a core reset in each cycle around a held first beat and
around the release of its vector, the ``s_vec_ready`` and ``s_out_ready``
patterns that the interface page allows, the 15-cycle read-to-output limit,
the new timing paths, and the page's ``s_vec`` paragraph.

``vec_lead`` is the number of vectors offered less the number of blocks whose
first beat has left the output FIFO. A vector is offered only after the
neighbour request of its block has been accepted, and the interpolator holds
at most two accepted requests that the read sequencer has not taken
(``queue_count + nb_pending``). A block leaves that queue only once it has
claimed ten of its twelve rows (20 beats), and an unstarted block keeps every
claimed beat in the 24-beat FIFO, so at most one unstarted block can be past
the queue. ``vec_lead`` therefore never exceeds 3, and the 3-bit count cannot
wrap. The value 3 is reached when ``s_out_ready`` falls while the ``s_out``
port register holds the last two beats of a block and ``s_vec_ready`` stays 1.
The FIFO then fills with the next block, and the vectors of that block and of
the two after it are offered. No formal proof was run.

Every register that feeds the count (the ``s_vec`` skid buffer, the vector
store's queue, the output FIFO's counters and ``svec_kept``) is cleared by
``rst`` or ``port_rst``, which fall at the same edge. In the first cycle after
a core reset ``vec_lead``, ``svec_kept``, ``s_vec_valid`` and ``out_read`` are
all 0, so no stale count survives. The first beat of block ``k`` waits only
until vector ``k`` is offered. That vector is then in the vector store's
queue, in the skid buffer or already offered, because its request was
accepted before the block started. The beat therefore waits only for the
encoder to take vectors 0 to ``k - 1``, and an encoder that takes every
vector without waiting for an ``s_out`` beat of a later block always makes
progress. The vector leads the beat by at least two cycles. The gate acts
behind the output register, and a held beat keeps its room, so no row starts
that could not finish. The latency assertion held in every run below.

The directed cases first ran on a copy of the testbench with two added
tests. The first of them is now the bench run ``park`` (row D4), on the small
case of 2 x 2 blocks. It parks ``s_out`` at beat 22 of block 0 for 400 cycles,
so that the port register holds the last two beats of the block, and parks it
again with a core reset while ``s_vec`` is three vectors ahead. It then holds
``s_vec_ready`` at 0 from the start of a frame, so that ``s_vec`` keeps the
vector of block 0 and ``s_out`` stops at beat 24, and places a core reset at
each of the 24 cycles from beat 20 of block 0. The first beat of block 1 is
held at 19 of these resets. Last, it places a reset at each of the 16 cycles
after ``s_vec_ready`` rises again, 4 of them before that beat leaves and 12
after. Each reset restarts the frame, which then runs to its end. The run
has 83 frames, 42 of them complete, and every beat matched the model with the
order check on. It fails when ``s_vec`` never runs three vectors ahead, when
``s_out`` does not stop at beat 24 with ``s_out_valid`` at 0, when no reset
finds the first beat held, or when the resets after ``s_vec_ready`` rises do
not fall on both sides of that beat leaving.

Every bench run also measures the lead at the ports, as the vectors offered
on ``s_vec`` less the blocks whose first ``s_out`` beat has been taken, which
is how ``vec_lead`` counts. It prints the largest lead and fails any run in
which the lead exceeds 3. The other directed test uses an encoder that takes
vector ``k`` only after the first beat of block ``k + 1`` (D1). It stays on
the copy of the testbench, because such an encoder breaks the interface
page's rule and its run ends on the watchdog. The largest ``vec_lead`` in the
first three rows below was taken from a copy of the RTL that only adds a
display of it. The lead at the ports gives the same figures, and 3 in
``park``.

.. list-table::
   :header-rows: 1

   * - run (Verilator, ``--binary --timing``)
     - result
     - largest ``vec_lead``
   * - ``stalls`` seeds 1, 2 and 22, ``core_reset``, ``resets``
     - BENCH PASS
     - 2
   * - ``pairing``
     - BENCH PASS
     - 1
   * - the other six configured runs
     - BENCH PASS
     - 2
   * - ``park`` (83 frames)
     - BENCH PASS
     - 3
   * - encoder of D1
     - watchdog after 30,000 cycles without a transfer (frozen RTL: all
       frames delivered)
     -
   * - ``vec_lead_wrap`` bound lowered to 1, ``stalls`` seed 22
     - assertion fails at 2,146 ns
     -
   * - ``vec_lead_wrap`` bound lowered to 2, the 11 configured runs other
       than ``park``
     - BENCH PASS
     -
   * - ``vec_lead_wrap`` bound lowered to 2, ``park``
     - assertion fails at 1,175 ns
     -

Static timing of the synthesized netlists of the frozen RTL and of run 011 at
the slow corner, with an ideal clock and no wires, and with 380 ps on
``s_vec_ready`` and ``s_out_ready``, gives the slacks below. The hold adds one
gate level between the FIFO counters and the pop, whose true and complement
nets drive 48 and 42 loads before layout buffers them. From the
``s_vec_ready`` port to ``svec_kept`` there are an inverter and an AND3. The
worst path into the ``s_out`` port register starts at ``s_out_ready`` and does
not pass through the hold. Its loss comes from a smaller inverter on that
port's fan-out. No layout of commit ``5818fee`` has been built.

.. list-table::
   :header-rows: 1

   * - path
     - frozen RTL (ps)
     - ``5818fee`` (ps)
   * - ``s_vec_ready`` to ``svec_kept``
     -
     - 451.5
   * - ``svec_kept`` to ``vec_lead``
     -
     - 572.2
   * - output FIFO counters through ``out_pop`` to ``out_count``
     - 164.6
     - 180.9
   * - ``s_out_ready`` to the ``s_out`` port register
     - 164.6
     - 124.9

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - D1
     - The earlier interface page let ``s_out`` go on while ``s_vec_ready``
       stayed 0 until the samples of six blocks had left. An encoder built to
       it that takes vector ``k`` only after the first beat of block
       ``k + 1`` now waits forever, because that beat waits for vector
       ``k + 1``, which stands behind vector ``k`` at the port. With such an
       encoder on the copy of the testbench, ``s_out`` stops at beat 24 of
       the first frame and the watchdog ends the run after 30,000 cycles. On
       the frozen RTL the same encoder receives all three frames. The
       integration notes, section "Stream order", do not state the new
       dependency.
     - serious
     - Fixed in the documents. The integration notes (section "Stream
       order") and the interface page (section "Vector output stream") state
       that a stalled ``s_vec`` stops ``s_out`` and that the encoder must take
       each vector without waiting for ``s_out`` beats of a later block.
     - encoder run on the copy of the testbench, outside the bench
   * - D2
     - The interface page says that holding ``s_vec_ready`` at 0 stops
       ``s_out`` at the first beat of the next block, and that the first beat
       is held on ``s_out``. In the directed park, all four vectors of a frame
       are taken while ``s_out`` stands at beat 22. With ``s_vec_ready`` then
       held at 0, ``s_out`` delivers the rest of block 0 and blocks 1 to 3
       (74 beats). A held beat waits in the output FIFO with ``s_out_valid``
       at 0.
     - minor
     - Fixed in the documents. The interface page and the microarchitecture
       say that ``s_out`` stops at the first block whose vector has not been
       offered, up to three blocks on, and that the held beat waits inside
       the block with ``s_out_valid`` at 0.
     - bench ``park``, which checks that ``s_out`` stops at the first beat
       of block 1 with ``s_out_valid`` at 0. The case above, with the four
       vectors taken first, ran on the copy of the testbench.
   * - D3
     - The interface page says that ``s_vec`` can run up to six blocks ahead
       of ``s_out``. Six is the vector store's queue of four and the skid
       buffer's two, which bound how far vectors can fall behind. The lead
       over the blocks started on ``s_out`` is at most three (bound above).
     - minor
     - Fixed in the document. The interface page states three.
     - bench ``park``, which reaches the lead of three, and the lead check
       in every bench run
   * - D4
     - No configured bench run reaches ``vec_lead`` 3 or places a core reset
       while a first beat is held. A copy of ``vec_lead_wrap`` lowered to 2
       passes all 12 runs, so the bound and the reset cases above rest on
       the RTL argument and a run outside the bench.
     - minor
     - Fixed in the bench. The run ``park`` parks ``s_out`` with the last
       two beats of block 0 in the port register until ``s_vec`` is three
       vectors ahead, and sweeps ``rst_n`` across the held first beat of
       block 1 and across the release of its vector. It fails when the lead
       of three is not reached. With ``vec_lead_wrap`` lowered to 2 on a copy
       of the RTL, ``park`` fails at 1,175 ns and the other 11 runs pass.
       The bench keeps to twelve configured runs because ``stalls`` seeds 1
       and 2 now share one run (``+seed=1 +seeds=2``).
     - bench ``park``; the lead check in every bench run

Review of engineering change 1
------------------------------

Release 1.1 adds ``CTRL.CHROMA_BYPASS`` as a functional change on the routed
database of release 1.0. Its plan was reviewed from the requirements, the plan
and the release 1.0 RTL, flow and sign-off configuration before the patch was
written, and the patch carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - The weight stage of the temporal filter sees only the row group, the
       block parity and the stamp, because the blender drops the chroma flag
       after its first stage. With the flag, a bit set during frame ``f - 1``
       is applied one edge after the last block's reads end, about nine
       cycles before that block's chroma rows reach the weight stage, so
       those rows would take the new setting and the rest of the block the
       old one.
     - serious
     - Fixed. The blender carries each row's chroma flag (``w1_chroma``,
       ``bl_chroma``) to the weight stage, and the applied bit is sampled per
       block at ``blk_start`` beside the block weight, indexed by block
       parity.
     - bench ``ring``, whose toggle section runs five frames of
       ``bypass_toggle`` with ``CTRL`` at 3, 1, 3, 2 and 1 and compares the
       last block of each frame sample by sample with the model; bench
       ``resets`` and ``ring_reset``, which reset each domain alone across the
       transfer that carries the bit. With the bit applied live instead of
       sampled, on a copy of the RTL, ``ring`` fails at the last block of the
       first frame.
   * - E2
     - A new flop tied to the nearest gated clock takes the wrong enable or
       domain. The applied bit placed by the output FIFO would take an
       entry's gated clock and switch in mid-frame, and the hold bit placed by
       the received register would move from ``ring_clk`` into ``clk`` with an
       unsynchronized crossing.
     - serious
     - Fixed. Each new flop takes the clock net of its sibling bit in the
       routed database: ``CTRL`` bit 1 the plain ``ring_clk`` leaf of
       ``FILTER_EN``, the hold, received and applied bits the nets of the
       crossing's hold, received and apply gates, and the per-block and
       per-row bits the ``clk`` leaves of the weight, ``w1_parity`` and
       ``bl_parity`` registers. Each is placed beside that sibling.
     - sign-off ``equiv``, ``rtl`` and ``crossings`` of ``mctf_eco1``; the
       equivalence proof of the final netlist (``make eco1-equiv``); the scan
       shift check on the changed netlist
   * - E3
     - Nearest-chain stitching can put a ``ring_clk`` flop into a ``clk``
       chain. The east end of ``clk`` chain 30 lies beside the crossing, and
       a ``ring_clk`` flop there feeds a ``clk`` flop that samples about
       150 ps later at FF, so a bit is lost in shift.
     - serious
     - Fixed. Each new flop enters the chain of its sibling bit just ahead
       of it, so the two ``ring_clk`` flops join chain 31 and the six ``clk``
       flops join ``clk`` chains (18, 22, 24 and 30). No chain ends on a new
       flop.
     - the scan shift check through all 32 chains of the changed netlist;
       the chain lengths in the integration notes, section "Scan"
   * - E4
     - The ECO target read the database from before the release's own timing
       round, skipped repair when edits were given, and overwrote the round's
       folder and the block's final DEF and GDS. The frozen check would then
       count the round's cells as removed, and the block's own sign-off would
       judge the patched layout against the unpatched RTL.
     - serious
     - Fixed. The change starts from the round's final database and SPEF,
       which is also the frozen start, and runs as the flow variant
       ``eco1`` with its own DEF, GDS, netlist and views. It repairs the
       endpoints that it touches in the same script.
     - both whole runs in one ``make signoff``, each on its own database;
       the frozen check of ``mctf_eco1``
   * - E5
     - The frozen table had no room for removed or resized cells. Copying the
       changed cones and sweeping the old gates removes start cells, which
       the placement item counts, and resized cells were left unlocked and
       could move.
     - serious
     - Fixed. The change adds gates on existing nets and removes no cell.
       Every start cell is locked while the new cells are legalized, and the
       round stops if a start cell moved or changed its master. Goals bound
       ``cells_added``, ``cells_removed`` and ``cells_moved``.
     - the frozen check: 27 cells added, 0 removed, 0 resized, 0 moved,
       83 nets routed again (run 018)

The patch itself was then reviewed from the requirements, the documents, the
RTL and the routed netlists of both releases by a reader who did not write it.
Every case worked through the function, the crossing, the resets, the frame
boundary, the layout edits, the clocks of the new flops and the scan chains
held. Its findings were in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - The integration notes gave ``clk`` chains of 1,064 to 1,066 flops,
       but chain 30 of release 1.0 holds 1,067, and the README gave 1,064 or
       1,065. With the change, chain 30 holds 1,069 and chain 31 321. A
       tester program built from the table would shift chain 30 one cycle
       short on release 1.0, and chains 30 and 31 two cycles short on
       release 1.1.
     - serious
     - Fixed in the documents. The integration notes give each release's
       chain lengths and register counts from the scan shift check of its
       own netlist, and the README gives the range.
     - the scan shift check on each release's netlist (runs 017 and 018)
   * - P2
     - The microarchitecture still listed ``cfg_noise``, ``cfg_weights`` and
       ``cfg_filter_en`` as the temporal filter's inputs and said nothing of
       the chroma flag or the per-block bit.
     - minor
     - Fixed in the document, which now names ``cfg_chroma_bypass``, the
       per-parity bit loaded at ``blk_start`` and ``bl_chroma``.
     - document read again
   * - P3
     - Nothing told software for release 1.0 to write bit 1 of ``CTRL`` as 0.
       Bits outside the fields ignore writes on release 1.0, so 0xFFFFFFFF
       set only ``FILTER_EN`` there, while on release 1.1 it also turns
       chroma filtering off. The two benches show it: release 1.0 expects
       that write to read back 0x00000001, the patched bench 0x00000003.
     - minor
     - Fixed in the specification, section "Temporal filter", which says
       that such software must write bit 1 as 0.
     - bench ``ring`` on each release
   * - P4
     - The rows above cited run 018, which had no record yet, and the
       change's setup case (the chroma flag's first source) was written down
       only in a commit message.
     - minor
     - Fixed. Run 018's record holds the frozen figures, the setup case with
       its cause and fix, and the sign-off verdict of ``mctf_eco1``.
     - run 018

Release 2.0
-----------

Release 2.0 brings the block to its 24-cycle slot with the same function and
ports. Its plan was reviewed from the requirements, the plan with its release
2.0 section, and the specification, microarchitecture and interface pages of
release 1.1, with the workload's and an unrelated field's vectors worked
through the change by hand. The tie order, the vector store's write order,
the sampling of ``CHROMA_BYPASS``, the resets and the latency limit held. The
plan carries the fixes of the four findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - T1
     - Reading ahead only at block start misses the goal. In the workload,
       the row 0 blocks above the moving object switch three predictions at
       luma row 4 and chroma row 2, where the quadrant moves to the lower
       neighbours, and the object's blocks switch back. Priming each switched
       buffer alone makes those rows take 8 and 5 cycles instead of 2, so
       even with every block-start prime read ahead the run needs at least
       13,244 cycles, 3,936 Msamples/s.
     - serious
     - Every prime, at block start and at the neighbour switch, is read
       ahead into a second set of row buffers, and output rows leave every
       2 cycles across both boundaries.
     - bench ``workload`` against the goal of 4,000 Msamples/s; the cycle
       accounting before and after the change, with the priming losses by
       row (runs 020 and 022: the blending-only row now leaves a row every
       2 cycles, 24.00 cycles a block; run 025: the workload gives 4,119.7
       Msamples/s, the goal met, and row 0 runs at 24.80 cycles a block;
       run 029, the release run: ``goals`` passes at 4,119.7)
   * - T2
     - The unrelated-vector aim rested on the wrong cause. A row with six
       reads takes a setup cycle and two issue cycles, and the primes add
       more, so an interior block with nine vectors takes about 43 cycles
       with every read granted, while the banks allow 28 to 32 and the four
       segment ports 31.5.
     - serious
     - The next row is set up while the current one issues, so a row of up
       to eight reads leaves every 2 cycles. The scheduler's order stays
       unless the accounting shows a starved requester.
     - bench ``unrelated`` (``FIGURE cycles_per_block``, aim 36), with the
       limiting cause from the accounting in the specification (run 022:
       38.9, run 025: 38.1, set by the row sequencer's read placement; run
       029, the release run: 38.1; the aim is still missed)
   * - T3
     - A word column of 72 words takes 15 west beats, so a block needs 20
       beats (83% of cycles), not 19.2. The fill starts a strip only when
       the row is done, and block 0 of the next row needs 17 columns (255
       beats), so the strip turn costs at least 253 cycles, not 150.
     - serious
     - The goal's derivation counts a turn of about 270 cycles. The
       integration notes give 20 beats a block and the 255-beat burst. The
       turn is shortened where the accounting shows that it pays.
     - cycle accounting of the strip turn (runs 020, 021, 022 and 025: 261,
       156, 160 and 160 cycles without a beat); the integration notes' port
       rates; bench ``workload``
   * - T4
     - The area budget left out the second set of row buffers and broke the
       size ceiling. The 5,472 bits of the second set alone are about 10,900
       cells and 2,300 um2, 77% of what a 57% start leaves before the
       quarter-pel engine.
     - serious
     - Every unit is budgeted from the first synthesis, the planned size is
       150,000 cells, the change is paid for first by area recovery in the
       units that it rebuilds, and the starting utilization is held to 60%
       in the frozen outline and given beside the requirements' 52%.
     - first synthesis by unit against the budget (run 023: 1,891 um2
       over); sign-off ``size``; the own utilization check on the first
       placement (run 024: 60.9%; after the prediction path's recovery of
       run 026 and the merged RTL of run 028: 59.5%, passes; run 029, the
       release run: ``size`` passes at 154,103 cells, utilization 59.49%
       passes)
