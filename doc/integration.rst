Fleece-MCTF integration notes
=============================

``mctf`` is delivered as one hardened block for the fixed strip between the
motion search block (north) and the encoder core (south). The die is
461.70 x 135.00 um with its origin at 0 0, the outline frozen at RTL freeze.
Signals use M1 to M7, and M8 and M9 carry only the power grid. This page is
written for you as the chip's integrator. The ports and their protocols are in
*Fleece-MCTF interface*, and the function, sizes and floorplan in
*Fleece-MCTF specification*.

Measured figures on this page come from the release build of commit
``d9adb97`` (run 017), made by ``make signoff`` from a clean checkout and
judged by sign-off with ``SIGNOFF PASS``. The hand-off views of release 1.0
are that build's. Release 1.1 (commit ``d0e4d55``, run 019) adds luma-only
filtering as a change on that layout, and section "Release 1.1" lists what
it changes for you.

Pins
----

Every signal pin lies on the die edge. The north and south pins are on M5, the
east and west pins on M4, and each pin shape is 0.024 um wide. Positions are
pin centres, along x for the north and south edges and along y for the east
and west edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
     - clock
   * - north
     - ``clk``, ``rst_n``
     - M5
     - 178.956, 179.052
     - ``clk``
   * - north
     - ``n_bsrc_*`` (42 pins)
     - M5
     - 309.612 to 329.772
     - ``clk``
   * - north
     - ``n_vec_*`` (34 pins)
     - M5
     - 332.748 to 339.372
     - ``clk``
   * - north
     - ``n_rsrc_*`` (42 pins)
     - M5
     - 358.860 to 362.796
     - ``clk``
   * - south
     - ``s_out_*`` (42 pins)
     - M5
     - 327.468 to 355.692
     - ``clk``
   * - south
     - ``s_vec_*`` (34 pins)
     - M5
     - 359.628 to 362.796
     - ``clk``
   * - south
     - ``scan_en``
     - M5
     - 179.052
     - both
   * - south
     - ``scan_in[i]``, ``scan_out[i]`` (64 pins)
     - M5
     - 4.33 to 460.62, each chain's pair within its own 1/32 of the edge
     - as the chain
   * - west
     - ``w_ref_*`` (322 pins)
     - M4
     - 24.972 to 58.572
     - ``clk``
   * - east
     - ``e_ring_in_*``, ``e_ring_out_*`` (68 pins)
     - M4
     - 1.836 to 15.468
     - ``ring_clk``
   * - east
     - ``ring_rst_n``, ``ring_clk``
     - M4
     - 6.924, 14.604
     - ``ring_clk``

The exact shape of every pin is in the abstract LEF. The 64 scan pins are
0.2 um tall and stand on the south edge, inside the die.

Stream order
------------

Two rules of the interface tie the neighbours' streams together, and a
neighbour that breaks either one stops the block. The motion search block must
offer ``n_vec`` and ``n_rsrc`` without waiting for ``n_bsrc`` to be accepted,
up to block ``j + BW + 2`` while the next ``n_bsrc`` beat belongs to block
``j`` (*Fleece-MCTF interface*, section "Lead of the refinement streams"), and
further ahead for the block's full rate.
The encoder core must take each ``s_vec`` beat
without waiting for ``s_out`` beats of a later block. The first ``s_out`` beat
of every block waits inside the block until that block's vector has been
offered, and ``s_vec`` shows one vector at a time, so an encoder that holds
``s_vec_ready`` at 0 stops ``s_out`` within three blocks (*Fleece-MCTF
interface*, section "Vector output stream").

Timing budgets
--------------

