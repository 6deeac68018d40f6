.. ----------------------------------------------------------------------------
.. plan.rst : Tawny-TNR specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================================
Tawny-TNR stripe temporal noise reduction
==========================================

1 Design
========

Tawny-TNR is the temporal noise-reduction block of an 8K camera SoC. It reads
the current frame and the previous output frame over AXI4, filters every 8x8
luma block against a motion-compensated block of the previous output, and
writes the result, which becomes the next frame's reference.

Eight identical engines (``tnr_engine``) each own one 960-column stripe of a
7680-column frame. The top (``tnr_top``) holds the AXI masters, stripe address
generation, the spine slices that distribute tiles, the seam exchange between
neighbouring stripes, and the register ring root. The engine is hardened once
and placed eight times.

The block runs at 1.0625 GHz (941 ps) in ASAP7. Each engine has four blend
lanes and takes one block every 124 cycles, so the block filters 4.39
Gpixel/s and an 8K frame at 120 frames per second loads it to 91%. The lane
count was set at the first synthesis to bring the engine nearest its size
estimate (section 10).

The RTL is frozen at commit ea341e7, the last change to ``rtl/``. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, recorded in ``runs/``.

2 Function
==========

This section defines the result. The reference model (``model/tnr_model.py``)
implements it for a whole frame and knows nothing of stripes, so every engine
and the top must match it bit for bit, at the seams too.

2.1 Frames and samples
----------------------

A frame is 7680 luma columns wide and ``8 x R`` lines high, where R is the
number of block rows (1 to 540). Samples are 10-bit unsigned. Chroma is 4:2:0:
Cb and Cr are each 3840 x ``4 x R``. Block (r, C) covers luma lines ``8r`` to
``8r + 7`` and columns ``8C`` to ``8C + 7``, with C from 0 to 959, and chroma
lines ``4r`` to ``4r + 3``, columns ``4C`` to ``4C + 3``. Engine e owns block
columns ``120e`` to ``120e + 119``, and its local block column is
``c = C - 120e``.

2.2 First frame
---------------

The first frame after configuration (``FLAGS.first_frame`` = 1) has no
reference. Every output sample equals its input sample, no reference tile is
read, and no search is made.

2.3 Candidates
--------------

A candidate is a whole-sample vector (dx, dy). It is valid for block (r, C)
when every condition below holds.

=======================  ==========================================
condition                meaning
=======================  ==========================================
``-32 <= dx <= 32``      horizontal range
``-8 <= dy <= 8``        vertical range
``8C + dx >= 0``         left frame edge
``8C + dx + 7 <= 7679``  right frame edge
``8r + dy >= 0``         top frame edge
``8r + dy + 7 <= 8R-1``  bottom frame edge
=======================  ==========================================

Its cost is the sum of absolute differences over the 64 luma samples,
``sum |cur[8r+y][8C+x] - ref[8r+dy+y][8C+dx+x]|``, with x and y from 0 to 7.
The reference is the previous output frame. A cost fits in 16 bits.

2.4 Predictors, refinements and the winner
------------------------------------------

Seven predictors are evaluated in the order of the table below. ``vec(q, k)``
is the final vector of block (q, k) of the current frame, or (0, 0) when q < 0
or k lies outside 0 to 959. A predictor that is not a valid candidate is
replaced by (0, 0).

=====  ==================  =======================================
order  predictor           note
=====  ==================  =======================================
P0     (0, 0)
P1     ``vec(r-2, C)``
P2     ``vec(r-1, C)``
P3     ``vec(r-1, C+1)``
P4     ``vec(r-1, C+2)``   from the right neighbour at c = 118, 119
P5     ``vec(r-1, C-1)``   from the left neighbour at c = 0
P6     ``vec(r-1, C-2)``   from the left neighbour at c = 0, 1
=====  ==================  =======================================

The same order holds for every block, in the model and in every engine, so
ties are broken alike across the seams. The left neighbour's vectors come last,
which gives the seam link the most time at a row start.

Row r never supplies its own predictors, so no stripe waits for a neighbour's
current row.

