.. ----------------------------------------------------------------------------
.. 016-insertion.rst : clock insertion delay, three attempts
.. ----------------------------------------------------------------------------

==================================================
Run 016: clk_core insertion delay, three attempts
==================================================

1 Run
=====

The specification's section 8.3 holds every register of both levels within
595 ps of the edge at the top's clock pin. Run 010 read 665.5 ps at SS. Three
changes to the clock network were tried, each built from its first changed
stage with

.. code-block:: sh

   make engine-gds engine-views top-gds THREADS=4 CPUS=4-7
   make flat-timing THREADS=4 CPUS=4-7

on cores 4 to 7, one after another in the same build folder. The flat check ran in both
modes at SS, FF and TT on each routed pair of levels. Variants of the
engine tree were first judged at global routing, and variants of the trunk
at the clock stage on estimates from the extraction rules. The engine's
sign-off ran its slack, clocks and electrical checks alone, in
``build/signoff/a1_engine``:

.. code-block:: sh

   taskset -c 4-7 signoff run signoff/tnr_engine.toml --only slack,clocks,electrical -j 4 --out build/signoff/a1_engine

The attempts were built on the branch ``clock-trials`` of this repository
from commit dfa448b (engine tree 5169849, trunk topology 29ab98c), in a
work tree of its own. The first build repeats the flow as committed, and its figures stand for
"before" below. They differ from run 010's (insertion 670.0 ps against 665.5, skew
77.3 ps against 71.8 at SS), most likely through the route_hold round that
run 012 added.

2 Where the time goes
=====================

The worst clock path of the first build ends at a slice register of the
top, whose register tree is balanced to the engines' mean register arrival.
The path to the latest engine register is given below (SS, extracted, flat
timing, ps).

==========================================  =====  =====  =======
stage                                       wire   cell   arrival
==========================================  =====  =====  =======
port, driving cell into 6 loads (9.5 fF)    -      33.0   33.0
``lead_0`` (north strip)                    1.5    30.4   64.9
``lead_1``, 211 um down the channel         56.4   40.9   162.2
``east_repeat``, 148 um, both branches      54.2   35.9   252.3
``east_branch``, 148 um                     34.4   35.6   322.4
``tap_2``, 148 um                           31.7   27.4   381.5
engine root at the pin                      2.4    20.0   403.8
engine tree, 3 levels to the gate           35.5   100.7  540.0
clock gate                                  4.3    27.2   571.5
gated tree, 2 levels                        8.0    65.5   645.1
register clock pin                          5.0    -      650.1
==========================================  =====  =====  =======

The latest top register, ``u_slice_3.g_engine[0].g_entry[0].data_q[23]``,
is clocked at 670.0 ps, 34 ps after the mean of the top's registers. The
trunk's nets extract at 15 to 18 ohm a micron on M6 and M7 with their vias,
against 11.9 and 12.5 in the kit's layer values, and at 0.14 to 0.19 fF a
micron.

3 Attempts
==========

3.1 Engine tree
---------------

The engine tree was built with no named root cell, so that the builder
sizes the buffer at the pin to its wire, with a slew aim of 50 ps and
BUFx16f and BUFx24 added to the buffer list (``flow/tnr_engine/clock.tcl``,
``flow/tnr_engine/setup.tcl``). The top's ``engine_clock_latency`` follows
the routed engine's mean register latency, 234.6 ps (``flow/tnr_top/setup.tcl``).
The table gives some of the variants tried at global routing (SS, estimated on the
global routes, ps).

=============================================  ==============  =====  =====
engine tree variant                            registers       mean   skew
=============================================  ==============  =====  =====
as committed                                   243.3 to 274.9  260.1  31.6
estimates from the extraction rules            254.5 to 280.6  267.8  26.2
clock gates marked as leaves                   834.7 to 1393   1044   558
clock gates as leaves, copies allowed          820.6 to 1358   1020   537
copies of clock gates allowed                  236.2 to 266.3  249.2  30.1
slew aim 60 ps                                 236.2 to 277.8  249.4  41.6
clusters of 32                                 256.9 to 297.9  276.5  41.0
no root cell, slew aim 50 ps, BUFx16f/x24      225.9 to 264.4  246.5  38.5
the same with extraction-rule estimates        237.6 to 268.5  249.8  30.9
=============================================  ==============  =====  =====

With the clock gates as leaves each gate drove its 40 to 2,367 registers
alone, and the builder's gate copies are not carried, as the sign-off's
equivalence check of copied gates was not run. Estimates from the extraction
rules made every variant slower, so they were dropped. The routed engine
then clocked its registers at 216.1 to 255.2 ps (mean 234.6), against
244.6 to 276.5 ps (mean 259.8). The engine keeps a root at the pin and 6
levels to the register, clock gate included, so the level count did not
fall. The gain comes from the slew aim and the larger buffers.

The engine's part of the worst path compares as follows (SS, extracted, ps).

=====================================  ==========  ==========
engine path to its latest register     before      after
=====================================  ==========  ==========
root at the pin, wire and cell         2.4 + 20.0  1.4 + 20.8
tree to the clock gate's input         140.5       122.5
clock gate                             27.2        21.3
gated tree and register pin            78.6        85.4
pin to register                        268.6       251.4
=====================================  ==========  ==========