Each port budget is the share of the period that the neighbour owns, as input
delay for the block's inputs and as output delay for its outputs. The block
owns the rest of the period less the 28 ps setup uncertainty. The minimum
outside delay is 0 on every port, so the neighbour needs no hold margin of its
own. Sign-off times every port with a BUFx4 driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - clock
     - outside budget (neighbour)
     - inside share (block)
   * - ``n_*``
     - motion search block
     - ``clk``, 943 ps
     - 380 ps
     - 535 ps
   * - ``s_*``
     - encoder core
     - ``clk``, 943 ps
     - 380 ps
     - 535 ps
   * - ``w_*``
     - frame-store fabric
     - ``clk``, 943 ps
     - 500 ps
     - 415 ps
   * - ``e_*``
     - register ring
     - ``ring_clk``, 10 ns
     - 5 ns
     - 4.97 ns
   * - ``scan_*``, ``rst_n``, ``ring_rst_n``, and every port in ``shift``
     - chip test logic and reset control
     - 10 ns
     - 5 ns
     - 4.97 ns

Budgets count from the mean clock arrival at the block's own registers, so a
neighbour's port register is assumed to be clocked at the block's ``clk`` pin
arrival plus the block's mean insertion delay (see "Clocks"). The worst slack
of each interface inside the block, timed as sign-off times it, is the margin
left for any mismatch of the chip's clock tree:

.. list-table::
   :header-rows: 1

   * - interface
     - input setup, SS (ps)
     - input hold, FF (ps)
     - output setup, SS (ps)
     - output hold, FF (ps)
   * - north
     - 118.6
     - 13.1
     - 298.4
     - 62.3
   * - south
     - 123.6
     - 23.5
     - 298.0
     - 58.3
   * - west
     - 46.4
     - 19.0
     - 185.1
     - 108.0
   * - east
     - 4605.8
     - 15.9
     - 4778.3
     - 56.9

A neighbour clocked early eats the hold margin of the block's inputs and the
setup margin of its outputs, and one clocked late the other two. The search
block's port registers must therefore not be clocked more than 13.1 ps before
the block's mean register arrival at FF, and the frame-store fabric's not more
than 46.4 ps after it at SS. ``make interface-slack`` times these margins on
the hand-off netlist and SPEF with the ``func`` constraints. These margins are release
1.0's; release 2.1's are in section "Release 2.1".

Clocks
------

Both clocks enter as plain pins, ``clk`` on the north edge and ``ring_clk`` on
the east edge. ``clk`` feeds one BUFx16f tap in the middle of the block, below
which the block's own tree is balanced. The two clocks are asynchronous in
both modes and the block needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - registers
     - insertion delay, SS (ps)
     - skew, SS (ps)
     - insertion delay, FF (ps)
     - skew, FF (ps)
   * - ``clk``
     - 943 ps
     - 10 ns
     - 32,999
     - 356.2 to 407.9, mean 383.7
     - 51.6
     - 227.5 to 255.7, mean 240.6
     - 28.2
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 319
     - 102.0 to 108.2
     - 6.2
     - 57.9 to 63.8
     - 5.9

Insertion delay runs from the clock pin to the register clock pins, midway
between early and late arrival, with the extracted wires and the constraints
as signed off. Clock gates and SRAM clock pins are left out of the register
figures. The 959 port registers of the north, south and west interfaces lie
within 27.1 ps (SS) and 13.1 ps (FF) of their own mean, which is 377.9 ps at SS
and 242.0 ps at FF. The 22 SRAM clock pins arrive from 5.6 ps before to
42.2 ps after the register mean at SS, and from 0.0 to 20.5 ps after it at FF.
``make skew SKEW_CORNER=FF`` gives the FF figures, and TT can be named too.

Your clock tree must deliver ``clk`` to the neighbours' port registers at the
block pin's arrival plus the mean insertion delay of the corner (383.7 ps at
SS, 240.6 ps at FF), within the margins in the budget table above. Balance
against this mean, not against the clock tree path arcs of the Liberty views,
which give the earliest and the latest register arrival. ``ring_clk`` has
5 ns budgets on both sides and needs no balancing. The figures of this
section are release 1.0's; release 2.1's means (394.8 ps at SS, 244.7 ps at
FF) are in section "Release 2.1".

Resets and configuration
------------------------