Every predictor comes from the rows above in the same frame, and a refinement
moves one step, so a final vector in block row r has ``|dx| + |dy| <= r + 1``.
Motion of 25 columns is found only from block row 24 down. This is a known
weakness of the predictor set (section 2 of the design review), and the test
cases that need large vectors are therefore 28 block rows high.

The best predictor ``Pb`` is the first one of lowest cost. Four refinements
follow in this order: ``Pb + (-1, 0)``, ``Pb + (+1, 0)``, ``Pb + (0, -1)``,
``Pb + (0, +1)``. Each is clamped into the valid range of 2.3: dx into
``[max(-32, -8C), min(32, 7672 - 8C)]`` and dy into
``[max(-8, -8r), min(8, 8R - 8 - 8r)]``. Refinements are always taken from
``Pb``, never from a better refinement.

The final vector is the first of the eleven candidates, in evaluation order,
with the lowest cost. A later candidate replaces the running best only when its
cost is strictly lower.

2.5 Block noise
---------------

Each block carries a 10-bit noise estimate,

``noise(r, C) = ((cost >> 6) + noise_above + 1) >> 1``

where cost is the final cost and ``noise_above`` is ``noise(r-1, C)``, or the
register ``NOISE_INIT`` (reset value 16) in block row 0.

2.6 Blend
---------

Every sample of the block is filtered against the reference at the final
vector. Luma sample (y, x) uses ``p = ref[8r+dy+y][8C+dx+x]``. Cb and Cr sample
(y, x), with x and y from 0 to 3, use the chroma vector ``(dx >>> 1, dy >>> 1)``
(arithmetic shift, so rounded towards minus infinity), which always stays in
the frame, and ``p = refC[4r+(dy>>>1)+y][4C+(dx>>>1)+x]``.

With ``c`` the input sample:

=============================================  ===============================
step                                           definition
=============================================  ===============================
difference                                     ``d = p - c`` (11-bit signed)
magnitude                                      ``a = abs(d)``
noise scale                                    ``nb`` = bit length of the block
                                               noise (0 for 0, 1 for 1, 2 for
                                               2 and 3, up to 10)
curve index                                    ``idx = min(15, (a << 2) >> nb)``
weight                                         ``w = CURVE[idx]`` (8-bit)
output                                         ``out = c + ((w * d) >>> 8)``
=============================================  ===============================

The output always lies between c and p, so it needs no clipping. The noise of
the block itself (2.5) is used. The 16-entry curve is loaded over the ring. Its
reset values are 192, 176, 160, 144, 128, 112, 96, 80, 64, 48, 32, 24, 16, 8,
4 and 0, from index 0 up.

2.7 Motion state
----------------

Each block's state is a 38-bit record. It is kept per block for two block rows,
sent across the seams and held in the motion-state macros in a 64-bit entry
with bits 63:38 zero.

=======  =====  ========================================
bits     field  meaning
=======  =====  ========================================
6:0      dx     signed horizontal vector
11:7     dy     signed vertical vector
27:12    cost   final cost
37:28    noise  block noise of 2.5
=======  =====  ========================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are given below. They are asynchronous to each other.

=========  ==============  ===============  ================================
clock      func period     shift period     drives
=========  ==============  ===============  ================================
clk_core   0.941 ns        10 ns            everything but the ring
clk_ring   10 ns           10 ns            ring nodes and their registers
=========  ==============  ===============  ================================

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both
are 1 and every register shifts at 100 MHz.

3.2 Resets
----------

Each domain has an active-low reset (``rst_core_n``, ``rst_ring_n``). It is
asserted asynchronously and released through a reset synchronizer in every
engine and in the top. The packet parser of each ring node has a synchronizer
of its own, a single stage on the falling edge of clk_ring, so that it leaves
reset at the first rising edge after the release while the ring registers
wait two edges. All other flip-flops use a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous reset.

Every functional clock gate is enabled while its domain's local reset is
asserted, so that registers behind a closed gate still load their reset values.
The held data of a crossing is the exception. It has no reset value, and its
gate opens only when a transfer is taken, so the word stays as it was taken
through the sender's reset.

