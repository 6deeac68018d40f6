.. ----------------------------------------------------------------------------
.. 035-ring-reset-and-start.rst : ring parser reset, queued START, held word
.. ----------------------------------------------------------------------------

=====================================================================
Run 035: ring parser reset, queued START and the crossing's held word
=====================================================================

1 Defects
=========

Three defects of the RTL lost or corrupted data, and a fourth could tear a
status register. Each is mended where it occurs, in every ring node and in
every toggle crossing of both levels.

============================  ===============================================  ==================================================
defect                        cause                                            repair
============================  ===============================================  ==================================================
a packet whose byte 0 comes   the hop parsed and forwarded on the output of    the parser and forwarding take a reset released by
in the first ring cycle       the two-flop reset synchronizer, which releases  a flop on the falling edge of clk_ring, so they
after rst_ring_n rises is     two edges after the pin, so bytes 0 and 1 were   leave reset at the first rising edge after the
lost                          dropped and the node lost the packet's bounds    pin; the raw pin still clears ``out_valid`` at once
a START queued during a       the START's 64-cycle delay ran from its write,   the delay counts only while the core is idle, so
frame started before ring     and the core launched it as soon as the          a queued START waits for the frame's end and then
writes sent just before the   running frame ended                              for 64 ring cycles; a further START merges and
frame's end reached the                                                        restarts the delay
engines' cores
a base written after the      the bases were taken when the START's delay      the same repair: the bases are taken when the
next frame's START was        ended, long before a queued frame started        delay ends, after the running frame
queued was not used
the toggle crossing changed   the held word's clock gate was open through the  the gate opens on a take alone; the held word has no
its held word in the          sender's reset (``send_take | ~rst_send_n``)     reset value, so nothing needs it open in reset
sender's reset
============================  ===============================================  ==================================================

The documents state the new rules: specification 3.2 (the parser's own
synchronizer, and the held data as the exception to open clock gates in
reset), interface datasheet 4.1 (a release within 4 ns after a clk_ring
edge lets byte 0 come at the next edge) and 4.2 (START counts its delay
while the core is idle).

2 Tests
=======

Each defect has a test that failed on the RTL before the repair (commit
74cd54a) and passes after it:

==============================  ==========================================================  =====================================================
test                            checks                                                      before the repair
==============================  ==========================================================  =====================================================
engine ``ring_first``           reads and a write whose byte 0 comes at the first edge      "read of ID in the first ring cycle after
(``+test=reset_ring,            after a release 1 ns after an edge are taken and forwarded  rst_ring_n: not forwarded, so not taken"
ring_first``)                   one cycle later; a release at 3 ns too
top ``ring_first``              the same at the top, for node 0, engine 7 and a write of    "read of top register 00 in the first ring cycle
(``+test=ring_reset,            engine 3's CURVE_0 and of CUR_BASE_LO, with read-back       after rst_ring_n never came back, so no node took it"
ring_first``)
top ``queued_curve``            a broadcast of CURVE_0 whose byte 6 enters node 0 k = 0,    "engines 2 3 4 5 6 7 ran frame 1 on the old curve"
                                2, 4, 6 and 8 ring cycles before the running frame's last   (k = 4); all eight at k = 0 and 2
                                write response; the queued frame's output must match the
                                model in every stripe
top ``queued_base``             OUT_BASE_LO, then CUR_BASE_LO, written while the frame      "wrote 0 of 960 tiles at OUT_BASE 4623ffc000"
                                before a queued START runs; every tile must use the new
                                base
``make toggle-check``           a unit testbench of ``tnr_toggle_transfer`` wired as the    "0 landed whole, 62 landed with another word, 31 not
(``tests/crossing/``)           frame report crossing, with rst_core_n asserted 20 to 43    at all, 93 with the held word moved"
                                ns after each take in 0.25 ns steps: the held word must
                                not move before it is taken, and every event carries the
                                word last taken
==============================  ==========================================================  =====================================================

The sign-off allows twelve runs a bench, so a ``+test=`` entry may now name
several tests, run in order. The toggle testbench runs in ``make ci``, not in
the sign-off, since at the top's ports a report lost in the crossing looks
like one that never came. Not tested: a release of rst_ring_n in the second
half of a ring cycle, a queued START with a write landing near the end of
its 64-cycle delay, the HI base registers and REF_BASE, and the crossings
from clk_ring to clk_core in the unit testbench.

