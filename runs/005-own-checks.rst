.. ----------------------------------------------------------------------------
.. 005-own-checks.rst : first runs of the project's own checks
.. ----------------------------------------------------------------------------

======================================================
Run 005: scan, unknown-state, flat timing and channels
======================================================

1 Run
=====

The project's own checks of ``tests/checks.mk`` were run on 4 threads as of
commit 1bc921c, first on the files that the flow had left in ``build/``, then
on the first routed top and the engine's final database, which were built in
other build folders and copied aside so that they could not change during the
run. The checks, their make targets and results are listed below.

=================================  ========================  ==============================  ==========
check                              target                    input                           result
=================================  ========================  ==============================  ==========
scan shift, engine                 ``scan-engine``           engine ``place.v``,             pass
                                                             ``final.v``
scan shift, top                    ``scan-top``              top ``place.odb``,              pass
                                                             ``final.v``
no unknown control output, engine  ``xcheck-engine``         engine ``synth.v``              pass
same, top RTL                      ``xcheck-top``            ``rtl/``                        fail
same, top netlist                  ``xcheck-top-netlist``    both ``synth.v``                fail
flat timing                        ``flat-timing``           top and engine ``final``        fail
channels and utilization           ``channel-check``         placed and routed DEFs          pass
=================================  ========================  ==============================  ==========

In ``build/``, the engine netlists were written at 22:57 (synthesis) and
23:11 (placement), and the top's at 22:53 (synthesis), 22:18 (clock tree) and
22:35 (placement). The routed top is the final stage of 00:31, whose netlist
equals that of the ECO stage after routing, and the routed engine is the final
stage of 00:30. The top RTL was
simulated from the working copy, which held uncommitted RTL edits, and the top
was also simulated as synthesized netlists. The unknown cycle counts below are
those of the RTL; the netlists differ by a few cycles. The checks on ``build/``
took about 2 minutes together, and flat timing 1 to 1.5 minutes a mode and
corner.

2 Scan shift
============

Each chain is traced in the netlist from its ``scan_out`` back to its
``scan_in`` through scan flops, buffers, inverters and, at the top, the
engines' chains. The trace gives its length, whether it inverts (every SDFH
flop inverts, since it has only QN) and the clock port of its flops, which
must be clk_ring alone for engine chain 15 and top chains 30 and 31, and
clk_core alone for the others; every chain met that. The simulation holds
``scan_en`` and ``test_mode`` at 1 with both clocks at 10 ns, shifts 0011
through every chain for the length of the longest, then a random stream of
twice that length, and compares every ``scan_out`` bit from its first full
shift on. The chain lengths found are given below.

===============================  ======  ===============  ========  ======  ============
netlist                          chains  length           total     cycles  result
===============================  ======  ===============  ========  ======  ============
engine ``place.v``               15      1142 to 1143     17,602    3,429   0 mismatches
                                 1       459 (clk_ring)
top ``place.odb`` with it        30      5171 to 5173     159,202   15,519  0 mismatches
                                 2       2028, 2029
routed engine ``final.v``        15      1221 to 1222     18,782    3,666   0 mismatches
                                 1       459 (clk_ring)
routed top ``final.v``           30      5495 to 5496     168,907   16,488  0 mismatches
with it                          2       2023, 2024
===============================  ======  ===============  ========  ======  ============

Each top chain holds four engine chains. The top simulation with eight
engines took 8 s. The placed top had no netlist, so ``scan-top`` wrote one
from its database, as it does whenever the top has no ``final.v`` or
``place.v``.

3 Unknown control outputs
=========================

Both resets are asserted from the first instant, with every register
unknown, for their minimum lengths (32 clk_core and 8 clk_ring cycles), and
every control output is checked from the end of that time on, in every cycle
of its clock. Four frames follow: a first frame, which passes through, one
that searches against it, one after a core reset alone and one after a ring
reset alone, each reset at its minimum length. The engine bench answers each
request with a tile, and the top bench is an AXI memory that answers with
random tile words; both drop what is open when the core is reset. At the top,
a bound checker covers every engine's control ports too.

The engine netlist passed: 64,458 clk_core and 6,067 clk_ring cycles, 728
requests, 3,840 output words and four frames done, with no unknown output.
The third frame searched (244 requests), since a core reset keeps the ring
registers, and the fourth passed through (120 requests), since a ring reset
restores first_frame. The top failed, in RTL and as synthesized netlists
alike, on the five outputs below, after running all four frames (5,824 read
bursts and 15,360 write beats). None of them is unknown while its valid is 1,
and none becomes unknown again after the later resets.

=============  ===============  ====================================================
output         unknown cycles   cause
=============  ===============  ====================================================
axi_arid       885              ``arid_q`` of ``tnr_axi_rd`` has no reset and loads
                                at the first read request
axi_araddr     885              the same, ``axi_araddr``
axi_awid       988              ``awid_q`` of ``tnr_axi_wr``, as above
axi_awaddr     988              the same, write address
axi_wlast      989              ``axi_wlast`` of ``tnr_axi_wr``, loaded with the
                                first write beat
=============  ===============  ====================================================

The check holds every control field to the rule in every cycle, so the top
stays a listed miss until these registers are reset or the rule is changed.
It was run again on the RTL of commit 326e1c8, with four blend lanes, and
failed on the same five outputs (at most 1,006 cycles).

