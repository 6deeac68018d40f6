.. ----------------------------------------------------------------------------
.. 030-coupling-and-mutant-limits.rst : trunk coupling bound, mutant proof limit
.. ----------------------------------------------------------------------------

================================================================
Run 030: trunk coupling bound and the mutant check's proof limit
================================================================

1 Run
=====

This run measures on the databases of run 026 (a clean checkout of commit
94b9908) and changes no layout. It bounds crosstalk on the clock trunks
(design review, finding C5), repeats the top's mutant check with a longer
time-out, traces the timer's warnings on the engine parasitics in the flat
check, shows the final stage's new violation check fail on bad reports,
simulates two mutant survivors beside the clean top, and follows the
engine's clock tree stage by stage. The measurements ran from commits
b4a3f75 and 1dfcd06 on cores 0 to 7, the simulations on cores 12 to 14.

2 Crosstalk bound on the clock trunks
=====================================

``make flat-coupling`` times the flat design at SS in mode func with the
top's coupling capacitances counted not at all for early arrivals and twice
for late ones, which takes every neighbour as switching with the clock
early and against it late. The engines' own parasitics stay as extracted.
The flat check's own SS session, repeated for the nominal figures, gave run
026's figures again (skew 94.9 ps, insertion 647.1 ps).

.. code-block:: sh

   make flat-timing BUILD=<run 026 build> FLAT=<scratch>/flat FLAT_MODES=func FLAT_CORNERS=SS THREADS=8 CPUS=0-7
   make flat-coupling BUILD=<run 026 build> FLAT=<scratch>/flat THREADS=8 CPUS=0-7

The clock arrivals at the engine pins move as follows (SS, ps from the top's
clock pin).

============  =================  ===============  ===============
clock         nominal late       change, late     change, early
============  =================  ===============  ===============
clk_core      335.1 to 353.2     +52.5 to +59.8   -47.9 to -54.9
clk_ring      437.6 to 446.9     +56.4 to +64.8   -51.9 to -59.7
============  =================  ===============  ===============

Over all registers the latest clk_core arrival moves from 647.1 to 787.7 ps
and the earliest early one from 476.8 to 387.6 ps, as the top's whole
register tree is bounded the same way. The coupling of each clk_core trunk
stage in the top's extracted parasitics is given below (fF).

==================  ==========  ==========  ========================================
stage               total       coupled     largest neighbours
==================  ==========  ==========  ========================================
``lead_0``          26.2        9.6         three corridor nets, 9.2 together
``lead_1``          51.6        15.6        itself 2.8, then crossings of 0.6 or less
``west_repeat``     24.1        6.3         crossings
``west_branch``     48.2        11.9        itself 1.5, then crossings of 0.6 or less
``east_repeat``     24.7        5.6         crossings
``east_branch``     44.0        9.6         crossings of 1.0 or less
``tap_0`` to 3      4.1 to 5.8  0.0 to 0.8  crossings
==================  ==========  ==========  ========================================

The bound is far from a likely case. Apart from ``lead_0``, each stage's
coupling is spread over many crossing wires, which would have to switch
together and against the clock edge. ``lead_0`` runs in the north strip beside
three corridor nets, whose switching times relative to the trunk's edge were
not analysed. No limit is set for the bound, and no analysis of switching
windows was made, so the finding stays open.

3 Mutant check with a longer time-out
=====================================

The sign-off's ``patience`` key multiplies every tool's time-out. The top's
mutant check was run once with ``patience = 8`` on a branch (not taken):

.. code-block:: sh

   taskset -c 0-7 signoff run signoff/tnr_top.toml -j 8 --only mutants --out <scratch>/mut_p8

It took 616 s and gave the same result, 23 of 30 caught, with the note
"survivors were not tried for differences that no output uses: the design
is too large" and "0 others proved equivalent". Each of its 50 proofs still
ran under a limit of 20 s of processor time (``prlimit --cpu=20`` in every
``proofN.log.cmd``), and all 50 logs were empty. Reading the check's own model
of the top and hashing its logic takes 11.3 s of processor time alone (167,830
latches and 1,656,534 AND nodes), so no proof can finish at the top's size
within that limit, and the longer time-out does not reach it. The pending
row of the top's mutants now gives this as a limit of the tool.

4 Timer warnings on the engine parasitics
=========================================

Each flat session printed 80 warnings that several entries of the engine's
parasitics are summed, 10 for each engine instance. Each names a top net
that joins one of an engine's ``scan_out`` pins to a ``scan_in`` pin of the
same engine, where the top's scan stitching passes a chain straight back
into the engine. Both engine port nets then map to one flat net, and the
timer adds their parasitics. These nets carry scan data only, timed in mode
shift at 10 ns, so the summing does not bear on the figures of mode func.

5 Final-stage violation check
=============================

The final stage of each level now stops without saving its database where
the router's check leaves a marker or an antenna violation, or where its
report holds a line of another form or is missing. On run 026's reports it
reads no marker and no antenna violation on either level, and 5 markers in
the top's ``route_hold`` report, which ``route_fix`` clears. ``make
markers-bad-input`` gave:

