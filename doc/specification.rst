Fleece-MCTF specification
=========================

``mctf`` is the motion-compensated temporal denoiser of the encoder front end.
It sits between the motion search block (north) and the encoder core (south).
For each 8x8 luma block it refines the search block's integer vector to
quarter-pel, predicts the block from the previous denoised frame along its own
vector and three neighbours' vectors, blends the four predictions with a
raised-cosine window, and mixes the result with the source. It is one flat
hardened level on ASAP7, clocked at 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C.

The ports, stream formats, registers and resets are in the interface page
(*Fleece-MCTF interface*); this page defines the function, the sizes that follow
from it, and the structure that implements it.

Function
--------

The reference model under ``model/`` implements this section bit for bit.

Vectors
~~~~~~~

The integer vector of ``n_vec`` is clamped to ``-40 <= x <= 40`` and
``-12 <= y <= 12``. Refined vectors are in quarter-pel units, ``4x + dx`` and
``4y + dy``, so they lie within -163 to 163 horizontally and -51 to 51
vertically.

Luma interpolation
~~~~~~~~~~~~~~~~~~

A luma sample at quarter-pel position ``(X + fx/4, Y + fy/4)`` of the reference
frame is computed as in ITU-T H.264, clause 8.4.2.2.1: the 6-tap filter
``(1, -5, 20, 20, -5, 1)``, half-pel samples ``b`` and ``h`` rounded with
``(x + 16) >> 5`` and clipped to 0..1023, the centre sample ``j`` from the
unrounded horizontal intermediates, rounded with ``(x + 512) >> 10`` and
clipped, and every quarter-pel sample as the rounded average ``(p + q + 1) >> 1``
of the pair that the standard names for its position (``a, c, d, n, f, i, k,
q`` from a neighbouring integer or half sample, ``e, g, p, r`` from the two
nearest half samples). Reference coordinates outside the picture take the
nearest edge sample, which the reference stream already carries.

Chroma interpolation
~~~~~~~~~~~~~~~~~~~~

Chroma follows H.264 clause 8.4.2.2.2 along the luma vector: with the vector
``(vx, vy)`` in quarter-pel luma units, the chroma position is ``vx/8`` and
``vy/8`` chroma samples, integer part ``vx >> 3``, fraction ``vx & 7``, and

``P = ((8-fx)(8-fy)A + fx(8-fy)B + (8-fx)fy C + fx fy D + 32) >> 6``.

Refinement
~~~~~~~~~~

For block ``(r, c)`` with clamped integer vector ``(x, y)`` and source samples
``S`` (from ``n_rsrc``), the SAD of a candidate ``(dx, dy)`` in quarter-pel is
the sum over the 64 samples of ``|S - P|``, where ``P`` is the luma
interpolation at ``(4x + dx, 4y + dy)``. The seed is ``(0, 0)``. Then the eight
half-pel candidates are tried in this order:

``(-2,-2) (0,-2) (2,-2) (-2,0) (2,0) (-2,2) (0,2) (2,2)``

and then the eight quarter-pel candidates around ``B``, the best after the
half-pel step, in the order ``B + (-1,-1) (0,-1) (1,-1) (-1,0) (1,0) (-1,1) (0,1) (1,1)``. That is
17 SADs for 16 candidates. A candidate replaces the best only if its SAD is
strictly smaller, so among equal SADs the earliest in this order is kept. The
refined vector is ``(4x + dx, 4y + dy)`` of the best, and its SAD is kept with
it.

Two engines carry out the search, one for the seed and the half-pel
candidates and one for the quarter-pel candidates, each with its own 6-tap
filter array on the block's stored region (*Fleece-MCTF microarchitecture*,
section "Refinement"). A block's quarter-pel candidates are tried while the
next block's half-pel candidates are. The reads of a block start as soon as
the words of its own 14 x 14 region are in the window, and the half-pel engine
takes the region's rows as they arrive whenever it is free. With three region
slots and three source buffers a block leaves refinement every 21.2 cycles on
average when every read is granted, and every 22.8 when reads are granted as
in a strip that also blends, inside the interpolator's 24 (run 025). The
quarter-pel engine filters the region again rather than taking stored
half-pel samples, because a store of those samples for two blocks synthesizes
larger (2,800 um2) than the second filter array and the third region slot
(2,100 um2).

