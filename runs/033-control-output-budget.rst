.. ----------------------------------------------------------------------------
.. 033-control-output-budget.rst : engine control outputs, a top trial on them
.. ----------------------------------------------------------------------------

============================================================================
Run 033: the engine's control outputs, a top built on them, the mutant check
============================================================================

1 Run
=====

The top's worst setup paths in run 031 started at engine outputs. Its
flow's final stage and its sign-off read the worst at the enable of
``u_slice_0.g_engine[0].u_cg_low.u_icg`` from engine 0's ``win_ready``
(+12.8 ps in the flow, +13.3 ps in the sign-off), and the engine of run
032's slew fix took that class to -5.9 ps. This run traced the class to
the engine, gave the engine's single-bit control outputs a tighter budget,
rebuilt both levels with that budget and the slew fix, and read the top.
It also repeats the top's mutant check, whose pending row is a limit of the
tool.

The builds ran from a clean clone of the branch ``handshake-budget`` of
this repository (commit e78341a: 16dcbd8, the slew fix of run 032, and
e78341a, the budget) with an empty build folder
(``/var/cache/tawny/clean_build9``), eight threads on cores 0 to 7:

.. code-block:: sh

   make engine-gds engine-views THREADS=8 CPUS=0-7                       # 22:42 to 22:46
   taskset -c 8-14 signoff run signoff/tnr_engine.toml -j 7 --record \
       --out build/signoff/tnr_engine                                    # 22:46 to 23:15
   make top-gds THREADS=8 CPUS=0-7                                       # 22:46 to 23:07
   make flat-timing THREADS=4 CPUS=8-11                                  # 23:21 to 23:28

A first build of the same branch with only ``win_ready``, ``out_valid`` and
``out_last`` under the new budget (commit 8994fa8, since amended) was
stopped after its engine, for the reason given in section 3.

2 The mutant check again
========================

The sign-off is still version 1.6d. The top's mutant check ran once more,
alone, on cores 10 to 13:

.. code-block:: sh

   signoff run signoff/tnr_top.toml --only mutants -j 4 --out /var/cache/tawny/mut_retry2

It took 954 s and caught 23 of 30 (76.7% against at least 85%), with the
same seven survivors (0, 1, 3, 8, 21, 22 and 24) and the same note:
"survivors were not tried for differences that no output uses: the design
is too large". The pending row stays a limit of the tool.

3 The engine's control outputs
==============================

3.1 Cause
---------

In the top, ``win_ready``, ``out_valid`` and ``out_last`` of each engine
enable a slice's clock gates through the slices' logic, and the gates are
clocked about 200 ps before the mean register arrival. The path from engine
1's ``win_ready`` to ``u_slice_0.g_engine[1].u_cg_low.u_icg`` in run 032's
build on the slew fix (SS, the flow's final stage, ps):

====================================================  ======  =======
stage                                                 delay   arrival
====================================================  ======  =======
trunk to engine 1's clock pin                         -       351.1
engine arc to ``win_ready``                           481.4   832.5
eight buffers along the spine, 440 um                 251.4   1083.9
the slice's enable logic, six gates at x = 660 um     130.1   1214.0
two buffers back to the gate at x = 522 um            59.8    1273.9
gate enable                                           15.1    1289.0
gate clock, uncertainty and setup                     -       1283.1
====================================================  ======  =======

Engine 1 lies at x = 2 to 290 um, and the slice's logic for it at x = 520
to 660 um, near the die's middle. In run 031's engine the same output came
484.7 ps after the clock edge at the engine's port, in the engine's own
timing: the tree (245.7 ps, with the port's driving cell), a minimum-size
RVT register (127.6 ps), an inverter (47.4 ps) and the port buffer (63.6
ps). The engine's constraints left 40% of the period to the top on every
output, and this path met them with 289.6 ps to spare, so repair never
touched it. The
top's run 031 read these slacks through each group of engine outputs (SS,
worst of the eight engines, ``runs/033/top_engine_outputs.tcl``):

==================  =============  =============
engine output       run 031        this run
==================  =============  =============
``win_ready``       12.8           97.5
``out_valid``       29.1           105.0
``ctl_frame_done``  24.6           222.8
``out_last``        147.8          197.7
``req_valid``       136.5          107.7
``req_kind``        178.3          180.0
``seam_out_valid``  121.7          243.8
``seam_in_ready``   546.6          559.9
``out_data``        101.6          74.7
``seam_out_data``   329.3          343.1
==================  =============  =============

3.2 Change
----------

The engine's constraints now leave 75% of the period to the top on its
single-bit handshake and control outputs (``req_valid``, ``req_kind``,
``win_ready``, ``out_valid``, ``out_last``, ``seam_in_ready``,
``seam_out_valid``, ``ctl_frame_done``), and 40% on the others as before.
The first build put only ``win_ready``, ``out_valid`` and ``out_last``
under it. Its engine drove ``win_ready`` and ``out_valid`` 82 and 85 ps
sooner, but
``req_valid`` came 151.9 ps later than in run 031 and ``ctl_frame_done``
90.8 ps later, each still within 40%, where the top had read 136.5 and
24.6 ps of slack after them. It was stopped there, and every control
output was put under the budget.

Arrival at the engine's ports (SS, ps after the clock edge at the engine's
pin, extracted, ``runs/033/engine_outputs.tcl``):

