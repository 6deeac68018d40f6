.. ----------------------------------------------------------------------------
.. integration.rst : placing, clocking, powering and timing tnr_top
.. ----------------------------------------------------------------------------

===========================
Tawny-TNR integration notes
===========================

1 Block
=======

The SoC places ``tnr_top`` as one hardened block in ASAP7. It holds eight
engines (``tnr_engine``), each hardened once, in four columns around a central
spine, and a strip along the north edge with the AXI port registers and clock
port buffers. The block runs clk_core at 1.0625 GHz (941 ps) and clk_ring at
100 MHz, and the two clocks are asynchronous to each other.

Layout figures come from run 026, built from a clean checkout of commit
94b9908, unless a section names an earlier run. Run 031, the last whole
sign-off of both levels (commit 1dfcd06), rebuilt both layouts byte for
byte and gave the same figures. The engine passed its sign-off in both
runs, and the top's was left open on its mutant check (section 10).

2 Outline and pins
==================

2.1 Outline
-----------

The outlines of both levels are given below (um and um2), as drawn in the
final databases of run 035.

==========  ========  ======  =======  ===========================================
level       width     height  area     placement
==========  ========  ======  =======  ===========================================
tnr_top     1180.440  415.8   490,827  the SoC's block
tnr_engine  288.144   180.9   52,125   eight instances inside tnr_top
==========  ========  ======  =======  ===========================================

Column k holds ``u_engine_2k`` in the north row (R0) and ``u_engine_2k+1`` in
the south row (MX), with their pins facing the spine. The channels between
columns are 7.92 um wide (run 026) and hold no cells. Each engine's abstract
closes M1 to M6 over the whole engine, so the top crosses the engines on M7
alone.

2.2 Signal pins
---------------

The signal pins lie on two edges, as listed below. Positions are in um from
the block's lower left corner, as placed in run 026.

==================================  =====  ======  ==============================
pins                                edge   layers  position
==================================  =====  ======  ==============================
clk_core                            north  M7      x 591.12
AXI, 682 pins                       north  M3      x 373.1 to 809.0, 0.64 um pitch
clk_ring                            west   M6      y 202.96
ring ports, 19 pins                 west   M4, M6  y 184.0 to 201.9
rst_core_n, rst_ring_n, scan_en,    west   M4, M6  y 204.0 to 221.8
test_mode, scan_in, scan_out
==================================  =====  ======  ==============================

The function of each port is given in section 1 of the Tawny-TNR interface
datasheet.
The supply pins are described in section 7.

3 Clocks
========

clk_core enters at the middle of the north edge. A trunk of placed buffers
carries it down the middle channel and along the spine to the eight engine
clock pins, which it reaches 334.9 to 353.0 ps after the block's pin at SS
in the layout tool's timing of the final database (run 026). Each engine's
own tree adds 218 to 260 ps at SS, 237 ps on average (run 028). The top's
register trees are balanced by buffer chains at their roots to the engine
pins' arrival plus 260 ps, which puts them about 25 ps after the engines'
mean register arrival, and they set both ends of the flat range. clk_ring enters at the west end of the spine, and a trunk of
placed buffers carries it east along the spine to the engines' clk_ring
pins, which it reaches 437.4 to 446.7 ps after the block's pin at SS (run
026); the top's clk_ring registers are balanced to the engines' in the
same way.

The SoC balances its side of each port against the mean register arrival,
from which the sign-off counts the port budgets of section 4. The table gives
it by corner, in ps from the top's clock pin, with the latest clock pin and
the skew over the registers of both levels. The latest clock pin includes
the SRAMs'.

========  ======  ===============  ===============  ==========
clock     corner  mean register    latest clock     skew, both
                  arrival          pin (insertion)  levels
========  ======  ===============  ===============  ==========
clk_core  SS      567.6            647.1            94.9
clk_core  TT      453.2            520.9            86.0
clk_core  FF      392.3            453.9            81.9
clk_ring  SS      536.3            587.1            27.2
clk_ring  TT      413.5            485.7            47.8
clk_ring  FF      345.6            440.0            75.8
========  ======  ===============  ===============  ==========

The mean arrivals are those of the top's sign-off in run 026 (its figures
``clock_arrival_*``), and the latest clock pin and skew come from the flat
timing check of the same build. The specification limits the insertion delay
to 595 ps and the skew to 100 ps (section 8.3). clk_core's insertion delay at
SS is 52.1 ps over its limit, a listed miss (Tawny-TNR design review, finding
R2); every other figure of the table is within its limit.

4 Port timing
=============

Each port path may use the time outside the block given below, counted from
the clock edge at the mean register arrival of section 3. The sign-off drives
each input through a BUFx2_ASAP7_75t_R and loads each output with 4 fF.

=========================  ========  =====  ==================  ==================
ports                      clock     mode   input delay,        output delay,
                                            max and min         max and min