Overlapped prediction
~~~~~~~~~~~~~~~~~~~~~

Each output sample is blended from four predictions: along the vector of its
own block, of the horizontal neighbour on its side, of the vertical neighbour on
its side and of the diagonal neighbour between those. For luma sample ``(y, x)``
of a block (``0..7``) the horizontal neighbour is the left block when ``x < 4``
and the right block otherwise, and the vertical neighbour is the block above
when ``y < 4`` and below otherwise. For chroma the split is at 2. A neighbour
outside the frame is replaced by the block's own vector.

The weights come from a 16-sample raised-cosine profile and its 8-sample
chroma counterpart, each pair of overlapping values summing to 64:

``W16 = 1 5 14 26 38 50 59 63 63 59 50 38 26 14 5 1``

``W8 = 3 20 44 61 61 44 20 3``

For luma, ``wx = W16[x + 4]`` and ``wy = W16[y + 4]``; for chroma
``wx = W8[x + 2]`` and ``wy = W8[y + 2]``. The prediction is

``pred = (wx*wy*Pown + (64-wx)*wy*Ph + wx*(64-wy)*Pv + (64-wx)*(64-wy)*Pd + 2048) >> 12``

The four weights sum to exactly 4096, so ``pred`` stays within 0..1023.

Temporal filter
~~~~~~~~~~~~~~~

The block's weight ``w`` follows from its refined SAD and the noise level
``N``: ``W0`` if ``SAD <= N``, ``W1`` if ``SAD <= 2N``, ``W2`` if
``SAD <= 4N``, ``W3`` if ``SAD <= 8N``, and 0 otherwise, or 0 when
``CTRL.FILTER_EN`` is 0. The thresholds are compared at full width (up to 19
bits), so a large ``N`` never wraps. Each output sample, luma and chroma alike, is

``out = src + ((w * (pred - src) + 128) >> 8)``

with an arithmetic shift. Because ``w`` is at most 255, ``out`` lies between
``src`` and ``pred``.

Chroma uses the block's weight unless ``CTRL.CHROMA_BYPASS`` is 1 while
``CTRL.FILTER_EN`` is 1. Every Cb and Cr sample of the block then takes weight
0, so it equals its source sample, and luma is filtered as above. With
``FILTER_EN`` at 0 every sample takes weight 0, whatever ``CHROMA_BYPASS``
holds. Both bits belong to the configuration set, so a frame takes them
together with the other fields at its start (interface page, section
"Configuration crossing"), and every block of a frame uses the same setting.
Release 1.0 has no ``CHROMA_BYPASS``: its netlist reads bit 1 of ``CTRL`` as 0
and ignores writes to it, so it filters chroma whenever ``FILTER_EN`` is 1.
Software written for release 1.0 must therefore write bit 1 as 0 on release
1.1. A write of 0x00000001 keeps the release 1.0 behaviour, while 0xFFFFFFFF,
which sets only ``FILTER_EN`` on release 1.0, also sets ``CHROMA_BYPASS``.
Release 1.1 adds the bit as a functional change on the release 1.0 layout.

Sizes
-----

Lanes and the block slot
~~~~~~~~~~~~~~~~~~~~~~~~

``LANES`` (3 to 5, default 4) is the number of output samples computed in a
cycle. It is set to 4: three lanes give the count nearest the planned 50,000
cells but cap the output at 2,827 Msamples/s, below the 3,000 that 8K60 needs,
and no lane count comes near 50,000 (run 001 and run 003).

The interpolator works on one output row of eight samples at a time (eight
luma samples, or four Cb/Cr pairs of a chroma row), so a row takes
``ceil(8 / LANES)`` cycles and a block of 8 luma and 4 chroma rows takes
``12 * ceil(8 / LANES)`` cycles: 36 at 3 lanes, 24 at 4 and 5. The streams stay
40 bits at every lane count, and the output FIFO converts the width.

Instance count
~~~~~~~~~~~~~~

