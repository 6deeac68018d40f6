.. ----------------------------------------------------------------------------
.. 010-make-signoff.rst : both levels from a clean checkout, whole sign-off
.. ----------------------------------------------------------------------------

===============================================================
Run 010: make signoff from a clean checkout, both levels whole
===============================================================

1 Run
=====

A clean clone of commit ef7a9ec, beside the background folder so that the
sign-off could compare the locked limits, was given an empty build folder
under ``/var/cache`` and built with

.. code-block:: sh

   make signoff THREADS=8 CPUS=0-7

which synthesized and laid out the engine to its GDS and views, the top on
them to its merged GDS, ran the whole sign-off of the engine and then of the
top, and then the rule checker on every routed database of both levels and
the project's own checks. The target took 2 hours 26 minutes from 05:21: the engine 4 minutes from
synthesis to GDS and views, the top 8 minutes, the engine's sign-off 35
minutes, the top's 91 minutes and the rule checker and own checks 6
minutes. It ended with exit 2, as the top's sign-off and two own checks
failed.

An earlier clean run of the same flow was spoiled and thrown away: a make
call from the working copy named the clean build folder, and since the
stamps hold the paths of their inputs it rebuilt both levels in it, with 3
threads, while the engine's sign-off was reading it. A second start, in a
clone under ``/var/cache``, had no background folder beside it, so the lock
check had nothing to compare, and it was restarted from the clone above.

2 Engine
========

The engine's whole sign-off ended in SIGNOFF PASS, as in run 007: 29 checks
passed, and frozen, antenna, rebuilt, levels and faults had nothing to
judge. Its record check found every figure within 2% of
``runs/signoff.csv``, so the build repeats that of run 007. Lines from its
report:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           drop/VDD 0.52357 % (at most 1), drop/VSS 0.46514 %
   PASS  drc          ran 258 rules
   PASS  lvs          0 shorts, 0 of 458 ports lack their label on their pin
   PASS  mutants      all 86.667 % (26 of 30), control 90 % (18 of 20)
   PASS  coverage     lines 99.875 %, branches 99.223 %
   PASS  record       every figure within 2% of runs/signoff.csv
   SIGNOFF PASS tnr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +42.8 ps (shift mode, SS; +71.4 ps in functional mode) and hold
+4.2 ps (FF).

3 Top
=====

The top's flow ended its functional ECO round at +12.6 ps setup and +7.0 ps
hold in the flow's timer, and its final stage at +4.3 and +6.4 ps. Its
registers are clocked at 593.7 to 665.5 ps at SS and the engine pins at
367.6 to 380.7 ps. The whole sign-off gave the lines below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  bench        14 of 14 items passed, 123 s
   N/A   antenna      the kit has no antenna rules
   OPEN  equiv        5 of 6 items passed, 370 s
   PASS  crossings    17 of 17 items passed, 397 s
   PASS  placement    4 of 4 items passed, 874 s
   PASS  gatesim      20 of 20 items passed, 950 s
   OPEN  rtl          5 of 6 items passed, 1063 s
   OPEN  mutants      1 of 2 items passed, 1410 s
   PASS  power        4 of 4 items passed, 2481 s
   PASS  lvs          7 of 7 items passed, 2720 s
   OPEN  electrical   7 of 13 items passed, 2944 s
   PASS  parasitics   3 of 3 items passed, 2944 s
   FAIL  slack        39 of 42 items passed, 2947 s
   PASS  corners      11 of 11 items passed, 2947 s
   PASS  grid         7 of 7 items passed, 3671 s
   PASS  macros       7 of 7 items passed, 3957 s
   PASS  constrained  19 of 19 items passed, 4432 s
   PASS  clocks       16 of 16 items passed, 4432 s
   PASS  exceptions   3 of 3 items passed, 4432 s
   PASS  sdc          23 of 23 items passed, 4433 s
   FAIL  ir           0 of 2 items passed, 4674 s
   PASS  routing      6 of 6 items passed, 5146 s
   FAIL  drc          3 of 4 items passed, 5458 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tnr_top (not signed off): 22 passed; failed: ir, drc, slack; open: mutants, equiv, rtl, electrical, record