Both resets are active low and asynchronous at the pins. Each is synchronized
inside its own domain, and no port accepts a beat while the logic behind it
is in reset (*Fleece-MCTF interface*, section "Resets"; *Fleece-MCTF
specification*, section "Clocks, resets and modes").

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
     - ports held
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - clears the core and drops every beat in flight; the registers keep
       their values, and the core asks for them again
     - ``n_vec_ready``, ``n_rsrc_ready``, ``n_bsrc_ready`` and ``w_ref_ready``
       at 0, and ``s_out_valid`` and ``s_vec_valid`` at 0, until the set has
       arrived and been applied
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - returns the registers to their reset values; the core keeps its set and
       applies the reset values at its next frame start
     - the ring ports while the ring logic is in reset
   * - both
     - both of the above
     - as ``rst_n`` alone, and the core receives the reset values when
       ``rst_n`` rises at least four ``ring_clk`` cycles after ``ring_rst_n``
       falls; a ring reset whose pin falls later acts only from the fourth
       ``ring_clk`` edge after the fall, so the core may start with a set sent
       before that and apply the reset values at its next frame start
     - all of the above

The core applies a set of ``CTRL``, ``FRAME_SIZE``, ``NOISE`` and ``WEIGHTS``
only between frames, and always the last set written (*Fleece-MCTF
interface*, section "Configuration crossing"). Bring the block up as follows:

1. Assert both resets for at least their minimum lengths.
2. Release ``ring_rst_n`` and keep ``rst_n`` low.
3. Write ``CTRL``, ``FRAME_SIZE``, ``NOISE`` and ``WEIGHTS`` over the ring.
4. Release ``rst_n``. The core asks for the set, applies it and only then
   raises its readies. Start sending the frame.

After ``rst_n`` alone you need not write anything, because the core asks for
the register values again and keeps its readies at 0 until they are applied.
Clear ``STATUS.CORE_RESET`` by writing 1 to it. After ``ring_rst_n`` alone
every register is back at its reset value (``FRAME_SIZE`` is 2 x 2 blocks), and
any frame that starts before your new set arrives uses the reset values. To
avoid such a frame, hold ``rst_n`` low while you write the set again and
release it as in step 4.

Power
-----

The block's supply pins are its M9 straps, which run north to south over the
core. M8 carries horizontal straps of 0.576 um at a 9.6 um pitch inside the
block. Neither layer is open to the chip's routing over the block.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - x centres (um)
     - y extent (um)
   * - ``VDD``
     - M9
     - 45
     - 1.6
     - 13.36 + 10 k, k = 0 to 44
     - 2.151 to 132.849
   * - ``VSS``
     - M9
     - 45
     - 1.6
     - 10.16 + 10 k, k = 0 to 44
     - 2.151 to 132.849

Connect your grid to every M9 strap, because the block's drop figure assumes
each strap is fed along its whole length. The specification's limit of 3% static
IR drop per rail is shared between the block and the chip, since their drops
add. Sign-off analyses the drop at the typical supply of 0.70 V, at the
workload's power with 3 mW added for each SRAM, with every M9 strap fed along
its length.

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop
     - left for the chip's grid
   * - ``VDD``
     - 2.02% (14.1 mV)
     - 0.98% (6.9 mV)
   * - ``VSS``
     - 1.70% (11.9 mV)
     - 1.30% (9.1 mV)

The chip's share is the drop between its bumps and the block's straps. These
drops rest on SRAM power estimates (see "Hand-off views"). The table gives
release 1.0's figures; release 2.1's own drop is 2.40% on VDD and 1.71% on
VSS (run 031), which leaves 0.60% and 1.29% for the chip's grid. Sign-off
works the drop with the kit's sheet resistances, 0.401 ohm a square on M8 and
M9, and *Fleece-MCTF specification*, section "Power grid", works the main
legs of the block's share from the built grid.

Sign-off puts the block's power on the workload run at 196.4 mW at TT, in the
release build of commit ``d9adb97`` (run 017). Every figure of the split is an
estimate, because the SRAMs have a typical view only and carry the 3 mW added
for each of the 22.