=========================  ========  =====  ==================  ==================
axi_*                      clk_core  func   376 ps, 0           376 ps, 0
axi_*                      clk_core  shift  4.0 ns, 0           4.0 ns, 0
ring ports                 clk_ring  both   5.0 ns, 0           5.0 ns, 0
scan_in, scan_out [29:0]   clk_core  func   376.4 ps, 0         376.4 ps, 0
scan_in, scan_out [29:0]   clk_core  shift  4.0 ns, 0           4.0 ns, 0
scan_in, scan_out [31:30]  clk_ring  both   4.0 ns, 0           4.0 ns, 0
=========================  ========  =====  ==================  ==================

The minimum of 0 lets the SoC's outputs change at the clock edge, and allows
its inputs no hold time beyond that edge. The AXI budgets leave the block 565
ps of the 941 ps cycle on each AXI path, in and out.

The port registers lie within 5% of the period of the mean arrival (47.05 ps
for clk_core, 0.5 ns for clk_ring). The sign-off's clocks check found none
further off at any corner in run 026, which gave the worst clk_core port
register 35.3 ps from the mean at SS, 21.9 ps at TT and 35.7 ps at FF, and
the worst clk_ring port register 14.1, 16.5 and 17.1 ps from its mean.

5 Resets and register ring
==========================

Each domain has an active-low reset, asserted asynchronously and released
through a reset synchronizer in the top and in each engine. The top passes
the raw reset ports to the engines. The requirements of each reset are given
below, in cycles of a running clock.

==========  ===================  ===========================================
reset       minimum assertion    path from the port
==========  ===================  ===========================================
rst_core_n  32 clk_core cycles   at most 941 ps to the synchronizers, from
                                 the clk_core edge at the pin
rst_ring_n  8 clk_ring cycles    at most 941 ps to the synchronizers, from
                                 the clk_ring edge at the pin, and released
                                 within 4 ns after a clk_ring edge for a
                                 packet at the next edge
==========  ===================  ===========================================

rst_core_n must also reset the NoC's side of both AXI ports (ARESETn), and its
32 cycles include the 16 that the NoC port needs. While a domain is in reset,
none of its ports accepts a transfer. The effect of each reset alone is given
in section 3.2 of the specification, Tawny-TNR stripe temporal noise
reduction.

The register ring is byte-wide in clk_ring with no back-pressure, and a packet
is seven bytes on consecutive valid cycles. Node 0 is the top's ring root and
node e + 1 is engine e. A write of CTRL.START starts a frame after 64
clk_ring cycles in which the core is idle, and ``ring_irq`` is a level in clk_ring, raised by STATUS.DONE
while IRQ_EN is set. Packets and registers are given in section 4 of the
interface datasheet.

6 Scan
======

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10
ns. In functional mode both are 0. ``scan_en`` opens the functional clock
gates, and ``test_mode`` bypasses the reset synchronizers, so the reset ports
act on the registers directly. The reset synchronizers and each ring node's
falling-edge synchronizer are not scanned. The chains are listed below (run
026).

=========  ========  =========================  ===============  =============
chains     clock     ports                      flops a chain    engine chains
                                                                 in each
=========  ========  =========================  ===============  =============
0 to 29    clk_core  scan_in, scan_out [29:0]   5,524 to 5,526   4
30, 31     clk_ring  scan_in, scan_out [31:30]  2,024 and 2,023  4
=========  ========  =========================  ===============  =============

The 32 chains hold 169,786 flops, the 128 engine chains included. Chains are
stitched by location after placement, so their lengths and polarity change
with each build. Some chains invert, because the SDFH flop has an inverting
output only. The scan trace of each build (``make scan``) gives the length and
polarity of each chain, and shift simulation through all chains passed in
run 026.

7 Power
=======

7.1 Supply pins
---------------

The block's supply pins are its M9 straps, which run the height of the block.
They are listed below (um, final DEF of run 019).

=====  =====  =====  =====  ======================  =====  ==================
net    layer  width  pitch  first centre            count  span
=====  =====  =====  =====  ======================  =====  ==================
VDD    M9     1.6    12.5   x 6.08                  95     y 1.071 to 414.729
VSS    M9     1.6    12.5   x 12.33                 94     y 1.071 to 414.729
=====  =====  =====  =====  ======================  =====  ==================

Below them the top has M8 straps, M7 straps (section 7.2) and M1 and M2
rails. The engines' supply
pins are their M6 straps, which the top reaches through VIA67 cuts. The
specification plans the M8 and M9 straps to be fed from bumps 50 um apart on
each rail (section 8.4).

7.2 Static drop
---------------

The sign-off computes the static drop with ideal supplies on the M9 pin
shapes, so the specification's limit of 3% lies wholly below the M9 pins. The
SoC's grid must leave the block that 3%, shared as given below.

==========  =====  ===============================================  =======
level       share  measured                                         run
==========  =====  ===============================================  =======
tnr_top     2.0%   passes; 0.99% in the sign-off's figures          026
tnr_engine  1.0%   passes; 0.52% in the sign-off's figures          026
==========  =====  ===============================================  =======

