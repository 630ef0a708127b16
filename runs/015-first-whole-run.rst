Run 015: first whole sign-off run, stopped for the scan pin fix
===============================================================

``make signoff`` was run from a clean clone of commit ``efe3711`` (the RTL
with the ``s_out`` hold and the setup margins of run 014), with the flow at 4
threads and the whole sign-off run at three jobs. The flow took about 11
minutes from synthesis to the ECO round, and the ECO round ended at +26.7 ps
of setup and +14.0 ps of hold in the flow's report. Synthesis gave 132,792
cells.

A run at two jobs on commit ``f270bc8`` (the frozen RTL, before the changes
of this round) had peaked at 23.5 GiB of the machine's 48 GB after 83
minutes, and was stopped after 95 minutes, when the RTL change was ready, with
20 checks passed and none failed. Three jobs were used here.

While this run was under way, the outline check of the hand-off views read a
GDS of 461.70 x 135.10 um against the frozen 461.70 x 135.00 um::

    outline: GDS top cell mctf bounding box (0.000 -0.100) to (461.700 135.000), 461.700 x 135.100 um  FAIL

The 64 scan pins stood centred on the south edge, half outside the die. The
scan pin script now stands them 0.1 um up (commit ``85af36e``), which changes
the layout, so this run was stopped after 75 minutes to start the closing run
(run 016) on the new layout. Its results up to that point:

.. list-table::
   :header-rows: 1

   * - checks
     - result
     - seconds into the run
   * - lock, size, structure, design, grid, placement
     - pass
     - 0 to 204
   * - equiv, crossings, lvs
     - pass
     - 368 to 706
   * - bench (16 of 16 items), coverage, rtl
     - pass
     - 1,326 to 2,022
   * - power, macros, electrical, parasitics, corners
     - pass
     - 2,257 to 2,495
   * - slack (36 of 36 items), ir
     - pass
     - 2,496 to 2,598

Not reached before the stop: mutants, gatesim, drc, routing, clocks, sdc,
constrained, exceptions, goals and record. Antenna, frozen and rebuilt had
nothing to judge. The run's peak memory was not written, because the
measuring script was stopped with the run.
