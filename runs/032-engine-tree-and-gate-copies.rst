.. ----------------------------------------------------------------------------
.. 032-engine-tree-and-gate-copies.rst : engine tree trials, clock gate copies
.. ----------------------------------------------------------------------------

=====================================================================
Run 032: engine clock tree trials and copies of the clock gates
=====================================================================

1 Run
=====

Run 030 left one way to a shorter engine clock tree untried: a tree built
with fewer levels from the start. This run tries it on the placed engine
of run 031, first on the clock stage's estimates and then in two builds of
both levels, and repeats the top's mutant check once, as its pending row
is a limit of the tool and the sign-off command may have changed (it
reads version 1.6d, as in run 030).

Every trial opened the placed engine of run 031's build folder
(``/var/cache/tawny/clean_build7``, whose place stage equals run 026's) in
the layout tool, with ``BUILD`` set to that folder and the trial's
settings in the environment, three threads each. Their scripts are in
``runs/032/``:

- ``builder_trial.tcl`` builds both trees as the clock stage does;
- ``copies_trial.tcl`` first copies every clk_core clock gate that the
  engine's clock pin drives, so that each copy drives one group of at most
  ``COPY_SIZE`` registers, split by halves along the longer side and placed
  at the group's centre (``copies.tcl``), and then builds the trees as the
  clock stage does;
- ``hand_tree_trial.tcl`` builds both trees as the clock stage does, takes
  the clk_core tree out again, copies the gates as above, puts each group of
  ungated registers behind a leaf buffer and feeds all these sinks from a
  root at the pin through a tree placed by hand: each node at the centre of
  its sinks, four ways at each node, with relay buffers on long hops.

Each prints the registers' clock arrival on the clock stage's estimates at
SS (``clock_figures``) and traces the latest register's clock path
(``trace.tcl``). Nothing is saved.

2 Mutant check at the top, again
================================

.. code-block:: sh

   taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --only mutants --out <scratch>/mut_retry

from a clean checkout of commit 1dfcd06 with run 031's build. It took 743 s
and gave the same result as runs 026, 030 and 031: 23 of 30 caught against
26, "0 others proved equivalent", and the note "survivors were not tried
for differences that no output uses: the design is too large". Each of the
51 proof commands in its ``proofs`` folder still runs under ``prlimit
--cpu=20``, and the 51 logs of numbered proofs are empty. The pending row
stays a limit of the tool.

3 Engine tree trials on estimates
=================================

The engine's latest register in the flat timing of run 031 is clocked
259.6 ps after its pin. On the clock stage's estimates the committed tree
clocks the engine's registers 235.5 to 255.2 ps after the pin. The engine's
clk_core pin drives 159 clock gates (``ICGx1_ASAP7_75t_R``), 561 ungated
registers and 14 SRAM clock buffers; nearly every register sits behind a
gate. The builder takes each gate as one sink of the tree above it and
builds a tree of its own below it: the latest register of the committed
tree is reached through the root, three levels, a leaf, the gate
(``u_win_in.g_entry[4].g_word[6].u_cg_word``, resized by the builder to
ICGx8DC), and two more levels below the gate, the last 63 um from the
gate.

The table gives each trial (SS, clock stage's estimates, ps after the
engine's pin; registers without the SRAMs).

=========================================================  ======  ==============  =====  ======
trial                                                      copies  registers       mean   stages
=========================================================  ======  ==============  =====  ======
builder as committed                                       0       235.5 to 255.2  246.0  8
copies, groups of 24, gates as ICGx4 SLVT                  614     231.6 to 254.9  246.7  8
copies, groups of 32                                       463     233.6 to 258.0  248.0  7
copies, groups of 48                                       261     232.7 to 250.2  242.1  7
copies, groups of 64                                       172     218.8 to 239.9  229.9  7
copies, groups of 96                                       114     261.7 to 280.7  273.5  8
copies, groups of 128                                      37      229.5 to 247.0  238.9  7
by hand, groups of 24, 4 ways to 12, BUFx12f, hops of 90   614     178.4 to 264.6  218.8  8
by hand, groups of 24, 4 ways to 16, BUFx16f, hops of 70   614     189.4 to 285.1  240.4  8
by hand, groups of 32, 4 ways to 20, BUFx16f, hops of 80   463     168.7 to 276.8  220.8  6
=========================================================  ======  ==============  =====  ======

"Stages" counts the cells on the latest register's clock path, the root
included. The builder's result moves by up to 40 ps with the set of sinks
it is given (groups of 64 against 96), so a single trial does not rank the
group sizes; the groups of 64 gave the shortest tree, 15.3 ps less at the
latest register and 16.1 ps less on the mean than the committed one, with
the largest register slew the builder reports at 37.4 ps against 45.0.
With copies, the latest register's path still passes four to six buffers
above its gate, the root included, and one or two below it.

The trees built by hand (gates as ICGx4 SLVT, ICGx5 for groups of 32,
leaf buffers BUFx6f, a BUFx16f root) reach the nearest registers up to
67 ps sooner, but not the latest ones: the wires from the root to its
first buffers take 26 to 32 ps alone, and each relay hop of 60 to 70 um
takes 23 to 40 ps, cell and wire. Their latest registers lie at 264.6 to
285.1 ps, later than the builder's, and their spread is 86 to 108 ps, as
nothing balances them. The way from the pin to the far corners, about
325 um, sets the latest register, and a tree by hand does not shorten it.
None of these trees was built further; their clock slew against the
sign-off's 60 ps at TT was not read.

4 Copies of the clock gates in the flow (build A)
=================================================

The copies went into the flow (``clock_gate_copies`` in
``flow/lib/clock.tcl``, groups of 64, before the tree is built) at both
levels, on the branch ``gate-copies`` of this repository (commit f8fea2b,
and 6bb5fd4 for the engine's second build below), in a work tree of its
own, with the top's register trees balanced to the engine pins' mean plus 225 ps
(``engine_clock_latency``, 260 as committed). At the top, a gate whose
enable is a held corridor net got a landing buffer at that pin to feed it
and its copies. Both levels were built in an empty build folder with
``make engine-gds engine-views top-gds THREADS=8 CPUS=0-7`` and the flat
check with ``make flat-timing THREADS=8 CPUS=0-7``. The engine's whole
sign-off ran beside the top's build:

.. code-block:: sh

   taskset -c 8-14 signoff run signoff/tnr_engine.toml -j 7 --out <scratch>/gc_esign

4.1 Engine
----------

The routed engine (its final stage's figures, SS) clocks its registers
217.3 to 248.9 ps after the pin (mean 231.9), against 228.5 to 269.6 ps
(mean 247.5) in run 031: 20.7 ps less at the latest register. It made 172
copies of 159 gates. The final stage's worst setup slack is +45.8 ps
against +98.2.

The first build of this engine failed the sign-off's electrical check on
one pin: 323.9 ps of slew at SS (at most 320), reported at the driver of
the write-data net of six SRAMs, which sits about 260 um (Manhattan) from
the farthest of them. Its whole sign-off was stopped once this was read.
The engine was built again with a slew margin of 10% on the ECO rounds'
repair (commit 6bb5fd4), which changed no figure of the final stage but
left that net's driver a BUFx5; that build passed the sign-off's
electrical check. On it the flow's own timer still reads 349.6 ps at the
farthest SRAM pin of the net, and reports no violation: Liberty sets the
slew limit on the cells' outputs only, and the SRAM views set none on
their inputs, so no stage repairs such a pin, while the sign-off holds
every pin to 320 ps. That sign-off (of the build with the margin) passed 28 checks and
failed only the record:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 3074, recorded as 2730 (within 0.02)
           fail setup_slack_ns: 0.048959, recorded as 0.11122 (within 0.0188)
   SIGNOFF FAIL tnr_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Equivalence (6 of 6), the RTL comparison (7 of 7), clocks (16 of 16),
slack (42 of 42), mutants, DRC and LVS passed with the copies. The setup
slack fell from +111.2 to +49.0 ps, and the excepted endpoints rose by 344,
the copies' enable pins among them.

4.2 Top and flat timing
-----------------------

The top made 198 copies of 88 gates. Its flat check failed:

===================================  =======  =======  =====
figure (flat, ps)                    run 031  build A  limit
===================================  =======  =======  =====
engine clk_core pins, SS             335-353  374-421  -
latest engine register after pin     259.6    237.5    -
clk_core insertion, SS               647.1    658.2    595
clk_core skew, SS / TT / FF          94.9 /   86.9 /   100
                                     86.0 /   112.1 /
                                     81.9     129.0
clk_ring insertion, SS               587.1    618.6    595
setup between registers, SS          +19.8    +33.5    0
hold between registers, FF           +10.1    +6.0     0
===================================  =======  =======  =====

The engine's own part of the latest path fell by 22.1 ps, to 237.5 ps
after its pin, but the pins came 40 to 67 ps later. Two causes were found:

- The trunk was routed longer than in run 031: ``lead_1_out`` 373.6 um
  against 325.9, ``east_repeat_out`` 187.5 um against 158.8, with the same
  cells in the same places. After routing, before any ECO round, the pins
  lay at 354.2 to 381.5 ps against 335.4 to 352.1.
- The first ECO round's column levelling (``trunk_equalize``) then made it
  worse. It delayed whichever column was earliest while the columns were
  more than three quarters of a buffer apart. Its buffers came out slower
  once routed than estimated, so each one could make its column the
  latest, and the next buffer went to another column. It put four buffers
  on each trunk. At the final stage the two west columns reached 414.1 and
  420.5 ps and the east ones 373.6 and 377.2, where the latest column had
  stood at 381.5 ps after routing. The clk_ring pins came 7 to 55 ps later
  than in run 031 (453.8 to 493.0 ps against 437.6 to 446.9). Run 031's
  trunks needed no such buffer, so the committed flow never met this.

The levelling is now held to the latest column's arrival as it stood: it
delays a column only while it comes more than one and a half buffers
before that (``flow/tnr_top/trunk.tcl``).

5 Engine copies alone (build B)
===============================

Build B (commit 22e45f4 of the same branch) kept the engine's copies and
took them out of the top, so that the
top's cells and their places stay those of the committed flow but for the
engine's new views. The engine's ECO rounds held every pin to 320 ps as in
section 4.1, in place of the 10% margin. The top's trees were balanced to
the engine pins' mean plus 210 ps, and the column levelling followed the
new rule. Both levels were built again in the same build folder with the
same commands, and the flat check ran after them. The engine's sign-off was
not run on this build.

The engine's final stage reads 217.2 to 248.8 ps (mean 231.9), setup
+45.9 ps: its tree came out as in build A. The trunk was routed as in run
031 (engine pins 337.2 to 353.9 ps after routing), the new levelling put no
buffer on the clk_core trunk and five on the clk_ring trunk: after
routing, the clk_ring trunk's latest column came at 483.0 ps, and another
more than 37.5 ps before it. Flat, the clk_ring pins lay at 451.6 to
492.1 ps, against 437.6 to 446.9 in run 031.

===================================  =======  =======  =======  =====
figure (flat, ps)                    run 031  build A  build B  limit
===================================  =======  =======  =======  =====
engine clk_core pins, SS             335-353  374-421  342-361  -
clk_core insertion, SS               647.1    658.2    620.1    595
clk_core skew, SS                    94.9     86.9     96.8     100
clk_core skew, TT                    86.0     112.1    90.7     100
clk_core skew, FF                    81.9     129.0    100.5    100
clk_ring insertion, SS               587.1    618.6    620.4    595
setup between registers, SS          +19.8    +33.5    +16.9    0
hold between registers, FF           +10.1    +6.0     +10.1    0
with port paths: setup SS (note)     +13.3    +4.2     +16.7    -
with port paths: hold FF (note)      +4.8     -27.0    -8.7     -
===================================  =======  =======  =======  =====

Build B's latest clk_core register is a top register of ``u_seam``, at
620.1 ps: the top's register tree, balanced to the pins' mean plus 210 ps
(557 ps at the last round), spread from 523.4 to 620.1 ps in the flow's
final stage, around a mean of 572.9. The insertion fell by 27.0 ps, but
still misses by 25.1 ps, the FF skew fails by 0.5 ps, the clk_ring
insertion fails at 620.4 ps behind its slower trunk, and the flat hold
with port paths reads -8.7 ps at FF.

6 Result
========

Neither build is taken, and the committed layouts stay run 031's. What the
runs show:

- Copies of the engine's gates in groups of 64 shortened the engine's tree
  at its latest register by 20.7 ps in its own final stage and by 22.1 ps
  flat (build A), and the engine's sign-off passed every check with them
  but the record, with setup down to +49.0 ps. The builder's result moves
  by up to 40 ps with the set of sinks (section 3), so the gain rests on
  one draw of the tree.
- Copies at the top narrowed the top's register tree around its mean in
  the flow's final stage (-37.0/+35.7 ps against -56.2/+38.6 in run 031),
  but the top's trunks were routed longer in that build.
- With the same trunk cells in the same places, the routes moved the
  latest clk_core pin after routing by 29.4 ps against run 031 (build A),
  and put the clk_ring trunk's latest column at 483.0 ps after routing
  (build B), where run 031's ended at 446.9 ps with no levelling buffer. The flat insertion
  cannot be held within 595 ps while the trunks' routes, the top's register
  tree (a spread of 96.7 ps in build B's final stage) and the engine's tree
  each move by that much from one build to the next.

Two weaknesses of the committed flow were found:

- The engine's repair left SRAM input pins over the sign-off's slew limit
  unseen (section 4.1).
- The column levelling could pass the latest column and cascade (section
  4.2).

7 The two fixes
===============

Each fix stands in a commit of its own on the branch ``flow-fixes``:
e4ad7af holds every pin of the engine to 320 ps at SS in its ECO rounds,
and 7e59ffb holds the levelling to the latest column's arrival after
routing and delays only a column more than one and a half buffers before
it. Both were built from 7e59ffb in a work tree with an empty build folder
(``/var/cache/tawny/fx_build``), with ``make engine-gds engine-views
top-gds THREADS=8 CPUS=0-7``, and the engine's whole sign-off ran beside
the top's build:

.. code-block:: sh

   taskset -c 8-14 signoff run signoff/tnr_engine.toml -j 7 --record --out build/signoff/tnr_engine

With the first fix the engine's shift-mode ECO round repaired the slew of
91 nets with 156 buffers, and its functional round 5 more with 6, where
run 031's rounds repaired one. Run 031's engine had left these nets as they
were and passed the sign-off's slew check: the flow's timer reads the slew
at a far load above the sign-off's (349.6 ps at the SRAM pin of section 4.1
in a build whose sign-off found no pin over 320), and the repair holds
these pins to the limit on the flow's own, more pessimistic figures. The engine's sign-off passed:

.. code-block:: text

   SIGNOFF PASS tnr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +111.2 ps at SS, hold +1.1 ps at FF (+0.5 in run 031), cell
area 11,438.6 um2 (11,369.3) and power 86.87 mW (86.76). The top, built on
this engine's views, ended its final stage at -5.9 ps of setup in the
flow's own timing (+12.8 in run 031), on the clock gating check of
``u_slice_0.g_engine[1].u_cg_low.u_icg``, whose enable comes from engine
1's ``win_ready`` through the corridor: the class of run 029's miss. The
engine's slow view of ``win_ready`` is unchanged to 0.01 ps; the top's own
repair and routes moved with the engine's other arcs, and its clk_ring
trunk's latest column came at 463.8 ps after routing (446.6 in run 031).
The top's sign-off was therefore not run on this build, and the first fix
is not in the committed flow: the weakness stays listed, and the fix waits
on its branch for a top that closes with it.

The second fix alone (commit 0902a01, on the commit of run 031) touches
the top's flow only. It was built in another build folder
(``/var/cache/tawny/tk_build``) that took run 031's engine stages and the
top's synthesis as they were, copied with their stamps, and the top was
built again from its floorplan to its GDS with ``make engine-gds
engine-views top-gds THREADS=8 CPUS=0-7``, which found the engine up to
date. Its levelling put no buffer on either trunk, as run 031's had not
(clk_core columns within 16.8 ps, the latest at 352.1 ps; clk_ring within
9.9 ps, the latest at 446.6 ps). The top's final DEF and netlist equal run
031's byte for byte, and its merged GDS differs only in the dates of its
library and structure headers (the BGNLIB record and 292 BGNSTR records),
so every figure of run 031 stands for it. It is taken.

8 Not run
=========

The top's sign-off did not run on builds A and B or on the build of both
fixes, and the engine's did not run on build B; the flat checks of builds A
and B were read in full, their notes included, and none ran on the build of
both fixes. No clock slew against the sign-off's 60 ps was read on the
estimates of section 3. Mutant, equivalence and scan checks at the top did not run with
the top's gate copies. No sign-off or own check ran on the build of the
second fix alone, whose final layouts are run 031's.

CI (``.ci/run``, an empty environment but ``PATH``) passed on a clean
clone of commit bda1bbe in 1067 s on cores 0 to 7.