The analysis draws each engine's current at the middle of its M6 supply
pins, so the top feeds every engine column with a band of M7 straps at its
centre line, M8 straps every 6.4 um and M9 straps every 12.5 um on each rail
(run 014). In the workload run of its sign-off the
top drew 711.2 mW at TT, 694.9 mW of it in the eight engines (run 026).

8 Reserved tracks
=================

Every fourth track of the layers below is left to the SoC, counted from the
layer's first track (index 3 of 4). Each reserved track is kept free of the
shapes of its level by the layer's spacing and carries a routing blockage
across the whole level. Positions are in um from the level's own lower left
corner.

======  =====  ==========  =====  =======================  ======
level   layer  direction   pitch  reserved tracks          count
======  =====  ==========  =====  =======================  ======
top     M7     vertical    0.064  x 0.208, every 0.256     4,618
engine  M5     vertical    0.048  x 0.156, every 0.192     1,503
engine  M6     horizontal  0.064  y 0.208, every 0.256     706
======  =====  ==========  =====  =======================  ======

The rule checker found no shape on a reserved track of any routed database of
run 026 (ten, of both levels). The top's check judges
M7 alone, so the top's own shapes on M5 and M6, its VIA67 landings on the
engines' M6 straps among them, were not judged against the engines' reserved
tracks. The positions of those tracks in the top's coordinates follow from
each engine's placement and orientation and were not checked either. The rule
script is described in Tawny-TNR manufacturability rules.

9 NoC read latency
==================

The throughput rests on the NoC conditions below (specification, sections
5.4, 6 and 7).

==============================  ================================================
condition                       value
==============================  ================================================
loaded read latency             at most 442 ns (470 cycles) from AR to the last
                                R beat of a tile, at the 124-cycle block period,
                                counted as the specification's section 7
                                states
latency that still holds 8K120  at most 502 ns (534 cycles), counted alike
reads in flight                 up to 12 tiles an engine, ARID is the engine
                                index (0 to 7)
read data order                 in order for one ID, any order and beat
                                interleaving between IDs
RREADY                          no bound is given for its time low, which
                                follows the engines' window links
write responses                 counted per frame, in any order, and a frame
                                starts only after the previous frame's have
                                returned
==============================  ================================================

An engine requests a current tile 128 cycles after the start of the period
five blocks before the tile's own, and can start the tile's period 3 cycles
after its last window word. The top adds 9 cycles from the request to AR and
9 from the last of four back-to-back R beats to the last window word. That
leaves 5 x 124 - 149 = 471 cycles at the default of four blend lanes, with
none in hand, and 5 x 136.6 - 149 = 534 cycles at the period that an 8K frame
at 120 frames a second allows (specification, sections 5.4 and 10).

The engine bench answered each request after 400 cycles and measured 123.62
cycles a block, and the top bench began each read burst 300 to 364 cycles
after AR and measured 124.00, and 124.00 on each of eight memory seeds (runs
019 and 026). Run 034 gave the top bench's workload a memory that returns
each read's last R beat a fixed number of cycles after its AR, and measured
124.00 cycles a block at 470 cycles, 124.12 at 471 and 136.61 at 534. At 470,
RREADY low held some reads to 484 cycles at the port.

10 Open items and checks not made
=================================

The top is not signed off. Its whole sign-off of run 036, on run 035's
layout, passed 28 checks, among them setup, hold, slew and capacitance,
clocks and port skew, crossings, static drop, DRC, LVS, equivalence and
levels, and left its mutant check open. The items that bear on integration
are listed below.

===============================  ==============================================  =====
item                             state                                           run
===============================  ==============================================  =====
setup and hold, sign-off         +23.2 ps setup at SS, +20.7 ps hold at FF        036
clk_core insertion delay         647.0 ps at SS against 595 (flat)               035
clk_ring insertion delay         589.5 ps at SS, passes (flat)                   035
skew over both levels            clk_core 96.6 ps at SS, 74.2 ps at FF;          035
                                 clk_ring 93.7 ps at FF; passes (flat)
slew                             no pin over its limit at any corner             036
===============================  ==============================================  =====

The checks below were not made on the block.

* No capture mode is timed. ``scan_en`` and ``test_mode`` are constant in both
  modes, so neither their transitions nor at-speed capture were checked.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins, extracted no device and did not trace inside the engines (run
  036).
* The kit has no antenna rules, so no antenna check was made.
* Crosstalk is not judged. On the clock trunks it is only bounded: with
  every coupling of the top counted twice late and not at all early, the
  clk_core engine pins move by up to +59.8 and -54.9 ps at SS (run 030,
  Tawny-TNR design review, finding C5). No analysis of when the
  neighbours switch was made.
* The AXI valid and ready outputs reset synchronously. They fall at the
  first clk_core edge after rst_core_n is asserted, not at the assertion
  (Tawny-TNR design review, finding C4).
* The kit's SRAMs have no layout, so their cells are empty in the GDS, and
  their timing model is typical only. Figures through the SRAMs are estimates.