The minimum lengths below count cycles of a running clock.

==========  ====================  =============================================
reset       minimum assertion     what the length covers
==========  ====================  =============================================
rst_core_n  32 clk_core cycles    reset synchronizer (2), longest reset
                                  pipeline through a gated clock (4), the AXI
                                  interface of the NoC port, which is reset by
                                  the same signal (16 cycles of ARESETn)
rst_ring_n  8 clk_ring cycles     reset synchronizer (2), one ring byte time,
                                  and the other domain's reset synchronizer
                                  (asynchronous assertion)
==========  ====================  =============================================

The effect of each reset is given below.

==========================  ==================================================
event                       effect
==========================  ==================================================
rst_core_n alone            All clk_core state returns to reset. The AXI
                            masters drop every open transaction, and the NoC
                            port, reset by the same signal as AXI requires of
                            ARESETn, drops its own. Ring registers keep their
                            values, and the engine's ring node sends them to
                            the core again, so the next frame uses them.
                            Register writes during the core reset are kept
                            and used by the next frame, and only START is
                            discarded. A START whose frame has not started
                            when rst_core_n is asserted is discarded, like
                            one written during the reset. A START whose last
                            byte enters node 0 within 2 clk_ring cycles after
                            rst_core_n is released may also be discarded. A
                            core reset within 95 clk_core cycles after a
                            frame's last write response can lose its DONE
                            and FRAME_CYCLES (section 10).
rst_ring_n alone            Ring registers return to their reset values. The
                            core keeps the configuration of the running frame,
                            and takes the reset values at the next frame start
                            only. No frame start, done or interrupt event is
                            raised by the reset.
both                        Everything returns to reset.
==========================  ==================================================

While either domain's reset is asserted, no port of that domain accepts a
transfer. Its ready and valid outputs come from registers with a synchronous
reset, so they are 0 from the first clock edge after the assertion until the
release, and keep their last value before that edge. The NoC port is reset by
the same rst_core_n and is in reset at that edge, so no AXI transfer can
complete. Note that the AXI rule that VALID is low during reset is met from
that edge on, not from the assertion itself.

3.3 Crossings
-------------

Every crossing between clk_core and clk_ring is either a toggle with held data
(the receiver samples the data when the synchronized toggle changes, and the
sender holds it until acknowledged) or a two-flop synchronizer of a level. Each
is bounded by a maximum delay of one clk_core period.

Each domain receives the other domain's reset through its own synchronizer. A
receiver raises no event while the sending domain is in reset and for two
cycles after. After its own reset, a receiver loads its edge history from the
settled, synchronized toggle before it enables events, so that a toggle left at
1 by the sender is never seen as an edge.

4 Memory format and bandwidth
=============================

Frames are stored block-tiled, so every AXI burst is a whole tile. Tile (r, C)
of a frame with base address B lies at ``B + (960 r + C) x 128``. Its 96
samples are the 64 luma samples in raster order, then 16 Cb and 16 Cr samples,
each in raster order. They fill eight 128-bit words, twelve samples to a word:
sample ``s`` is in word ``s / 12`` at bits ``10(s mod 12) + 9`` to
``10(s mod 12)``, and bits 127:120 are 0. A tile is one 4-beat burst of the
256-bit bus, beat j carrying words ``2j`` (bits 127:0) and ``2j + 1``
(bits 255:128).

The traffic at the planned rate, for 8 engines at one block per 112 cycles
(8 lanes, the highest rate), is given below. At the default of 4 lanes every
figure is 10% lower.

=====================================  ====================  =================
stream                                 per engine and block  AXI beats a cycle
=====================================  ====================  =================
current tile                           1 tile                0.29 (read)
reference tiles (row r+2, 128 to 120)  1.07 tiles            0.30 (read)
output tile                            1 tile                0.29 (write)
=====================================  ====================  =================

5 Engine
========

5.1 Units
---------

The engine's units are listed below, each with at least one clock gate.

