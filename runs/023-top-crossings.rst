.. ----------------------------------------------------------------------------
.. 023-top-crossings.rst : nets across the engines under their pins
.. ----------------------------------------------------------------------------

==================================================
Run 023: nets across the engines under their pins
==================================================

1 Cause
=======

Run 020 traced every slew miss of the top to the nets between the north
strip and the spine. About 600 of them cross the north row of engines, and
both ends of each stood within 40 um of the die's centre. The pin placer
had packed each AXI bus tight within its region (the 256 read data pins in
52 um, the write data pins in 85 um), and placement drew the strip's
registers and the spine's queues to the middle. The crossings then ran
side by side over the engines or up the middle channel, and repair made
200 um wires between buffers at the channel's two mouths.

2 Change
========

The top's floorplan and placement were changed as follows, in commit
700b205. The engine did not change.

- The AXI pins stand in channel and bit order (AR, AW, W, R, B) at an even
  pitch of 0.64 um on M3, centred on the north edge, so that they take the
  450 um that the floorplan gives them.
- After the first placement, the AXI port stage is placed under its pins
  in the strip: the register that captures an input or launches an output,
  the buffers and inverters between it and the pin, the gate that feeds it
  its own output back, and the clock gate of the write data registers.
  Every other cell leaves the strip for the spine, and a blockage keeps the
  strip closed to timing-driven placement. The 14,687 buffers that
  timing-driven placement adds are removed after it: moved to the spine,
  they had left one crossing for each pin of the strip (1,862 in all).
- Each net that then crosses gets a leg of its own: a BUFx12f at a driver
  in the strip with a landing buffer straight below it at the spine's edge,
  or, for a driver in the spine, a BUFx12f at the spine's edge under the
  strip's loads. The leg is held against repair on M5 to M7, and the spine
  side of each is left to repair. Nets of more than 64 pins (the scan
  enable) are left to repair. The same search runs after the clock tree,
  after global routing and in every routed round.
- The north strip's clock subtrees are balanced 25 ps later than the
  engines' registers at the slow corner. Balanced level there, they came
  60 ps early at the fast corner, since their buffers speed up more than
  the engines' long trunk does (run 019, flat skew 108.1 ps at FF).

3 Trial
=======

The top was built from its synthesis to its final database in
``/var/cache/tawny/slew_build``, on the engine views and GDS of run 019
(``make top-finish THREADS=8 CPUS=0-7`` with ``TOP_ENGINE_VIEWS`` and
``TOP_ENGINE_GDS`` named). The figures below are the layout tool's readings
from its stage logs and reports (``STAGE.timing.rpt``), on the parasitics
that its extraction writes, and the leg counts are from the saved DEF. The
flat figures were read by a short script outside the repository that loads
the two netlists and parasitics as the flat own check does and lists the
clock arrival at every clk_core register. They are not the own check's
output.

=============================================  ==============  ==============
top                                            run 019         trial
=============================================  ==============  ==============
nets across the engine row, held               201             751 legs
legs by 50 um of x, fewest and most            -               4 and 111
global routing congestion, total               27              2,578
detailed routing violations, route             0               0
detailed routing violations, route_hold        0               8
setup after the clock tree                     -159.1 ps       -69.8 ps
setup / hold, route                            -0.04 / -54.3   -49.0 / -26.3
setup / hold, route_hold                       +18.5 / +13.8   +5.3 / +16.8
slew pins over 320 ps, route                   72              0
slew pins over 320 ps, route_hold              77              0
standard cells, final                          1,599,926       1,589,104
flat clk_core skew, SS / FF                    83.9 / 108.1    85.6 / 77.7
flat clk_core insertion, SS                    723.1 ps        651.0 ps
=============================================  ==============  ==============

The standard cell counts include fill. The legs spread over the whole span
of the pins, from 4 to 111 in each 50 um of x, where run 019's crossings
stood 333 to a 50 um bin at the centre. The global router's congestion
rose, nearly all on M4 (1,983) and M2 (591) in the spine, where the wires
from the landing buffers run along to the logic at its centre, and the
detailed router cleared it with no violation. The worst setup path after
the last round is an AXI ready input that crosses twice in one cycle, down
to the spine's select logic and back up to the address registers' load
enable. It met with 5.3 ps to spare, against 18.5 ps in run 019.

The clock arrivals by region are given below, in ps from the clock pin.
The engines' registers come about 70 ps earlier than in run 019, which
lowers the insertion delay. The likely cause is that the trunk's way down
the middle channel is no longer crowded by the crossing nets; this was not
traced.

=====================  ===================  ===================
registers              SS, min to max       FF, min to max
=====================  ===================  ===================
engines                565.4 to 621.3       405.7 to 450.8
north strip            631.9 to 649.1       379.3 to 396.4
spine                  579.5 to 651.0       382.8 to 457.0
=====================  ===================  ===================

4 Sign-off
==========

The sign-off's electrical, slack and clocks checks were run on the trial
build while the whole run of the same commit went on (run 024):

.. code-block:: sh

   taskset -c 0-6 signoff run signoff/tnr_top.toml -j 6 --only electrical,slack,clocks \
       -D build=/var/cache/tawny/slew_build -D engine=/var/cache/tawny/clean_build2 \
       --out /var/cache/tawny/slew_build/signoff/trial

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1591 s
           fail pending/slew/*: nothing fails under the pending row tnr_top:electrical:slew/*: remove the row
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 1592 s
   PASS  clocks       16 of 16 items passed, 2617 s
   figures: period_ns=0.941 setup_slack_ns=0.005617 hold_slack_ns=0.016817

Slew, capacitance and fanout pass at every corner. The one item that
failed is the pending row of slew, which the sign-off fails once nothing
under it fails. Setup passes by 5.6 ps at SS and hold by 16.8 ps at FF, and
the clocks check, port skew among it, passes.

5 Not covered
=============

The last round's router left 8 shorts in the spine's lower half (x 517 um),
which this trial's flow reported and did not stop on. They were found by
the LVS check of run 024, and the ``route_fix`` stage of commit 0d75d3e
cleared them on this trial's database in one pass over their 16 nets, with
setup +5.4 ps and hold +4.5 ps in the layout tool's reading.

The trial was not judged by the whole sign-off. Run 024 built the same
flow from a clean checkout, and its top sign-off was cut off; run 026
judges this flow with the clk_ring trunk of run 025 added. The flat figures of section 3 come from a
script outside the repository, not from the own check.
