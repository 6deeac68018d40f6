.. ----------------------------------------------------------------------------
.. 008-top-clock.rst : top rebuilt on the signed-off engine, clock balance
.. ----------------------------------------------------------------------------

==========================================================
Run 008: top on the signed-off engine, and its clock tree
==========================================================

1 Run
=====

The top was rebuilt from the RTL of commit ea341e7 (pipelined AXI masters,
address generation and ring root, with the AXI resets) on the engine that
run 007 signed off (``build/pnr_grid``: its final views, one Liberty file a
corner, and its GDS). Six trial builds followed in build folders of their
own (``build/top4`` to ``build/top9``), each from the stage that its change
touched, on 7 or 8 threads pinned to cores 0 to 7 or 8 to 14. A build from
synthesis to the functional ECO round takes about 16 minutes. The sign-off
command's structure, crossings, electrical, slack, clocks, constrained,
exceptions and sdc checks ran once on the first build, in
``build/signoff/top4_quick`` and ``build/signoff/top4_cross``. The flat timing
check of ``tests/checks.mk`` ran on the last two builds, with the engine's
final netlist and parasitics.

2 First build
=============

The first build (``build/top4``) used the flow of run 004 unchanged. The
sign-off's checks on it gave the failures below (SS setup, FF hold).

==============================  ===============================================================
item                            figure and cause
==============================  ===============================================================
slack:setup/func/SS             -91.1 ps, ``u_engine_0/out_valid`` to a slice's word clock gate,
                                120 endpoints: engine outputs leave 400 ps after their pins,
                                and the slices capture them on a tree 250 ps earlier
slack:hold/func/FF              -34.2 ps, ``axi_rdata[221]`` to ``u_axi_rd.rdata_q[221]``,
                                1,265 endpoints: the north strip's registers are clocked
                                120 ps after the mean at FF