=============  =================  =============================================
instance       module             function
=============  =================  =============================================
u_win_in       tnr_win_in         tile requests by credit, window unpacking,
                                   current-block buffer (6 entries)
u_line_store   tnr_line_store     12 macros in 6 pairs, per-line word
                                   assemblers, shared-word merges, read port
u_aligner      tnr_aligner        cuts 8 samples from two adjacent words
u_sad          tnr_sad            8 absolute-difference lanes, adder tree, row
                                   accumulation
u_search       tnr_search         block schedule, predictors, refinements,
                                   best-vector compare, read addresses
u_mstate       tnr_mstate         two fakeram_256x64, predictor fetch, seam in
                                   and out
u_blend        tnr_blend          BLEND_LANES recursive-filter lanes, curve
u_out          tnr_out            packs filtered tiles onto the output link
u_ring_node    tnr_ring_node      ring node, registers in clk_ring, crossings
u_ctrl         tnr_engine_ctrl    frame, row and block sequencing, gate enables
=============  =================  =============================================

The wrappers are ``tnr_sram_256x128``, ``tnr_sram_256x64``, ``tnr_clock_gate``
(ICGx1, test enable from scan_en), ``tnr_sync`` and ``tnr_reset_sync``. The
kit's behavioural models of both SRAMs OR a write into the old word, so the
project's own overwriting models (``tb/models/``) replace them in every
simulation and in sign-off.

``BLEND_LANES`` is set by the engine's own default (4, legal 4, 6 and 8,
which divide 96), never by an instance parameter.

5.2 Line store
--------------

A line holds 1024 samples: stripe columns -32 to 991, so line column ``j`` is
stripe column ``j - 32``. Lines are packed contiguously at twelve samples to a
word. Pair p holds six lines (slots 0 to 5, 6144 samples, 512 words). Word w
of a pair is in the even macro at address ``w / 2`` when w is even, and in the
odd macro otherwise. Sample j of slot s is sample ``1024 s + j`` of the pair.

Luma lines use pairs 0 to 3. Luma line ``l`` of the frame is kept in line slot
``l mod 24``, which is pair ``(l mod 24) / 6``, slot ``(l mod 24) mod 6``.
Chroma lines use pairs 4 and 5. Chroma line ``m`` holds Cb and Cr interleaved
(Cb0, Cr0, Cb1, Cr1, ...), 512 chroma columns from -16 to 495, and is kept in
slot ``m mod 12``, pair ``4 + (m mod 12) / 6``.

Any eight consecutive samples of a line lie in two adjacent words, which are in
different macros, so one candidate row of eight samples is read in one cycle.

Four words of each pair (85, 170, 341 and 426) hold the end of one line and the
start of the next. The macros have no write mask, so a write into a shared word
is a read, merge and write, made in a cycle in which the search does not read
that pair. The neighbouring line's samples are kept. Partial words wait for
their merge in a buffer of sixteen entries of their own, so whole words keep
flowing behind them. A row boundary brings at most 17 partial words, and the
search reads one pair for at most 12 cycles in a row, so the buffer never
fills.

