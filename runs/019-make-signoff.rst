.. ----------------------------------------------------------------------------
.. 019-make-signoff.rst : both levels from a clean checkout, whole sign-off
.. ----------------------------------------------------------------------------

======================================================================
Run 019: make signoff from a clean checkout, sign-off's parasitics
======================================================================

1 Run
=====

A clean clone of commit 9ad9747, with an empty build folder under
``/var/cache`` (``/var/cache/tawny/clean_build2``), was built with

.. code-block:: sh

   make signoff THREADS=8 CPUS=8-15 RECORD=top
   make handoff THREADS=8 CPUS=8-15

The commit holds the top's routed stages on parasitics extracted as the
sign-off extracts them (run 018), and the floorplan check that passes clock
inverters on the scan inputs. The first target ran from 17:16 to 19:57
(2 hours 41 minutes; the layout of both levels took about 20 minutes of it,
and the top's whole sign-off 99 minutes) and ended with exit 2, as the
flat timing check failed; the hand-off target then ended with exit 0 at
19:59. CI (``.ci/run``) passed on a clean clone of the same commit in
21 minutes beside it, on cores 0 to 7.

2 Engine
========

The engine's whole sign-off passed, its record check included (the figures
renewed in run 017):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 776 s
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  drc          3 of 3 items passed, 1570 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +111.2 ps at SS, hold +0.5 ps at FF, static drop 0.52%, DRC 0,
mutants 26 of 30 and 18 of 20, coverage 99.9% of lines and 99.2% of
branches, 50,271 cells at synthesis, 86.9 mW in the workload.

3 Top
=====

Hold at FF, the FF port skew, the levels check and everything that run 017
passed now pass. The record check failed only on its stale pending row: the
run wrote the top's figures with ``--record``, so nothing failed under the
row. Slew and the top's mutants stay open.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 3983 s
   PASS  clocks       16 of 16 items passed, 5328 s
   PASS  drc          3 of 3 items passed, 5417 s
   PASS  ir           2 of 2 items passed, 5644 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1210 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   OPEN  electrical   7 of 13 items passed, 3978 s
           fail slew/func/SS: 77 pins over; worst load_slew15959/A 0.4612 ns (at most 0.32), load_slew15524/A 0.4354 ns (at most 0.32)
           fail slew/func/TT: 56 pins over; worst load_slew15959/A 0.4497 ns (at most 0.32), load_slew15524/A 0.4221 ns (at most 0.32)
           fail slew/func/FF: 45 pins over; worst load_slew15959/A 0.4433 ns (at most 0.32), load_slew15524/A 0.4151 ns (at most 0.32)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row tnr_top:record:run: remove the row
   SIGNOFF FAIL tnr_top (not signed off): 27 passed; failed: record; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults

The shift mode's slew items read the same as the functional ones.

=============================  ==============  ==============
top figure                     run 017         run 019
=============================  ==============  ==============
setup, SS                      +19.0 ps        +19.2 ps
hold, FF                       -3.7 ps         +11.9 ps
port skew, clk_core, FF        over by 0.5 ps  passes
static drop                    passes          0.99%
slew pins over 320 ps, SS      73              77
power, TT workload             -               711.3 mW
cells at synthesis             40,238          40,238
wire                           -               1,272,868 um
=============================  ==============  ==============

The top's figures that the run wrote to ``runs/signoff.csv`` are committed
from this run, though it did not pass: they are the figures of its last
whole run, so that the record check judges the next one against them. The
pending row ``tnr_top:record:run`` is removed.

4 Rule checker and own checks
=============================

The rule checker reported no violation on the nine routed databases of both
levels (``signoff/reports/019/``). The own checks:

=====================  =======  =================================================
check                  verdict  figures
=====================  =======  =================================================
scan shift             pass     16 engine chains and 32 top chains, no
                                mismatch and no unknown value
unknown state          pass     engine netlist, top RTL and top netlist, four
                                frames each
flat timing            FAIL     clk_core insertion 723.1 ps at SS (limit 595);
                                clk_core skew 108.1 ps at FF (limit 100), 83.9
                                ps at SS and 71.9 ps at TT; setup +18.5 ps and
                                hold +23.0 ps (SS) and +10.1 ps (FF) between
                                registers over both levels
channels, utilization  pass     7.92 um; engine start 56.0%
SLVT share             pass     engine 5.7%, top 7.3%
load over 8 seeds      pass     124.00 cycles a block on every seed (bound
                                124.34)
=====================  =======  =================================================

The flat skew at FF was 90.4 ps in run 017 and is now over its limit. Its
earliest register is ``u_axi_rd.rdata_q[85]``, in the north strip, and its
latest one in ``u_engine_5``; the north strip's subtrees are balanced to the
engines' registers by the routed rounds, which now time on the sign-off's
parasitics. That this is the cause was not checked. The sign-off's own
clocks check of the top, which judges the top's registers and the engines'
clock pins, passed.

5 Hand-off
==========

``make handoff`` wrote 24 files into ``build/handoff`` and read each back.
Its manifest names checkout 9ad9747 with uncommitted changes, the figures
that ``--record`` had written. The top's views read back at
+18.5 ps setup and +24.9 ps hold at SS and +13.7 ps hold at FF in functional
mode; the merged GDS places the engine eight times and equals the top's
hand-off GDS.
