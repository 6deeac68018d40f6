.. ----------------------------------------------------------------------------
.. 015-throughput-seeds.rst : top load over memory seeds, start barrier
.. ----------------------------------------------------------------------------

==========================================================
Run 015: top load over eight memory seeds and the barrier
==========================================================

1 Check
=======

The top testbench's workload run measured 124.00 clk_core cycles a block on
its default memory seed only. ``make throughput-check`` (own checks,
``tests/throughput/``) runs that workload on the RTL once for each memory
seed from 1 to 8, two at a time, and fails where a seed exceeds 124.34
cycles a block, the load of 91% at 8K120 that the specification allows, or
where a run fails, times out or prints no figure. ``make
throughput-bad-input`` shows it failing on a bound below a real figure, a
log without the figure, a bench error and a missing run.

2 Cause
=======

On the RTL of commit a1254e3 seeds 7 and 8 measured 125.67 and 124.79
cycles a block, and the other six 124.00. A probe bound into every engine
(``make throughput-stalls``, which judges nothing) classed each cycle in
which an engine's block period did not advance. Every lost cycle was a wait
for the left neighbour's seam data at block (r, 0) of rows 1 to 3. Block
(0, 0) starts after 4,900 to 5,700 cycles of reference loading, and the
engines started it up to 785 cycles apart, as AXI arbitration and read
latency differ by seed. An engine can lead its left neighbour by about 49
cycles at a row start, and a larger lead becomes a stall at the next row
start, passed one engine to the right at each following row. The bench
fits its figure over output tiles 239 to 478, so a stall before tile 359
adds 0.00625 cycles a block for each lost cycle. The shared output tile
buffer of each column, which design review finding R8 had named, held
engines' output links but cost no block period, as each engine's two output
tile slots absorbed every hold.

3 Fix
=====

Each slice now holds every engine's request of reference tile (1, 4), the
last tile that block (0, 0) needs, until all eight engines have asked for
theirs, and then shows all eight together (``rtl/tnr_slice.sv``,
``rtl/tnr_top.sv``, commit b222a3d, specification section 6). The column
flags are registered out of each slice, gathered and registered at the
spine's centre, and the release is registered back, so the last engine's
request reaches the read master 5 cycles later than before. An engine that
never asks for the tile counts as reached when its frame is done. Holding
the first current-block window instead would have held every reference
tile behind it on the window link, and holding a tile in a slice could stop
the read master's shared R queue. Two assertions cover the barrier's tile
compare and its release, and each was seen to fail on a broken copy. The
engine is unchanged. The change adds about 110 cells, from a mapping of the
slice alone with the open synthesis tool; the top's own size figure comes
from run 017.

The table gives the figure of each seed before and after.

====  ======  ======
seed  before  after
====  ======  ======
1     124.00  124.00
2     124.00  124.00
3     124.00  124.00
4     124.00  124.00
5     124.00  124.00
6     124.00  124.00
7     125.67  124.00
8     124.79  124.00
====  ======  ======

Seeds 9 to 40, run as a probe outside the check, gave at most 124.01 after
the change, where 11 of them had failed before (up to 125.85). The start
spread of block (0, 0) fell to 42 to 88 cycles. The read latency spread of
the memory model (64 cycles) and R arbitration still leave small seam
stalls at row 1 in some seeds (22 cycles in seed 4), none at rows 2 or 3.

4 Benches
=========

The top bench passed lock, design and bench on the new RTL
(``build/signoff/barrier_3`` of its work tree), and its mutant check stayed
open at 23 of 30 on its new draw, with both mutants that fell in the
barrier caught. A mutant that turns the barrier off is caught only by this
own check, since seed 1 passed before the change too. The engine bench was
not rerun, as no engine file changed.
