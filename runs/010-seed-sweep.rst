Run 010: seed sweep of the stall test
=====================================

The configured bench runs use three seeds of ``test=stalls``, the only test
that reads ``+seed``. The seed sets the random gaps on every input stream and
the random stalls of both south readies. This probe runs the test over 50
further seeds, outside CI, to find orders of events that the configured seeds
miss. The bench was built once with Verilator (``--binary --timing``, the RTL
files of ``design.json``, then the testbench) and run four simulations at a
time, each with ``+test=stalls +seed=N +period_ns=0.943``.

.. list-table::
   :header-rows: 1

   * - RTL
     - seeds
     - runs
     - failures
   * - ``5818fee`` (with the ``s_out`` hold of run 011)
     - 100 to 149
     - 50
     - 0
   * - ``6975770`` (frozen RTL)
     - 100 to 149
     - 50
     - 0
   * - ``5818fee``
     - 1000 to 1999
     - 1,000
     - 0
   * - ``6975770``
     - 1000 to 1999
     - 1,000
     - 9

The 50 seeds of the probe found no failure on either RTL. A wider sweep over
1,000 seeds shows why: on the old RTL the fault of run 011 appears in about
one seed in a hundred. Its nine failing seeds (1119, 1244, 1449, 1518, 1620,
1773, 1811, 1871 and 1936) all stop at the same check, at block 1 of a frame:

::

   [tb] ERROR at cycle 5807: first s_out beat of frame 1 of small (job 1)
        block 1 offered before its s_vec beat

Every run on commit ``5818fee`` ends with ``BENCH PASS``, with no mismatch,
no testbench error and no RTL assertion. Over seeds 100 to 149 the runs took
9,404 to 13,275 cycles, 11,272 on average.

Every run uses the ``small`` case (2 x 2 blocks, three frames), so the sweep
covers stalls only at that frame size. The sweep was not run on a netlist.
