.. ----------------------------------------------------------------------------
.. 004-top-first-pass.rst : first routed top, from placement to GDS
.. ----------------------------------------------------------------------------

=================================
Run 004: first routed top and GDS
=================================

1 Run
=====

The top was taken from synthesis to a merged GDS by the flow's own scripts in
a build folder of its own (``BUILD=build/top3``), on 7 threads pinned to cores
8 to 14. Synthesis read the top RTL of commit 476466b, because the pipelined
AXI masters, address generation and ring root were not yet committed. The
engine is the final database of the engine's own build of 00:31 (LEF, the
three timing views and GDS, SHA-256 ``31a5256e`` for the GDS), which is the one
that the engine's whole sign-off reads. The stages were run in the order of
``flow/top_backend.mk``:

.. code-block:: sh

   make top-gds top-rules TOP_ENGINE_VIEWS=<engine build>/tnr_engine/views \
        TOP_ENGINE_GDS=<engine build>/tnr_engine/final.gds

Floorplan to routing took 4 minutes, the two ECO rounds 3, the final database
and extraction 1, and the GDS merge 4. Earlier attempts in this record ran in
``build/top`` against the engine of 23:33 and the working copy's RTL of 23:38.

2 Changes and their causes
==========================

2.1 Scan chains
---------------

Run 002 stitched each top chain from a band of flops across the die, so
chains ended far from the west-edge ports and the scan port paths, timed in
functional mode at 376 ps of the clk_core period, missed by up to 528.5 ps.
Each of the 32 chains now leaves ``scan_in`` through the westmost spine flop
of its share and runs east along the spine on every other flop, taking each
of its four engine chains where it passes that engine's scan pins (all at the
engine's west end) and the flops off the spine as one detour up the middle
channel. It comes back west on the remaining flops and ends on the second
westmost one, which is never a synchronizer's first stage. Top flops are dealt
to the chains of their clock in order of x, so that every chain has flops all
along its way. Chains hold 613 or 614 elements on clk_core and 191 or 192 on
clk_ring, with about 11 mm of hops each on clk_core. Scan enable gets its
buffer tree from a repair with the case analysis lifted, and the port net now
drives one buffer.

2.2 Resets
----------

``rst_core_n`` and ``rst_ring_n`` each get a trunk of placed buffers along
the spine, 6 um above and below its middle: a trunk buffer at each engine
column's reset pins, a tap there for the column's two engines and a repeater
halfway to the next column. The trunk nets are held against repair and routed
on M6 and M7. The top's own loads (the synchronizers and their test bypass)
hang on the trunk net nearest to them. The first sign-off run read both
trunks without parasitics: a trunk net had the same name as its buffer, and
the SPEF's nodes of such a net are read as pins of the instance. The nets are
now named apart (``_out``).

2.3 Clock tree
--------------

The tree builder balances the engines' own tree delay (218 to 238 ps at SS
in their views) against the top's registers, so it delayed every top register
to the engines' arrival: 662 to 680 ps at the registers and 429 ps at the
engine pins. The engine clock pins are now taken off the clock before the
tree is built, and after it they get a trunk of placed SLVT buffers from the
north port down the middle channel to the spine, then an H along the spine,
with a tap under each pair of engine pins. Its wires carry a non-default rule
of three times the width. The register tree uses SLVT buffers, 70 ps of slew
and clusters of 64, which took the registers from 510 ps (LVT) to 384 ps on
average at placement. Both clocks' nets that drive buffers or gates route on
M6 and M7.

2.4 Routing
-----------

