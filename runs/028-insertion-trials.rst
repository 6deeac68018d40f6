.. ----------------------------------------------------------------------------
.. 028-insertion-trials.rst : top register tree balance, four trials
.. ----------------------------------------------------------------------------

======================================================
Run 028: the top's register tree balance, four trials
======================================================

1 Where the latest registers lie
================================

Run 026's flat timing own check read the clk_core insertion delay at
647.1 ps at SS against 595, and the skew at 94.9 ps against 100. Its final
databases were timed again flat at SS and FF with a short script outside
the repository, which gave the late clock arrival at every register by
group (the top's modules and each engine), the arrival at each engine's
clock pin, and each top register's arrival beside its location in the final
DEF. The groups are given below (SS, ps from the top's clock pin).

==========================  ======  ======  ======  =====
group                       min     mean    max     count
==========================  ======  ======  ======  =====
engine clk_core pins        335.1   347.4   353.2   8
engines' registers          553.2   584.5   612.8   146,600
``u_slice_0`` to ``_3``     552.3   608.9   647.1   14,664
``u_axi_rd``                559.5   600.5   646.1   1,473
``u_axi_wr``                558.5   620.9   641.5   1,181
``u_seam``                  558.0   593.2   629.2   1,062
``u_ring_root``             566.2   615.9   623.2   334
==========================  ======  ======  ======  =====

Every engine tree takes 218 to 260 ps from its pin, 237 ps on average.
Both ends of the flat range are top registers, at SS and at FF alike
(371.9 and 453.9 ps at FF, both in the slices), so the top's own register
tree sets both the skew and the insertion delay. Two causes were found.

- The top's trees are balanced to the engine pins' mean arrival plus a
  fixed 260 ps (``engine_clock_latency``), measured on the engine of run
  007. The engine of run 026 clocks its registers 232.5 ps after its pin on
  average in its own timing, and 237 ps in the flat timing, where its pin
  sees the trunk's slew. The top's registers therefore average about 25 ps
  after the engines'.
- The spine tree's leaves spread by 91 ps. Its registers east of
  x = 750 um average 568 ps, and those between x = 300 and 600 um about
  621 ps. The registers on one leaf net lie within 2.7 ps of each other
  (median over 683 leaf nets), so the spread lies between leaves. The
  earliest and the latest leaf both belong to the subtrees that the tree
  builder made under clock gates (``clkbuf_leaf_3__21351_`` at 554.2 ps,
  ``clkbuf_leaf_5__21373_`` at 645.2 ps), which it does not balance
  against the rest.

2 Trials
========

Each trial rebuilt the top from its floorplan to GDS on a copy of run 026's
build folder, with ``make engine-gds engine-views top-gds`` on cores 0 to 7.
The engine's stages were reused from their stamps and only its views were
written again. The changes stand on the branch ``insertion-trials`` of
this repository (commits e56e6eb, 3b96ade and 1d25472). None is taken
here, and the committed flow is run 026's.

- **Engine latency from the engine's views (every trial).** The engine's slow-corner
  view session wrote each clock's mean register latency (clk_core
  232.5 ps, clk_ring 119.7 ps), and the top's balance read it in place of
  the fixed 260 and 135 ps.
- **Half a buffer from the chain's own buffer.** The balance stops within
  half a buffer of its target, and a group whose chain was not changed in
  a round kept a fixed 25 ps for that buffer, so that the first trial left
  the top's clk_ring registers 10.5 ps after the engines'. The step was
  taken from the delay of the chain's last buffer. A build with this change
  alone was stopped in its route_fix stage, as the later trials hold it.
- **Spine leaves levelled (second trial).** In the first routed round, every leaf buffer
  of the spine tree and of the north subtrees that came more than half a
  buffer before its group's latest leaf got a chain of BUFx2 at its input,
  sized by the delay that one such buffer added (15.6 ps), before the
  groups were balanced. It took 196 buffers on 92 of the spine tree's 94
  leaves, and the leaves' means went from 536.3-621.2 ps to 609.8-628.2 ps.
  The walk stopped at the clock gates, so their own gated subtrees were not
  levelled.
- **Every register net levelled (third trial).** The walk went on through
  the clock gates, and took every net that clocks registers: ahead of its
  driver, a buffer or a clock gate, where registers are all that the net
  drives, and ahead of the registers themselves where the net drives 16 or
  fewer of them beside other clock cells. It took 1,493 buffers on 668 of
  the spine tree's 670 register nets, which went from 532.5-635.8 ps to
  613.6-644.3 ps (18.2 ps a buffer), and the balance then took three
  buffers off the spine's root chain.
- **The clk_ring tree levelled too (fourth trial).** The top's clk_ring
  tree was levelled in the same way (23 buffers on 23 of its 25 register
  nets) before its balance.

The results are given below (ps, flat timing of the final databases on the
flow's parasitics; the second trial from its route_hold database, timed by
the same script, as its route_fix stage was stopped).

===================================  =======  =======  =======  =======  =======  =====
figure                               run 026  first    second   third    fourth   limit
===================================  =======  =======  =======  =======  =======  =====
engine clk_core pins, SS             335-353  350-361  349-360  351-361  350-360  -
top registers, SS                    552-647  532-646  519-645  569-635  567-634  -
engines' registers, SS               553-613  567-621  566-619  568-620  568-620  -
clk_core insertion, SS               647.1    645.6    645.4    634.7    634.3    595
clk_core skew, SS                    94.9     114.0    126.4    67.0     67.3     100
clk_core skew, TT                    86.0     103.5    -        69.4     68.6     100
clk_core skew, FF                    81.9     106.5    111.6    90.0     89.5     100
clk_ring insertion, SS               587.1    605.9    606.5    606.5    587.7    595
clk_ring skew, SS / TT / FF          27.2 /   34.9 /   -        28.2 /   21.0 /   100
                                     47.8 /   53.8 /            52.0 /   60.0 /
                                     75.8     81.8              80.1     84.7
setup between registers, SS          +19.8    +36.5    -        +25.4    +45.6    0
hold between registers, FF           +10.1    +10.1    -        +10.1    +10.1    0
router markers after route_fix       0        51       65       0        0        0
===================================  =======  =======  =======  =======  =======  =====

The first two trials are worse than run 026. With the top's registers
balanced earlier, the early branches of the spine tree came before the
engines' earliest registers, and the skew failed at every corner. The
second trial's levelled leaves did not reach the earliest registers, which
sit on the leaf nets of the clock gates' own subtrees (the earliest,
``u_slice_3``'s ``data_q`` registers on ``clkbuf_leaf_3__21347_``, at
519.0 ps).