.. code-block:: text

   stopped as it must: one short (final: 1 routing violations and 0 antenna violations left ...)
   stopped as it must: unread line (route_markers: unread line in tests/markers/unread_line.rpt: ...)
   stopped as it must: missing report (route_markers: no report tests/markers/no_such.rpt)
   stopped as it must: one antenna (final: 0 routing violations and 1 antenna violations left ...)
   final-stage violation check stops on every bad report

The kit's LEF holds no antenna rules, so the antenna count of a real build
is 0 by construction and only the marker count can stop it. The check has
not yet stopped a real build. Its first whole build is run 031.

6 Survivors 22 and 1 at the top's ports
=======================================

Run 022 argued that mutant 22 changes no top port, and run 027 left
mutant 1 undecided. Both were simulated in a scratch probe that is not in
the repository. The clean ``tnr_top`` and a copy in which only the named
engine instance (``u_engine_2`` or ``u_engine_5``) carries the mutant ran
side by side in one Verilator build with the sign-off's options. Both took
the same inputs, the memory model answered the clean copy, and every output
bit was compared at every edge of both clocks. A difference was counted
twice, once strictly and once only where the specification fixes the value:
valid and ready outputs and ``ring_irq`` always, data only while its valid is
1. With mutant 4, which the bench catches, as a bad input, the comparator
found 474 strict and 303 fixed differences on ``axi_wdata``.

The runs and their fixed-value differences are given below.

=======  ============================================================  ======  ===========
mutant   stimulus                                                      trials  differences
=======  ============================================================  ======  ===========
22       the ten bench runs, from zeros and from a random start        20      0
22       a status update pending over a ring reset, BLOCKS read        168     466 samples
         back at each of the 7 packet phases
22       both resets in random orders, lengths and overlaps, then      80      0
         a checked frame (80 of 80 frames matched the model)
22       ring reset pulses of 0.2 to 70 ns, under the 8-cycle          84      46 samples
         minimum
1        the ten bench runs, from zeros and from a random start        20      0
1        core resets over a whole frame and every 9 cycles over        60      0
         its end, each followed by a frame with BLOCK_CYCLES checked
1        random orders of both resets                                  60      0
=======  ============================================================  ======  ===========

Mutant 22 acts as run 027 found: engine 2's ring reset is released one
clk_ring edge early after every ring reset. Engine 1 is still in reset in
that cycle, so no ring byte differs. A status update that was pending over
the reset, however, lands in engine 2's ``BLOCKS`` register one ring cycle
earlier, and a ``BLOCKS`` read whose byte passes engine 2 in exactly that
cycle returns 0x78 on ``ring_out_data`` against 0x00 from the clean design,
with ``ring_out_valid`` at 1. After that cycle both hold the same value.
Neither the specification (section 3.3) nor the interface datasheet
(sections 4.1 and 4.3) fixes the cycle in which a status update reaches
``BLOCKS``, so a check on it would copy the RTL's timing, and none was added.

Mutant 1 held ``counting`` at 1 and ``frame_cycles`` at values such as 1867
after a core reset in mid-frame, and no port differed in any run, as run
022 argued: both are cleared again at ``frame_start`` before they are read.
A simulation cannot prove the two equal, and mutant 1 stays undecided.

The ten bench runs of the clean design took 35.7 s together in that
session. Verilator has two states and models no metastability.

7 Engine clock tree, stage by stage
===================================

The latest engine register of run 026, flat at SS, is clocked 259.6 ps after
its engine's pin (engine 2, pin at 353.2 ps, register at 612.8 ps). Its way
from the pin passes seven cells: the root at the pin, two tree levels, a
leaf that drives 16 clock gates, the gate, a buffer under the gate, and a
BUFx4 that drives 19 registers in 46.5 ps. It covers about 198 um, so the
engine's tree takes about 1.3 ps a micron where the top's trunk takes 0.42
to 0.47. On the clock stage's estimates the same way reads 255.2 ps, and
the tree builder's own figure for the whole tree is 224.3 to 243.1 ps. In
scratch sessions from run 026's placed engine, not in the repository, the
tree was built again with BUFx12f as the driver of every register cluster
(241.6 ps at the latest register on the builder's figure) and with BUFx12f,
BUFx16f and BUFx24 alone (252.5 ps), against 243.1 ps as committed. The
choice of buffers does not shorten the tree. Clusters of 64 registers
within 60 um, or a slew aim doubled to 75 ps, took a level off some ways
and gave 235.3 and 235.9 ps, 8 ps less, but with clock slews of 58.4 and
73.5 ps at the registers, against the sign-off's 60 ps at TT. A longest
way of 150 um between tree cells changed nothing. Its latency follows from the
number of levels, which the builder sets from the 18,339 registers and
the clock gates, so a shorter engine tree needs fewer levels below the
gates. One scratch session took out the single buffer that stood under 53
of the 162 gates and sized every SLVT gate to ICGx8DC after the builder's
tree. On the flow's estimates the registers then came 222.3 to 325.9 ps
after the pin, against 235.5 to 255.2 ps, as the gates then drove their
whole subtrees' first level alone. A tree built with fewer levels from the
start was not tried.
