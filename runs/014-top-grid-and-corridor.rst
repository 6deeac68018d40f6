.. ----------------------------------------------------------------------------
.. 014-top-grid-and-corridor.rst : top drop, strap ends, corridor slew
.. ----------------------------------------------------------------------------

==================================================================
Run 014: top supply grid, M7 strap ends and the corridor nets
==================================================================

1 Static drop
=============

Run 010 read 8.00% of static drop on VDD at ``u_engine_3`` and 7.53% on VSS
at ``u_engine_7`` against the top's share of 2.0%. The sign-off's segment
currents (``ir/VDD.current.csv`` of run 010) were summed by layer inside the
worst engine's outline by ``flow/lib/ir_layers.py``: each segment's I*I*R,
divided by the engine's current (124 mA), gives the drop that the layer adds
on the engine's way to the M9 pins. The same file shows every M6 supply pin
of the engine carrying current towards the engine's vertical centre line,
where the analysis draws a block's current on each of its pin shapes. The
last hop on the minimum-width M6 pins, from the nearest VIA67 to that line,
was the largest share, and the M7 straps that feed those vias came next.

The grid was changed from that table.

* M8 straps of 1.6 um every 6.4 um for each net, where they were every 25
  um, so that the thin M7 straps make hops of 3.2 um between M8 straps.
* M9 straps every 12.5 um for each net, where they were every 25 um.
* A feed band over each engine column: every group of free M7 tracks within
  1.3 um of the column's centre line carries VDD or VSS on its two outer
  tracks, with a VIA67 at each engine supply pin that it crosses and rows
  of V7 cuts (78 nm pitch, as pdngen's own arrays) up to each M8 strap.
  The middle track of a group stays free, as its cuts would stand 32 nm
  from the others.

The engine was not changed. ``flow/tnr_top/ir_estimate.tcl`` gives the
drop of a top floorplan or layout with the engines' power alone, in
OpenROAD from the DEF; on run 010's floorplan it read 8.02% on VDD, against
the sign-off's 8.00%, and the same layer shares. The table below gives the
shares at ``u_engine_3`` in run 010 (the sign-off's currents) and at
``u_engine_6``, the worst engine of the new grid (the estimate on this
run's final DEF).

==========  ================  ==============
layer       run 010 (mV)      new grid (mV)
==========  ================  ==============
M9          0.00              0.00
V8          2.78              0.97
M8          7.72              2.32
V7          2.84              1.01
M7          12.68             1.19
VIA67       1.43              1.07
M6 (pins)   33.29             2.10
sum         60.7              8.7
==========  ================  ==============

The sums are larger than the drops that the solvers report (56.0 and 6.9
mV), because a box around one engine also holds current that passes on to
its neighbours. The estimate gives 0.98% on VDD and 0.99% on VSS for the
new grid. The whole sign-off of run 015 judges it with the top's own cells.

2 Strap ends
============

pdngen ends each M7 strap at the far edge of the last M8 strap that it
crosses, so the last row of V7 cuts sat at the strap's end without the 11
nm of end enclosure that V7.M7.EN.1 asks for (118 markers in run 010, in
the fifth of the windows that the deck ran). Every M7 strap of both nets
is now lengthened by 48 nm at both ends, and the floorplan stage checks
every strap: ``check_strap_end_enclosure`` fails the stage where a strap
on M7 ends less than 11 nm past the M8 straps that it crosses. On run
010's floorplan it failed on 452 VDD straps; on the new floorplan it passes
500 VDD and 490 VSS straps. The kit's rule deck run on seven windows of
this run's GDS (band, strap ends at both die edges, the spine crossing and
the clock pin) gave no V7.M7.EN.1, V6, V7 or V8 spacing or M7 to M9 width
marker away from the windows' cut edges. Only the whole sign-off's drc
check judges the full layout.

3 Corridor nets
===============

Run 010 left 50 pins over the slew limit of 320 ps at SS. Of these, 35 lay
on the nets between the north strip and the spine. Their long legs ran up
the empty middle channel on M3 (173 to 184 um of M3 on the worst nets,
read from run 010's routed database), at three times the resistance of
M7. The other 16 were the eight engines' ``seam_out_data[31]`` pins and
their loads: inside the engine, a repair buffer 136 um from that pin drove
it, and the engine's timing view gave 326 ps at the top's load.

A first try put a second buffer for each corridor net in an island of the
middle channel at the engines' mid-height. With 251 buffers in 5.7 by 24
um, global routing overflowed there (523% of the detailed router's room at
595, 313 um), and the island was dropped. Holding the corridor nets to M6
and M7 left 352 shorts on M7 where they leave the spine. Held to M5 to M7,
the 199 nets routed with no violation. In the engine, every output port
now leaves from a buffer at its pin (233 port buffers).

4 Results
=========

The table gives this build (``build/tnr_top``, the flow of commit a365331
before the start barrier of run 015) in the sign-off's slack and electrical
checks run alone (``build/signoff/t3_quick``), against run 010 and the ECO
round of run 012.

========================  ================  ================  ================
figure                    run 010           run 012           this run
========================  ================  ================  ================
setup, SS                 -4.3 ps           +12.7 ps          -8.2 ps
hold, FF                  -5.7 ps           +4.1 ps           -7.3 ps
hold endpoints missed     102               0                 107
slew over 320 ps, SS      50 pins           52 pins           33 pins
worst slew, SS            444.7 ps          437.6 ps          399.6 ps
drop, VDD (estimate)      8.02%             -                 0.98%
========================  ================  ================  ================

The flow's timer read +20.9 ps setup and +19.2 ps hold after the route_hold
round, so it now misses the sign-off by 26 to 29 ps, against about 8 ps in
run 012. The clock trunk's 211 um drop down the middle channel on M7
(``clk_core_trunk_lead_1``) took 111.3 ps at FF in the sign-off, against
91.4 ps in run 012: the M7 trunk now runs under M8 straps that cover half
of the die, and the flow's extraction does not see that load. The engines
are then clocked about 20 ps later, which costs hold at the engines' inputs
and setup on the AXI ready path. The slew misses that remain lie on scan and
corridor nets that run under the same M8 straps (``u_axi_rd`` queue scan
inputs, 398 ps).

5 Not done
==========

The estimate of section 1 leaves out the top's own cells (about 20 mW of
the block's 711 mW in run 010). The engine was rebuilt with its port
buffers, and its whole sign-off runs again in run 017. A build with M8
every 12.8 um, which halves the straps' load on the trunk, was started
after this run's figures were read; run 017 signs off the flow with M8
every 6.4 um, so its slack and slew are expected to miss as above.