Global routing first overflowed 30,807 times, all in the middle channel,
because repair put repeaters for the wires between the north strip and the
spine into the 8 um channels, the only rows on that way. Soft blockages in the
channels took it to 12,509, hard blockages (with the channels' taps removed)
to 435, and AXI pins spread over 450 um instead of 225 to 19 and then 12. The
nets between the north strip and the spine (143) get one BUFx12f at their
driver and are then held, so that no repeater piles up at the channel's
mouths. Detailed routing on M2 to M7 with the reserved M7 tracks then
finished in 90 s with no violation, where the congested layout had left 910
after 13.5 minutes. The kit has no antenna rules, so the antenna check found
nothing to repair.

2.5 ECO rounds
--------------

Each round is a script on the routed database (``flow/tnr_top/eco.tcl``):
extracted parasitics for both corners, repair, detailed placement of changed
cells only, and new wires only on nets whose cells changed. Shift mode goes
first, because the functional hold repair had filled the reset bypass paths
with delay cells, which sign-off's shift mode bounds by 941 ps. Its worst
path went from -812.8 ps to +91.5 ps, and the functional round after it from
-290.4 ps to -26.8 ps.

3 Results
=========

The figures of each stage are given below. Timing is setup at SS and hold at
FF in ps, from the flow's own timer (estimated wires up to global routing,
extracted ones after). Area is that of the standard cells without fill and
taps in um2.

================  =======  ======  ======  ========  ===  =======
stage             WNS      TNS     hold    overflow  DRC  area
================  =======  ======  ======  ========  ===  =======
placement         -399.7   -25546  -6.4    -         -    10,164
clock tree        -55.6    -4073   +9.9    -         -    10,426
global route      +39.2    0       +9.9    12        -    10,826
route             -74.8    -5195   -122.6  -         0    -
ECO, shift mode   +91.5    0       +8.1    -         0    -
ECO, functional   -26.8    -337    +2.6    -         0    -
final             -26.8    -337    +2.6    -         0    11,072
================  =======  ======  ======  ========  ===  =======

The shift-mode row is timed in shift mode, the others in functional mode.
The final database has 65,535 cells, 11.8% of them SLVT. The
manufacturability rule checker (``make top-rules``) reports 0 violations on
the route, both ECO stages and the final database. Its report on the final
database ends as follows:

.. code-block:: text

   rule a: clock nets that drive buffers or gates on M6-M7
     901 clock nets traced from clk_core clk_ring, 290 of them drive buffers or gates
   rule b: one site of padding beside cells with 5 or more signal pins
     27696 placed cells of padded masters judged
   rule c: reserved SoC tracks, index 3 of 4, on M7
     M7: first track 0.016 um, 4618 reserved tracks in X
       450856 shapes on M7 read, 0 reach a reserved track
   violations total: 0
   RULES PASS

The port and clock figures of the final database, extracted, are given below
(ps, SS for setup and late arrival, FF for hold).

=========================================  ==================  ==============
figure                                     result              target
=========================================  ==================  ==============
scan_in paths, setup / hold                +172.1 / +12.9      met
scan_out paths, setup / hold               +131.1 / +63.6      met
rst_core_n bound, worst slack              +453.2              met
rst_ring_n bound, worst slack              +397.5              met
clk_core at the top registers              414.6 to 472.7      -
clk_core at the AXI port registers         416.4 to 446.7      400 or less
clk_core skew over the top registers       58.1                -
clk_core at the engine pins                379.4               300 or less
clk_ring at the top registers              469.3 to 482.7      -
clk_ring at the engine pins                344.5               -
=========================================  ==================  ==============

The engine pins are reached too late. The trunk takes 5 buffers and about
650 um of wire from the port to each pin, and after extraction each stage
costs 55 to 75 ps, where placement estimated 45. With the engines' own 220 to
240 ps, the engines' registers are clocked at about 600 ps, over the 595 ps
limit, and 190 ps after the earliest top register, against 100 ps of skew.
The AXI port registers meet 400 ps at placement (383 to 409 ps) and lose
it in routing.

4 Sign-off
==========

The whole sign-off ran on the final database and the merged GDS of this run,
after the engine's whole sign-off of the same engine GDS (verdict FAIL there,
on equiv, rtl, structure, crossings and ir):