The engine's sign-off passed slack (42 of 42 items, setup +85.8 ps, hold
+7.5 ps, against +42.8 and +4.2 in run 010), clocks (16 of 16) and
electrical (13 of 13).

3.2 Trunk stage lengths and drivers
-----------------------------------

A model of wire and cell delay fitted to the extracted stages gives about
0.41 ps a micron for BUFx16f stages of 100 um, against 0.46 to 0.47 ps
measured on the present stages of 148 and 211 um. A repeater halfway
down the channel and three stages of about 98 um on each half of the spine
were therefore tried, the channel repeater placed on a row and the channel's
blockage split around it (``flow/tnr_top/trunk.tcl``, ``clock.tcl``,
``setup.tcl``). On the clock stage's estimates the engine pins came out at
347.4 to 357.2 ps with the channel repeater and 353.4 to 359.9 ps with three
spine stages, against 345.3 to 357.5 ps as committed. BUFx24, whose input
load equals BUFx16f's, gave 375.5 to 390.6 ps. Built on the first and third
attempts, the engine pins at global routing came out at 325.7 to 350.5 ps
against 326.3 to 343.0 without it, and the top's register tree spread to
157 ps, so the attempt was dropped. Its first build stopped at the placement
check, with the channel repeater under the blockage, which was then split.
Its routed build was not finished, as the disk filled during routing, and
it was stopped once the global-route figures were read.

3.3 Trunk topology
------------------

The clock port drove the trunk's first buffer and the register trees' five
balance chains, 9.5 fF through the driving cell that the constraints give it.
The port now drives ``lead_0`` alone, and the register trees' roots hang on
its output, where the balance still delays them to the engines' registers
(``trunk_port_alone`` in ``flow/tnr_top/trunk.tcl``, ``flow/tnr_top/clock.tcl``).
Its nets are held only once the chains are in place. The port stage fell
from 33.0 to 16.3 ps and ``lead_0`` from 30.4 to 27.9 ps, and the engine
pins came out at 346.8 to 350.3 ps against 367.7 to 383.9.

4 Results
=========

The table gives the flat check of each routed build (ps). Setup and hold
are those between registers, setup at SS and hold at FF.

=================  =====  =====  =====  =====  ==============  =====  ====
build              ins.   ins.   skew   skew   engine pins     setup  hold
                   SS     FF     SS     FF     SS              SS     FF
=================  =====  =====  =====  =====  ==============  =====  ====
as committed       670.0  466.2  77.3   95.9   367.7 to 383.9  23.1   10.1
topology (3.3)     654.8  444.0  88.0   88.3   346.8 to 350.3  30.0   10.1
3.3 and 3.1        623.5  436.4  80.2   96.2   332.2 to 350.8  6.0    10.1
=================  =====  =====  =====  =====  ==============  =====  ====

With both kept, the latest engine register is at 600.9 ps and the latest top
register, ``u_slice_3.g_engine[1].g_entry[1].data_q[165]``, at 623.5 ps.
The flow's timer read the top's final stage at +6.0 ps setup and +11.5 ps
hold, against +23.1 and +15.2 before. A second build of the same flow, after
the second attempt was taken out, repeated every figure of the flat check. The worst setup path runs from
``u_slice_3.wbeat_data[185]``, clocked at 602.5 ps at the east end of the
spine, to ``u_axi_wr.g_queue[1].data_q[185]`` in the north strip, clocked
about 140 ps earlier.

5 Limits
========

No attempt meets 595 ps. The best build, the first and third attempts
together, reads 623.5 ps at SS. What limits it is the top's own register
tree: its registers spread over about 74 ps around a mean of 583 ps, which
the balance holds within a buffer step of the engines' mean register arrival
(578 ps). Its latest register lies 40 ps above its mean, and the latest
engine register 23 ps above the engines' mean. The trunk still takes 332 to 351 ps, of which about 175 ps is wire
on the channel drop and the spine, and the engine tree 216 to 255 ps. The
next steps are a top register tree with less skew (its balance chains trim in
steps of about 15 ps), and a trunk on wider or upper layers, which the
router did not draw at a table width in run 008.

6 Not run or not met
====================

The flat SS skew (80.2 ps) and FF skew (96.2 ps) of the best build are worse
than run 010's 71.8 and 92.8 ps, and the flat setup between registers falls
from +23.1 to +6.0 ps. The top's sign-off (slack, clocks, electrical) was
started on the best build and was stopped unfinished to free the machine
for the whole run 017, so the top's sign-off slack of this build is unknown. The
second attempt's routed build was not finished. The engine's sign-off ran
only its slack, clocks and electrical checks. The equivalence, placement and
rule checks of the engine with its new tree were not run.

7 Outcome
=========

None of the attempts is in the flow that run 017 signs off. The best build
still misses 595 ps, costs flat skew and setup margin, and its top sign-off
slack was not read, so the clock network stays as committed and the
insertion row stays in signoff/pending with this record's best figure
(623.5 ps at SS).
