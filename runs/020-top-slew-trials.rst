.. ----------------------------------------------------------------------------
.. 020-top-slew-trials.rst : the top's slew misses traced, two more trials
.. ----------------------------------------------------------------------------

===================================================
Run 020: slew between the north strip and the spine
===================================================

1 Run
=====

Run 019's build of the top (commit 9ad9747, ``/var/cache/tawny/clean_build2``)
was read net by net where the layout tool's timer reported slew over the
Liberty limit of 320 ps at the slow corner, and two changes of the top's
flow were tried from its synthesis on, each on the engine views of that same
build, on 8 threads (``make top-finish THREADS=8 CPUS=0-7`` with
``TOP_ENGINE_VIEWS`` and ``TOP_ENGINE_GDS`` named). Neither is taken; both
stand on branches of their own. The figures below are the layout tool's
readings from its stage reports (``STAGE.timing.rpt``), on parasitics
extracted as the sign-off extracts them; no sign-off check ran on either
trial. The nets were read from the saved DEF of each stage by a short script
outside the repository, which summed each net's wire by layer.

2 Where the slew misses are
===========================

Run 019's top had 72 pins over the limit after routing and 77 after its last
ECO round (worst 461.2 ps at ``load_slew15959/A``). They fall in two
classes, and every one lies within 25 um of the middle channel
(x 575 to 612 um):

- 55 nets of two pins that repair made: a buffer at one mouth of the middle
  channel (y about 220 or 405 um) drives a hold buffer (HB1xp67, in a few
  BUFx2) at the other, through 176 to 187 um of wire up the channel, on M3
  or M5. The worst, ``net7888``, is a BUFx6f with 184 um of M3: 461.2 ps.
  They lie on paths between registers of ``u_axi_wr`` and ``u_axi_rd``
  that placement put on the two sides of the engine row.
- 7 corridor nets (21 pins) into ``u_axi_rd``'s read queue, 326 to
  343 ps: a BUFx12f in the north strip drives three queue registers in the
  spine through 206 to 244 um of wire, mostly M7 beside the channel.

In the sign-off's parasitics of the corridor net into bit 111 of the queue
(``net10066``, 3,353 ohm), 44.9 of its 58.5 fF is coupling to other nets,
and 13.6 fF is to ground: the corridor nets run side by side at the least
M7 pitch. The crossing nets cluster at the die's centre because both their
ends do: the read queue's registers sit at x 574 to 598 um in the spine,
and the north strip's registers and corridor buffers at x 571 to 612 um.
On the legal placement of run 019, 601 signal nets cross the engine row,
201 of them corridor nets (besides clk_core and four gated clock nets); the
corridor is found on the global placement, where the other 400 did not yet
cross.

3 Trial B: repeater bays, repeated after every repair
=====================================================

Branch ``repeater-bays``, commit 5942bf8 (on top of the bays of run 018):
the three channels of the north row keep a blocked bay of 60 um at the
row's mid-height, which the first routed round opens; every routed round
repeats in the bays each net between a channel's two mouths whose far loads
see more than 280 ps (BUFx6f), once before its repair and once after its
hold repair, then repairs slew with a margin of 10% and hold again. Build
``/var/cache/tawny/bays_build``.

- The first round (``route_shift``) opened the bays, put back 1,326 taps
  and repeated 162 nets; the repeat after hold repair found none over
  280 ps on its estimated wires.
- After that round, 36 pins were over the limit (76 in run 019's
  ``route_shift``), worst 462.0 ps at bit 199 of the read queue: its
  corridor net grew to 166.7 um of M7, 54.3 um of M6 and 47.1 um of M5
  around the bays' wires. A net made by the round's own slew repair,
  ``load_slew15642`` to ``load_slew15643``, ran 163 um of M3 up the
  channel at 456.6 ps, beside the bay.

The trial was stopped in its second round.

4 Trial C: every crossing net a corridor net, spaced on M7
==========================================================

Branch ``corridor-all``, commit 6166a9f: the corridor is found on the legal
placement and again after the repair of the clock, global routing and
every routed round; each net found gets the corridor's buffer at its
driver, is held against repair on M5 to M7, and takes a non-default rule
that keeps the next M7 track on either side free (spacing 0.096 um). Build
``/var/cache/tawny/corr_build``.

=====================================  ==============  ==============
top, flow's reading                    run 019         trial C
=====================================  ==============  ==============
corridor nets found at placement       212             663
found again after later repairs        -               0 at each stage
global routing, congestion total       27              7
setup after global routing repair      +22.0 ps        -47.9 ps
slew pins over 320 ps, route           72              276
slew pins over 320 ps, route_hold      77              256
worst slew, route_hold                 461.2 ps        633.3 ps
setup / hold, route_hold               +18.5 / +13.8   +21.6 / +14.5
=====================================  ==============  ==============

The spaced nets did not take M7 over the engines: 663 nets wanted to cross
within about 40 um of the die's centre, the router took the middle channel,
and the worst corridor net ran 153 um on M3 (layers M5 to M7 were asked
for) and 38 um on M7. The trial was stopped before its final stage.

5 What is left
==============

The crossing nets cannot each stay under about 185 um of channel or
200 um of M7, and they all cross at the die's centre. What would remove the
miss is a floorplan in which the AXI queues' registers stand under the
pins they serve, spread over the 450 um of the north edge that the pins
take, so that each crossing is a straight M7 wire of its own at its pin's
x; or repeater sites over the engines, which the engine would have to
offer as feedthroughs. Neither was tried. The slew row of
``signoff/pending`` stays, with run 019's figures.