Tiles of the stripe are numbered -4 to 123 (halo tiles -4 to -1 and 120 to
123 belong to the neighbours' stripes). Stripe 0 has no tiles -4 to -1 and
stripe 7 no tiles 120 to 123. The liveness rules below decide when a reference
tile may be written and so when it is requested.

=======================================  ======================================
tile of reference row r+2                written from the start of
=======================================  ======================================
t from -4 to 113                         block (r, t + 6)
t from 114 to 123                        block (r + 1, 1)
rows 0 and 1                             the frame start, before block (0, 0)
=======================================  ======================================

Block (r, c) reads tiles c-4 to c+4 of rows r-1, r and r+1, and block (r, t+4)
is blended in period (r, t+5), so tile t of row r-1 is free from the start of
period (r, t+6).

5.3 Block schedule
------------------

The single read port of the line store sets the block period. The phases of
block b's period are listed below, in order.

=============================================  ===========  ==================
phase                                          reads        cycles
=============================================  ===========  ==================
predictive rows of block b                     7 x 8        56
turnaround, last predictive row to first       none         at most 10
refinement row in the SAD lanes
refinement rows of block b                     4 x 8        32
blend reads of block b-1 (vector final)        96 / L       12 at 8 lanes
slack                                          none         2
=============================================  ===========  ==================

With L blend lanes the period is ``100 + 96 / L`` cycles: 124 at the default
of 4 lanes, 116 at 6 and 112 at 8. A block row is 120 blocks, and blocks are
blended in the period after their search. At the end of a frame one
drain period carries the blend reads of the last block.

The 10-cycle turnaround is the critical loop. Counted in clock edges from the
last predictive row in the SAD input register, the table below gives its
steps. The read address goes from the centre register straight to the macro
pins through a mux with the pair's write address, which leaves one cycle in
hand. An RTL assertion in ``tnr_search`` holds the bound.

====  ==========================================================
edge  step
====  ==========================================================
1     last predictive row in the SAD input register
2     lanes and adder tree
3     row accumulation and compare
4     refinement vector and read address, registered in the centre
5     macro samples the address
6     read data in the bank channel's capture register
7     bank 3:1 select
8     centre 2:1 select and aligner
9     SAD input register
====  ==========================================================

5.4 Current-block buffer
------------------------

The current-block buffer holds six tiles: block b-1 (being blended), block b
(being searched) and four requested ahead. Block b-1 is freed 125 cycles after
period b starts, and block b+5 is requested 3 cycles later. Period b+5 can
start 3 cycles after the tile's last window word, so an engine's request may
take up to ``5 x 124 - 131 = 489`` cycles to its complete tile at full rate,
four periods less the engine's own 7 cycles, and up to
``5 x 136.6 - 131 = 552`` cycles while still sustaining 8K120. After the top's
18 cycles between the engine and the AXI port, the read itself may take 470
cycles at full rate and 534 at 8K120 (section 10), counted as section 7
states. The window input keeps up
to twelve requests in flight, which covers 2.07 tiles a block over such a
latency. Section 7 states the latency as an integration requirement.

5.5 Seam exchange
-----------------

After block (r, 0) and (r, 1) are final, the engine sends their state to its
left neighbour. After block (r, 118) and (r, 119) it sends them to its right
neighbour. The engine stalls block (r, 0) until the left neighbour's state of
blocks (r-1, 118) and (r-1, 119) has arrived, and block (r, 118) until the
right neighbour's (r-1, 0) and (r-1, 1) have, except at the frame edges. The
engines therefore run within one block row of their neighbours, and the seam
receiver needs four entries for each direction. In a first frame no seam
message is sent or awaited.

6 Top
=====

The top's units are listed below.

============  =============  ====================================================
instance      module         function
============  =============  ====================================================
u_axi_rd      tnr_axi_rd     256-bit AR and R, ARID = engine, in order per engine
u_axi_wr      tnr_axi_wr     256-bit AW, W and B, one 4-beat burst per tile
u_addr_gen    tnr_addr_gen   tile addresses from frame bases, stripe and the
                             slices' tile counts, summed in two stages
u_slice_0..3  tnr_slice      R buffers (3 beats per engine), tile counters of
                             each engine and kind, window and output links of
                             one engine column, column done, start barrier
u_seam        tnr_seam       seam message routing between neighbours
u_ring_root   tnr_ring_root  ring port, top registers, frame start and done,
                             ring_irq
============  =============  ====================================================

A new frame starts only after every write response of the previous frame has
returned and every engine has reported done.

The spine is about 1100 um long, so nothing crosses more than half of it in
one cycle. Each slice registers its request flags and tile indices before they
travel to the centre, the masters pick from registered inputs, each slice's
write beat is zero outside its own turn so that the centre merges the four
columns with an OR, and each slice reports one done pulse for its column.

A start barrier brings the engines to block (0, 0) of a frame close together.
Over the first load of rows 0 and 1, the engines get unequal shares of the
read bandwidth and would finish it far apart. An engine that leads its left
neighbour at a row start by more than the slack of the seam link stalls at
block (r, 0) (5.5), and the stall moves one engine to the right at each
following row. Each slice therefore holds an engine's request of reference
tile (1, 4), the last tile that block (0, 0) needs in every stripe, until all
eight engines have asked for theirs, and then shows the eight requests to the
read master together. The request is held rather than the tile, because the
beats of the tiles requested after a held tile would stop the shared R channel
for every engine. The columns' flags and the release are registered at both
ends, so the last engine's request reaches the read master five cycles later
than it would without the barrier. An engine that never asks for the tile
(first frame, one block row) counts as reached at its done. The barrier cannot
cover the read itself, so the engines still start up to one read's latency
spread and arbitration apart, and a lead above the seam slack still costs a
few cycles at row 1.

The R channel is shared by the eight engines in arrival order, so one engine
that stops taking window words holds RREADY low for all. The read master's
three-beat queue stops at its head beat while that beat's engine holds three
beats in its slice and one in its link register. An engine frees a beat in two
cycles at the fastest, and takes longer while its ``win_ready`` is low, for
which no bound is given (Tawny-TNR interface datasheet, section 3.2). No bound
is therefore given for the time RREADY stays low.

7 Integration requirements
==========================

The SoC must meet the conditions below.

==============================  ==============================================
condition                       value
==============================  ==============================================
rst_core_n                      also resets the NoC port of both AXI masters
loaded read latency             at most 470 cycles (442 ns) from AR to the
                                last R beat of a tile, at 1.0625 GHz, for the
                                124-cycle period, and 534 cycles (502 ns) for
                                8K120, not counting cycles in which a beat of
                                that read waits with RREADY low
AXI clock                       clk_core, with no latency agreement beyond the
                                port budgets of the specification
==============================  ==============================================

8 Floorplan and clocking
========================

8.1 Engine
----------

The engine is a rectangle of 288.1 x 180.9 um, sized from the scan netlist to
56% starting utilization (standard cells plus macros over the core area). All
pins lie on the south (spine) edge, grouped by interface, with clk_core at the
middle. Signal pins are on M5 and M3, and clock pins on M6 off the reserved
tracks.

===========  ==============  ===================================================
region       position        contents
===========  ==============  ===================================================
west bank    x 0 to 80       pairs 0 to 2, a pair to a column, pins facing east,
                             10 um pin channel east of each column
east bank    x 160 to 240    pairs 3 to 5, mirrored
centre       x 80 to 160     aligner, SAD, search, blend, current-block buffer;
                             motion-state macros at the north end
south strip  10 um tall      port registers, request, seam and ring logic
===========  ==============  ===================================================

The clk_ring registers and clock gates are held to a region of 70 x 20 um in
the south strip at the inner end of the west bank, near the ring pins. Left
to placement, they moved 70 um north on a one-gate change of the netlist,
and the clk_ring tree came 65 ps later (run 035).

8.2 Top
-------

The top is a rectangle of 1180.4 x 415.8 um with four engine columns placed
west to east. Column k holds ``u_engine_2k`` in the north row (R0, pins south)
and ``u_engine_2k+1`` in the south row (MX, pins north). Channels between
engines are 8 um or less. A spine about 40 um tall lies between the rows.
A 12 um strip along the north edge holds the AXI and clock port buffers.

The 682 AXI pins stand on M3 in channel order (AR, AW, W, R, B), and in bit
order within each channel, at a pitch of 0.64 um centred on the north edge
(x 373.1 to 809.0). The strip holds the AXI port stage under its pins: the
register of each port, the buffers and inverters between it and its pin,
the gate that feeds the register its own output back, and the clock gate
of the write data registers. The strip also holds the clk_core port's
buffers, the roots of the north clock subtrees with their balance chains
beside the port (8.3), and the buffers that repair adds on the strip's own
nets. Every other cell of the top stands in the spine. A net between the strip and the spine crosses the north row of
engines on M7 as one straight leg at the x of its end in the strip, from a
BUFx12f at its driver to a buffer at the spine's upper edge, so that no
leg is much longer than the 180 um between the strip and the spine, and
the legs stand about 0.6 um apart on average. The spine's end of each leg
is buffered like any other net. Nets of more than 64 pins (the scan
enable) are left to repair.

8.3 Clock tree
--------------

Every register of both levels is clocked within 100 ps of the others, and
no later than 595 ps after the edge at the top's clock pin. The engine's own
tree reaches its registers 218 to 260 ps after the engine's clock pin at SS,
237 ps on average (run 028, flat timing of run 026's databases).
At the top, a trunk of placed buffers runs from the north port down the
middle channel and along the spine to the eight engine pins, and the tree
builder makes the register tree of the spine. The north strip's registers,
beside the port, are cut from that tree and fed from the port by subtrees of
their own. After routing, the engine columns are brought level at their
taps, and the spine tree and each north subtree are delayed by a chain of
buffers at their roots until their mean arrival lies within half a buffer
of the engine pins' mean arrival plus 260 ps, the north subtrees' 25 ps
later at SS. The 260 ps is the engine tree's mean of run 007, so the top's
registers average about 25 ps after the engines' in run 026. The spine
tree's leaves are not levelled, and the subtrees that the tree builder
makes under the top's clock gates spread its leaves over 91 ps at SS (run
028). Their buffers speed up more towards FF than the engines'
long trunk does, and balanced level at SS they came about 60 ps early at
FF.

clk_ring enters at the west end of the spine, and the engines' clk_ring
pins lie 13 to 903 um east of it. The engines' clk_ring pins are taken off
the clock before the tree is built, and a trunk of placed buffers runs east
along the spine in three equal steps to the middle of the four columns,
then as an H like clk_core's, so that every engine pin is seven buffers and
about 900 um of wire from the port. The tree builder makes the tree of the
top's ring registers, which a chain of buffers at its root delays to the
engines' mean ring register arrival (the pin's arrival plus 120 ps,
where the engine of run 035 takes 115.7 ps on average). Each net of both trunks is routed with three spacings to
its neighbours, as half of a plain trunk wire's capacitance along the spine
was coupling (run 025).