.. list-table::
   :header-rows: 1

   * - group
     - power, TT (mW, estimate)
   * - SRAMs
     - 132.5
   * - clock network
     - 11.7
   * - sequential cells
     - 31.2
   * - combinational cells
     - 20.9
   * - total
     - 196.4

Leakage takes 3.0 mW of the total and is counted inside the groups above.

Keep-outs and reserved tracks
-----------------------------

Every fourth M7 track is kept free of the block's metal across the whole die
for your own nets. M7 runs north to south, so the reserved tracks let your nets
cross the block between the motion search block and the encoder core.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - reserved tracks
     - x = 0.016 + 0.256 k um, k = 0 to 1803 (1,804 tracks)
   * - pitch
     - 0.256 um, every fourth M7 track of 0.064 um
   * - extent
     - y = 0 to 135.00 um, the whole die height
   * - opening in the abstract
     - 0.096 um, one minimum-width wire at minimum spacing from the block's
       neighbouring tracks
   * - block shapes on the tracks
     - none (rules report: 0 shapes on 1,804 tracks)

Your wires on these tracks must stay on M7 over the block, because M6 and M8
are covered there. The block needs no halo of its own beyond the die, and its
neighbours may abut the north and south edges.

Scan
----

The block has full mux-D scan in 32 chains, each within one clock domain. The
kit's scan flip-flops have only an inverted output, so every flop inverts the
shifted data, and the scan shift check reports the polarity of each chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
   * - 0 to 30
     - ``clk``
     - 1,354 to 1,356
   * - 31
     - ``ring_clk``
     - 321

Shift both clocks at 100 MHz (10 ns) with ``scan_en`` at 1. The scan ports have
5 ns budgets against their chain's clock in both modes. In ``func`` you must
hold ``scan_en`` at 0, because sign-off times that mode with ``scan_en`` at 0
by case analysis. ``scan_en`` drives the scan enable of every scan flip-flop
and the test enable of every clock gate, through a buffer tree that starts at
its pin. In ``shift`` it is timed against its 5 ns budget on each register's
own clock. Sign-off times it on ``clk`` to the ``clk`` registers and clock
gates, and holds the 323 scan enables of the ``ring_clk`` registers and clock
gates at 1, because it would count ``scan_en`` on ``clk`` as a crossing into
``ring_clk``, which it bounds at one core period. ``make scan-en-ring``
times that branch on ``ring_clk`` from the final database (run 030). The tree
takes about 3 ns at SS, inside the block's 5 ns share of the period.

.. list-table::
   :header-rows: 1

   * - branch
     - setup at SS (ps)
     - hold at FF (ps)
     - timed by
   * - ``clk`` registers and clock gates
     - 1,950.2
     - 35.2
     - sign-off, ``shift`` mode
   * - ``ring_clk`` registers and clock gates
     - 2,875.1
     - 619.9
     - ``make scan-en-ring``

Hand-off views
--------------

``make views`` writes two folders, each with a manifest that lists every file
with its corner or mode, its checksum, the commit and the build folder.
``build/handoff`` holds release 1.0, from the final database of the block's
own timing round, the one that sign-off judges for ``mctf``.
``build/eco1/handoff`` holds release 1.1, from the database of the luma-only
change that sign-off judges for ``mctf_eco1``, and adds Liberty views of the
``shift`` mode.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - notes
   * - ``mctf.gds``
     - GDS
     - pins copied onto the drawn metal layers; the SRAMs are empty cells of
       the kit
   * - ``mctf.lef``
     - abstract LEF
     - pins on the edges, supply pins on M9, M1 to M9 covered except the
       reserved M7 tracks
   * - ``mctf.def``
     - DEF
     - the routed layout as sign-off reads it
   * - ``mctf.v``
     - netlist
     - the routed netlist with the scan chains stitched
   * - ``mctf_SS.lib``, ``mctf_TT.lib``, ``mctf_FF.lib``
     - Liberty
     - ``func``, one per corner, each written with only that corner loaded
   * - ``mctf_shift_SS.lib``, ``mctf_shift_TT.lib``, ``mctf_shift_FF.lib``
     - Liberty
     - ``shift``, written the same way from the ``shift`` constraints;
       release 1.1 only
   * - ``mctf_SS.spef``, ``mctf_TT.spef``, ``mctf_FF.spef``
     - SPEF
     - one extraction, because the kit's rules hold one corner, so the three
       files are identical
   * - ``sdc/mctf_func.sdc``, ``sdc/mctf_shift.sdc``, ``sdc/mctf_common.sdc``
     - SDC
     - the constraints of both modes as signed off
   * - ``rules_report.txt``
     - rules report
     - clock trunks, padded cells and reserved tracks on the routed database

