.. ----------------------------------------------------------------------------
.. README.rst : table of the runs that decided something
.. ----------------------------------------------------------------------------

==============
Tawny-TNR runs
==============

1 Runs
======

Each run that decided something has a row below and a record beside this
file. Timing is setup at the SS corner in ps, and hold is at the FF corner,
before hold repair up to placement and after it from the clock tree on. A synthesis slack is the estimate with ideal clocks,
before any repair. Area is that of the standard cells and macros in um2. A
dash marks a figure that the stage reached does not give.

===  ==========  ========================  ======  =======  ====  ========  ===  =======  ===================================
run  date        stage reached             WNS     TNS      hold  overflow  DRC  area     record
===  ==========  ========================  ======  =======  ====  ========  ===  =======  ===================================
001  2026-12-23  engine synthesis          -73.8   -13,232  -     -         -    26,472   ``001-first-synthesis.rst``
002  2026-12-23  engine placement          -38.1   -38.1    -4.3  -         -    28,772   ``002-placement.rst``
002  2026-12-23  top placement             -528.5  -15,228  -6.2  -         -    420,177  ``002-placement.rst``
003  2026-12-23  CI at 5711981             -38.1   -38.1    -4.3  -         -    28,772   ``003-ci.rst``
003  2026-12-23  CI at dd69c59             47.9    0        -4.2  -         -    28,773   ``003-ci.rst``
003  2026-12-24  engine global route       34.4    0        10.0  22        -    29,835   ``003-engine-first-pass.rst``
003  2026-12-24  engine final, GDS         49.0    0        8.4   -         0    29,604   ``003-engine-first-pass.rst``
004  2026-12-24  top placement             -399.7  -25,546  -6.4  -         -    427,796  ``004-top-first-pass.rst``
004  2026-12-24  top global route          39.2    0        9.9   12        -    428,458  ``004-top-first-pass.rst``
004  2026-12-24  top final, GDS            -26.8   -337     2.6   -         0    428,704  ``004-top-first-pass.rst``
006  2026-12-24  engine final, sign-off    42.8    0        4.2   -         0    29,628   ``006-engine-signoff.rst``
007  2026-12-24  engine sign-off PASS      42.8    0        4.2   -         0    29,628   ``007-engine-signoff-pass.rst``
008  2026-12-24  top ECO, first build      -56.0   -850     0.7   -         -    -        ``008-top-clock.rst``
008  2026-12-24  top ECO, balanced tree    30.7    0        10.1  -         -    -        ``008-top-clock.rst``
009  2026-12-24  top mutants               -       -        -     -         -    -        ``009-top-mutants.rst``
010  2026-12-24  engine sign-off PASS      42.8    0        4.2   -         0    29,628   ``010-make-signoff.rst``
010  2026-12-24  top sign-off FAIL         -4.3    -4.3     -5.7  -         118  428,768  ``010-make-signoff.rst``
011  2026-12-24  engine unknown state      -       -        -     -         -    -        ``011-engine-xcheck.rst``
012  2026-12-24  top hold round, slack     12.7    0        4.1   -         -    -        ``012-top-hold-round.rst``
013  2026-12-24  top mutants, new checks   -       -        -     -         -    -        ``013-top-mutants.rst``
014  2026-12-24  top grid, slack alone     -8.2    -8.2     -7.3  -         -    -        ``014-top-grid-and-corridor.rst``
015  2026-12-24  top load over seeds       -       -        -     -         -    -        ``015-throughput-seeds.rst``
016  2026-12-24  clock insertion attempts  6.0     -        10.1  -         -    -        ``016-insertion.rst``
017  2026-12-24  engine sign-off, record   111.2   0        -     -         0    -        ``017-make-signoff.rst``
017  2026-12-24  top sign-off FAIL         19.0    0        -3.7  -         0    -        ``017-make-signoff.rst``
018  2026-12-24  top ECO rounds, slack     3.6     -        2.7   -         -    -        ``018-top-parasitics-and-slew.rst``
019  2026-12-24  engine sign-off PASS      111.2   0        0.5   -         0    -        ``019-make-signoff.rst``
019  2026-12-24  top sign-off FAIL         19.2    0        11.9  -         0    -        ``019-make-signoff.rst``
020  2026-12-24  top slew trials, route    21.6    -        14.5  7         -    -        ``020-top-slew-trials.rst``
021  2026-12-24  engine release PASS       111.2   0        0.5   -         0    -        ``021-release.rst``
021  2026-12-24  top release FAIL          19.2    0        11.9  -         0    -        ``021-release.rst``
022  2026-12-24  top mutants, survivors    -       -        -     -         -    -        ``022-top-mutants.rst``
023  2026-12-24  top crossings trial       5.6     0        16.8  2,578     0    -        ``023-top-crossings.rst``
024  2026-12-25  engine sign-off PASS      111.2   0        0.5   -         0    -        ``024-make-signoff.rst``
024  2026-12-25  top sign-off, cut off     -       -        -     -         -    -        ``024-make-signoff.rst``
025  2026-12-25  top clk_ring trunk trial  12.8    0        20.7  1,928     0    -        ``025-ring-trunk.rst``
026  2026-12-25  engine sign-off PASS      111.2   0        0.5   -         0    -        ``026-make-signoff.rst``
026  2026-12-25  top sign-off OPEN         13.3    0        20.7  -         0    -        ``026-make-signoff.rst``
027  2026-12-25  engine mutant proofs      -       -        -     -         -    -        ``027-mutant-proofs.rst``
028  2026-12-25  top insertion trials      45.6    0        10.1  -         0    -        ``028-insertion-trials.rst``
029  2026-12-25  top sign-off, trial FAIL  -63.0   -156.5   16.1  -         0    -        ``029-levelled-tree-signoff.rst``
030  2026-12-25  trunk coupling, mutants   -       -        -     -         -    -        ``030-coupling-and-mutant-limits.rst``
031  2026-12-25  engine sign-off PASS      111.2   0        0.5   -         0    -        ``031-make-signoff.rst``
031  2026-12-25  top sign-off OPEN         13.3    0        20.7  -         0    -        ``031-make-signoff.rst``
032  2026-12-25  engine gate copies, A      49.0    0        8.5   -         0    -        ``032-engine-tree-and-gate-copies.rst``
032  2026-12-25  top gate copies, A, final  3.8     0        6.2   -         0    -        ``032-engine-tree-and-gate-copies.rst``
032  2026-12-25  engine copies, B, final    45.9    -        10.1  -         0    -        ``032-engine-tree-and-gate-copies.rst``
032  2026-12-25  top, B, final              16.9    0        17.8  -         0    -        ``032-engine-tree-and-gate-copies.rst``
032  2026-12-25  engine slew fix, PASS      111.2   0        1.1   -         0    -        ``032-engine-tree-and-gate-copies.rst``
032  2026-12-25  top on slew fix, final     -5.9    -5.9     16.7  -         0    -        ``032-engine-tree-and-gate-copies.rst``
033  2026-12-25  top mutants again         -       -        -     -         -    -        ``033-control-output-budget.rst``
033  2026-12-25  engine outputs 75%, PASS  9.7     0        8.1   -         0    -        ``033-control-output-budget.rst``
033  2026-12-25  top on 75% engine, final  -7.1    -30.8    9.4   -         0    -        ``033-control-output-budget.rst``
034  2026-12-26  top load at read latency  -       -        -     -         -    -        ``034-read-latency.rst``
035  2026-12-26  engine clk_ring trials    -       -        -     -         -    -        ``035-ring-reset-and-start.rst``
035  2026-12-26  engine sign-off PASS      25.7    0        8.3   -         0    -        ``035-ring-reset-and-start.rst``
035  2026-12-26  top A (ring 135), final   8.1     0        8.3   -         0    -        ``035-ring-reset-and-start.rst``
035  2026-12-26  top B (ring 120), final   17.9    0        10.3  -         0    -        ``035-ring-reset-and-start.rst``
035  2026-12-26  top sign-off FAIL         23.2    0        20.7  -         0    -        ``035-ring-reset-and-start.rst``
036  2026-12-26  top sign-off OPEN         23.2    0        20.7  -         0    -        ``036-top-signoff.rst``
===  ==========  ========================  ======  =======  ====  ========  ===  =======  ===================================