The planned size was corrected after the first synthesis. The plan put the
block at about 50,000 synthesized cells and 59,000 placed instances at 4
lanes. The frozen RTL synthesizes to 132,047 cells (run 001 gave 150,175
before the area rework of run 003), places as 145,205 instances and routes as
164,313 (run 008, without fill, decap and tap cells). These are the planned
figures from RTL freeze on. The design is neither cut nor padded to reach
another count, and the limits' ceiling on synthesized cells is unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - plan (cells)
     - synthesized (cells)
   * - interpolator, overlap blender, temporal filter
     - ``u_predict``
     - 20,500
     - 59,333
   * - refinement
     - ``u_refine``
     - 12,000
     - 32,008
   * - bank scheduler and alignment network
     - ``u_sched``
     - 9,500
     - 25,126
   * - port skid buffers (eight streams)
     - ``u_*_skid``
     - 2,500
     - 3,272
   * - top level glue, SRAM output registers
     - top, ``g_wbank``
     - 0
     - 6,398
   * - vector store
     - ``u_vstore``
     - 1,500
     - 2,650
   * - window fill
     - ``u_fill``
     - 2,000
     - 2,361
   * - register ring and reset synchronizers
     - ``u_ring``, ``u_*reset_sync``
     - 2,000
     - 899
   * - total
     -
     - 50,000
     - 132,047

Three units carry the growth. The interpolator has a vertical filter for each
of the four predictions of each lane (16 at 4 lanes), behind four horizontal
filters and six row buffers, where the plan counted shared filters.
Refinement holds three region slots of 1,960 bits, a 6-tap filter array over
14 columns, and nine candidate SADs computed side by side ahead of the running
best, because it reads each region once to keep the bank budget (run 008).
Release 2.0 adds a quarter-pel engine with its own filter array and eight
candidate SADs, and keeps three region slots and three source buffers, so
refinement synthesizes to 44,414 cells there (run 025).
The scheduler grants each of the 16 banks among the interpolator, the fill
with its parked words and refinement in every cycle, and it contains the
alignment network. Synthesis also keeps every register, including constant
and duplicate ones, so that the netlist's registers match the RTL's.

Reference window
~~~~~~~~~~~~~~~~

The window holds one strip (interface page, "Reference stream"): 48 luma rows
and 24 chroma rows over a ring of 24 word columns, which is 1,728 words in the
16 banks of 128 words. The 24 columns follow from the reach:

- Blending block ``c`` reads luma columns ``8c - 44`` to ``8c + 51``: a
  quarter-pel sample along ``x`` reads integer columns ``floor(x) - 2`` to
  ``floor(x) + 11`` of the block and its 4-sample overlap, with ``|x| <= 40``.
- Refinement runs up to three blocks ahead, to block ``c + 3``, which reads up
  to column ``8c + 75``.
- Columns ``8c - 44`` to ``8c + 75`` span at most 21 word columns; the other 3
  let the fill run ahead of the reads.

Refinement reads a block once the words of its own region are written, not all
of the block's reach, so with a vector that points left it runs further ahead
than block ``c + 3``. How far it takes ``n_vec`` and ``n_rsrc`` is then bounded
by the lead over ``n_bsrc`` that the interface page gives.

In rows, blending of row ``s`` reads luma rows ``8s - 16`` to ``8s + 23`` and
refinement of row ``s + 1`` rows ``8s - 8`` to ``8s + 31``, 48 rows together.

Near the end of a strip the window also holds the first columns of the next
strip. The last block of a row (``c = BW - 1``) reads columns ``col_lo(c)`` to
``NWC - 1``, 17 word columns, or 16 when ``BW`` mod 3 is 2. The other 7 (or 8)
ring slots take columns 0 to 6 (or 7) of the next strip as soon as every reader
has finished with the columns that they replace. Block 0 of the next row reads
columns 0 to 16, so at the strip turn 150 (or 135) of its 255 west beats are
still to come. The frame's last strip is not followed in this way, because the
next frame's reference is the output of this one.

Bank mapping
~~~~~~~~~~~~