clocks:port_skew/func/*         74.5 ps against 47.05, 242 of 687 port registers (same cause)
electrical:slew/*               129 pins over 320 ps at SS, worst 512.5 ps at
                                ``load_slew15998/A``, on nets between the north strip and the
                                spine
crossings:unlisted/func         1,581 crossings from ``rst_core_n``, through the consensus term
                                of the synthesized test bypass (section 5)
==============================  ===============================================================

The structure check passed with the new ``[[allow]]`` entries, and constrained,
exceptions and sdc passed.

3 Clock tree
============

3.1 Where the time goes
-----------------------

The trunk reached the engine pins at 371 to 425 ps at SS after routing,
against 229 ps estimated at the tree stage and 300 ps planned. Its clock
path to ``u_engine_4`` gave the stages below (SS, extracted).

=====================================  =====  ======
stage                                  wire   buffer
=====================================  =====  ======
port to ``lead_0`` (north strip)       0.6    27.6
``lead_0`` to ``lead_1``, 211 um M7    59.8   40.2
``lead_1`` to ``east_repeat``          66.7   36.4
``east_repeat`` to ``east_branch``     47.9   38.0
``east_branch`` to ``tap_2``           48.8   29.8
``tap_2`` to the engine pins           2.1    -
=====================================  =====  ======

The trunk's wires carried a rule of three widths, but the router wrote every
segment at the least width (DRT-9973: the width is not in the layers' width
tables). A trial with a table width of 0.288 um on M6 (``build/top5``) drew
the spine runs wide, yet ``lead_1_out`` extracted at 9.3 ohm a micron over 771
um and the engine pins came out later, at 390 to 439 ps, so the rule was
dropped. The engine's own tree takes 245 to 277 ps from its pin (run 007),
with 8 levels below its root buffer, clock gates included. A trial with
larger buffers and clusters of 30 took the engine's estimate from 240-258 ps
to 226-248 ps only, and was not carried on.

3.2 Balance
-----------

The engines' registers therefore lie about 650 ps from the top pin, and the
top's about 400 ps: 287 ps of flat skew in run 005, and the setup misses of
section 2. Delay buffers ahead of the slices' capture registers
(``build/top6``) took setup from -56 to -9 ps in the flow's timer but spread
the top's registers over 247 ps, so they were dropped. The top's register
tree is instead balanced to the engines' registers as a whole: a chain of
buffers at its root, sized on estimated wires after the tree and trimmed on
extracted ones in each ECO round, until its mean arrival meets the engines'
mean register arrival (the engine pins' mean plus 260 ps). The first ECO
round also brings the engine columns level at their taps.

The tree builder had centred the register tree on the spine, so the north
strip's registers beside the port were clocked down the middle channel and
back up across the engines (``clkbuf_2_0_0`` at the spine, then
``clkbuf_6_2__f`` back in the north strip, 120.8 ps on one stage at FF).
Each north strip subtree is now cut from the tree and fed from a buffer of
its own at the port, and balanced alone. The three subtrees had means of
626, 533 and 565 ps behind one shared root (``build/top8``), and are within
12 ps of each other with a root each. Chains of SLVT buffers follow the
tree's own buffers across corners, where RVT chains left 76 ps of early skew
at the tree stage against 44. Levelling the spine tree's leaves with delay
buffers after routing (``build/top9``, first try) moved 533 of 652 leaves
and left the routed skew at 84 ps, so it was dropped.

3.3 Results
-----------

The table gives the functional ECO round of each build in the flow's timer
(SS setup, FF hold, extracted) and the flat timing check where it ran.

=========  =========================  ======  =====  =============  ==========  ==========
build      clock tree                 setup   hold   engine pins    flat skew   insertion
                                                     (SS)           SS / FF     SS
=========  =========================  ======  =====  =============  ==========  ==========
top4       run 004                    -56.0   +0.7   371 to 425     -           -
top7       one chain at the root      +12.4   +10.1  369 to 423     -           -
top8       north strip from the port  -8.2    +9.5   380 to 387     96.9/146.5  684.1
top9       a root each, SLVT chains   +30.7   +10.1  342 to 361     82.3/94.7   658.5
=========  =========================  ======  =====  =============  ==========  ==========

On ``build/top9`` the flat check passed setup (+30.7 ps) and hold (+23.8 ps at
SS, +10.1 ps at FF) between registers of both levels, clk_core skew at both
corners, and clk_ring skew (90.5 and 87.7 ps) and insertion (580.8 and 440.0
ps). It failed clk_core insertion at SS, 658.5 ps against 595. The flow of
this build, without the leaf levelling, is the one committed (f07cdcf), and
``make signoff`` builds it from a clean checkout (run 010).

4 Specification
===============

The AXI budget of the specification's section 8.3 had put the AXI port
registers at 400 ps or less from the top pin, so that an output left 537 ps
after the edge there. The sign-off counts port budgets from the mean
register arrival, and its clocks check holds the port registers within 5% of
the period of that mean. Section 8.3 now balances the top's registers to
the engines' and counts the AXI budgets from the mean arrival, and the flat
check reports the AXI register latency as a figure. The insertion limit of
595 ps is not met: the trunk takes 340 to 360 ps where 300 were planned, and
the engine's tree 245 to 277 ps where 250 were planned. It stays a listed miss
(review R2).

5 Crossings
===========

Synthesis maps the core reset's test bypass (``rst_core_n`` when test_mode is
1, else ``sync_q``) to an OA222 whose third term, ``rst_core_n | sync_q``, is the
consensus term of a hazard-free mux. With test_mode at 0 the gate gives
``sync_q`` alone, but the raw reset keeps a structural path to every register
that the core reset clears, and synthesis with the synchronizer kept as a
module gave the same gate. An entry of scheme "other" lists it with that
reason; the sign-off prints it as not verified. Crossings then passed on
``build/top4`` (``build/signoff/top4_cross``).

6 Not done
==========

The slew misses on the nets between the north strip and the spine are not
mended: those nets cross the engines on M7 for about 190 um with no site for
a repeater, and the flow's timer gives 458 ps where the sign-off gives 512
ps. A repeater in the middle channel, opened to them alone, is the likely
cure. The insertion delay needs a faster trunk or a shorter engine tree.
