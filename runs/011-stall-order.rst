Run 011: s_out offered ahead of its block's vector under s_vec stalls
=====================================================================

The bench run ``test=stalls,seed=22`` failed on the RTL bench at commit
``6975770``, whose RTL is the frozen RTL of commit ``9459a49``:

::

   [tb] ERROR at cycle 4972: first s_out beat of frame 1 of small (job 1)
        block 1 offered before its s_vec beat
   [tb] 3 frames, 288 s_out beats, 0 mismatches, 1 errors, 10497 cycles
   BENCH FAIL

Every sample and vector matched the model. Only the order broke the
interface's rule for ``s_vec`` (one beat a block, offered no later than the
first ``s_out`` beat of its block).

Diagnosis
---------

A cycle trace of the ports and the vector store gives the cause. The vector
of block 0 is offered from cycle 4887, and the testbench's encoder holds
``s_vec_ready`` low in a long stall until cycle 4972, while ``s_out`` keeps
moving. Block 1's vector waits in the ``s_vec`` skid buffer behind block 0's,
because the port shows one vector at a time. The output FIFO had no view of
the ``s_vec`` port, so it offered block 1's first beat in the cycle in which
block 0's vector was taken, one cycle before block 1's vector reached the
port. Nothing in the interface ties ``s_vec_ready`` to ``s_out_ready``, so
the RTL was at fault, not the testbench.

Fix
---

Commit ``5818fee`` holds the first beat of every block in the output FIFO
until the block's vector has been offered:

- ``mctf`` registers ``svec_kept`` (a beat offered and not taken) and forms
  ``svec_shown``, which is 1 in the first cycle that each ``s_vec`` beat is
  offered.
- ``mctf_tfilt`` counts those beats against the blocks it has started on
  ``s_out`` in ``vec_lead`` (3 bits, at most 2 in every configured run), and
  gates ``out_valid`` with ``out_read != 0 | vec_lead != 0``.

The gate sits after the output register, so the read-to-output latency is
unchanged. It adds one AND-OR level between the output FIFO's counters and
the ``s_out`` skid buffer, and nothing to the scheduler's grant, the
refinement's running best or the vector store's read path.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``6975770``)
     - after (``5818fee``)
   * - configured bench runs passing
     - 11 of 12
     - 12 of 12
   * - workload ``output_msps``
     - 3,073.3
     - 3,073.3
   * - unrelated vectors, cycles a block
     - 58.8
     - 58.8
   * - coverage, lines and branches
     -
     - 99.89%, 99.86%
   * - mutants caught, all and control
     -
     - 30 of 30, 19 of 20 (one proved equivalent)
   * - ``test=stalls`` over seeds 1000 to 1999
     - 9 fail
     - 0 fail

The sign-off command's ``bench``, ``coverage`` and ``mutants`` checks pass
on commit ``5818fee``. The mutant that inverts ``svec_shown`` is caught by
``test=stalls,seed=22``. The one survivor is the one of earlier runs, in
``mctf_ring_cross.sv`` line 267. The nine failing seeds of the wider sweep
(1119, 1244, 1449, 1518, 1620, 1773, 1811, 1871 and 1936) all fail the same
check on the old RTL, at block 1 of a frame, and pass after the fix.

Synthesis of commit ``5818fee`` gives 132,792 cells and 33,318 registers,
against 132,047 and 33,314 for the frozen RTL. The four new registers are
``svec_kept`` and ``vec_lead``. Units whose RTL did not change moved by up
to 570 cells between the two syntheses. The synthesis estimate misses the
clock by 17 ps (16 ps before) on the same path, from the ``w_ref`` skid
buffer's ready register to its port, which the layouts of runs 008 and 009
closed. Gate-level
simulation of that netlist passes every configured run from three random
starts and from all ones (12 of 12). Not run: gate-level simulation of the
final netlist, which is not yet rebuilt from commit ``5818fee``.
