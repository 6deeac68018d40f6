.. ----------------------------------------------------------------------------
.. 003-engine-first-pass.rst : engine from placement to GDS and sign-off
.. ----------------------------------------------------------------------------

===============================================
Run 003: engine routing, GDS and first sign-off
===============================================

1 Run
=====

The engine was built from the engine RTL of commit ee33096 (four blend lanes)
through clock tree, global and detailed routing, two ECO rounds, the final
database, the GDS and the hand-off views, in a build folder of its own, on 8
threads pinned to cores 7 to 14. The RTL files were written from the commit
into the build folder (``git show``), since top files in the checkout were
being edited at the time; the engine's own sources in the checkout equalled
the commit's when sign-off read them.

.. code-block:: sh

   make BUILD=build/pnr CPUS=7-14 RTL_FILES="$(ls build/pnr/rtl_head/*.sv)" \
        engine-finish engine-gds engine-views engine-rules
   signoff run signoff/tnr_engine.toml -D build=build/pnr -j 8 --out build/signoff/tnr_engine_full

The layout stages from the floorplan to the final database took about 2.5
min, the GDS 1 min, the three timing views 1.5 min, and the whole make call 5
min.
The sign-off run took 35 min. Four shorter sign-off runs of slack, electrical
and clocks (8 to 15 min each) came first, and each fix that they called for is
in section 4. The RTL changed twice between them (commits 1ace029, 4ea89b6 and
ee33096 landed), so the passes judged three netlists, and the figures of
sections 2, 3 and 5 are those of the last.

2 Stages
========

The table below gives the flow's own figures at each saved stage. Setup is
at the SS corner and hold over SS and FF, both in ps, from placement
estimates up to the clock tree, from global routes after it, and from
extracted wires after detailed routing. Insertion delay and skew are late
arrivals at the SS corner from the clk_core pin, over the 18,325 registers.
Cell area counts standard cells and taps, without fill.

============  ======  ===  =====  ========  ===  ==========  =========  =====
stage         WNS     TNS  hold   overflow  DRC  cells um2   insertion  skew
============  ======  ===  =====  ========  ===  ==========  =========  =====
place         +41.0   0    -5.8   -         -    11,084      -          -
clock         +29.7   0    +9.9   -         -    11,543      225-246    21.7
global_route  +34.4   0    +10.0  22        -    11,577      226-260    33.7
route         +38.5   0    +4.0   -         0    11,577      216-248    31.9
route_shift   +41.3   0    +10.1  -         0    11,595      216-248    31.9
route_eco     +38.5   0    +10.1  -         0    11,595      216-248    31.9
final         +38.5   0    +10.1  -         0    11,595      216-248    31.9
============  ======  ===  =====  ========  ===  ==========  =========  =====

The route_shift row gives setup in shift mode, which its round repairs: -39.2
ps there before the round. Overflow is the count of gcell edges that global
routing left one track over its adjusted capacity (75% of M2 to M4), none of
them over the tracks that are there. It never reached 0: a full new global
route of the repaired database gave 4 to 13 such edges with 10% to 25% held
back, because horizontal tracks run short where the read data of the twelve
line store macros crosses to the centre at mid-height. Detailed routing was
started on that judgement and closed with no marker in 12 s, as it did on
every run. The die is 288.6 x 180.9 um.

3 Clock tree
============

The engine tree is built from SLVT buffers (BUFx4 to BUFx12f) and estimated on
M5 while it is built. On the first netlist of this run RVT buffers gave 333
to 350 ps of insertion and SLVT ones 207 to 227, by the tree builder's own
estimate without the SRAMs. Each SRAM clock pin gets an SLVT buffer of its
own before the tree is built, so that the tree balances the SRAM with the
registers. Hung on the nearest ungated leaf net after the tree (24 to 110 um
away), the SRAMs were clocked up to 420 ps late, and the flow's earlier tree
spread its register arrivals from 161 to 366 ps. The clock nets into buffers and gates (405 nets) are routed on
M5 and M6 net by net, since the router's clock layer range leaves out nets
that end at a clock gate. The sign-off run measured these figures of the tree.

==============================================  ========
figure                                          value
==============================================  ========
mean register arrival at SS (ps)                212.3
skew over all registers, any corner (ps)        30.2
clock slew at the registers, TT (ps)            29.8
port registers from the mean, worst (ps)        8.7
SRAM clock pins, late at SS, flow figure (ps)   233-245
==============================================  ========

4 Fixes before sign-off
=======================