The failed and open items are given below with their causes.

==========================  ==============================================================
item                        figure and cause
==========================  ==============================================================
slack:setup/func/SS         -4.3 ps, ``axi_arready`` to ``u_axi_rd.ar_used_q[1]``, 1
                            endpoint; the flow's timer gave +4.3 ps
slack:hold/func/FF          -5.7 ps, ``u_slice_1.g_engine[1].low_q[35]`` to
                            ``u_engine_3/win_data[35]``, 102 endpoints, 0.247 ns in all;
                            the flow repaired hold with a 10 ps margin and read +6.4 ps
slack:hold/shift/FF         the same 102 endpoints
ir:drop/VDD, drop/VSS       8.00% (56.0 mV at ``u_engine_3``) and 7.53% (52.7 mV at
                            ``u_engine_7``) against 2%, at the engines' centres; the top's
                            way into the engines, M7 straps of two minimum-width wires
                            every 5.12 um and single VIA67 cuts onto the engines'
                            minimum-width M6 pins, is the likely cause
drc:rule/V7.M7.EN.1         118 markers in the 1,000 of 4,998 windows that the deck ran,
                            all at y 5.3 um: V7 cuts where the lowest M8 strap meets the
                            ends of the M7 straps lack end enclosure
electrical:slew/*           50 pins over 320 ps at SS, worst 444.7 ps at
                            ``rebuffer2319/A``, on nets that cross the engines on M7
                            between the north strip and the spine (129 in run 008)
mutants:all                 23 of 30 against 26, the survivors of run 009
equiv:macros, rtl:macros    128 engine ``scan_in`` pins, which the RTL ties low and the
                            chains feed; every output (418), register (19,497), clock
                            and reset is proved; listed as ``tool:`` rows, since
                            ``[[inserted]]`` takes ports only
record:run                  ``runs/signoff.csv`` has no row for the top
==========================  ==============================================================

4 Rules and own checks
======================

The rule checker reported 0 violations on the route, both ECO stages and the
final database of each level (8 databases), with the clock nets that drive
buffers or gates on M6 and M7 at the top and on M5 and M6 in the engine. The
own checks gave the results below.

======================  ======================================================  ======
check                   figure                                                  result
======================  ======================================================  ======
scan shift              16 engine chains, 32 top chains, flush and pattern      pass
unknown state, engine   engine ``synth.v``: 2 of 4 frames done, no unknown      fail
                        control output, 3,784 output words
unknown state, top      RTL and both ``synth.v``: 4 frames, no unknown output   pass
flat timing             setup +31.5 ps (SS), hold +7.0 ps (FF) between          fail
                        registers; clk_core skew 71.8 ps SS, 92.8 ps FF, 74.4
                        ps TT; insertion 665.5 ps SS (463.1 FF, 525.3 TT);
                        clk_ring skew 70.0 ps, insertion 549.9 ps SS
channels                7.92 um between each pair of columns                    pass
starting utilization    56.0%                                                   pass
SLVT share              engine 5.4%, top 9.3%                                   pass
======================  ======================================================  ======

The engine's unknown-state run was also made on the engine netlist of run
003 (``build/pnr``), with the same result, so it does not follow from this
build. The engine stops after the core reset alone and the ring reset alone
that the bench applies after its second frame, while the top's run with the
same resets finishes four frames on RTL and on both netlists. Its cause is
not traced in this run. Run 011 traced it to the bench: its fixed window
of 16,000 cycles a frame was sized for eight blend lanes, and a searching
frame at four lanes takes 16,351. With the bench mended, the same netlist
finishes four frames with no unknown output.

5 Not run or unmet
==================

The top is not signed off. Its misses stand in ``signoff/pending`` with the
figures above. Hold at the engine inputs and the one AXI ready path are a
few picoseconds short and call for a wider hold margin in the ECO round; the
drop, the V7 enclosure, the slew on the nets across the engines and the
insertion delay call for changes to the top's power grid, floorplan and
trunk. The DRC deck ran on a fifth of the top's windows, as the sign-off
draws them, so the count of V7 markers over the whole die is not known.
The top's figures were not recorded in ``runs/signoff.csv``. The engine's
figures of this run are those already recorded.