The Liberty views are written from the ``func`` constraints without the port
driving cell, so your top must set its own drivers. Their setup and hold
checks already hold the block's 5% OCV derates, but their clock-to-output arcs
do not, so apply your OCV derate to the block's instance as to any cell. The
views leave out exceptions that end on a pin (the scan output multicycle paths
and the reset bounds), so they are tighter than the block there. With those
settings, ``make timing-model`` finds every interface's worst slack in the SS,
TT and FF views within 0.7 ps of flat timing of the routed netlist (run 017),
and within 0.7 ps in the ``func`` and ``shift`` views of release 1.1 (run 018).
Its negative output setup slacks at SS (``n_*`` -95.5, ``s_*`` -95.9 and
``w_*`` -208.7 ps, flat) are no violations. Its top counts the port budgets
from the edge at the ``clk`` pin, where sign-off counts them from the mean
arrival at the port registers, so the check prints a note after each.
Each view is written in a session that loads only its own corner, so the FF
view holds the fast clock-to-output delays.

The SDC files source sign-off's port budget helper (``/opt/signoff/sdc.tcl``)
for the mean clock arrival. If your environment lacks it, set the port delays
against the mean insertion delays given under "Clocks".

``make outline`` checks the abstract's size, the GDS top cell and the DEF's
die area of both folders against the frozen die, and passes on both (runs 017
and 018).

What rests on an estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit gives the SRAMs a typical Liberty view only. Timing through the SRAMs
is derated by 10% instead of 5% at every corner, and their power is a typical
figure with 3 mW added for each SRAM. The block's power, its IR drop and every
SRAM path in the SS and FF views are therefore estimates. The interface paths
start and end at port registers and do not pass through an SRAM.

.. list-table::
   :header-rows: 1

   * - figure
     - basis
   * - clock insertion delay and skew
     - measured, SS and FF
   * - interface slack
     - measured by sign-off, SS and FF
   * - SRAM paths in the Liberty views
     - estimate, typical SRAM views derated
   * - power and IR drop
     - estimate, typical SRAM power plus 3 mW each
   * - TT Liberty views
     - measured, checked against flat timing like SS and FF

Release 1.1
-----------

Release 1.1 is release 1.0 with luma-only filtering, made as a change on the
routed layout of release 1.0 (*Fleece-MCTF specification*, section "Temporal
filter"). The pins and their places, the port budgets, the outline, the
supply straps and the reserved M7 tracks are those of release 1.0, so your
floorplan, grid and budgets stay as they are. What changes for you:

- ``CTRL`` bit 1 is ``CHROMA_BYPASS``. With it and ``FILTER_EN`` at 1, Cb
  and Cr leave unfiltered and luma is filtered as before. Its reset value is
  0 and ``CTRL`` still resets to 0x00000001. Software written for release 1.0
  must write bit 1 as 0.
- Six ``clk`` flops and two ``ring_clk`` flops were added. Chains 18 and 22
  are one flop longer and chains 24, 30 and 31 two (table under "Scan"), so
  your test program must shift each chain by its new length.
- The hand-off views are in ``build/eco1/handoff`` and add Liberty views of
  the ``shift`` mode at SS, TT and FF. Those of the release build of commit
  ``d0e4d55`` (run 019) are the ones to take. That build was judged
  ``SIGNOFF PASS`` with the release bars, for release 1.0's layout and for
  the change, and gave the figures of run 018 again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 017)
     - release 1.1 (runs 018 and 019)
   * - setup slack, ``func``, SS / TT / FF
     - +39.0 / +164.8 / +216.9 ps
     - +39.0 / +165.0 / +216.7 ps
   * - hold slack, ``func``, SS / TT / FF
     - +33.7 / +23.0 / +9.0 ps
     - +33.7 / +23.0 / +9.0 ps
   * - ``clk`` registers, skew at SS
     - 32,999, 51.6 ps
     - 33,005, 51.6 ps
   * - ``ring_clk`` registers
     - 319
     - 321
   * - power on the workload, TT (estimate)
     - 196.4 mW
     - 196.4 mW
   * - static IR drop, VDD and VSS (estimate)
     - 2.02%, 1.70%
     - 2.02%, 1.70%

