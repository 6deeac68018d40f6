.. ----------------------------------------------------------------------------
.. 036-top-signoff.rst : the top's whole sign-off on run 035's layout
.. ----------------------------------------------------------------------------

==========================================================
Run 036: the top's whole sign-off with the corrected list
==========================================================

1 Run
=====

Run 035's whole top sign-off failed its crossing check on one stale name of
the raw core reset's list, which commit 7443729 took out. This run judges
the same layout, build B of run 035, once more with the whole sign-off and
the configuration as committed.

In the checkout of commit cc29573, with ``build`` pointing at build B,
``make engine-gds engine-views top-gds THREADS=8`` found every stage's
inputs unchanged and ran no stage (28 s; the engine latency check passed
again on the engine's views). The sign-off then ran with

.. code-block:: sh

   taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --record --out build/signoff/tnr_top

in 151 minutes; for its first 22 minutes a CI run shared the machine on
cores 8 to 14. Commit eb5e9f4, made while it ran, changed documents alone.
The engine's run that the levels check reads is run 035's (commit
3b4b1fb).

The CI run (``.ci/run`` on a clean clone of commit eb5e9f4, environment
emptied but for PATH, cores 8 to 14, seven threads) passed in 1,302 s.

2 Result
========

The run ended SIGNOFF OPEN: 28 checks pass and the mutant check stays open
under its pending row, whose reason starts with 'tool:'.

.. code-block:: text

   PASS  crossings    18 of 18 items passed, 567 s
   OPEN  mutants      1 of 2 items passed, 1042 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  slack        42 of 42 items passed, 2595 s
   PASS  clocks       16 of 16 items passed, 4139 s
   PASS  lvs          7 of 7 items passed, 4884 s
   PASS  ir           2 of 2 items passed, 5804 s
   PASS  drc          3 of 3 items passed, 9067 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN tnr_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The survivors are the seven of runs 026 and 035 (0, 1, 3, 8, 21, 22, 24),
and control mutant 97 survives as before (19 of 20). Every figure of the
report equals run 035's but for the bench's simulation time (55.6 s
against 46.2 s):

==========================  ================================================
figure                      top, run 036 (run 035's build B)
==========================  ================================================
setup, func                 +33.5 ps (SS)
setup, worst                +23.2 ps (shift, SS)
hold                        +20.7 ps (FF)
slew and capacitance        0 pins over at every corner; worst slew 263.9
                            ps at SS against 320
port skew, clk_core         38.9 ps at SS, 23.8 ps at FF, against 47.05
clock slew                  50.3 ps at TT against 60
LVS, DRC, routing           pass; 0 router violations, 0 opens
static drop                 1.04% against 2.0%
mutants                     23 of 30 (open), control 19 of 20
coverage                    lines 99.7%, branches 99.2%
size                        40,454 cells at synthesis
crossings                   18 of 18
==========================  ================================================

``signoff/reports/036/tnr_top.signoff.txt`` holds every check's status
line and the verdict. The figures were written to ``runs/signoff.csv`` by ``--record`` and equal
the rows of run 035 there, so the file is unchanged.

3 Not run
=========

No layout stage ran, so the own checks (rules, scan, unknown state, flat
timing, channels, SLVT share, load over eight memory seeds) were not run
again; run 035's figures on the same databases stand, the flat clk_core
insertion of 647.0 ps at SS against 595 among them. The engine's whole
sign-off was not run again either: its inputs are those of run 035.