.. code-block:: sh

   signoff run signoff/tnr_top.toml -j 8 -D build=build/top3 -D engine=<engine build> \
       --out build/signoff/tnr_top_full

Its lines up to the timing checks are given below. The run was stopped at
02:56, before routing, DRC, drop, levels and goals had reported, so that one
whole sign-off ran at a time while the engine's confirming run went on. It
has no verdict, and the checks that had not reported count as not run.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   FAIL  crossings    1 of 2 items passed
   FAIL  equiv        3 of 6 items passed
   FAIL  rtl          3 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  placement    4 of 4 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  electrical   7 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        38 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

The failed items are listed below with their figures.

==============================  =============================================================
item                            figure and cause
==============================  =============================================================
structure:constant_output       60 AXI outputs constant (``axi_arburst``, ``axi_arlen`` and
                                others), not listed under ``[[allow]]``
structure:unread_input          ``axi_bid[2:0]`` unread, not listed
crossings:unlisted/func         706 crossings with no ``[[crossing]]`` entry, the reset
                                synchronizers and the engines' outputs among them
equiv:outputs, registers,       32 scan outputs, 18,651 registers and 128 engine scan
macros                          inputs differ: the chains are stitched after synthesis and
                                were not yet listed as inserted (now they are)
rtl:outputs, registers, macros  the same scan difference, and the working copy's top RTL,
                                which held uncommitted edits, against a netlist made from
                                commit 476466b (1,585 RTL registers without a partner)
mutants:all                     23 of 30 caught (76.7%) against 85%
electrical:slew/MODE/CORNER     56 pins over 320 ps at SS (46 at TT, 42 at FF), worst
                                427.6 ps at ``load_slew23191/A``, in both modes
slack:setup/func/SS             -40.2 ps, ``axi_awready`` to ``u_axi_wr.aw_used_q[1]``,
                                106 endpoints, 1.399 ns in all
slack:hold/func/FF              -18.7 ps, a slice's ``low_q[20]`` to
                                ``u_engine_0/win_data[20]``, 410 endpoints, 1.675 ns in all
slack:setup/shift/SS            -7.0 ps, ``rst_core_n`` to ``u_axi_rd.pick_engine[1]``,
                                1 endpoint
slack:hold/shift/FF             the same 410 hold endpoints as in functional mode
clocks:slew/MODE/TT             73.1 ps against 60 at 22 of 18,655 clock pins (a slice's
                                registers), in both modes: the tree aims at 70 ps at SS
==============================  =============================================================

An earlier run of slack, electrical and clocks alone, on the routed top of
``build/top`` before the trunk nets were renamed, failed setup at SS by
107.1 ps (a slice's ``out_ready_q`` into ``u_engine_4``), hold at FF by
76.1 ps on 828 endpoints (``u_engine_5/seam_out_data`` into ``u_seam``),
setup in shift mode by 457.7 ps on the reset bypass, and slew at 244 pins
(0.93 ns at the ring reset synchronizer's tie). The unannotated trunks, the
tie cells, the scan enable tree and the shift-mode round were mended from
those lines, and are judged by the whole run.

5 Not run or unmet
==================

The clock targets of the specification's timing section are not met in
this run: the engine pins are reached at 379.4 ps against 300, the AXI port
registers at up to 446.7 ps against 400, and the engines' registers at about
600 ps, so flat skew is near 190 ps against 100 and insertion about 600 ps
against 595. A faster trunk needs the engine pins nearer the clock port or a
shorter tree inside the engine. The functional ECO round ends 26.8 ps short
at SS on the AXI ready inputs (``axi_awready``, ``axi_wready``), whose nets
cross the engines unbuffered. The top RTL with pipelined AXI masters,
address generation and ring root done flags was not yet committed and is not
in this layout. Flat timing across both levels was not run here. The
manufacturability rules, scan port paths and reset bounds are met.
