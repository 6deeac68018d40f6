.. ----------------------------------------------------------------------------
.. interface.rst : ports, links and registers of both levels
.. ----------------------------------------------------------------------------

============================
Tawny-TNR interface datasheet
============================

1 Top ports
===========

The ports of ``tnr_top`` are listed below. AXI signals follow AMBA AXI4, with
the subset given here. Every AXI port is clocked by clk_core.

==================  ====  =====  =====  ===========================================
port                dir   width  edge   function
==================  ====  =====  =====  ===========================================
clk_core            in    1      north  core clock, 1.0625 GHz
axi_arvalid         out   1      north  read address valid
axi_arready         in    1      north  read address ready
axi_arid            out   4      north  engine index (0 to 7), bit 3 is 0
axi_araddr          out   40     north  tile address, 128-byte aligned
axi_arlen           out   8      north  3 (four beats)
axi_arsize          out   3      north  5 (32 bytes)
axi_arburst         out   2      north  1 (INCR)
axi_rvalid          in    1      north  read data valid
axi_rready          out   1      north  read data ready
axi_rid             in    4      north  ID of the returned beat
axi_rdata           in    256    north  two tile words a beat
axi_rresp           in    2      north  response, recorded in STATUS
axi_rlast           in    1      north  last beat of a burst
axi_awvalid         out   1      north  write address valid
axi_awready         in    1      north  write address ready
axi_awid            out   4      north  engine index
axi_awaddr          out   40     north  output tile address
axi_awlen           out   8      north  3
axi_awsize          out   3      north  5
axi_awburst         out   2      north  1
axi_wvalid          out   1      north  write data valid
axi_wready          in    1      north  write data ready
axi_wdata           out   256    north  two tile words a beat
axi_wstrb           out   32     north  all ones
axi_wlast           out   1      north  fourth beat
axi_bvalid          in    1      north  write response valid
axi_bready          out   1      north  write response ready
axi_bid             in    4      north  ID of the response
axi_bresp           in    2      north  response, recorded in STATUS
clk_ring            in    1      west   ring clock, 100 MHz
ring_in_valid       in    1      west   ring byte valid
ring_in_data        in    8      west   ring byte
ring_out_valid      out   1      west   ring byte valid
ring_out_data       out   8      west   ring byte
ring_irq            out   1      west   frame done interrupt (clk_ring)
rst_core_n          in    1      west   core reset, active low
rst_ring_n          in    1      west   ring reset, active low
scan_en             in    1      west   scan shift enable
test_mode           in    1      west   test mode
scan_in             in    32     west   scan chain inputs
scan_out            out   32     west   scan chain outputs
==================  ====  =====  =====  ===========================================

2 Engine ports
==============

The ports of ``tnr_engine`` are listed below. Every port is registered inside
the engine, and the top registers it again on its side.

==================  ====  =====  ========  ======================================
port                dir   width  clock     function
==================  ====  =====  ========  ======================================
clk_core            in    1                core clock
clk_ring            in    1                ring clock
rst_core_n          in    1                core reset, active low
rst_ring_n          in    1                ring reset, active low
req_valid           out   1      clk_core  tile request valid
req_kind            out   2      clk_core  0 current tile, 1 reference tile
req_ready           in    1      clk_core  tile request accepted
win_valid           in    1      clk_core  window word valid
win_data            in    128    clk_core  tile word
win_last            in    1      clk_core  eighth word of a tile
win_ready           out   1      clk_core  window word accepted
out_valid           out   1      clk_core  output word valid
out_data            out   128    clk_core  filtered tile word
out_last            out   1      clk_core  eighth word of a tile
out_ready           in    1      clk_core  output word accepted
seam_in_valid       in    1      clk_core  seam message valid
seam_in_data        in    64     clk_core  seam message
seam_in_ready       out   1      clk_core  seam message accepted
seam_out_valid      out   1      clk_core  seam message valid
seam_out_data       out   64     clk_core  seam message
seam_out_ready      in    1      clk_core  seam message accepted
ctl_frame_start     in    1      clk_core  one-cycle frame start
ctl_frame_done      out   1      clk_core  one-cycle pulse, last tile sent
ring_in_valid       in    1      clk_ring  ring byte valid
ring_in_data        in    8      clk_ring  ring byte
ring_out_valid      out   1      clk_ring  ring byte valid
ring_out_data       out   8      clk_ring  ring byte
scan_en             in    1      shift     scan shift enable
test_mode           in    1      shift     test mode
scan_in             in    16     shift     chain inputs, chain 15 is clk_ring
scan_out            out   16     shift     chain outputs
==================  ====  =====  ========  ======================================

