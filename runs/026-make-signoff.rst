.. ----------------------------------------------------------------------------
.. 026-make-signoff.rst : both levels from a clean checkout, clk_ring trunk
.. ----------------------------------------------------------------------------

==========================================================
Run 026: both levels from a clean checkout, clk_ring trunk
==========================================================

1 Run
=====

A clean clone of commit 94b9908, which holds the clk_ring trunk and the
trunks' spacing rule of run 025, was built with an empty build folder under
``/var/cache`` (``/var/cache/tawny/clean_build5``). The steps of ``make
signoff`` ran by hand, so that the engine's sign-off could run beside the
top's layout on other cores:

.. code-block:: sh

   make engine-gds engine-views THREADS=8 CPUS=0-7                 # 04:54 to 04:58
   taskset -c 8-15 signoff run signoff/tnr_engine.toml -j 8 \
       --out build/signoff/tnr_engine                              # 04:58 to 05:30
   make top-gds THREADS=8 CPUS=0-7                                 # 04:58 to 05:46
   taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --record \
       --out build/signoff/tnr_top                                 # from 05:46
   make -k engine-rules top-rules own-checks THREADS=6 CPUS=8-13   # from 05:46
   make handoff THREADS=8 CPUS=0-7                                 # 07:19 to 07:21

These are the commands of the ``signoff`` target with ``RECORD=top``, in
the same folders; only their order and cores differ. The engine's final
DEF and timing views came out byte for byte equal to those of a clean clone
of commit 02c44dd built the same morning, and the top's stages equal to run
025's trial (the same route_fix netlist, by its SHA-256).

2 Engine
========

The engine's whole sign-off passed, as in runs 019 and 024:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 538 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 1782 s
   PASS  mutants      2 of 2 items passed, 1893 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +111.2 ps at SS, hold +0.5 ps at FF, static drop 0.52%, mutants 26 of
30 and 18 of 20.

3 Top
=====

The top's whole sign-off passed 28 checks and left only the mutant check
open, under its pending row:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 921 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed, 2697 s
   PASS  electrical   13 of 13 items passed, 3388 s
   PASS  slack        42 of 42 items passed, 3394 s
   PASS  ir           2 of 2 items passed, 3698 s
   PASS  clocks       16 of 16 items passed, 4566 s
   PASS  drc          3 of 3 items passed, 5563 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tnr_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ================================================
figure                      top, run 026
==========================  ================================================
setup, worst                +13.3 ps (func, SS)
hold, worst                 +20.7 ps (func, FF)
slew and capacitance        0 pins over at every corner; worst slew 268.1 ps
                            at SS against 320
port skew, clk_core         35.3 ps at SS, 35.7 ps at FF, against 47.05
clock slew                  56.1 ps at TT against 60
static drop                 0.98% VDD, 0.99% VSS, against 2.0%
LVS                         passes (the 8 shorts of run 024 are gone)
DRC                         passes; 765,650 markers in 13 rules that stock
                            blocks break too, not judged
mutants                     23 of 30 (open), control 19 of 20
coverage                    lines 99.7%, branches 99.3%
size                        40,144 cells against 45,000
==========================  ================================================

The record check ran with ``--record``; as the run was not a pass, it wrote
the top's figures to ``runs/signoff.csv`` without comparing them, and those
figures are committed. The surviving mutants are the seven of runs 019 and
022 (0, 1, 3, 8, 21, 22 and 24), each with its reason in run 022.

4 Rules and own checks
======================

``make -k engine-rules top-rules own-checks`` ended with exit 2, as the flat
timing check failed:

==========================  ==========================================  =======
check                       figure                                      verdict
==========================  ==========================================  =======
rules                       0 violations on 10 routed databases         pass
                            (engine 4, top 6 with route_fix),
                            ``signoff/reports/026/``
scan                        16 engine and 32 top chains shift clean     pass
unknown state               engine netlist, top RTL and netlist         pass
channels                    7.92 um against 8                           pass
utilization                 56.0%                                       pass
SLVT                        5.7% engine, 8.5% top, against 25%          pass
load over 8 memory seeds    124.00 cycles a block on every seed,        pass
                            against 124.34
flat timing                 below                                       FAIL
==========================  ==========================================  =======

The flat timing check, on both levels' final netlists and the flow's
parasitics, in both modes (the figures of shift equal those of func):

===========  =======  =======  =========  =========  =========  =========
corner       setup    hold     clk_core   clk_core   clk_ring   clk_ring
                               skew       insertion  skew       insertion
===========  =======  =======  =========  =========  =========  =========
SS           +19.8    +23.0    94.9       647.1      27.2       587.1
TT           +218.9   +15.0    86.0       520.9      47.8       485.7
FF           +331.8   +10.1    81.9       453.9      75.8       440.0
limit        0        0        100        595        100        595
===========  =======  =======  =========  =========  =========  =========

Setup and hold are between registers and macros. Every figure passes but
clk_core's insertion at SS, 52.1 ps over. Its latest register is a slice
register of the spine (``u_slice_1.g_engine[0].high_q[88]``); the engines'
clk_core pins are reached at 334.9 to 353.0 ps and the engine's own tree
takes up to 270 ps after them. Against run 024, clk_ring's insertion (616.4
ps) now passes, and clk_core's fell from 652.0 ps; clk_core's skew at SS
rose from 86.6 to 94.9 ps and keeps 5.1 ps of margin.

5 Hand-off
==========

``make handoff`` wrote and read back the manifest's 24 files in
``build/handoff``; it gives the engine's verdict as PASS and the top's as
OPEN, and names checkout 94b9908 with uncommitted changes, which were the
records that the sign-off's ``--record`` had written to
``runs/signoff.csv``.

6 Continuous integration
========================

``.ci/run`` passed on a clean clone of commit 94b9908, with an empty
environment but for ``PATH`` and ``CPUS=8-15``, in 1,215 s (20 minutes),
beside the top's sign-off on cores 0 to 7.

7 Not covered
=============

- The steps of ``make signoff`` ran by hand in the order given in section 1,
  not as the one target.
- The own checks read the flow's parasitics, not the sign-off's.
- The top is not signed off: mutants stay at 23 of 30 against 26, and the
  flat clk_core insertion at SS misses its limit.