Word column ``u`` (counted from the strip's first column) and window row ``v``
of strip ``s`` map to

``bank = (4u + v) mod 16``, ``address = 5 * ((u + o(s)) mod 24) + floor(v / 16)``,

where the ring offset ``o(s)`` is the ring slot of the strip's column 0. It is 0
for strip -1 and ``o(s + 1) = (o(s) + NWC) mod 24``, so each strip takes up the
ring where the strip before it ended.

The bank depends on the column ``u``, not on the ring slot, so the mapping has
no seam where the ring wraps. Five consecutive rows of one column (a fill beat),
four consecutive columns of one row (a refinement read), and every region of up
to four columns by four rows fall in different banks. No read or fill beat
spans two strips, and at a strip turn the columns of the two strips lie in
different ring slots, so every word in the window has its own bank address.
Addresses 0 to 119 are used.

Bank budget
~~~~~~~~~~~

A 24-cycle slot offers 384 bank accesses. One block needs the following, in
words:

.. list-table::
   :header-rows: 1

   * - use per block
     - average alignment
     - worst alignment
   * - fill (4/3 word columns of 72 words)
     - 96
     - 96
   * - refinement (14 x 14 luma)
     - 45
     - 56
   * - interpolator, own vector (13 x 13)
     - 39
     - 39
   * - interpolator, four side neighbours (9 x 13 and 13 x 9)
     - 119
     - 132
   * - interpolator, four diagonal neighbours (9 x 9)
     - 90
     - 108
   * - interpolator, chroma
     - 62
     - 77
   * - total with nine different vectors
     - 451
     - 508
   * - total when the neighbours share the block's vector
     - 197
     - 214

A neighbour whose vector equals the block's own vector is not read again; its
prediction is the block's own. When the demand exceeds the slot, the slot
stretches.

Measured throughput
~~~~~~~~~~~~~~~~~~~

The testbench measures the rate on two runs at 0.943 ns. The release 2.0 RTL
of commit ``c1f295a`` gives these figures (run 025), and the release 2.1 RTL
gives the same (run 030), with release 1.1's for comparison (run 020):

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1
     - release 2.0 RTL
   * - ``workload``: one frame of 256 x 2 blocks, a smooth field with a moving
       object (``FIGURE output_msps``)
     - 3,073 Msamples/s
     - 4,120 Msamples/s
   * - ``workload``, block row 1, blended only
     - 30.3 cycles a block
     - 24.00 cycles a block
   * - ``workload``, block row 0, blended while row 1 is refined
     - 35.0 cycles a block
     - 24.80 cycles a block
   * - ``workload``, turn from row 0 to row 1
     - 261 cycles without a beat
     - 160 cycles without a beat
   * - ``unrelated``: a different vector in every block (``FIGURE cycles_per_block``)
     - 58.8 cycles a block
     - 38.1 cycles a block

The goal is 4,000 Msamples/s on the workload, which leaves about 13,030
cycles for the run's output window. The run takes 12,652, so the goal is met
with 378 cycles to spare. The blending-only row keeps the 24-cycle slot. The
row that is blended while the next row is refined loses 0.80 cycles a block,
most of it to primes that the interpolator could not read ahead (0.59). Its
neighbour set arrives about 15 cycles after the block before has started,
because refinement stays only 4.3 blocks ahead of blending. Its reads take
24.2 cycles a block in that row, 9.5 of them waiting for banks that the
interpolator and the fill's parked words hold, so it cannot build up more
lead. The turn is set by the 10 columns of block 0 of the next row that the
fill could not write ahead (150 west beats).

With unrelated vectors the row sequencer sets the rate. The two cycles of
each row take 24 cycles a block, rows whose other reads do not all fit the
read slots add 6.5 and primes 7.4. It stays above the aim of 36 cycles a
block.

Vector store
~~~~~~~~~~~~

Six banks of 256 words of 64 bits hold three block rows of up to 1,024 blocks,
two 32-bit entries a word in the ``s_vec`` format. Blending of row ``s`` reads
rows ``s - 1``, ``s`` and ``s + 1`` while refinement writes row ``s + 1``.

Latency
~~~~~~~

From the register that holds the latest bank read address a sample depends on
to the sample's output register, at most 15 cycles pass. The latest read of
every output row is the own buffer's read of the row's newest window row: it
goes alone in its cycle, after every other read of the row, and every buffer
takes its new row when that read arrives. Prime reads and the other buffers'
reads come earlier, so they do not lengthen the figure. Counted from the
cycle in which the bank address register holds the own read, the first lane
group of a row reaches the output register after these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - SRAM (macro samples the address, output registered in the pin channel)
     - 2
   * - alignment (word crossbar, sample shift)
     - 2
   * - horizontal filter
     - 1
   * - row buffers (all six step together)
     - 1
   * - vertical filter
     - 2
   * - quarter-pel average
     - 1
   * - weighting and sum of four
     - 2
   * - temporal filter
     - 2
   * - rounding into the output register
     - 1
   * - total, first lane group
     - 14
   * - total, second lane group (one cycle later)
     - 15

An output row is started only when its source beats are held and room for it
is reserved in the output FIFO, so the pipeline never stalls between the read
and the output register. At 3 lanes a row takes three cycles, so the
quarter-pel average is folded into the second vertical-filter stage to keep
the last group of a row within 15 cycles. An assertion in the RTL checks the
figure on every sample.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - port interfaces
     - ``mctf_skid``
     - two-entry skid buffer on every stream, registered valid, ready and data
   * - window fill
     - ``mctf_win_fill``
     - west stream into the window, strip and frame sequencing, column liveness
   * - bank scheduler
     - ``mctf_win_sched``
     - per-cycle grant of interpolator reads, fill writes and refinement reads
       over the 16 banks
   * - alignment network
     - ``mctf_align``
     - bank words to the requesters' word order
   * - refinement
     - ``mctf_refine``
     - half-pel and quarter-pel candidates, SAD, running best
   * - vector store
     - ``mctf_vstore``
     - three block rows of refined vectors, neighbour window, ``s_vec``
   * - interpolator
     - ``mctf_interp``
     - four predictions for ``LANES`` output samples a cycle
   * - overlap blender
     - ``mctf_blend``
     - raised-cosine weights and the sum of four predictions
   * - temporal filter
     - ``mctf_tfilt``
     - block weight, mix of source and prediction, source and output FIFOs
   * - register ring
     - ``mctf_ring``
     - ring node, registers, configuration and status crossings
   * - wrappers
     - ``mctf_sram_128x64``, ``mctf_sram_256x64``, ``mctf_clock_gate``,
       ``mctf_sync``
     - kit SRAMs with registered outputs, ICG cells, two-flop synchronizers

The internal interfaces between these units are listed in
*Fleece-MCTF microarchitecture*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - registers
   * - ``clk``
     - ``clk``
     - 0.943 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, registers, ring side of the crossings

The two clocks are asynchronous in both modes. Each crossing is a four-phase
request and acknowledge through ``mctf_sync``, with held data that has no
reset, and each is bounded by a ``set_max_delay`` of one ``clk`` period. The
crossings need no ratio between the two clocks, so ``ring_clk`` may be slower
or faster than ``clk``, and the crossing time ``T`` of the interface page
counts cycles of the slower one. Timing is signed off with ``ring_clk`` at
10 ns; a ``ring_clk`` faster than that is correct in the RTL but not timed in
the layout. Clock gates are ICG cells behind ``mctf_clock_gate`` with the test
enable on ``scan_en``.

Each reset is asynchronous at its pin, passes two flip-flops without reset, and
then clears the domain synchronously. A third stage holds the port registers'
reset, so they are cleared together with the logic behind them and released
with it. Every flip-flop has the synchronized reset of its domain or none,
because ASAP7's scan flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - purpose
   * - ``func``
     - 0.943 ns
     - 0
     - normal operation
   * - ``shift``
     - 10 ns
     - 1
     - scan shift at 100 MHz

Sign-off times ``func`` with ``scan_en`` held at 0 by case analysis. In
``shift``, ``scan_en`` is left free and timed against its 5 ns budget on
``clk`` to every ``clk`` scan enable and clock gate test enable. The 323 scan
enables of the ``ring_clk`` domain are held at 1 there, because sign-off would
count ``scan_en`` on ``clk`` as a crossing into ``ring_clk``, and an own check
(``make scan-en-ring``) times them on ``ring_clk``.

Full scan uses mux-D scan flip-flops, swapped in after the floorplan and
stitched by location after the first global placement into 32 chains. Each
chain stays in one clock domain, and none ends on a synchronizer's first stage.

Floorplan
---------

The core is sized for 52% utilization (cells, taps and macros over the core)
of the synthesized netlist, in a 3.5:1 outline with the long edges north and
south. The synthesis of run 008 gives 20,793 um2 of cells, 9,992 um2 of macros
and about 286 um2 of taps, 31,071 um2 in all, so the core is 457.38 x 130.68 um
(484 rows of 8,470 sites, 59,770 um2) inside a die of 461.70 x 135.00 um. The plan's 336 x 96 um rested
on 50,000 cells; the block is larger (run 001 and run 003 give the counts), so
every x position of the plan is scaled by the core width over 336 um.

.. list-table::
   :header-rows: 1

   * - x range (plan, um)
     - north
     - middle band
     - south
   * - 0 to 30
     - window fill
     - window fill, west port registers
     - window fill
   * - 30 to 205
     - eight window banks, mirrored in pairs
     - alignment network, interpolator lanes
     - eight window banks, mirrored in pairs
   * - 205 to 265
     - refinement
     - blender
     - temporal filter, output
   * - 265 to 335
     - three vector banks
     - vector store control, ring node
     - three vector banks

Each pair of banks faces one vertical channel of up to 10 um, where the SRAM
output registers, the input hold cells and the first alignment stage are
placed. The macros have a halo of 1.08 um. The ``n_*`` pins lie on the north
edge and the ``s_*`` pins on the south edge over the plan's x = 205 to 265 um,
``w_ref_*`` along the whole west edge, the ring ports with ``ring_clk`` and
``ring_rst_n`` on the east edge, ``clk`` and ``rst_n`` on the north edge at the
plan's x = 120 to 130 um, between the west and the north-south port registers,
and the scan ports spread along the south edge on M5 tracks, each chain's pair
within its own 1/32 of the strip.

Release 2.x keeps this outline, the macros and the pins. The synthesis of
release 2.1 (run 030) gives 25,400 um2 of cells, so the frozen core starts at
59.6% instead of 52%. The 52% sized the outline from release 1.0's netlist,
and the outline is the chip's strip, so the plan allows release 2.x up to 60%
after the area recovery of run 026. The units have no fences. Global placement
sets their regions from the macros, the pins and the data flow, and ``make
unit-regions`` reports where each unit's cells lie. In the placed database of
run 030 the middle 80% of each unit's cells lie here:

.. list-table::
   :header-rows: 1

   * - unit
     - placed area (um2)
     - x (um)
     - y (um)
   * - interpolator
     - 11,419
     - 22 to 270
     - 26 to 99
   * - alignment network, scheduler
     - 2,016, 1,748
     - 135 to 236
     - 34 to 120
   * - window fill
     - 512
     - 12 to 316
     - 26 to 124
   * - blender, temporal filter
     - 653, 1,094
     - 219 to 313
     - 8 to 64
   * - refinement slots
     - 2,144
     - 278 to 360
     - 76 to 130
   * - half-pel engine
     - 2,768
     - 312 to 358
     - 34 to 100
   * - quarter-pel engine
     - 3,022
     - 386 to 444
     - 48 to 108
   * - vector store control
     - 216
     - 339 to 391
     - 6 to 40

The half-pel engine lies beside the three region slots, which feed the 6-tap
arrays of both engines, and the quarter-pel engine east of them, among the
vector banks.

Clock tree
----------

The ``clk`` tree starts from one BUFx16f tap placed on the middle band midway
between the west port registers and the north and south port registers, so both
groups see the same trunk length. The tree builder works below the tap with
its skew bounded to 40 ps. Every clock net that drives a buffer or a clock gate
is routed on M6 and M7 only, and the leaf nets on M2 to M5. The SRAM clock pins
are taken off before the tree is built and hung afterwards on buffers driven
from the register tree, so that the macros see the same insertion delay as the
flip-flops. ``ring_clk`` has its own small tree at the east end.

Power grid
----------

The grid script (``flow/pdn.tcl``) builds the straps below. Each layer carries
VDD and VSS straps side by side, and each pitch is that of one net.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the supply pins of the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.376, 21 reserved M7 pitches
     - VDD and VSS 0.256 um apart, each midway between two reserved M7
       tracks; a pair in every bank channel, crossing the SRAMs' M4 supply
       pins
   * - M8
     - horizontal
     - 0.576
     - 9.6
     - VDD and VSS 2.176 um apart
   * - M9
     - vertical
     - 1.6
     - 10
     - VDD and VSS 3.2 um apart; the block's supply pins (integration notes,
       section "Power")

