.. ----------------------------------------------------------------------------
.. 025-ring-trunk.rst : clk_ring trunk and trunk spacing, trial
.. ----------------------------------------------------------------------------

======================================================
Run 025: a clk_ring trunk and spaced trunks, trial
======================================================

1 Cause
=======

Run 024's flat timing check found the clk_ring insertion delay at 616.4 ps
at SS against 595, where run 019 had 557.4 ps. Its latest register was an
engine's ring node register, and the engines' clk_ring pins were reached at
429 to 488 ps in the routed top (``route.log``), so the engine's own
clk_ring tree (132.9 to 136.2 ps at SS in its final stage log) came on top
of a late pin.

The top of commit 9ad9747 (run 019) was built again to its clock stage on
the same engine views, and the clk_ring tree of both builds was walked
from the port to the engine pins with a short script outside the
repository (the layout tool's database, arrival at each buffer's input and
output on the clock stage's estimated wires):

=========================  ===================  ===================
level                      run 019 build        run 024 build
=========================  ===================  ===================
root                       BUFx16f at x 1.2     BUFx16f at x 16.5
1                          BUFx12f at x 152.7   BUFx6f at x 149.4
2                          BUFx12f at x 293.2   BUFx6f at x 298.8
3 (middle)                 BUFx12f at x 419.0   BUFx16f at x 440.9
4 (east)                   BUFx12f at x 571.7   BUFx6f at x 582.7
5 (east)                   BUFx16f at x 710.2   BUFx12f at x 729.1
leaf, u_engine_6 and 7     BUFx12f at x 882.4   BUFx6f at x 902.7
u_engine_6/clk_ring        360.8 ps             406 ps (clock stage)
=========================  ===================  ===================

Both trees take the same way, from the west port out to the middle of the
four columns and back, so that every engine is reached through seven
levels and about 900 um of wire. The tree builder sized each level from
its load alone, and the crossing build's placement led it to smaller
cells. In the routed run 024 build, the extracted wire of each level's
output took 19 to 51 ps for about 146 um on M6.

2 Attempts
==========

Each attempt was built from the top's synthesis to its clock stage, or
further, on the engine of a clean clone of commit 02c44dd (its stamps
equal to run 024's), with ``make top-clock`` or ``make top-finish`` on
cores 0 to 7 in ``/var/cache/tawny/ring_build``. Figures are the layout
tool's.

- **Levels sized up, not taken.** After the tree was built, every buffer
  with an engine pin under it was given BUFx12f at least. The engine pins
  came at 391.5 ps at the clock stage (406.7 before): the sizes were then
  those of run 019, but the places were not.
- **Trunk, taken.** The engines' clk_ring pins are taken off the clock
  before the tree is built, as clk_core's are, and a trunk of placed
  buffers (BUFx16f, BUFx12f at the taps) runs east along the spine from
  1 um beyond the port in three equal steps to the middle of the columns
  (458.5 um), then as the H of clk_core's trunk. Every way passes seven
  buffers. The top's clk_ring registers, which now have a tree of their
  own, are balanced to the engines' mean register arrival (pin plus
  135 ps, the engine's mean clk_ring insertion) by a buffer chain at their
  root, at the clock stage and in each routed round. The pins came at
  372.6 to 374.4 ps at the clock stage, but at 436.7 to 470.2 ps at global
  route and up to 461.8 ps routed (u_engine_6).
- **Three spacings on the trunks, taken.** The extracted trunk segments
  were all about 151 um of M6, yet took 22, 32, 44 and 49 ps in turn along
  the lead. Their coupling capacitance was 4.7, 9.6, 14.4 and 34.2 fF of
  18.1, 23.2, 29.1 and 61.6 fF in all: the wires ran beside the spine's
  other M6 wires, the reset trunks' among them. Each net of both trunks
  was given a non-default rule of three spacings on M2 to M7. The lead's
  coupling fell to 5.4, 5.2, 5.9 and 14.5 fF, though the summed resistance
  of each segment's parasitics rose (2,121 to 3,125 ohm on the first), and
  the routed engine pins came at 436.7 to 446.9 ps.

3 Trial figures
===============

The build with both changes taken (commit 94b9908) ran to its final
database. The flat timing own check ran on it and on the committed build
of commit 02c44dd, both on the flow's parasitics
(``make flat-timing``):

==============================  =============  =============  =====
figure, ps                      02c44dd        94b9908        limit
==============================  =============  =============  =====
clk_ring insertion, SS          616.4          587.1          595
clk_ring skew, SS / FF / TT     73.2 / - / -   27.2 / 75.8 /  100
                                               47.8
clk_core insertion, SS          652.0          647.1          595
clk_core skew, SS / FF / TT     86.6 / - / -   94.9 / 81.9 /  100
                                               86.0
setup between registers, SS     +41.6          +19.8          0
hold between registers, FF      -              +10.1          0
==============================  =============  =============  =====

A dash marks a corner that was not run on that build. The 02c44dd build's
figures equal run 024's at every point that both give.

clk_ring's latest register is now the top's ``u_ring_root.ring_irq``
(587.1 ps), as the balance chain puts the top's ring registers at the
engines' mean register arrival and their own tree spreads by 16 ps about
it. The engines' clk_ring pins at up to 447.8 ps in the route_hold round, with
the engine's own tree of at most 136.2 ps, put the engines' ring registers
at about 584 ps. The margin to the limit is 7.9 ps.

clk_core's skew at SS rose from 86.6 to 94.9 ps, 5.1 ps inside its limit.
Its latest register is still a top register of a slice
(``u_slice_1.g_engine[0].high_q[88]``, 647.1 ps); the spacing rule moved the engines' clk_core pins to 335.4 to
352.1 ps routed (343.6 to 356.3 before).

The route_hold round left 5 routing violations, and route_fix cleared them
(0 left). Whole sign-off figures come from run 026, which builds this
commit from a clean checkout.