AXI and ring port budgets count from the mean register arrival, as the
sign-off judges them, and the port registers lie within 5% of the period of
that mean. The SoC clocks its side of the AXI port at that arrival. Clock
nets that drive buffers or gates run on M5 and M6 in the engine and on M6
and M7 at the top.

The trunk was planned at 300 ps to the engine pins. After routing it
reaches them 335.8 to 357.9 ps after the port at SS (run 035, flat timing
check). The wires from the port to the outer columns extract at
about 12 ohm a micron on M6 and M7, which sets that delay more than the
buffers do. The engine's own tree adds up to 270 ps, and the top's
register trees, balanced to the engines' mean register arrival, spread
about it, so the latest register, an AXI read data register of the top,
comes 647.0 ps after the port at SS in the flat timing check (run 035),
against 595, a listed miss (review R2). The clk_ring trunk reaches the
engines' clk_ring pins 422.0 to 464.4 ps after its port, and the latest
clk_ring register, one of engine 5's, comes at 589.5 ps, within the limit
(run 035).

8.4 Power
---------

The static drop limit of 3% is shared as 1.0% in the engine and 2.0% at the
top. SRAM power is 2.5 mW per fakeram_256x128 and 1.5 mW per fakeram_256x64.
The engine grid has M1 and M2 rails and M5 and M6 straps, its power pins being
the M6 straps. The top has M7 straps over everything, M8 straps of 1.6 um
every 6.4 um on each rail and M9 straps of 1.6 um every 12.5 um on each rail,
the M9 straps being the block's supply pins. The sign-off's drop analysis
draws an engine's current at the middle of each of its M6 supply pins, so
every engine column also has a feed band of M7 straps within 1.3 um of its
centre line, cut down to every engine supply pin and up to every M8 strap.
Each M7 strap runs at least 11 nm past the last M8 strap that it crosses,
for the end enclosure of its cuts.