Vias join the M1 rails to the M2 rails, stacks join the M2 rails to the M5
straps, the M5 straps to the M8 straps (cuts at a 0.078 um pitch) and M8 to
M9 (cuts at a 0.114 um pitch), and vias join the SRAMs' M4 supply pins to the
M5 straps. M6 and M7 carry no straps, only the landings of the M5 to M8
stacks. A landing on M6 is as tall as the M8 strap above it, and the kit
allows M6 shapes at most 0.64 um tall, so the M8 straps are 0.576 um wide,
below that limit. The M5 straps lie midway between reserved M7 tracks, so the
M7 landings keep off those tracks.

The drop below is worked with the sheet resistances of sign-off's drop
analysis (its ``ir`` check), which takes the kit's values whatever the flow
sets: 0.463 ohm a square on M5 and 0.401 on M8 and M9. ASAP7's ``setRC.tcl``
gives M5 (1.93e-2 kohm/um at its 0.024 um minimum width) and M7 (0.401 ohm a
square) but nothing for M8 and M9, which sign-off then takes at M7's value.
The flow gives M8 and M9 8.4e-3 and 8.9e-3 kohm/um (``set_layer_rc`` in
``flow/finish_report.tcl``), 0.336 and 0.356 ohm a square at their 0.04 um
minimum width, only so that its own drop report can run on the mesh. A strap
therefore has 3.86 ohm/um on M5, 0.70 ohm/um on M8 and 0.25 ohm/um on M9.

