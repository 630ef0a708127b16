Run 030: the release 2.1 layout, s_vec ahead of s_out and scan_en timed
=======================================================================

Release 2.0 broke one rule of the interface page, section "Vector output
stream". The ``s_vec`` queue in the vector store was filled only by the
interpolator's neighbour reads, which wait for blending, and blending waits
for room in the output FIFO, so ``s_vec`` moved only as fast as ``s_out``.
An encoder that takes the first ``s_out`` beat of block ``k`` only once the
vector of block ``k + 2`` has been offered, a lead of three by the page's
count, hung the block. The new bench run ``vec_lead`` (an extra bench of
``mctf_tb``, since the design's list holds sign-off's twelve runs) shows it
on the RTL of release 2.0::

    [tb] ERROR at cycle 10276: vec_lead: no stream moved for 2000 cycles with the encoder ready. s_out is at block 7 beat 0 of frame 0 of vec_lead (job 0) with s_out_valid 1 and waits for the vector of block 9 (row 1, column 0), which was never offered. Vectors 0 to 8 of the run offered and 9 taken, 7 blocks started on s_out, 168 s_out beats taken
    BENCH FAIL

The same run at 3 lanes stopped at cycle 10,281.

The vector store now reads each block's own entry for the queue as soon as
refinement has written it, in the cycles that writes and neighbour reads
leave free (commit ``5d3b8e7``). A neighbour read takes the entry only for a
block that these reads have not reached, so every block gets one entry, no
later than its set. The queue passes a vector on only while fewer than three
are ahead of the blocks started on ``s_out``, which the top level counts at
the port. ``vec_lead`` then passes at 4 and 3 lanes (18,397 and 18,439
cycles, largest lead 3 offered and 3 taken), and the twelve runs give the
same figures as before.

Release 2.0 also never timed ``scan_en``: sign-off held it by case analysis
in both modes. It is now free in ``shift``. The first version gave it its
5 ns budget on both clocks and cut each clock's copy to the other clock's
registers (commit ``5cd7385``). The slack check took it, but CI's early run
and this run's recording run failed ``constrained``::

    FAIL  constrained  18 of 19 items passed, 5786 s
            fail crossings/shift: clk to ring_clk: no bound on the paths to u_ring.u_cross.cfg_dirty$_DFF_P_/SE, u_ring.u_cross.cfg_hold[0]$_DFF_P_/SE and 321 more; ring_clk to clk: no bound on the paths to bsrc_beat[0]$_DFFE_PP_/SE, bsrc_beat[1]$_DFFE_PP_/SE and 42124 more

Sign-off counts ``scan_en`` on one clock as a crossing into the other and
bounds every crossing at one core period, which a 5 ns input delay can never
meet. Commit ``f23f5a3`` times ``scan_en`` on ``clk`` alone and holds the
323 scan enables of the ``ring_clk`` registers and clock gates at 1 in
sign-off. The new own check ``make scan-en-ring`` times that branch on
``ring_clk`` from the final database, and ``make scan-en-ring-fault`` shows
it failing on a margin of 10 ns.

Layout
------

The flow ran once at four threads from synthesis through the ECO round and
the hand-off views, with the RTL of ``5d3b8e7``. The ``func`` constraints that
the flow reads did not change.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 154,751 cells in the log, 154,729 by sign-off's count (154,222 with
       buffers and ties aside), 42,312 registers, 25,400 um2; starting
       utilization 59.61%
   * - placement
     - WNS -125.7 ps, TNS -7,394 ps at SS (the flow's estimate); 31 ``clk``
       chains of 1,354 to 1,356 flops and one ``ring_clk`` chain of 321
   * - clock tree and repair
     - 12,913 hold buffers; setup met after repair
   * - global route
     - no overflow (1,147 gcell edges over the adjusted capacity, all with
       free tracks)
   * - detailed route
     - 0 router markers
   * - ECO round
     - setup +43.1 ps, hold +13.7 ps in the flow's own timing
   * - time
     - clock tree 120 s, global route 70 s, detailed route 78 s, ECO round
       68 s

Sign-off
--------

Two ``--record`` runs judged the layout. The first (checks ``lock``,
``design``, ``bench``, ``size``, ``placement``, ``routing``, ``slack``,
``power``, ``constrained``, ``exceptions``, ``sdc``, ``clocks``,
``electrical``, ``corners`` and ``parasitics`` at four jobs) ran with the
first ``scan_en`` constraints: 14 passed and ``constrained`` failed as above,
in 6,079 s with a peak of 24.5 GiB. The second (``constrained``,
``exceptions``, ``sdc``, ``slack``, ``clocks``, ``electrical``) ran with the
constraints of ``f23f5a3`` and renewed the figures of its checks in
``runs/signoff.csv``: all six passed (``constrained`` 19 of 19), in
4,433 s with a peak of 17.1 GiB. Its figures equal the first run's, but for
the exception counts (12 exceptions, 516 excepted and 215,032 timed
endpoints), and the rows of the first run's other checks stay as it wrote
them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 029)
     - release 2.1 layout (run 030)
   * - setup slack, ``func``, SS / TT / FF
     - +32.2 / +145.6 / +177.2 ps
     - +49.7 / +161.7 / +201.9 ps
   * - hold slack, ``func``, SS / TT / FF
     - +26.7 / +21.5 / +13.4 ps
     - +25.3 / +18.6 / +12.5 ps
   * - ``shift`` setup at SS, hold at FF
     - +701.2 ps, +13.4 ps
     - +722.6 ps, +12.5 ps
   * - ``scan_en`` in ``shift``, setup at SS, hold at FF
     - not timed
     - ``clk`` branch +1,950.2 ps, +35.2 ps (sign-off, 42,126 endpoints);
       ``ring_clk`` branch +2,875.1 ps, +619.9 ps (``make scan-en-ring``,
       323 scan enables)
   * - ``clk`` insertion delay mean at SS and FF, skew at SS
     - 484.7 ps, 283.2 ps, 68.0 ps
     - 394.8 ps, 244.7 ps, 48.5 ps (``make skew``)
   * - port registers from their mean at SS (sign-off)
     - 29.1 ps
     - 30.9 ps in ``shift``, 18.0 ps in ``func`` (limit 47.2 ps)
   * - synthesized cells (sign-off's count)
     - 154,103
     - 154,729
   * - routed cells, cell area, final utilization
     - 201,372, 32,169 um2, 70.93%
     - 198,900, 31,945 um2, 70.55%
   * - power on the workload, TT (estimate)
     - 210.8 mW
     - 211.1 mW
   * - workload, unrelated vectors
     - 4,119.7 Msamples/s, 38.1 cycles a block
     - 4,119.7 Msamples/s, 38.1 cycles a block

The tree came out shallower than release 2.0's, as the placement of a new
synthesis moves it. The interface margins of ``make interface-slack`` on the
hand-off views of this build are in the integration notes, section
"Release 2.1". The own checks on the database passed: rules report (1,459
trunk nets, 0 segments below M6; 101,191 padded cells, 0 pairs too close;
0 shapes on 1,804 reserved M7 tracks), skew, SLVT 7.1%, utilization, scan
shift through all 32 chains and the four-state reset check.

What was not run here: ``gatesim``, ``equiv``, ``rtl``, ``ir``, ``drc``,
``lvs`` and the other checks of a whole run, which the release run covers.