9 Manufacturability rules
=========================

The rules below are generated by a script from the kit's technology LEF, and
the same script checks every routed database.

=====================================  ===================  ==================
rule                                   engine               top
=====================================  ===================  ==================
clock nets driving buffers or gates    M5 and M6            M6 and M7
cells with five or more signal pins    one site of padding  same
                                       each side
reserved SoC tracks, index 3 mod 4     M5 and M6            M7
=====================================  ===================  ==================

10 Sizes and margins
====================

The engine was sized at its first synthesis (run 001). The blend lanes move
the size least of the engine's parts: 46,110 cells at 4 lanes against 47,927
at 8, both far above the estimate of 26,000. Four lanes come nearest, so they
are the default, at 124 cycles a block and a load of 91% at 8K120, within the
specification's bound of 91%. Most of the size lies in five register arrays,
the six-entry current-block buffer (5,760 flops) first, then the output slots,
the bank capture registers, the blend rows and the reference slots.

The margins below follow from the sections above.

================================  ============================================
margin                            derivation
================================  ============================================
load at 8K120                     7680 x 4320 x 120 / 8 / 64 blocks a second
                                  per engine leave 136.6 cycles a block; 124
                                  of them is 91%
read latency at full rate         the engine requests the tile of block b+5
                                  128 cycles after period b starts and can
                                  start period b+5 3 cycles after the tile's
                                  last word, which leaves 5 x 124 - 131 = 489
                                  cycles (5.4). The top takes 9 cycles from
                                  the request to AR and 9 from the last of
                                  four back-to-back R beats to the last window
                                  word, so 471 cycles remain with none in
                                  hand, counted as section 7 states. The
                                  top workload measured 124.00 cycles a
                                  block at 470 cycles (442 ns) and 124.12 at
                                  471 (run 034).
