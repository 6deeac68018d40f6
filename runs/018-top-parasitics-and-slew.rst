.. ----------------------------------------------------------------------------
.. 018-top-parasitics-and-slew.rst : flow against sign-off parasitics, slew
.. ----------------------------------------------------------------------------

==============================================================
Run 018: the top's parasitics, hold at FF and slew in channels
==============================================================

1 Run
=====

Run 017 missed hold at FF by 3.7 ps on 38 engine window inputs and the FF
port skew of clk_core by 0.45 ps, where the flow's own timer had read
+24.3 ps of hold after its last ECO round. This run traced the difference
to the parasitics, changed the top's routed stages to extract as the
sign-off does, and tried three changes against the slew misses in the
middle channel. All trials started from run 017's build (commit b222a3d,
``/var/cache`` folders named below) with the scripts of this repository
copied beside them, on 8 threads; the sign-off checks ran with
``-D build=`` on the trial folder and ``-D engine=`` on run 017's engine.

2 Where the hold difference came from
=====================================

One session of the layout tool read run 017's final top database, the FF
libraries and the functional constraints, once with the flow's own
parasitics of that database and once with the sign-off's FF parasitics,
and timed the worst hold path of run 017 (``u_slice_2.g_engine[1].low_q[85]``
to ``u_engine_5/win_data[85]``). Everything but the parasitics was the
same. The launch side agreed within 5 ps; the capture clock's trunk did
not (FF, ps):

===========================================  =============  ==========
capture clock, trunk stage                   flow's         sign-off's
                                             parasitics     parasitics
===========================================  =============  ==========
``lead_0`` output                            30.4           29.0
wire to ``lead_1`` (211 um down the channel) 63.4           91.1
slew at ``lead_1``'s input                   190.1          274.9
``lead_1`` output                            118.3          145.2
``east_repeat`` output                       176.6          206.0
``u_engine_5/clk_core``                      298.3          331.7
hold slack                                   +26.0          -3.8
===========================================  =============  ==========

The two parasitic files give the trunk's nets the same totals (for
``clk_core_trunk_lead_1_out`` 59.4 and 60.4 fF, 4,847 and 4,911 ohm), but
not the same network. The layout tool's ``extract_parasitics`` cuts every
wire into pieces of at most 50 ohm (42 pieces of 49.6 ohm on
``clk_core_trunk_lead_0_out``); OpenROAD, which the sign-off runs, keeps a
straight wire as one piece (one resistor of 1,884 ohm with its capacitance
at its two ends). The delay calculator reads the coarse network as slower,
by 28 ps on the one 211 um stage. Run 014's reading, that the flow's
extraction did not see the M8 straps' load on the trunk, is withdrawn: both
give the trunk the same capacitance.

A DEF read into a fresh session has no resistance on its cut layers, since
the technology LEF gives none. With the kit's via resistances set (as the
sign-off sets them, from ``setRC.tcl``), OpenROAD's extraction of run 017's
final DEF, and later of the trial's, was byte for byte the sign-off's FF
parasitics.

3 Change
========

The top's stages ``route``, ``route_shift``, ``route_eco``, ``route_hold``
and ``final`` now extract the DEF they save in a session of their own
(``flow/lib/extract.tcl``, called through ``layout_extract`` in
``tools/layout.tcl``; ``tools/README.rst`` gives the tool). The engine's
stages keep the layout tool's extraction; the engine passes its own
sign-off, which extracts with OpenROAD, by +111.2 ps and +0.5 ps (run 017).
Stage stamps of the top now also cover the files that its setup sources.

4 Trial A: the ECO rounds on the sign-off's parasitics
======================================================

``route_shift``, ``route_eco``, ``route_hold`` and ``final`` were rerun on
run 017's routed database with the new extraction, before the via
resistances were added to it (``/var/cache/tawny/trial``), then checked:

.. code-block:: sh

   signoff run signoff/tnr_top.toml -j 8 --only slack,clocks,electrical \
       -D build=/var/cache/tawny/trial -D engine=/var/cache/tawny/clean_build \
       --out build/signoff/trial1

.. code-block:: text

   FAIL  slack        42 of 44 items passed, 1670 s
           fail pending/hold/func/FF: nothing fails under the pending row tnr_top:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row tnr_top:slack:hold/shift/FF: remove the row
           fail pending/port_skew/func/FF/clk_core: nothing fails under the pending row tnr_top:clocks:port_skew/func/FF/clk_core: remove the row
   OPEN  electrical   7 of 13 items passed, 1668 s
           fail slew/func/SS: 79 pins over; worst load_slew15959/A 0.4606 ns (at most 0.32), load_slew13571/A 0.443 ns (at most 0.32)
   figures: period_ns=0.941 setup_slack_ns=0.00363 hold_slack_ns=0.00268