``ctl_frame_start`` may come no sooner than 8 clk_ring cycles after
``rst_core_n`` is released, so that the ring node has sent its registers to
the core again. The top starts no frame that soon.

3 Links
=======

3.1 Handshake
-------------

Every link is valid/ready. A word moves on a rising clock edge where both are
1. A sender never drops valid or changes data until the word moves. A ready
output may depend on nothing but registers.

3.2 Requests and window
-----------------------

An engine asks for one tile a request. Each accepted request is answered by
exactly one tile of eight words on the window link, ``win_last`` on the
eighth, in the order of the requests, whatever their kind. The engine keeps
up to twelve requests in flight. A current tile is requested only when a
current-block entry is free, and a reference tile only when its line slots are
free, so ``win_ready`` falls only while reference words wait to enter the line
store, whose writes wait for cycles in which the search leaves their macros.
No bound is given for the time it stays low.

In each frame the engine requests its tiles of each kind in the fixed order
below, and the top counts them in its spine slice to form the addresses.

==========  ===================================================================
kind        order in a frame
==========  ===================================================================
current     tiles (r, 120e + c), r from 0 to R-1, c from 0 to 119
reference   rows q from 0 to R-1, tiles t from t0 to t1 of the row, where t0 is
            -4 (0 in stripe 0) and t1 is 123 (119 in stripe 7); none in the
            first frame
==========  ===================================================================

Reference tile (q, t) of engine e is tile (q, 120e + t) of the reference frame.
The interleaving of the two kinds is free and follows the credits of sections
5.2 and 5.4 of the specification.

3.3 Output
----------

The engine sends one tile of eight words a block, in block order, with
``out_last`` on the eighth word. The top writes tile (r, 120e + c) of the
output frame with it. ``ctl_frame_done`` pulses once a frame, in the cycle
after the last output word moves.

3.4 Seam
--------

Each engine has one seam output and one seam input. The top routes a message
by its direction bit: to the left neighbour (bit 48 = 0) or to the right
(bit 48 = 1). A message that would leave the frame is dropped by the top. The
fields of a message are given below.

======  ==========  ===========================================================
bits    field       meaning
======  ==========  ===========================================================
37:0    state       block state of section 2.7 of the specification
47:38   reserved    0
48      direction   0 to the left neighbour, 1 to the right
49      index       0 for the first block of the pair, 1 for the second
59:50   row         block row r
63:60   reserved    0
======  ==========  ===========================================================

A message to the left carries blocks (r, 0) (index 0) and (r, 1) (index 1). A
message to the right carries blocks (r, 118) (index 0) and (r, 119) (index 1).
An engine accepts every message at once (``seam_in_ready`` is 1 outside reset)
because it holds four entries for each direction and section 5.5 of the
specification bounds the messages in flight to four.

4 Register ring
===============

4.1 Packets
-----------

