.. ----------------------------------------------------------------------------
.. 029-levelled-tree-signoff.rst : run 028's levelled tree, clean build
.. ----------------------------------------------------------------------------

=========================================================
Run 029: run 028's levelled tree from a clean checkout
=========================================================

1 Run
=====

Run 028's fourth trial (commit 1d25472 of the branch ``insertion-trials``)
was merged onto commit 91286d4 as commit 2528461 of a branch of its own,
cloned into an empty build folder (``/var/cache/tawny/clean_build6``) and
built with the steps of ``make signoff`` by hand, as in run 026:

.. code-block:: sh

   make engine-gds engine-views THREADS=8 CPUS=0-7                 # 12:07 to 12:10
   taskset -c 8-14 signoff run signoff/tnr_engine.toml -j 7 \
       --out build/signoff/tnr_engine                              # 12:10 to 12:36
   make top-gds THREADS=8 CPUS=0-7                                 # 12:10 to 12:45
   taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --record \
       --out build/signoff/tnr_top                                 # from 12:45
   make -k engine-rules top-rules own-checks THREADS=6 CPUS=8-13   # 12:45 to 12:55

The engine's final netlist, parasitics and slow view came out byte for byte
equal to run 026's, and its whole sign-off passed again (29 checks, SIGNOFF
PASS). The top's stages equal run 028's fourth trial (the same cell count
after route_fix, and the same flat figures).

2 Result
========

The top's slack check failed, so the change is not taken:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 2074 s
           fail setup/func/SS: -0.062998 ns (at least 0), u_engine_0/win_ready to
           u_slice_0.g_engine[0].u_cg_low.u_icg/ENA; 6 of 40507 endpoints miss, by 0.1565 ns in all

The failing checks are clock gating checks of the slices' clock gates,
whose enables come from the engines' ``win_ready`` outputs. The gate's clock
pin hangs on a leaf of the spine tree above its own gated subtree. The
levelling delayed the gated subtree's leaves below the gate, and the
balance then kept five buffers in the spine's root chain, where run 026
kept seven, to bring the mean back. The gate's clock pin therefore came at
372.1 ps from the port, 51.8 ps earlier than in run 026, while the enable
came 27.5 ps later, behind the engine's later clock pin.

Hold passed at every corner, at +16.1 ps at FF at worst (+20.7 ps in run
026). The flow saw the setup miss: the final stage's own timing reads a worst setup
slack of -63.31 ps, and the flat timing check's note gives -62.8 ps on
paths with ports and gates, and -24.4 ps of hold at FF (183 endpoints),
against +13.3 and +4.8 ps in run 026. Run 028 judged its trials on the
figures that the flat check holds to a limit, and did not read these
notes.

The clocks check failed as well, on the clock slew at TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3324 s
           fail slew/func/TT: 63.401 ps (at most 60), u_slice_1.g_engine[0].g_entry[0].data_q[169]$_DFF_P_/CLK;
           6 of 19534 pins over

The registers over the limit hang on level buffers, BUFx2 cells that the
levelling put ahead of a group of registers on a net that also drives other
clock cells. Electrical, LVS, crossings, grid, corners, parasitics,
placement and the constraint checks passed, and mutants stayed open as in
run 026. The run was stopped after about an hour, once both failures were
known, before its DRC, static drop, power, routing, levels, goals and
record checks had ended, so it has no verdict.

The own checks passed as in run 026, apart from the flat insertion delay
(634.3 ps at SS), with the SLVT share of the top at 10.7% (8.5% in run
026), from the added clock buffers.

3 Next
======

A gate whose gated subtree is levelled must be delayed with it: the chain
belongs ahead of the gate's clock pin, not below it. A chain ahead of
registers needs a driver sized to them, or the slew limit breaks. The checks of run 028
must be read on every path the flow times, the gating checks included,
before a trial goes to a whole sign-off.
