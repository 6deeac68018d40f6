.. ----------------------------------------------------------------------------
.. 027-mutant-proofs.rst : the top's surviving mutants, proved on the engine
.. ----------------------------------------------------------------------------

==========================================================
Run 027: the top's surviving mutants, proved on the engine
==========================================================

1 Run
=====

The top's mutant check catches 23 of the 30 mutants of its 'all' draw
against a bar of 26. It replaces a survivor that a proof shows to change no
output, and sets aside one whose change falls in one of its own classes, but
its analysis does not run at the top's size ("the design is too large").
All seven survivors lie inside engine instances, so in this run each was
applied to a copy of the RTL and the mutated ``tnr_engine`` was compared with
the clean one, with ``scan_en`` and ``test_mode`` held at 0 (mode func) and
the SRAM macros cut out: their read data are free inputs and their pins are
compared like outputs. The caught mutants 4 and 90 went through the same
procedure as its bad inputs.

The changes are listed in ``tests/mutants/mutants.toml`` with the number and
place that the sign-off prints, and ``tests/mutants/apply_mutant.py`` makes
them in a copy of ``rtl/`` under the build folder. A change that the draw
makes in one instance of a module that the engine places more than once
(the clock gate of mutant 21, the ring reset synchronizer of mutant 22 and
the motion-state bank of mutant 24) is made in that instance alone. The
target was run from commit e36e600 on cores 8 to 11, two mutants at a time,
with the miter budget at its default of that commit, 300 s. Mutant 3 was
then run again with the budget of 1200 s that the target now has:

.. code-block:: sh

   make mutant-proofs -j2 CPUS=8-11 THREADS=2
   make mutant-proof-3 CPUS=8-11 THREADS=2

2 Claims
========

Each mutant is first compared on the whole engine by the equivalence tool,
with registers free. The mutated engine is synthesized as the flow does and
proved against the clean RTL: every power-up of the mutant must act as some
power-up of the clean engine, with every output and macro pin equal in every
cycle under every input sequence. Where that holds, the clean engine is
synthesized and proved against the mutated RTL in the same way, so that the
two engines' behaviours over all power-ups are the same. Each run has a
budget of 180 s.

The equivalence tool gave no answer on most of these jobs (section 5).
Where it runs out of its budget, a miter of the unit that holds the change
stands in. The unit's clean and mutated copies start from zeros, as the
sign-off's own analysis does, every unit input is free, the macros are cut
out in the same way, and every flop, latch and clock gate steps on one
global clock, so that the unit's clock may rise in any step. The change lies
inside the unit and the engine reads the unit only at its ports, so a unit
whose outputs and macro pins can never differ leaves every engine output
equal too. The reverse does not hold: a difference at the unit's ports
shows that the change acts there, not that an engine output follows it.

3 Verdicts
==========

The verdicts of the survivors are listed below. "Set aside" means that the
difference is of a class that the sign-off's own rule sets aside, not that
it was proved harmless. A step of a miter trace is one global step, and
the rising edges of the unit's ``clk`` before the difference are counted as
its cycle.

===  ===============  ====================================================  ==================================
no.  unit             verdict                                               first difference
===  ===============  ====================================================  ==================================
0    tnr_search       proved equal, unit from zeros (engine undecided       none
                      after 173 s)
1    tnr_engine_ctrl  undecided: engine after 175 s, unit after 300 s,      none found
                      and after 1800 s in a trial
3    tnr_line_store   proved equal, unit from zeros, in 819 s (engine       none
                      undecided after 175 s)
8    tnr_aligner      differs at the unit (engine undecided after 174 s)    ``row_next[13]``, step 0, cycle 0
21   tnr_engine       proved equal on the engine, both ways, with           none
                      ``scan_en`` held at 0 (16.5 s and 16.1 s)
22   tnr_engine       differs on the engine (71.5 s)                        ``ring_out_valid``, frame 5, after
                                                                            two ``clk_ring`` edges
24   tnr_mstate       differs at the macro's pins only, set aside as one    ``u_bank_0.u_macro.addr_in[6]``,
                      address bit inverted at every access (engine          step 0, cycle 0
                      undecided after 172 s)
===  ===============  ====================================================  ==================================

The proofs of mutants 0 and 3 agree with the reasoning of run 022. The
forced bit of ``setup_col_words`` is always loaded again before
``setup_valid[0]`` lets it be read, and the extra capture and read-gate edges
that ``macro_read_q[1]`` opens never reach a read. Mutant 21 is equal only
because ``scan_en`` is held at 0, as the sign-off's ``[[inserted]]`` entry
holds it, so it falls in the sign-off's class of a change that shows only
when a clock gate's test pin rises.

Mutant 8 puts lane 1's cut past the end of the 240-bit word pair, so the
lane reads unknown bits. The miter takes an unknown as a free value, and
``row_next`` differs at once. No engine-level difference was proved, but the
unknown lane flows on into the row register and the SAD. In run 022 a
small bench in a four-state simulator read an unknown cut, where the
sign-off's two-state simulator returns the clean lane.