==================  =======  ===========  ==========
output              run 031  first build  this run
==================  =======  ===========  ==========
``req_valid``       445.7    597.6        398.0
``req_kind[0]``     449.1    585.8        385.0
``req_kind[1]``     421.9    510.7        377.6
``win_ready``       484.7    402.9        395.3
``out_valid``       472.3    387.5        369.5
``out_last``        408.2    374.3        372.8
``seam_in_ready``   423.4    457.7        351.9
``seam_out_valid``  530.9    516.4        402.7
``ctl_frame_done``  503.9    594.7        407.5
==================  =======  ===========  ==========

3.3 The engine
--------------

The engine's whole sign-off passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 618 s
   PASS  electrical   13 of 13 items passed, 610 s
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 1749 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +9.7 ps at SS (+111.2 in run 031), now set by the control outputs
at their budget (the flow's final stage read +12.9 ps at
``ctl_frame_done``, and +23.4 ps inside, in the SAD unit), and hold +8.1 ps
at FF (+0.5). Synthesis of the new constraints gave 49,680 cells (50,271),
and the floorplan, which sizes the die at the specification's 56% starting
utilization, made it 288.144 um wide (288.576), 52,125.2 um2 against the
outline of 52,203.4 um2 fixed at RTL freeze. It stays within the locked
goal of 52,300 um2, but it is not the frozen outline.

4 The top on that engine
========================

4.1 Setup
---------

The top's final stage in the flow read -7.1 ps of setup at SS (TNS -30.8
ps, 10 endpoints), all at the AXI read-address registers, after the
``axi_arready`` input:

=========================================================  ======  =======
stage                                                      delay   arrival
=========================================================  ======  =======
launch at the mean register arrival, input delay 376 ps    -       1017.9
port buffer, corridor down to the spine (about 190 um)     174.3   1192.2
the read master's logic in the spine, seven cells          152.0   1344.2
corridor back up to ``u_axi_rd.arid_q[1]``, slew 172 ps    82.8    1427.1
capture clock (north strip, early), uncertainty, setup     -       1420.0
=========================================================  ======  =======

The class was at +16.4 ps (``axi_awready``) and +14.9 ps (``axi_wready``) in
run 031's sign-off. Its paths cross the strip's corridor twice, and the
capture clock is taken early along 560 ps of a subtree that shares nothing
with the launch's reference register but the clock port. The route_eco
round had left it at -15.8 ps (extracted), and the last round's repair
believed it had reached +16.7 ps, which the extraction of its routes read as
-7.1 ps.

The estimates on which the rounds repair were compared with the extraction
on the routed database (``runs/033/estimates.tcl``), with the layout tool's
own estimates and with the same estimates taken from the kit's extraction
rules (``tools/estimates.tcl``):

=====================================  ==============  ===============  ===============
estimate                               ``arid_q[1]``   ``araddr[11]``   ``araddr[2]``
=====================================  ==============  ===============  ===============
global routes                          40.5            -10.1            38.1
placement                              51.0            5.0              58.1
global routes, extraction rules        53.1            5.3              52.6
placement, extraction rules            70.5            25.1             74.9
extracted                              -7.1            -3.9             -3.7
=====================================  ==============  ===============  ===============

Neither estimate follows these corridor paths, so the rules do not serve
the rounds, and the flow keeps the layers' unit values.

A stage after route_fix that would clock such registers later through one
more buffer, where their hold (46 ps or more) and their launch paths (over
200 ps) allow it and no register is clocked later than the latest AXI port
register (``runs/033/route_skew.tcl``, the script as it ran with its
header rewritten), found all 25 registers below 10 ps clocked at 647.6 to
653.4 ps, within 11 ps of that latest register (658.3 ps), and added
nothing. It is not in the flow.

4.2 Flat timing
---------------

The flat check failed on more than the insertion delay:

.. code-block:: text

   FAIL  func SS: clk_core insertion 663.6 ps (limit 595)
   FAIL  func SS: clk_ring insertion 697.6 ps (limit 595)
   FAIL  func FF: clk_ring skew 148.8 ps over 4065 registers (limit 100)
   FAIL  func TT: clk_ring skew 123.8 ps over 4065 registers (limit 100)
   pass  func SS: clk_core skew 87.9 ps over 165757 registers (limit 100)
   pass  func FF: clk_core skew 89.1 ps over 165757 registers (limit 100)