The SRAMs draw most of the current in a few places: 132.4 mW of the 211.1 mW
on the workload (run 030), about 6 mW or 8.6 mA each at 0.70 V, of which 3 mW
is the estimate added to each one's Liberty power. A window bank is 16.72 um
wide and 21.6 um tall, so each net crosses it with three or four M5 straps and
two or three M8 straps. Spread evenly over the bank's M4 pins, its current
enters each M5 strap at about 0.128 mA per um:

- The M5 leg: a strap runs 9.6 um between two M8 straps of its net and is
  fed from both ends, so its middle lies ``r i L^2 / 8`` =
  3.86 x 0.128e-3 x 9.6^2 / 8 = 5.7 mV (0.81%) below them. Each M5 to M8
  stack carries about 1.2 mA.
- The M8 leg: an M8 strap takes the bank's current of its 9.6 um band,
  0.228 mA per um, to the M9 straps of its net, 10 um apart and fed along
  their length, so no point is more than 5 um from one:
  0.70 x 0.228e-3 x 10^2 / 8 = 2.0 mV (0.28%).

The two legs give 7.7 mV, 1.1% of the supply. This hand estimate leaves out
the vias, the rails and the standard cells' current. Sign-off's static
analysis of the whole built grid gives 2.40% on VDD and 1.71% on VSS
(run 031), an estimate because the SRAM power is one, against 3% for each
rail, which the block shares with the chip's grid.

