.. ----------------------------------------------------------------------------
.. 031-make-signoff.rst : both levels from a clean checkout, final-stage check
.. ----------------------------------------------------------------------------

=====================================================================
Run 031: both levels from a clean checkout with the final-stage check
=====================================================================

1 Run
=====

A clean clone of commit 1dfcd06 was built with an empty build folder under
``/var/cache`` (``/var/cache/tawny/clean_build7``). Against run 026 (commit
94b9908) its flow differs only in the final stage's violation check of
run 030, which stops a level's build where the router leaves a marker. The
steps of ``make signoff`` ran by hand, so that the engine's sign-off could
run beside the top's layout on other cores:

.. code-block:: sh

   make engine-gds engine-views THREADS=8 CPUS=0-7                 # 14:44 to 14:48
   taskset -c 8-11 signoff run signoff/tnr_engine.toml -j 4 \
       --out build/signoff/tnr_engine                              # 14:48 to 15:41
   make top-gds THREADS=8 CPUS=0-7                                 # 14:48 to 15:35
   taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --record \
       --out build/signoff/tnr_top                                 # 15:41 to 17:11
   make -k engine-rules top-rules own-checks THREADS=4 CPUS=8-11   # 15:41 to 15:52
   make flat-coupling THREADS=4 CPUS=8-11                          # 17:11 to 17:12
   make handoff THREADS=8 CPUS=0-7                                 # 17:12 to 17:14

The final DEFs of both levels came out byte for byte equal to those of run
026. The final stage's check read no marker and no antenna violation on
either level (``final: 0 routing violations, 0 antenna violations``), and
route_fix cleared the 5 markers of the top's route_hold round as in run 026.

2 Engine
========

The engine's whole sign-off passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 880 s
   PASS  ir           2 of 2 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 3020 s
   PASS  mutants      2 of 2 items passed, 3168 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +111.2 ps at SS, hold +0.5 ps at FF, static drop 0.52%, mutants 26 of
30 and 18 of 20, all as in run 026.

3 Top
=====

The top's whole sign-off passed 28 checks and left only the mutant check
open, under its pending row, which now gives the check's proof limit as a
limit of the tool (run 030):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1142 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed, 2023 s
   PASS  electrical   13 of 13 items passed, 2846 s
   PASS  slack        42 of 42 items passed, 2856 s
   PASS  clocks       16 of 16 items passed, 3994 s
   PASS  ir           2 of 2 items passed, 4580 s
   PASS  drc          3 of 3 items passed, 4925 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tnr_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The figures equal run 026's, as given below.

==========================  ================================================
figure                      top, run 031
==========================  ================================================
setup, worst                +13.3 ps (func, SS)
hold, worst                 +20.7 ps (func, FF)
port skew, clk_core         35.7 ps at most, against 47.05
clock slew                  56.1 ps at TT against 60
static drop                 0.99%, against 2.0%
mutants                     23 of 30 (open), control 19 of 20
size                        40,144 cells against 45,000
==========================  ================================================

The ``--record`` option wrote the same top figures to ``runs/signoff.csv``
as run 026, so the file did not change.

4 Rules, own checks and hand-off
================================

``make -k engine-rules top-rules own-checks`` ended with exit 2, as the flat
timing check failed on the clk_core insertion alone. The rule checker read 0
violations on all 10 routed databases (``signoff/reports/031/``). Scan,
unknown state, channels, utilization, SLVT share and the load over eight
memory seeds passed with run 026's figures. The flat check's table equals
run 026's:

===========  =======  =======  =========  =========  =========  =========
corner       setup    hold     clk_core   clk_core   clk_ring   clk_ring
                               skew       insertion  skew       insertion
===========  =======  =======  =========  =========  =========  =========
SS           +19.8    +23.0    94.9       647.1      27.2       587.1
TT           +218.9   +15.0    86.0       520.9      47.8       485.7
FF           +331.8   +10.1    81.9       453.9      75.8       440.0
limit        0        0        100        595        100        595
===========  =======  =======  =========  =========  =========  =========

``make flat-coupling`` gave run 030's bound again: the clk_core engine pins
move by +52.5 to +59.8 ps late and -47.9 to -54.9 ps early at SS.

``make handoff`` wrote and read back the manifest's 24 files, with the
engine's verdict PASS and the top's OPEN, and the views' corner order
passed on 436 engine arcs (FF 0.49 to 0.62 of SS) and 780 top arcs (0.54
to 0.69).

5 Continuous integration
========================

``.ci/run`` passed on a clean clone of the tree of commit 57399bd, whose
changes since 1dfcd06 are records and documents alone, with an empty
environment but for ``PATH`` and ``CPUS=8-14``, in 1,244 s (21 minutes),
beside the top's sign-off on cores 0 to 7. That clone was taken before the
commit's message was reworded, under the name 1c6afe0. It passed again on a
clean clone of commit 2740d48, which holds this record, on cores 0 to 7 in
1,082 s (18 minutes).

6 Not covered
=============

- The steps of ``make signoff`` ran by hand in the order given in section 1,
  not as the one target.
- The own checks read the flow's parasitics, not the sign-off's.
- The final stage's check has not been seen to stop a real build, only the
  bad reports of ``make markers-bad-input``.
- The top is not signed off: mutants stay at 23 of 30 against 26, and the
  flat clk_core insertion at SS misses its limit by 52.1 ps.