read latency at 8K120             5 x 136.6 - 131 - 18 = 534 cycles (502 ns),
                                  136.61 cycles a block measured (run 034)
AXI port budgets                  376 ps from the mean register arrival (8.3)
ring reset release                the parser's synchronizer samples at the
                                  falling edge, 5 ns after the rising one;
                                  the pin's way to it is bounded at 941 ps,
                                  which leaves 4 ns after the edge (3.2)
static drop                       3% shared as 1.0% engine and 2.0% top (8.4)
START after a core reset          node 0 sees the release through the core's
                                  synchronizer (2 clk_core cycles) and two
                                  clk_ring flops, and drops a START whose last
                                  byte enters before the second flop has
                                  risen, at most 14 ns after the release (3.2)
DONE against a core reset         the done report is taken 9 clk_core cycles
                                  (8.5 ns) after the last write response, and
                                  the first clk_ring edge to sample its toggle
                                  comes within 11 ns. DONE is set at the fifth
                                  edge from that one, and the report is
                                  dropped whole if node 0's two-flop view of
                                  the core reset has fallen by then, as it has
                                  for a reset before the third edge: 39.4 ns,
                                  42 clk_core cycles. An error report taken up
                                  to 8 cycles after the response holds the
                                  crossing until its echo returns, which adds
                                  5 clk_ring cycles: 95 (3.2)
BUSY ahead of DONE                BUSY falls at the second clk_ring edge to
                                  sample its register low. The done report is
                                  taken 3 clk_core cycles after that register
                                  fell, so its toggle is sampled at most one
                                  edge later, and DONE is set at the fifth
                                  edge from that one: up to 4 clk_ring cycles.
                                  An error report taken up to 2 clk_core
                                  cycles after the register fell holds the
                                  crossing until its echo returns, 5 clk_ring
                                  cycles more: 9 (interface datasheet, section
                                  4.2)
engine start after a core reset   the core's receiver of the ring registers is
                                  enabled 9 clk_core cycles after the release.
                                  The node sees it through two clk_ring flops
                                  and sends the registers at the next edge,
                                  and they land within 7 clk_core cycles, at
                                  most 47 ns after the release (interface
                                  datasheet, section 2)
================================  ============================================
