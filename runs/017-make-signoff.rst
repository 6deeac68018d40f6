.. ----------------------------------------------------------------------------
.. 017-make-signoff.rst : both levels from a clean checkout, whole sign-off
.. ----------------------------------------------------------------------------

====================================================================
Run 017: make signoff from a clean checkout, new grid and barrier
====================================================================

1 Run
=====

A clean clone of commit b222a3d, beside the background folder, was given an
empty build folder under ``/var/cache`` and built with

.. code-block:: sh

   make signoff THREADS=8 CPUS=0-7 RECORD=top
   make handoff THREADS=8 CPUS=0-7

The commit holds the top grid, strap ends and corridor layers of run 014,
the engine's output port buffers, and the start barrier of run 015. The
first target took 1 hour 56 minutes from 12:27 (peak 19.4 GB) and ended with
exit 2; the hand-off target then ended with exit 0. The engine's figures
were then renewed from the same build with

.. code-block:: sh

   signoff run signoff/tnr_engine.toml -j 8 --only slack --record

2 Engine
========

The engine passed 28 checks and failed its record check alone: its setup
slack rose from the recorded +42.8 ps to +111.2 ps (the tolerance is 2% of
the period, 18.8 ps) once every output left from a buffer at its pin. Slack,
ir, drc, lvs, equiv, rtl, mutants and the rest passed as in run 010. With
the renewed figures its next whole run can judge the record.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.11122, recorded as 0.042788 (within 0.0188)
   SIGNOFF FAIL tnr_engine (not signed off): 28 passed; failed: record

3 Top
=====

The top's static drop, DRC, setup and the equivalence of the engines' scan
inputs now pass. The rows of ``signoff/pending`` that listed them failed
as stale (the sign-off fails a row under which nothing fails), and they are
removed. Lines from the report:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 73 pins over; worst rebuffer7178/A 0.4575 ns (at most 0.32)
   FAIL  slack        40 of 43 items passed
           fail pending/setup/func/SS: nothing fails under the pending row
           fail hold/func/FF: -0.003734 ns, u_slice_2.g_engine[1].low_q[85] to u_engine_5/win_data[85]; 38 endpoints
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/FF/clk_core: 0.047548 ns (at most 0.04705); 20 of 687 port registers over
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row
   FAIL  levels       0 of 1 items passed
   FAIL  record       0 of 1 items passed
           fail pending/run: nothing fails under the pending row
   SIGNOFF FAIL tnr_top (not signed off): 22 passed; failed: ir, drc, slack, clocks, levels, record; open: mutants, electrical

The table compares the top's figures with run 010.

=============================  =================  =================
figure                         run 010            run 017
=============================  =================  =================
setup, SS                      -4.3 ps            +19.0 ps
hold, FF                       -5.7 ps (102)      -3.7 ps (38)
static drop, VDD and VSS       8.00%, 7.53%       pass (at most 2%)
V7.M7.EN.1 markers             118                0
slew over 320 ps, SS           50 pins, 444.7 ps  73 pins, 457.5 ps
port skew, FF                  pass               47.5 ps (47.05)
equiv and rtl, engine scan     open (tool row)    pass
top own cells (synthesis)      37,684             40,238
power, TT                      710.6 mW           711.3 mW
=============================  =================  =================

The top's figures, which the run wrote to the clone's
``runs/signoff.csv``, were not committed, since the top did not pass.

4 Rules and own checks
======================

The rule checker reported no violation on any of the 9 routed databases
of both levels (``RULES PASS`` each). The own checks gave the results
below.

=========================  ===============================================  ======
check                      figure                                           result
=========================  ===============================================  ======
scan shift                 16 engine and 32 top chains                      pass
unknown state              engine netlist, top RTL and netlists             pass
flat timing                skew 93.0 ps SS, 90.4 ps FF; registers setup     fail
                           +20.5 ps, hold +10.1 ps; insertion 692.8 ps SS
                           (472.9 FF) against 595
channels, utilization      7.92 um; 56.0%                                   fail
                           (engine floorplan check: chains 0, 13, 14 seen
                           broken at an SI pin of the placed netlist)
SLVT share                 engine 5.7%, top 7.3%                            pass
load over 8 memory seeds   124.00 on every seed (bound 124.34)              pass
=========================  ===============================================  ======

The engine floorplan check's chain trace disagrees with the scan shift
simulation, which passed every chain of the final netlist. The same check
passed on the engine of the working build, placed on 4 threads where this
run placed on 8, so the placed netlist or its chain list depends on the
thread count. Its cause was not traced in this run.

5 Hand-off
==========

``make handoff`` built every view of both levels into ``build/handoff``,
read each back and wrote the manifest of 24 files. The manifest names the
checkout as b222a3d with uncommitted changes, as the run's record had
changed ``runs/signoff.csv``. Both verdicts it copies are FAIL, so the
views are not a release. ``signoff run --release`` was not run on either
level.