3 The engine's clk_ring tree
============================

The first form of the parser's synchronizer, an asynchronous-reset flop
behind a clock inverter, made the engine's clk_ring tree 70 ps later at the
clock stage. So did a plain falling-edge flop with the raw pin ANDed into
the parser's reset, and the same flop with the pin ANDed into ``out_valid``
alone. Without the pin the tree stayed as before. ``runs/035/ring_sinks.tcl`` showed
the cause: in the late builds the ring registers lay 70 um north of the
south edge, where the configuration registers had moved, and the tree
needed more levels to reach them. The floorplan now keeps the clk_ring
registers and clock gates in a region of 70 x 20 um in the south strip by
the ring pins.

==========================================  =====================  ===============================
engine build (clock stage, 8 threads)       clk_ring tree, ps      ring registers lie in, um
==========================================  =====================  ===============================
before the repair (74cd54a)                 133.2 to 134.9         x 71.6-147.1, y 1.1-17.3
inverter and asynchronous-reset flop        204.5 to 208.8         not measured
falling-edge flop, pin into parser reset    200.9 to 205.0         x 147.9-212.7, y 10.3-91.3
falling-edge flop, no pin                   137.4 to 143.7         x 21.3-150.9, y 1.4-31.1
falling-edge flop, pin into out_valid       198.3 to 204.3         x 23.8-212.8, y 1.6-83.4
the same with the ring region (taken)       129.1 to 135.8         x 71.3-139.8, y 1.1-20.8
==========================================  =====================  ===============================

The falling-edge flop has no scan twin in the chains, which shift on one
edge, so the floorplan now swaps rising-edge flops alone. The engine's
constraints start rst_ring_n on clk_ring, as the top's do, since the flop's
D is an endpoint. The crossing check's reset scheme asks for two stages, so
the single stage and the raw pin's clear of ``out_valid`` are entries of
scheme ``other`` at both levels, which the check prints as not verified.

4 Builds
========

Both levels were built from an empty build folder with 8 threads on cores
0 to 7: the engine (``make engine-gds engine-views``, 5 minutes) and then
the top (``make top-gds``, 23 minutes). The engine's abstract gives a mean
register arrival of 235.4 ps for clk_core and 115.7 ps for clk_ring after
the pins, and the top's balance latencies (260 and 135 ps) passed the clock
stage's check. The flat timing check of that top (build A) missed the
clk_ring insertion by 4.8 ps: the latest clk_ring register, one of the top's
own, came 599.8 ps after the port. The top's ring registers are balanced to
``ring_engine_latency`` after the engine pins, which was set when the
engine's mean was 124 ps. At 120 ps (the engine's mean plus 4.3 ps) the top
was built again from its floorplan (build B, commit 4202322). Its route_eco
stage first stopped on a destroyed instance: the balance of the north roots
walked a list of all instances, from which one balance had removed a
buffer. The roots are now listed by name first, and the eco stages ran
again.

==========================  ==================  ==================
figure                      build A (135 ps)    build B (120 ps)
==========================  ==================  ==================
flow final setup, SS        +8.1 ps             +17.9 ps
flow final hold, FF         +8.3 ps             +10.3 ps
flat setup, SS              +24.6 ps            +38.7 ps
flat hold, FF               +8.3 ps             +10.1 ps
clk_core insertion, SS      662.5 ps            647.0 ps
clk_core skew, SS           93.0 ps             96.6 ps
clk_ring insertion, SS      599.8 ps            589.5 ps
clk_ring skew, FF           68.9 ps             93.7 ps
==========================  ==================  ==================

Build B is taken. Its whole sign-off follows in section 5.

The engine's outline follows its synthesized netlist and came to 288.144 x
180.9 um (52,125.2 um2; 288.6 x 180.9 um before), within the outline goal
of 52,300 um2.

5 Sign-off
==========

The engine's whole sign-off, run in the checkout of commit 3b4b1fb, whose
RTL, flow and engine constraints build B's engine shares byte for byte
(``taskset -c 0-7 signoff run signoff/tnr_engine.toml -j 8 --record``, 34
minutes), passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 721 s
   PASS  ir           2 of 2 items passed, 1562 s
   PASS  mutants      2 of 2 items passed, 2001 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ================================================