The rebuilt engine's ring tree took 195.4 to 205.4 ps after its pin (mean
204.2 ps), against 117.8 to 121.1 ps (mean 119.7 ps) in run 031's engine,
its latest register behind six buffers and a clock gate against four
buffers and a gate (the engine's abstract, unloaded pin, SS),
while the top still balanced its ring registers to the pins' arrival plus
135 ps. With port paths, two endpoints failed setup at SS (worst -54.2 ps,
``rst_core_n`` through the reset trunk into a chain of 12 repair buffers in
engine 7) and 70 failed hold at FF (worst -22.9 ps); these were not traced
further. The engine's clk_core tree took 220.7 to 249.1 ps after its pin
(213.5 to 254.6 in run 031).

4.3 Sign-off
------------

The top's whole sign-off was started on the build and stopped after its
placement and gate-level simulation checks had passed, once the flow's
final stage and the flat check had read the misses above.

5 The clock balance check
=========================

The top balances its register trees to the engine pins' arrival plus a
latency for each clock (``engine_clock_latency``, 260 ps, and
``ring_engine_latency``, 135 ps, in the top's setup), which follows run
031's engine and not a rebuilt one. The engine's abstract now writes each
clock's mean register arrival after its pin (``tnr_engine.clocks``, late at
SS, from the slow session, with the pin driven by nothing), and the top's
clock stage first runs ``flow/checks/engine_latency.py``, which fails where
a latency does not lie between that mean and the mean plus 40 ps:

.. code-block:: text

   engine latency: pass clk_core: engine_clock_latency 260.0 ps, engine mean 232.5 ps, +27.5 ps (0 to 40)
   engine latency: pass clk_ring: ring_engine_latency 135.0 ps, engine mean 119.7 ps, +15.3 ps (0 to 40)

on run 031's engine, and on this run's:

.. code-block:: text

   engine latency: pass clk_core: engine_clock_latency 260.0 ps, engine mean 232.4 ps, +27.6 ps (0 to 40)
   engine latency: FAIL clk_ring: ring_engine_latency 135.0 ps, engine mean 204.2 ps, -69.2 ps (0 to 40)

``make engine-latency-bad-input`` runs it on both sets of figures, typed
in, and fails unless it passes the first and fails the second on clk_ring
alone; ``make ci`` runs it.

Both levels were then built again with the check in the flow (commit
5a626b4), in the build folder of run 032's levelling fix, which held run
031's layouts (``/var/cache/tawny/tk_build``):

.. code-block:: sh

   make engine-views top-gds BUILD=/var/cache/tawny/tk_build THREADS=8 CPUS=0-7   # 23:43 to 00:26

Named by its full path, the folder gave every stage's record other paths,
so each level was rebuilt from its floorplan on. The check passed with the
figures above, and the engine's final DEF, its LEF and its three Liberty
views, and the top's final DEF and netlist came out byte-equal to run
031's: run 031's figures stand for this flow.

6 Decision
==========

Not taken. The budget does what it was meant to: the top's paths after
``win_ready``, ``out_valid`` and ``ctl_frame_done``, the three near the
limit in run 031, gained 76 to 198 ps (``req_valid`` lost 28.8 ps and kept
107.7), and the engine passes its whole sign-off with the slew fix in. But the top built on that engine
misses setup by 7.1 ps on the AXI read-ready class, its flat clk_ring
insertion and skew fail because the rebuilt engine's ring tree came 84.5 ps
later, and its engine outline is not the frozen one. Run 031's figures
stand. The branch ``handshake-budget`` keeps the change (commits 16dcbd8,
e78341a and c04c1b1, which states the budget in plan section 8.3).

Found and listed:

- The top's margins depend on the engine's build. Every rebuilt engine
  moves its control outputs (up to 152 ps at 40%), its clock trees (ring
  +84.5 ps here) and, through the top's own repair, the top's worst classes
  by 15 to 25 ps: the slices' clock gates after ``win_ready`` (+12.8 ps in
  run 031, -5.9 ps in run 032's build on the slew fix) and the AXI ready
  inputs (+14.9 to +16.4 ps in run 031, -7.1 ps here). The clock balance
  check of section 5 now stops a top whose latencies no longer follow the
  engine; nothing stops the other two.
- The AXI ready inputs' paths cross the strip's corridor twice, and the
  rounds repair them on estimates up to 78 ps above their extracted
  slack.

7 Not run
=========

The top's whole sign-off did not finish on this build, and no build of the
top with its latencies set again for the rebuilt engine was made. The
first build's top was stopped in its first stages. ``make signoff`` was
not run on the branch. No own check but flat timing ran on this build.
