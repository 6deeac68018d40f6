.. ----------------------------------------------------------------------------
.. 002-placement.rst : first placement of the engine and the top
.. ----------------------------------------------------------------------------

=================================
Run 002: placement of both levels
=================================

1 Run
=====

Both levels were built from a clean checkout of commit 5711981 with the flow's
own scripts, on 7 threads:

.. code-block:: sh

   make top-place

This synthesizes the engine, places it on its floorplan, writes its abstract
and timing views, synthesizes the top against them and places the top on its
floorplan of two rows of four engines around the spine. The top's placement
also ran the supply pin check (``check_supply_pins``) that this change adds to
``flow/tnr_top/place.tcl``. The whole build took 72 s.

Placement is a first global placement, scan stitching by location, a timing
driven global placement, design rule repair (slew, capacitance, fanout) and
detailed placement. Every register is a scan flop (17,592 in the engine and
18,651 at the top, the four flops of the reset synchronizers left out), and
the clock gates (121 and 88) are timed with their gating checks. Timing is at
the SS corner with 5% OCV (10% on the SRAMs, which have a typical view only),
28 ps setup uncertainty, ideal clocks and wires estimated from the placement.
No timing repair runs before the clock tree, so these are the figures that
the clock stage starts from.

2 Results
=========

The placed figures of both levels are given below. Utilization counts the
standard cells and the macros (the SRAMs in the engine, the eight engines at
the top) over the core. Hold is at the FF corner before any hold repair.

==========================  =============  ==============
figure                      tnr_engine     tnr_top
==========================  =============  ==============
die (um)                    283.4 x 180.9  1161.4 x 415.8
setup WNS (ps)              -38.1          -528.5
setup TNS (ps)              -38.1          -15,228
failing endpoints           1              240
hold WNS (ps)               -4.3           -6.2
standard cell area (um2)    10,514         10,052
utilization                 57.2%          87.6%
cells outside the macros    32.8%          14.5%
==========================  =============  ==============

The engine meets its target for placement, a WNS of -47 ps or better, with
8.9 ps to spare.

3 Engine paths
==============

The five worst setup paths of the engine are listed below. Only the first
fails.

==========================================  ==============================================  ======  ==============================================
start                                       end                                             slack   logic
==========================================  ==============================================  ======  ==============================================
``u_line_store.queue[2][123]``              ``u_line_store.g_pair[3].u_odd.u_macro/ce_in``  -38.1   queue decode (OA22, OA331), a fanout of 11,
                                                                                                    an AND3, three buffers and an OR2
``u_line_store.queue[2][123]``              ``u_line_store.g_pair[3].u_odd.u_macro/we_in``  18.7    the same, to the write enable
``u_search.setup_ready``                    ``u_search.request_vector[0]``                  48.1    24 gates of request selection
``u_ctrl.live_allow[0]``                    ``u_ctrl.live_allow[15]``                       48.4    a ripple chain of ten OR gates
``u_win_in.cur_bl_data[40]``                ``u_blend.magnitude[4][6]``                     50.2    a nine-bit ripple subtraction (FA cells)
==========================================  ==============================================  ======  ==============================================

The failing path starts at a queue register that is placed with the rest of
the line store at the west side and ends at pair 3, whose macros stand in the
outermost east column. Six of its twelve cells are buffers and inverters
that repair put on that wire, and the last three before the OR2 take 234 ps.
The macro's setup time is 50 ps.

4 Top paths
===========

The 240 failing endpoints of the top fall into the groups below, each with its
worst path.

=====================================  =========================================  ======  =========  ===========================================
start                                  end                                        slack   endpoints  logic
=====================================  =========================================  ======  =========  ===========================================
``u_engine_6/scan_out[13]``            ``scan_out[25]``                           -528.5  23         11 buffers from the east engines to the
                                                                                                     west edge, at 376 ps of output delay
``rst_core_n``                         ``u_engine_7/rst_core_n``                  -297.6  8          24 buffers across the die under the
                                                                                                     941 ps bound (rst_ring_n alike)
``u_axi_rd.taken_q[6]``                ``u_axi_rd.pick_reference``                -254.0  5          20 cells, 9 of them buffers
``u_axi_wr.pick_engine[2]``            ``u_axi_wr.pick_engine[1]``                -197.8  144        18 cells, 11 of them buffers, and the
                                                                                                     write data select into ``axi_wdata``
``u_ring_root.running_q``              ``u_ring_root.done_seen_q[6]``             -172.5  13         26 cells, 20 of them buffers
``scan_in[29]``                        ``u_seam.g_destination[7].data_q[59]/SI``  -157.0  5          11 buffers from the west edge
``u_addr_gen.wr_stage_index_q[0]``     ``u_addr_gen.wr_addr[39]``                 -105.5  27         24 cells of address arithmetic (full
                                                                                                     adders, an OR carry chain), 3 buffers
``rst_core_n``                         ``u_rst_sync_core.sync_q/RESETN``          -49.4   2          recovery of the reset synchronizer
=====================================  =========================================  ======  =========  ===========================================

The other 13 endpoints are 5 ``axi_wdata`` ports, 4 registers of
``u_slice_3`` and 4 gate pins under the bounds of the crossings. The paths to
``scan_out`` and to scan inputs are shift paths, which the functional
constraints time at clk_core. The paths of the AXI masters and the ring root
are mostly buffered wire along the 1161 um spine, which timing repair at the
clock stage has not yet worked on. The address path of ``u_addr_gen`` is
logic, 24 cells deep, and needs a change of RTL.

5 Pictures
==========

The pictures below were made from the placed DEFs of this run by ``make
pictures DOC_RUN=002`` (``flow/lib/picture.py``). Flops and clock gates are
coloured by unit (the line store light blue, the window input orange, blend
pink, the output packer green), logic cells and repair buffers are grey, and
macros dark. At the top the slices, the AXI masters, the address generator,
the seam router and the ring root have colours of their own, and the engines
are dark.

.. image:: ../doc/images/002-engine-place.png

.. image:: ../doc/images/002-top-place.png

6 Not run
=========

No clock tree, routing or timing repair was run in this record, and the
figures rest on ideal clocks and estimated wires. The SRAMs have a typical
view only, so every figure through them is an estimate. The top was timed
against the engine's abstract from the same commit.