4 Flat timing
=============

``flat-timing`` links the top's and the engine's netlists, reads the top's
SPEF and the engine's under each of the eight instances, and times the modes
func and shift at SS, FF and TT, one session each. Setup and hold are judged
on paths between registers and macros. Paths from and to ports are reported
only, because the port delays count from the register nearest the mean clock
arrival, which a flat design takes over the engines' registers too. Against
that register the AXI outputs read -122.8 ps of hold at SS. Skew counts every
register of both levels, insertion delay runs from the top's clock pin to the
latest register or SRAM, and the AXI port registers are those that launch to
or capture from an AXI port.

The build folder has no final database of either level yet, so
``flat-timing`` stops there on the missing files. It was run on the final
stages of the routed top and engine named in section 1, and gave the figures
below (ps). The top's ECO stage, run first with its own SPEF, gave the same
figures to 0.1 ps.

=====  ======  ======  ======  =========  ===========  =========  ===========  ========
mode   corner  setup   hold    core skew  core insert  ring skew  ring insert  AXI reg.
=====  ======  ======  ======  =========  ===========  =========  ===========  ========
func   SS      -60.5   23.3    286.9      623.5        88.9       538.3        389.8
func   FF      260.2   -46.2   232.6      456.1        71.3       398.6        266.7
func   TT      142.9   11.0    247.7      512.3        74.6       443.9        308.4
shift  SS      702.5   23.3    286.9      623.5        88.9       538.3        389.8
shift  FF      825.6   -46.2   232.6      456.1        71.3       398.6        266.7
shift  TT      785.7   11.0    247.7      512.3        74.6       443.9        308.4
=====  ======  ======  ======  =========  ===========  =========  ===========  ========

The check fails on four targets. At SS the top's registers are clocked from
291 ps (``u_addr_gen``) and the engines' up to 624 ps (``u_engine_5``
``u_win_in``), so clk_core skew is 287 ps against 100 and insertion 624 ps
against 595. The same spread costs the paths across the boundary: 120
endpoints miss setup at SS by up to 60.5 ps, from an engine's output register
(``u_engine_1/u_out.out_word_q[109]``) into a slice of the top
(``u_slice_0.g_word[0].data_q[109]``), and 7 endpoints miss hold at FF by up
to 46.2 ps, from a slice's ``req_ready_q`` into an engine's ``u_win_in``. The
AXI port registers meet 400 ps (389.8 at SS), and clk_ring meets both
limits. The top was routed against engine views written at 23:38, from an
earlier engine than the one timed here.

In shift mode, asynchronous reset paths from ``rst_ring_n`` into the ring
registers of the far engines miss the 941 ps bound by up to 571 ps; the bound
is set at each level, and only a flat run sees the whole path. An earlier
stand-in run on the top's clock-tree database of 22:18, without top
parasitics, gave 280 ps of clk_core skew and 646.5 ps of insertion at SS.

5 Channels and starting utilization
===================================

The flow's floorplan check already measures both targets, so
``channel-check`` runs it on the latest DEF of each level and requires its
lines. The figures are given below.

==========================================  ==================================  ========
layout                                      figure                              result
==========================================  ==================================  ========
engine ``place.def`` in ``build/``          56.0% (9,874 um2 of cells, 18,258   pass
                                            um2 of macros, core 50,267 um2)
routed engine's floorplan                   56.0% (10,395 um2 of cells, core    pass
                                            51,194 um2)
top ``place.def`` in ``build/``             4.25 um each                        pass
routed top ``final.def``                    7.85, 7.99 and 7.85 um              pass
==========================================  ==================================  ========

The top in ``build/`` reads 4.25 um because the engine LEF there is wider than
the one that top was placed with (7.92 um then); the routed top was measured
against its own engine views.

6 Bad inputs
============

Each check was run once on an input that breaks its target, and each failed
as the table below shows.

=================  ==================================================  ==================================================
target             bad input                                           result
=================  ==================================================  ==================================================
scan-bad-input     engine netlist with the scan enable of one flop     chain 5: 953 mismatches and 380 unknown bits of
                   (``u_blend.g_row[2].row_q[62]``) tied low; the      2,286, SCAN FAIL, exit 1
                   chain still traces
xcheck-bad-input   engine netlist whose ``req_valid`` flop loads its   req_valid unknown from cycle 0 on, 112,615
                   own output, so that reset never reaches it          unknown output samples, XCHECK FAIL, exit 1
flat-bad-input     the routed levels above, engine clk_core tree at    func FF: clk_core insertion 1249.8 ps (456.1 with
                   twenty times its wire resistance                    the real SPEF), skew 1026.3 ps, FLAT FAIL, exit 1
channel-bad-input  top column 2 moved 6 um east; engine die 10%        channel west of column 2 10.25 um, utilization
                   taller and a setup asking for 60%                   setting 60.0% and measured 50.8%, all FAIL
=================  ==================================================  ==================================================

7 Not run
=========

Flat timing and scan shift have not run on final databases in ``build/``,
which do not exist yet; both ran on the routed levels copied from the other
build folders. ``scan-engine`` and ``scan-top`` take ``final.v`` first once it
exists. The unknown-state check starts from unknown registers, not from a
random two-state start.
