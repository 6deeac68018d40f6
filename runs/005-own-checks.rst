.. ----------------------------------------------------------------------------
.. 005-own-checks.rst : first runs of the project's own checks
.. ----------------------------------------------------------------------------

======================================================
Run 005: scan, unknown-state, flat timing and channels
======================================================

1 Run
=====

The project's own checks of ``tests/checks.mk`` were run at commit dcb7e8b on
4 threads, on the build files that the flow had left in ``build/``. The
checks, their make targets and results are listed below.

=================================  ========================  ==========================  ==========
check                              target                    input                       result
=================================  ========================  ==========================  ==========
scan shift, engine                 ``scan-engine``           engine ``place.v``          pass
scan shift, top                    ``scan-top``              top ``place.odb``           pass
no unknown control output, engine  ``xcheck-engine``         engine ``synth.v``          pass
same, top RTL                      ``xcheck-top``            ``rtl/``                    fail
same, top netlist                  ``xcheck-top-netlist``    both ``synth.v``            fail
flat timing                        ``flat-timing``           final netlists and SPEF     not run
channels and utilization           ``channel-check``         both ``place.def``          pass
=================================  ========================  ==========================  ==========

The engine netlists were written at 22:57 (synthesis) and 23:11 (placement),
and the top's at 22:53 (synthesis), 22:18 (clock tree) and 22:35 (placement).
The top RTL was simulated from the working copy, which held uncommitted RTL
edits, and the top was also simulated as synthesized netlists. The unknown
cycle counts below are those of the RTL; the netlists differ by a few cycles. All checks took
about 2 minutes together.

2 Scan shift
============

Each chain is traced in the netlist from its ``scan_out`` back to its
``scan_in`` through scan flops, buffers, inverters and, at the top, the
engines' chains. The trace gives its length, whether it inverts (every SDFH
flop inverts, since it has only QN) and the clock port of its flops, which
must be clk_ring alone for engine chain 15 and top chains 30 and 31, and
clk_core alone for the others; every chain met that. The simulation holds ``scan_en``
and ``test_mode`` at 1 with both clocks at 10 ns, shifts 0011 through every
chain for the length of the longest, then a random stream of twice that
length, and compares every ``scan_out`` bit from its first full shift on. The
chain lengths found are given below.

===============================  ======  ===============  ========  ======  ============
netlist                          chains  length           total     cycles  result
===============================  ======  ===============  ========  ======  ============
engine ``place.v``               15      1142 to 1143     17,602    3,429   0 mismatches
                                 1       459 (clk_ring)
top ``place.odb`` with it        30      5171 to 5173     159,202   15,519  0 mismatches
                                 2       2028, 2029
routed engine of another build   15      1257 to 1258     19,317    3,774   0 mismatches
                                 1       459 (clk_ring)
top ``place.odb`` with it        30      5628 to 5630     172,922   16,890  0 mismatches
                                 2       2028, 2029
===============================  ======  ===============  ========  ======  ============

Each top chain holds four engine chains. The top simulation with eight
engines took 8 s. The top has no routed netlist yet, so its netlist was
written from the placed database, which ``scan-top`` does whenever the top
has no ``final.v`` or ``place.v``.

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

4 Flat timing
=============

``flat-timing`` links the top's and the engine's final netlists, reads the
top's SPEF and the engine's under each of the eight instances, and times the
modes func and shift at SS, FF and TT, one session each. It reports setup and
hold slack, the skew of each clock over every register of both levels, the
insertion delay from the top's clock pin (SRAMs included) and the latest AXI
port register. It could not run: neither level has a final database in
``build/`` yet, and the target stops on the missing files.

To try the script, it was run once on a stand-in: the top's clock-tree
database of 22:18, with no top parasitics, and the routed engine of another
build folder with its own SPEF. The figures below are therefore an estimate
of the structure only (ps).

=====  ======  ======  ======  =========  ===========  =========  ===========  ========
mode   corner  setup   hold    core skew  core insert  ring skew  ring insert  AXI reg.
=====  ======  ======  ======  =========  ===========  =========  ===========  ========
func   SS      -15.9   -300.8  280.3      646.5        197.8      524.7        646.5
func   FF      226.6   -137.2  126.5      338.5        134.6      305.2        338.5
func   TT      137.6   -200.3  183.1      451.2        155.7      383.7        451.2
shift  SS      -630.9  -300.8  280.3      646.5        197.8      524.7        646.5
shift  FF      93.7    -137.2  126.5      338.5        134.6      305.2        338.5
shift  TT      -162.3  -200.3  183.1      451.2        155.7      383.7        451.2
=====  ======  ======  ======  =========  ===========  =========  ===========  ========

The latest clk_core register of the stand-in is the top's ``rdata_q[93]``, an
AXI port register, at 646.5 ps, and the earliest is in an engine at 312.6
ps. The shift mode's worst setup paths run from ``rst_core_n`` into the line
stores' valid flags of the far engines, against the 941 ps bound of the
asynchronous reset, which only flat timing sees whole. These figures decide
nothing until the top is routed; the check will be run again then.

5 Channels and starting utilization
===================================

The flow's floorplan check already measures both targets, so
``channel-check`` runs it on the latest DEF of each level and requires its
lines. The engine's starting utilization is 56.0% (9,874 um2 of cells and
18,258 um2 of macros over a core of 50,267 um2). The channels between the
top's engine columns read 4.25 um against the present engine LEF, which is
wider than the one the top was placed with (7.92 um then), so the top's
placement is older than the engine's abstract.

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
flat-bad-input     the stand-in above, engine clk_core tree at twenty  func FF: clk_core insertion 1016.7 ps (338.5 with
                   times its wire resistance                           the real SPEF), skew 633.2 ps, FLAT FAIL, exit 1
channel-bad-input  top column 2 moved 6 um east; engine die 10%        channel west of column 2 10.25 um, utilization
                   taller and a setup asking for 60%                   setting 60.0% and measured 50.8%, all FAIL
=================  ==================================================  ==================================================

7 Not run
=========

Flat timing on final databases waits for the routed top and for the
engine's final stage in ``build/``. Scan shift runs on placed netlists only;
it will be rerun on ``final.v`` of each level, which ``scan-engine`` and
``scan-top`` take first once they exist. The unknown-state check starts from
unknown registers, not from a random two-state start.