The third trial brings the top's registers inside 569 to 635 ps, the
slices inside 570 to 611 ps, and the SS skew from 94.9 to 67.0 ps. Its
clk_core insertion falls by 12.4 ps to 634.7 ps, at a port register of
``u_axi_rd`` in the north strip, and the engines' latest register is at
620.4 ps. Its clk_ring insertion fails at 606.5 ps, as the top's ring registers
stayed 8 ps after their target and their own tree spreads over 22 ps. The
fourth trial levels the ring tree too, and its flat check fails on the
clk_core insertion alone, as run 026's does, at 634.3 ps against 647.1,
with the SS skew at 67.3 ps against 94.9. It gives up margin at FF, where
the clk_core skew rises from 81.9 to 89.5 ps and the clk_ring skew from
75.8 to 84.7 ps, and it adds 1,519 clock buffers, whose effect on the
sign-off's clock slew, port skew and hold was not read in this run. In every trial the trunk's routing differed from
run 026's, trunk_equalize added two buffers on each trunk, and the engine
pins came 8 to 15 ps later, so the engines' latest register alone lies
25 ps over the limit.

3 Not taken, not run
====================

No trial is in the committed flow, so the insertion row of signoff/pending
stands at run 026's 647.1 ps. The fourth trial went to a whole sign-off
from a clean checkout in run 029 and failed its slack check at the slices'
clock gates (-63.0 ps at SS). The trials were judged here on the figures
that the flat check holds to a limit, and its notes, which give -62.8 ps of
setup at SS and -24.4 ps of hold at FF on paths with ports and clock gates
for the fourth trial, were not read. Even with the gates mended, the
engines' own registers (up to 620.4 ps) stay over the limit until the
trunk or the engine tree is faster.

The route_fix stages of the first two trials went the wrong way. In the
first, 7 router markers grew to 51 and the build went on to its GDS. In the
second, 8 grew to 65 after two passes, and the stage was stopped in its
third. The third trial's cleared 2 to 0. Run 026's
route_fix had cleared 5 to 0. The stage routes again the nets within a
growing reach of each marker, and the flow does not fail when markers are
left, which sign-off's DRC and LVS would find. This is listed as a weakness
of the flow. No sign-off, rule check or own check but the flat timing ran
on either trial.