Hold at FF now passes in both modes (worst +2.7 ps, a shift-path SI input)
and so does the FF port skew; those rows left ``signoff/pending``. Setup
fell to +3.6 ps. The flow's timer had read +55.7 ps of setup and +22.5 ps
of hold on the same database: its parasitics still lacked the via
resistances, which were added after this trial. Slew missed at every
corner (79 pins at SS, 54 at TT, 49 at FF).

5 Slew in the middle channel
============================

Every pin over the limit in the flow's reading of trial A lies in the
middle channel (x 585 to 598 um), on a net between a buffer at the spine's
upper edge (y about 220 um) and one at the north strip (y about 405 um).
Timing repair made these nets after placement, so they are neither held to
the corridor's layers nor driven by the corridor's buffer. The wire of the
worst ones in trial A's ``route_eco`` DEF:

=========  ============  =================================  ===============
net        driver        wire                               slew, SS (flow)
=========  ============  =================================  ===============
net7888    BUFx6f_SL     M3 183.6 um                        449.9 ps
net13569   BUFx10_L      M3 185.7 um                        433.9 ps
net7177    BUFx12_L      M3 184.0 um                        404.4 ps
net13496   BUFx8_SL      M5 179.0 um                        336.7 ps
net10059   BUFx12f_L     M7 206.0 um, 3 loads (corridor)    327.4 ps
=========  ============  =================================  ===============

Three changes were tried; none is taken.

- Stronger drivers. Every driver of a net over the limit was swapped to
  BUFx16f and then BUFx24 in one timing session on trial A's parasitics:
  22 and 21 of 35 pins stayed over 320 ps (worst 429.0 and 425.8 ps). The
  wire, not the driver, sets the slew.
- Soft blockages over the channels of the north row, so that repair could
  place repeaters part way up. The placer's timing-driven round and repair
  put 970 cells into the middle channel (520 rebuffers, 259 slew buffers,
  157 logic cells), global routing ended with an overflow of 15,507 tracks
  against 27 in run 017, and detailed routing still had 6,382 violations in
  its sixth iteration. The build was stopped.
- Repeater bays (branch ``repeater-bays``): each channel of the north row
  keeps a blocked bay at the row's mid-height; the first routed ECO round
  opens it, puts its taps back and repeats there each net between the
  channel's two mouths whose far loads see more than a set slew. A bay of
  24 um with BUFx12f at 240 ps (``/var/cache/tawny/trial3``) repeated 281
  nets and its ECO routing was still at 29 violations after 19 minutes; it
  was stopped. A bay of 60 um with BUFx6f at 280 ps, on the final
  extraction (``/var/cache/tawny/trial4``), repeated 162 nets and routed,
  but 36 pins stayed over 320 ps after the round (worst 462.0 ps): the
  corridor nets into ``u_axi_rd``'s queue grew from 232 to 271 um of wire,
  and repair made new long nets driven by HB1xp67 hold buffers. The trial
  was stopped before its later rounds and not checked by the sign-off.

The slew row stays in ``signoff/pending`` with trial A's figures. What the
bays leave open is a plan for the nets that later rounds make: the bays
would have to be used in every round, with no hold buffer as the driver of
a net that leaves the spine.

6 Floorplan check
=================

Run 017's engine floorplan check traced chains 0, 13 and 14 to a break at
an SI pin. Timing repair of the 8-thread placement had put CKINVDCx16
cells (clock inverters) on those chains' scan inputs, and the trace looked
back through BUF, INV and HB cells only. It now passes CKINV too and
passes run 017's final engine DEF. The bad input of ``channel-bad-input``
now also swaps the scan inputs of the hundredth flops of chains 1 and 2,
and the check fails both chains there:

.. code-block:: text

   FAIL  chain 1: 1222 elements; broken at u_out.g_slot\[1\].g_group\[22\].group_q\[28\]$_DFF_P_ SI
   FAIL  chain 2: 1221 elements; broken at u_win_in.in_data_q\[87\]$_DFF_P_ SI

7 Not done
==========

Trial A's figures come from an extraction without via resistances and from
run 017's routed database; the whole run that follows (run 019) judges the
committed flow. No sign-off check ran on the bay trials. The engine's
stages were not moved to the new extraction.