figure                      engine, run 035
==========================  ================================================
setup, func                 +107.5 ps (SS)
setup, worst                +25.7 ps (shift, SS, rst_core_n through the
                            test bypass, bounded at 941 ps)
hold                        +8.3 ps (FF)
static drop                 0.55% VDD, 0.48% VSS, against 1.0%
mutants                     26 of 30, 18 of 20 control
coverage                    lines 99.9%, branches 99.1%
size                        49,450 cells at synthesis
==========================  ================================================

The top's whole sign-off on build B, run in the checkout of commit c474f04
(``taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --record``, 113
minutes), ended SIGNOFF FAIL: 27 checks pass, the mutant check stays open under its
pending row, and the crossing check failed on one name of the raw core
reset's list:

.. code-block:: text

   FAIL  crossings    17 of 18 items passed, 1274 s
           fail other/rst_core_n#2: u_ring_root.u_report.u_cg_hold.u_icg: matches no
           crossing that an earlier entry has not taken
   OPEN  mutants      1 of 2 items passed, 1321 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  slack        42 of 42 items passed, 3834 s
   PASS  ir           2 of 2 items passed, 4754 s
   PASS  drc          3 of 3 items passed, 5728 s
   PASS  clocks       16 of 16 items passed, 6064 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL tnr_top (not signed off): 27 passed; failed: crossings; open: mutants

The list names every register and clock gate that the raw core reset
reaches through the consensus term of its test bypass. The report
crossing's hold gate left that list with the repair of its enable, which
no longer holds ``~rst_send_n``. Commit 7443729 takes the name out, and the
crossing check run alone on the same build with that configuration passed:

.. code-block:: text

   PASS  crossings    18 of 18 items passed, 125 s

The whole sign-off was not run again on it.

==========================  ================================================
figure                      top, run 035 (build B)
==========================  ================================================
setup, func                 +33.5 ps (SS, axi_arready to the AXI read
                            address)
setup, worst                +23.2 ps (shift, SS, rst_ring_n through the
                            test bypass, bounded at 941 ps)
hold                        +20.7 ps (FF)
slew and capacitance        0 pins over at every corner; worst slew 263.9
                            ps at SS against 320
port skew, clk_core         38.9 ps at SS, 23.8 ps at FF, against 47.05
clock slew                  50.3 ps at TT against 60
static drop                 1.00% VDD, 1.04% VSS, against 2.0%
LVS, DRC, routing           pass
mutants                     23 of 30 (open), control 19 of 20, the seven
                            survivors of run 026 (0, 1, 3, 8, 21, 22, 24)
coverage                    lines 99.7%, branches 99.2%
size                        40,360 cells against 45,000
==========================  ================================================

Both runs were made with ``--record``, and the figures they wrote to
``runs/signoff.csv`` are committed.

6 Own checks
============

On build B (``make -k engine-rules top-rules scan xcheck channel-check
vt-check throughput-check`` and ``make flat-timing``):

==========================  ==========================================  =======
check                       figure                                      verdict
==========================  ==========================================  =======
rules                       0 violations on 10 routed databases         pass
                            (``signoff/reports/035/``)
scan                        16 engine and 32 top chains shift clean     pass
unknown state               engine netlist, top RTL and netlist         pass
channels                    7.92 um against 8                           pass
utilization                 56.0%                                       pass
SLVT                        5.9% engine, 8.9% top, against 25%          pass
load over 8 memory seeds    124.00 cycles a block on every seed,        pass
                            against 124.34
flat timing                 clk_core insertion 647.0 ps at SS           FAIL
                            against 595; the rest in section 4
==========================  ==========================================  =======

The channel check first failed on the falling-edge flop, as a flop with a
scan twin left unscanned; it now asks that every rising-edge flop be
scanned (commit df3290c), and fails on a copy of the engine's DEF with one
scan flop turned back into DFFHQNx1.

7 Not checked
=============

The crossing check takes the parser's single-stage synchronizer and the raw
pin's clear of ``out_valid`` on their reason; the synchronizer's settling
time, half a clk_ring period, is judged by no check. The whole top
sign-off was not run again with the corrected crossing list. Build A was
judged by the flat timing check alone; its sign-off was stopped after its
``rtl`` check once build B was taken. The clk_ring insertion passes with
5.5 ps to spare and the FF clk_ring skew with 6.3 ps.