Mutant 22 differs on the engine's own ports, with the ring input free. In the
trace the mutant's ``meta_q`` powers up at 1, so after the ring reset is
released its ring node leaves reset one ``clk_ring`` edge before the clean
one, and takes a ring byte that the clean node, still in reset, does not.
From a start of zeros the same lead follows every ring reset after the
first edge, since ``meta_q`` then stays at 1. Run 022 argued that the upstream engine is still in reset
in that cycle, so no ring byte differs at the top, but that argument spans
two engines and was not proved here. The difference is not one of the
sign-off's set-aside classes.

Mutant 24 differs at the address pin of bank 0 in the first step, exactly
the sign-off's class of one address bit inverted at every access. The
equivalence tool found the same in an earlier trial on the engine (exit 1,
first difference reported at ``u_mstate.u_bank_0.u_macro.ce_in`` in frame 1,
after 197 s of a 300 s budget on five threads).

4 Bad inputs
============

Both caught mutants were found to differ, each with a replayed trace, as
listed below. The engine proof ran out of its budget on both, and the unit
miter found the difference.

===  ==========  ===========================================  ===========  =========
no.  unit        first difference                             cycle        unit time
===  ==========  ===========================================  ===========  =========
4    tnr_sad     ``cost[8]``, step 5 (clean 1, mutant 0)       3            2 s
90   tnr_search  ``rd_even_addr[2]``, step 117 (clean 1,      59           35 s
                 mutant 0)
===  ==========  ===========================================  ===========  =========

The judgement over both runs (``judge_mutants.py`` on the folder that both
left) ended as follows, with mutant 1 the one verdict not as expected:

.. code-block:: text

   FAIL  mutant 1   survivor  undecided (expected equal): engine undecided after 174.5 s;
         unit tnr_engine_ctrl ended undecided after 300 s; engine 174.5 s, unit 300 s
   pass  mutant 3   survivor  equal     (expected equal): engine undecided after 175.1 s;
         unit tnr_line_store, from zeros; engine 175.1 s, unit 819 s
   pass  mutant 4   caught    differs   (expected differs): engine undecided after 172.4 s;
         unit tnr_sad: cost[8] in step 5, after 3 rising edges of in_clk (clean 1, mutant 0)
   MUTANT PROOFS FAIL: 8 of 9 as expected

5 Times and trials
==================

The first run of the target took 18 min 45 s (46 min of processor time),
most of it in the engine proofs that ran out of their 180 s, and the second
run of mutant 3 took 16 min 43 s. The times of
the trials that decided the procedure are given below. Each was run by hand
in a scratch folder of the build area before the target existed.

============================================  ==========================================
trial                                         result
============================================  ==========================================
clean engine against its own synthesis,       equal, 12 s
registers free
the same, both designs after a reset          differ at ``seam_out_data[38]``, frame 9,
                                              since unreset registers power up apart,
                                              also with the unset registers coupled
mutant 0, engine, budget 600 s                no answer at 520 s
mutant 0, engine, reset named, budget 300 s   no answer at 290 s
mutant 0, search unit alone, budget 300 s     no answer at 245 s
mutants 90 and 4, engine, budget 300 s        no answer at 291 s and 283 s
mutant 0, engine-level miter (53,498 flops)   no answer after 900 s
mutant 0, search unit miter                   equal in 1.5 s
mutant 1, control unit alone, budget 600 s    no answer at 331 s
mutant 1, unit miter, budget 1800 s           undecided at 1800 s
mutant 3, unit miter, budget 1800 s           equal in 976 s
============================================  ==========================================

6 Not run or not proved
=======================

Mutant 1 stays undecided. The engine proof ran out of its budget, the
equivalence tool gave no answer on ``tnr_engine_ctrl`` alone either, and the
unit miter was still open after 1800 s of sweeping, induction and a
property-directed search on what the sweep left. Its proof needs the relation that run 022
gives in words: while ``active`` is 1, ``counting`` and ``frame_cycles`` agree
in both designs. ``make mutant-proofs`` therefore fails, as an undecided
proof must. Mutant 3 was decided only in
the second run, after the default miter budget was raised from 300 s to
1200 s, and the whole target was not run again at that budget, which would
take mutant 1 alone to about 23 minutes.

The equivalence tool gave no answer within its budget on every mutant whose
difference hides in registers that differ from the clean design's, the
caught ones included. Only mutants 21 and 22 were decided on the whole
engine by it. Every other verdict rests on a miter of one unit, built and
proved by open tools, whose inputs are freer than the engine lets them be:
a unit proved equal is equal in the engine, but a unit that differs (8, 24
and both bad inputs) says nothing proved about the engine's ports.

The unit miter starts from zeros, as the sign-off's rule does, while the
engine proof covers every power-up. Neither covers a start of zeros at the
top, the top's own logic, or the eight engines together, so mutant 22's
top-level argument of run 022 stays a reasoning. The mutants were applied
to the RTL by hand from the sign-off's description of each change, not
taken from its mutated netlist, and the lane of mutant 8 is the one that run
022 found in that netlist. The sign-off itself was not run, so the score
stays 23 of 30.
