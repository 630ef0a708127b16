Fleece-MCTF integration notes
=============================

``mctf`` is delivered as one hardened block for the fixed strip between the
motion search block and the encoder core. This page tells you what the chip
level must provide and what it gets. The ports and their protocols are in the
interface page (*Fleece-MCTF interface*), and the function, sizes and floorplan
in the specification (*Fleece-MCTF specification*).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - notes
   * - GDS
     - ``make gds``
     - cells as instances, pins copied onto the drawn metal
   * - abstract LEF
     - ``make views``
     - pins on the block edges, M1 to M7 obstructed, supply pins on M9
   * - Liberty, SS, TT and FF
     - ``make views``
     - each corner written in a session of its own, from constraints without
       ``set_driving_cell``
   * - netlist
     - ``make views``
     - the final routed netlist with scan stitched
   * - SPEF
     - ``make views``
     - extracted from the final layout
   * - SDC
     - ``make views``
     - the ``func`` and ``shift`` constraints as signed off

Every view is built from the committed sources and the installed tools.
Figures that rest on the SRAMs come from their typical-only Liberty models and
are estimates.

Placement in the strip
----------------------

The outline is 3.5:1 with the long edges north and south. The north edge
carries the ``n_*`` ports and ``clk``/``rst_n``, the south edge the ``s_*``
ports and the 32 scan chains, the west edge ``w_ref_*`` along its whole height,
and the east edge the ring ports with ``ring_clk`` and ``ring_rst_n``. Signals
use M1 to M7; one M7 track in four is left empty across the block for the
chip's own nets. M8 and M9 carry power only, and the M9 straps are the block's
supply pins: 1.6 um wide, VDD and VSS alternating 3.2 um apart, every 10 um.
Connect the chip's grid to every one of them, since the block's IR drop figure
assumes each strap is fed along its whole length.

Clocks and resets
-----------------

Drive ``clk`` at 1.06 GHz (0.943 ns) and ``ring_clk`` at 100 MHz. The two are
asynchronous, and the block needs no phase relation between them. In scan
shift both run at 100 MHz with ``scan_en`` at 1.

Both resets are active low and asynchronous at the pins, and each is
synchronized inside. Hold ``rst_n`` low for at least 4 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The reset of one domain
alone leaves the other working, as the interface page describes.

Start-up sequence
-----------------

1. Release both resets. Every stream's ready stays at 0.
2. Write ``FRAME_SIZE``, ``NOISE``, ``WEIGHTS`` and ``CTRL`` over the ring.
   The reset value of ``FRAME_SIZE`` is 2 x 2 blocks.
3. The core applies the set and opens its streams. Start sending a frame.

A new set written during a frame is applied at the next frame start. After a
core reset alone the block asks for the set again and keeps its streams closed
until it has arrived, so you need not write it again.

Stream order
------------

The search block must offer ``n_vec`` and ``n_rsrc`` up to one block row and
three blocks ahead of ``n_bsrc`` without waiting for ``n_bsrc`` to be accepted,
or both sides can wait forever. The encoder may take each ``s_vec`` beat
together with the first ``s_out`` beat of its block. The frame-store fabric
sends each strip of the previous denoised frame in the word order of the
interface page, with the picture edges replicated.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - drive and load
   * - ``n_*``, ``s_*``
     - 380 ps of ``clk``
     - BUFx4 driver, 5 fF
   * - ``w_*``
     - 500 ps of ``clk``
     - BUFx4 driver, 5 fF
   * - ``e_*``
     - 5 ns of ``ring_clk``
     - BUFx4 driver, 5 fF
   * - others, and every port in ``shift``
     - 5 ns
     - BUFx4 driver, 5 fF

Budgets count from the mean clock arrival at the block's port registers, so
the chip's clock tree must deliver ``clk`` to the block pin balanced with the
neighbours' port registers.

Power
-----

The block's static IR drop limit of 3% per rail is its own share. When the
chip adds its grid's drop on top, the sum must stay within the chip's budget.