The clock insertion delays of release 1.1 equal release 1.0's at SS and FF
(``ring_clk`` at FF: 58.0 to 63.8 ps, skew 5.8 ps). Its interface margins
lie within 0.6 ps of release 1.0's, because the change routed again a few
nets beside the port registers. The two that bound your neighbours' clocks
are 13.2 ps (north inputs, hold at FF) and 46.3 ps (west inputs, setup at
SS), from ``make interface-slack`` on the views of release 1.1 (run 018).

Release 2.1
-----------

Release 2.0 brought the block to its 24-cycle block slot, and release 2.1
offers ``s_vec`` without waiting for ``s_out`` and times ``scan_en`` in
``shift``. The pins and their places, the port budgets, the registers, the
outline, the supply straps and the reserved M7 tracks stay those of release
1.x. The figures below are from the release 2.1 layout (run 030), which the
release build rebuilds exactly, unless a row names another run. Its hand-off
views in ``build/handoff`` are the ones to take.

The block gives 4,119.7 Msamples/s on the workload (release 1.1: 3,073.3),
which is 24.00 cycles a block on a blending-only row and 24.80 on a blended
and refined one, so 8K60 (3,000 Msamples/s) holds with 37% to spare. With a
vector of its own for every block it takes 38.1 cycles a block (release
1.1: 58.8), set by the row sequencer's placement of reads in the banks.

At the slot the block needs its neighbours to keep these rates, because a
neighbour that falls behind sets the block's rate.

.. list-table::
   :header-rows: 1

   * - stream
     - beats a block
     - share of ``clk`` cycles at 24 cycles a block
   * - ``n_bsrc`` (blend source)
     - 24
     - every cycle
   * - ``s_out`` (denoised samples)
     - 24
     - every cycle
   * - ``n_rsrc`` (refinement source)
     - 16
     - 67%
   * - ``n_vec``, ``s_vec``
     - 1
     - 4%
   * - ``w_ref`` (reference window)
     - 20 (a word column of 72 words takes 15 beats)
     - 83%, with a burst of up to 255 back-to-back beats at each strip turn

The fill now writes the first 7 or 8 columns of the next strip before the
turn (run 021), so up to 120 of those beats come before the strip's last
block has left, and block 0 of the next row waits for the remaining 135 to
150. A fabric that gives ``w_ref`` 80% of the cycles holds the block below
the slot, about 3,970 Msamples/s at best on the workload.

What changes for you:

- ``s_vec`` runs ahead of ``s_out`` by up to three vectors whatever ``s_out``
  does, as the interface page requires. An encoder that takes a block's first
  ``s_out`` beat only after the vector two blocks on has been offered now
  runs, where release 2.0 stopped.
- The scan chains grow with the design. Release 2.1 stitches 31 ``clk``
  chains of 1,354 to 1,356 flops and one ``ring_clk`` chain of 321 (release
  2.0: 1,352 to 1,354; release 1.1: 1,064 to 1,069, and 321), so a test
  program shifts each chain by its new length; the scan ports and their places
  do not change.