The M5 leg grows with the square of the M8 pitch, and the M8 leg with the
square of the M9 pitch. M9 holds only the grid, so its 10 um pitch costs no
routing track. A denser M8 would shorten the M5 legs further, but each M5
to M8 stack blocks about nine M6 tracks beside its M5 strap, and M6 over the
banks is the tightest routing in the block.

Manufacturability rules
-----------------------

One script applies the three rules to the installed kit at build time. It
counts the signal pins of every cell master in the libraries and gives one
site of placement padding on each side to scan flip-flops, clock gates and
every master with five or more signal pins, and every step that legalizes
placement sets the padding again. It covers every fourth M7 track across the
block with a routing obstruction and checks that no supply shape touches one.
After the clock tree it holds every clock trunk net to M6 and M7. A report from
the routed database checks all three.

RTL freeze
----------

The RTL is frozen at commit ``9459a49`` (run 008), with the outline above:
a die of 461.70 x 135.00 um (62,330 um2) and a core of 457.38 x 130.68 um
(59,770 um2). The floorplan step builds this outline whatever the netlist's
area, so a later change of area shows as a change of utilization. A later
RTL change needs a reason from a report, a review or a failing test, and is
recorded in ``runs/``.

One change has been made since the freeze. Commit ``5818fee`` holds the first
``s_out`` beat of a block until the block's ``s_vec`` beat has been offered,
because the bench run ``stalls`` with seed 22 saw a block's first beat leave
before its vector (run 011). It adds four registers and keeps the outline, and
was reviewed from the requirements, the documents and the RTL (review table,
section "Review of the s_out hold").

Hierarchy
---------

The block is hardened as one flat level with no partitions, so flat timing
across a hierarchy does not apply: sign-off times the whole block flat.