Each row below is one fix, with the figure before and after it. The first two
were found by the router and the rule checker, the rest by the shorter
sign-off runs.

=========================================  ===============  =============
fault and fix                              before           after
=========================================  ===============  =============
M4 pads of two grid via stacks 96 nm       20,689 router    0
apart; the second M5 wire has no stacks    markers
clock nets into gates routed on M2-M4;     47 rule a        0
each given M5-M6                           violations
ports meeting a gate with no buffer;       6 ports, then    0
buffers at such ports, reset pins          1 (rst_ring_n)
included
rst_core_n through the synchronizer        -67.4 ps, 36     +62.3 ps
bypass in shift mode, never repaired;      endpoints
an ECO round in shift mode
slew on the scan_en tree, which the        16 pins, 343 ps  0 pins
timer leaves out while held; repair        against 320
with the case analysis lifted
hold repair at global route padding        2,514 hold       211
every near end; repair of missed ends      buffers
only
SRAM clock buffers of x12f drive, x4       261 ps           248 ps
instead (routed insertion, late, SS)
=========================================  ===============  =============

The sign-off run before these fixes read:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 466 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between: ctl_frame_start, out_ready, rst_ring_n, seam_in_valid, seam_out_ready and 1 more
   FAIL  slack        41 of 42 items passed, 467 s
           fail setup/shift/SS: -0.067389 ns (at least 0), rst_core_n to u_line_store.chroma_mid_valid[0]$_DFFE_PP_/D; 36 of 39461 endpoints miss, by 1.696 ns in all
   PASS  clocks       16 of 16 items passed, 918 s

and the last one:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 463 s
   PASS  slack        42 of 42 items passed, 464 s
   figures: period_ns=0.941 setup_slack_ns=0.049041 hold_slack_ns=0.008421

5 Sign-off
==========

The whole run ended:

.. code-block:: text

   SIGNOFF FAIL tnr_engine (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its failed items are listed below. Each stands in ``signoff/pending``.

============================  ===================================================
item                          figure and cause
============================  ===================================================
equiv: outputs                16 of 226 outputs differ from the synthesized
                              netlist, all of them scan_out: the chains are
                              stitched in layout and no [[inserted]] entry
                              names them yet
equiv: registers              18,782 of 18,786 next states differ, by the scan
                              muxes added in layout
rtl: outputs                  16 of 226 outputs, the same scan_out ports
rtl: registers                18,662 of 18,670 registers, the same cause; 120
                              u_blend.current registers have no partner by name
structure: constant_output    8 constant outputs (out_data[120] to [127]) not
                              listed under [[allow]]
structure: unread_input       57 unread inputs (seam_in_data[12] and up among
                              them) not listed under [[allow]]
crossings: unlisted/func      196 crossings with no [[crossing]] entry: the
                              reset synchronizers and the ring node's
                              synchronizers and hold registers
ir: drop/VDD                  1.24% against 1.0% (8.7 mV)
ir: drop/VSS                  1.94% against 1.0% (13.6 mV)
record: run                   runs/signoff.csv has no row for tnr_engine
============================  ===================================================

The drop peaks on the top row between the two motion-state macros, where the
SRAMs' own current (75 mW of the engine's 86 mW) meets the narrow straps.
Away from that spot the worst VSS point is 7.3 mV (1.04%), so the grid as a
whole needs more strap metal, not only that spot mended. Slack, electrical,
clocks, placement, grid, routing (0 markers), DRC (0 judged markers, 45,783 in
rules that stock blocks break too, on 111 of 551 windows), LVS, power (86.3
mW), bench, gate simulation, coverage and mutants passed.

6 Rule check and views
======================

The manufacturability rule checker found 0 violations on each routed
database (route, route_shift, route_eco and final). The report of the final
one is ``signoff/reports/tnr_engine.rules.rpt``. The GDS holds 252 cells from
the kit's layouts, and the two SRAM cells are empty, since the kit has no
layout for them. The LEF has its signal pins on M6 (the clocks), M5 and M3 and
its supply pins on the M6 straps, and each Liberty view (SS, TT, FF) was
written in a session of its own from the constraints without
set_driving_cell. The picture ``doc/images/tnr_engine_routed.png`` is of this
run's final database, with M5 and M6 left out.

7 Open
======

The IR drop, the scan and crossing entries of the sign-off configuration and
the first recorded run remain, as listed above. Global routing never reached
0 overflow against its adjusted capacity. The SRAM timing is an estimate, on
their typical-only views with 10% derates. The views were not yet read by the
top, and the flat timing of both levels was not run.