- Deliver ``clk`` to the neighbours' port registers at the block pin's arrival
  plus the mean insertion delay of release 2.1, 394.8 ps at SS and 244.7 ps at
  FF (release 2.0: 484.7 and 283.2 ps; release 1.x: 383.7 and 240.6 ps),
  within the margins below.
- Power on the workload is 211.1 mW (release 1.1: 196.4 mW), and the drop
  2.40% on VDD (release 2.0: 2.15%); both are estimates, since the SRAMs
  have typical views only and their power is what their Liberty and the
  sign-off configuration state.
- The frozen core starts at 59.61% (release 1.x: 52.08%) and ends at 70.55%
  after the clock tree, repair and the ECO round (release 1.1: 60.50%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs 018 and 019)
     - release 2.1 (run 030)
   * - setup slack, ``func``, SS / TT / FF
     - +39.0 / +165.0 / +216.7 ps
     - +49.7 / +161.7 / +201.9 ps
   * - hold slack, ``func``, SS / TT / FF
     - +33.7 / +23.0 / +9.0 ps
     - +25.3 / +18.6 / +12.5 ps
   * - ``clk`` registers; insertion delay and skew at SS
     - 33,005; 356.2 to 407.9 ps, 51.6 ps
     - 41,991; 377.4 to 425.9 ps, 48.5 ps
   * - ``clk`` insertion delay and skew at FF
     - 227.5 to 255.7 ps, 28.2 ps
     - 234.9 to 258.9 ps, 24.0 ps
   * - port registers from their own mean, SS and FF
     - 27.1 ps, 13.1 ps
     - 17.6 ps, 11.9 ps (961 registers; means 394.0 and 246.5 ps)
   * - SRAM clock pins from the register mean, SS and FF
     - -5.6 to +42.2 ps, 0.0 to +20.5 ps
     - -5.7 to +24.7 ps, +0.8 to +14.2 ps
   * - ``ring_clk`` registers, insertion delay at SS and FF
     - 321; 102.0 to 108.2 ps, 58.0 to 63.8 ps
     - 321; 144.1 to 146.9 ps, 86.1 to 91.0 ps
   * - power on the workload, TT (estimate)
     - 196.4 mW
     - 211.1 mW: SRAMs 132.4, sequential 37.7, combinational 26.9, clock
       14.1; internal 109.7, switching 32.4, leakage 3.1
   * - static IR drop, VDD and VSS (estimate)
     - 2.02%, 1.70%
     - 2.40%, 1.71% (run 031)
   * - routed cells, cell area, utilization
     - 164,696, 25,935 um2, 60.50%
     - 198,900, 31,945 um2, 70.55%

The insertion delays come from ``make skew`` (and ``SKEW_CORNER=FF``) on the
database after the ECO round. The interface margins, timed by ``make
interface-slack`` on the hand-off netlist and SPEF of run 030 with the
``func`` constraints, are the worst of each group:

.. list-table::
   :header-rows: 1

   * - interface
     - input setup, SS (ps)
     - input hold, FF (ps)
     - output setup, SS (ps)
     - output hold, FF (ps)
   * - north
     - 128.1
     - 22.1
     - 292.4
     - 60.9
   * - south
     - 132.0
     - 24.8
     - 299.7
     - 49.9
   * - west
     - 84.4
     - 21.2
     - 136.1
     - 135.6
   * - east (``ring_clk``)
     - 4,473.4
     - 19.7
     - 4,706.1
     - 60.4

So the search block's port registers must not be clocked more than 22.1 ps
before the block's mean register arrival at FF, and the frame-store fabric's
not more than 21.2 ps before it at FF or 84.4 ps after it at SS (release 2.0:
24.5 ps before the search block's, 52.2 ps after the fabric's).

What does not change: the pins and their places, the port budgets in the
SDC, the registers and their addresses, the modes, the SRAMs and their
places, the outline, the supply straps and their pins, and the reserved M7
tracks (0 shapes on 1,804 of them in the rules report of run 030).
