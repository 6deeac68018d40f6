.. ----------------------------------------------------------------------------
.. 024-make-signoff.rst : both levels from a clean checkout, crossing legs
.. ----------------------------------------------------------------------------

==========================================================
Run 024: make signoff from a clean checkout, crossing legs
==========================================================

1 Run
=====

A clean clone of commit b184096, which holds the crossing legs of run 023,
was built with ``make signoff THREADS=8 CPUS=8-15 RECORD=top`` into
``/var/cache/tawny/clean_build3``. The build of both levels was identical to
run 023's trial at every stage that both ran (751 legs, the same slack at
each stage). The engine's whole sign-off ended SIGNOFF PASS. The top's whole
sign-off found 8 shorts in its GDS, which the LVS check failed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1591 s
           fail shorts: 8 shorts: _36427_ to net19218, _14353_ to net19182, _12762_ to net51785, _13033_ to net37966, _16890_ to net16488 and 3 more

They were the 8 violations that the router of the last round
(``route_hold``) had left in its report, at x 517 um in the spine's lower
half, the bins that global routing had found the most crowded. Neither run
023 nor this run's flow stopped on them, since the final stage only reports
the router's check. That sign-off was stopped after its first 23 checks,
of which the following had passed or stayed open:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 3187 s
   FAIL  electrical   13 of 14 items passed, 3182 s
           fail pending/slew/*: nothing fails under the pending row tnr_top:electrical:slew/*: remove the row
   PASS  clocks       16 of 16 items passed, 4576 s
   OPEN  mutants      1 of 2 items passed, 1328 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

A scripted stage, ``route_fix`` (commit 0d75d3e), now reroutes the nets of
the last round's violations on the routed database before the final stage.
In the clean clone, the checkout was moved to commit 0d75d3e and then to
02c44dd, which changes ``signoff/pending`` alone, and the top was rebuilt
from that stage on; the stamps of every earlier stage of both levels were
unchanged, so nothing before it was rebuilt. The top's whole sign-off, the
rule checker on every routed database of both levels and the own checks
then ran on that build:

.. code-block:: sh

   make top-gds THREADS=8 CPUS=0-7
   taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --record --out build/signoff/tnr_top
   make -k engine-rules top-rules own-checks THREADS=6 CPUS=8-13

The engine's sign-off was not run again, as none of its inputs changed.

The whole sign-off of the top on that build had passed lock, size,
structure, design, bench, equiv, coverage, rtl and gatesim when the machine
stopped, about 45 minutes in; the run ended there, and its build folder,
with every report of it, was lost with the machine. The top has therefore
no verdict from this run, and no figure of the top went into
``runs/signoff.csv``. Run 025 builds the same flow again from a clean
checkout.

3 Rules and own checks
======================

The rule checker and the own checks had finished before the stop. Their
figures below were read from that target's log before the machine stopped;
the log itself was lost with the build folder:

==========================  ==========================================  =======
check                       figure                                      verdict
==========================  ==========================================  =======
rules                       0 violations on 10 routed databases         pass
                            (engine 4, top 6 with route_fix)
scan                        both levels                                 pass
unknown state               every case                                  pass
channels                    7.92 um against 8                           pass
utilization                 56.0%                                       pass
SLVT                        5.7% engine, 9.0% top, against 25%          pass
load over 8 memory seeds    124.00 cycles a block on every seed,        pass
                            against 124.34
flat timing                 see below                                   FAIL
==========================  ==========================================  =======

The flat timing check, on both levels' final netlists and the flow's
parasitics, gave:

==============================  ======  ======  ======  =====
figure                          SS      FF      TT      limit
==============================  ======  ======  ======  =====
clk_core skew                   86.6    78.3    71.1    100
clk_core insertion              652.0   457.6   -       595
clk_ring skew                   73.2    61.5    63.0    100
clk_ring insertion              616.4   -       -       595
==============================  ======  ======  ======  =====

Setup and hold between registers passed at every corner. clk_core's FF skew
(108.1 ps in run 019) passes, as the crossing legs took the north strip's
late registers level with the rest. clk_core's insertion fell from 723.1 ps
(run 019) to 652.0 ps, since the trunk reached the engines' pins at 357 to
361 ps against 420.6 to 425.6 ps in run 019, and still misses.

clk_ring's insertion is a new miss: 557.4 ps in run 019. The tree builder's
clk_ring tree reached the engines' clk_ring pins at 429.5 ps against 353.9
ps in run 019, through the same seven levels from the west port (out to the
middle of the columns and back), but with BUFx6f on two of them where run
019 had BUFx12f. Run 025 gives clk_ring a trunk of its own.