The ring is byte-wide, clocked by clk_ring, with no back-pressure. A packet is
seven bytes on seven consecutive valid cycles. Node 0 is the top's ring root,
and node ``e + 1`` is engine e. Each node forwards every byte one cycle later.
A byte that enters the top's ring_in leaves its ring_out 10 clk_ring cycles
later (node 0, the eight engine nodes and node 0's output register).

====  ========  ===============================================================
byte  field     meaning
====  ========  ===============================================================
0     hop       node number, which each node forwards less 1 until it is 0.
                The taking node forwards 0, and a node takes a packet of hop
                0 only while done is clear. 0xFF is a broadcast to every
                engine, never decremented.
1     command   bit 0 write, bit 1 read, bit 7 done (set by the taking node)
2     address   register address
3-6   data      32-bit data, least significant byte first
====  ========  ===============================================================

A write takes effect in the node after byte 6. A read returns the register in
bytes 3 to 6 of the forwarded packet. A packet that no node takes comes back
with bit 7 clear. A broadcast read is ignored. A node acts only on a whole
packet of seven bytes. A node that has lost the packet boundaries, after a
packet broke off or after its reset, forwards nothing until it sees a cycle
without a valid byte. A node leaves its reset aligned when its input was idle
in the last cycle of the reset, so a packet sent in the first ring cycle after
a reset is taken. Each node samples the release of rst_ring_n at the falling
edge of clk_ring, so a release within 4 ns after a clk_ring edge at the pin
ends the reset at the next edge, and byte 0 may come at that edge. A later
release ends it one cycle later. Address bits 6:0 of the base
registers read as 0.

4.2 Top registers (node 0)
--------------------------

The delay of START lets engine writes sent before it reach every engine's
core first. It counts 64 clk_ring cycles while the core is idle, so a START
written while a frame runs waits for that frame's end and then for its delay.
The frame then uses every write sent before the running frame ended, and the
bases as they are when the delay ends. A START written while an earlier one
waits merges with it and restarts the delay.

The top's registers are listed below. Reset values apply at rst_ring_n. The
frame height and the first-frame flag are engine registers only, since the
top's address generation counts the engines' own requests. Unlisted addresses
read 0 and ignore writes.

=======  ============  ====  ===========  =======================================
address  name          kind  reset        function
=======  ============  ====  ===========  =======================================
0x00     ID            RO    0x544E5201   block identity and revision
0x01     CTRL          RW    0            bit 0 START (write 1 starts a frame
                                          64 idle clk_ring cycles later,
                                          reads 0),
                                          bit 1 IRQ_EN
0x02     STATUS        RW1C  0            bit 0 BUSY (RO), bit 1 DONE (sticky,
                                          write 1 clears, drives ring_irq with
                                          IRQ_EN), bit 2 RESP_ERR (sticky,
                                          write 1 clears)
0x04     CUR_BASE_LO   RW    0            current frame base, bits 31:0
0x05     CUR_BASE_HI   RW    0            current frame base, bits 39:32
0x06     REF_BASE_LO   RW    0            reference frame base, bits 31:0
0x07     REF_BASE_HI   RW    0            reference frame base, bits 39:32
0x08     OUT_BASE_LO   RW    0            output frame base, bits 31:0
0x09     OUT_BASE_HI   RW    0            output frame base, bits 39:32
0x0B     FRAME_CYCLES  RO    0            clk_core cycles of the last frame
=======  ============  ====  ===========  =======================================

BUSY can fall up to 9 clk_ring cycles before the frame's DONE, RESP_ERR and
FRAME_CYCLES are set, so software waits for DONE or ring_irq.

4.3 Engine registers (node e + 1)
---------------------------------

The engine's registers are listed below. Reset values apply at rst_ring_n. A
frame uses the values that reached the core before its start. A write reaches
the core at most 8 clk_ring cycles after the last byte of its packet enters
the node, so a frame started later than that uses it.

=======  ============  ====  ===========  =======================================
address  name          kind  reset        function
=======  ============  ====  ===========  =======================================
0x00     ID            RO    0x544E4501   engine identity and revision
0x01     STRIPE        RW    0            stripe index e, 0 to 7
0x02     ROWS          RW    1            block rows R
0x03     FLAGS         RW    1            bit 0 first_frame
0x04     NOISE_INIT    RW    16           noise above block row 0
0x10     CURVE_0       RW    0x90A0B0C0   curve entries 3 to 0
0x11     CURVE_1       RW    0x50607080   curve entries 7 to 4
0x12     CURVE_2       RW    0x18203040   curve entries 11 to 8
0x13     CURVE_3       RW    0x00040810   curve entries 15 to 12
0x20     BLOCKS        RO    0            blocks of the last frame (120 R),
                                          loaded when its last block's period
                                          starts
0x21     BLOCK_CYCLES  RO    0            cycles from the start of the first
                                          block's period to the start of the
                                          last block's, held at 0xFFFFFF,
                                          divided by blocks - 1 and rounded
                                          down, 0xFFFF when larger, loaded
                                          with BLOCKS
=======  ============  ====  ===========  =======================================

Unlisted addresses read 0 and ignore writes. A frame that ends while
rst_ring_n is asserted can leave BLOCKS and BLOCK_CYCLES at 0 or at its own
values.

5 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=====================================  ========================================
meeting                                outcome
=====================================  ========================================
shared-word merge and a search read    the merge waits for a cycle in which
of the same pair                       the search does not read the pair; the
                                       read sees the word before the merge
reference tile write and a read of     cannot meet: a tile is requested only
the same slot                          once its slots are free (section 5.2 of
                                       the specification)
seam messages at a row start           messages from both neighbours may
                                       arrive in any order and in one cycle
                                       each; the block waits for both
AXI read IDs                           one ID an engine; bursts of one ID
                                       return in order, different IDs in any
                                       order, interleaved beat by beat
AXI write responses                    counted per frame; order is free
STATUS clear and the event that sets   a report that lands in the cycle of the
the bit                                clearing write sets the bit
frame start against open writes        START waits until every write response
                                       of the previous frame has returned
ring write and frame start             a write during a frame is used from the
                                       next frame start
register write during core reset       kept and used by the next frame
START and core reset                   discarded if its frame has not started
                                       when the reset is asserted, and may be
                                       discarded just after the release
                                       (section 3.2 of the specification)
frame end and core reset               a reset soon after the last write
                                       response can lose DONE and FRAME_CYCLES
                                       (section 3.2 of the specification)
=====================================  ========================================
