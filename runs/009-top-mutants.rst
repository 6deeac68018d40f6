.. ----------------------------------------------------------------------------
.. 009-top-mutants.rst : surviving mutants of the top's testbench
.. ----------------------------------------------------------------------------

========================================
Run 009: surviving mutants of the top
========================================

1 Run
=====

The top's mutant check caught 23 of the 30 mutants of its 'all' draw against
a bar of 26, in run 004 and again in its last run before this one
(``build/signoff/b3_top_mut2``), which left the seven survivors of section 2.
The draw follows the RTL, which did not change during this run. Each was
traced through the RTL to the top's ports, and then applied by hand to a copy
of ``rtl/`` in ``build/mut_top/mN_rtl``, limited to the one instance that the
draw names. The top testbench was built on each copy with the Verilator
command line of the sign-off's bench check, with the kit's SRAM models that
the sign-off uses, and all ten runs were made from the same random start
(``+verilator+rand+reset+1``). A probe bound into ``tnr_top`` in the build
folder alone kept a running hash of the top's outputs in every clk_core and
clk_ring cycle (AXI valid, ready, ID, address and length fields, ``wstrb`` and
``wlast``, ``wdata`` while ``wvalid`` is 1, ``ring_irq``, ``ring_out_valid`` and
the ring byte while it is valid) and printed it every 1,024 clk_core and 64
clk_ring cycles, so that each mutant could be compared with the clean RTL
cycle for cycle. The sign-off's groups lock, design, bench and mutants were
then run again:

.. code-block:: sh

   signoff run signoff/tnr_top.toml -j 4 --only lock,design,bench,mutants \
       --out build/signoff/mut_top_new

No testbench change was made, for the reasons of section 2: none of the seven
differs from the clean design in a way that a check against the reference
model or the specification can see in the sign-off's simulation.

2 Survivors
===========

The seven survivors, their verdicts and reasons are listed below. "Equal"
means that no stimulus can make a port differ, "masked" that the design
differs but the sign-off's simulation does not show it, and "timing" that a
port can differ only within a window that the specification leaves open.

===  ======================================  =======  ==================================================
no.  place and change                        verdict  reason
===  ======================================  =======  ==================================================
0    ``tnr_search.sv:433``, engine 0,        equal    ``setup_col_words`` is read only in the cycle after
     bit 0 of ``setup_col_words`` held at             a load, when ``setup_valid[0]`` is 1. The hold
     1 while ``request_valid`` is 0                   path that the mutant changes is taken only when
                                                      the next cycle has ``setup_valid[0]`` at 0, so the
                                                      changed bit is never read.
1    ``tnr_engine_ctrl.sv:390``, engine 5,   equal    ``counting`` and ``frame_cycles`` lose their core
     ``counting`` and ``frame_cycles`` not            reset but keep their clear at ``frame_start``.
     cleared by the core reset                        ``counting`` feeds only ``frame_cycles``, which
                                                      is read only at the last block's period start.
                                                      That needs ``active``, which only the same
                                                      ``frame_start`` sets, so every value left by a
                                                      reset is cleared before use.
3    ``tnr_line_store.sv:876``, engine 1,    equal    The bit drives only the read clock gate and the
     ``macro_read_q[1]`` held at 1                    capture gate of macro 1 (pair 0, odd). The gated
                                                      registers hold only zeros when their gate would
                                                      close, and capture 1 is read by the bank
                                                      registers and the merge only in the second cycle
                                                      after a read, when it holds that read's word in
                                                      both designs.
7    ``tnr_aligner.sv:51``, engine 5,        masked   Index bit 8 of lane 1 set, which moves the cut
     bit 7 of ``5*(lane + cut_offset)``,              past the 240-bit word pair, so lane 1 of
     the halved index, held at 1                      ``row_next`` is unknown. Verilator 5.046 drops
                                                      the index bits above those that address 240
                                                      bits and reads the right lane, so the
                                                      sign-off's simulation of the mutant equals the
                                                      clean design. The existing runs catch it in a
                                                      four-state simulator (section 4).
20   ``tnr_clock_gate.sv:12``, engine 6,     equal    The test enable matters only in mode ``shift``.
     ``scan_en`` held at 0 at the SE pin of           ``scan_en`` is 0 in mode ``func`` (Tawny-TNR
     ``u_out.g_slot[0].g_group[1]``'s gate            specification, section 3.1), and the RTL has no
                                                      scan chains. A fault of this kind shows only in
                                                      a shift through the stitched netlist.
21   ``tnr_reset_sync.sv:16``, engine 2,     timing   ``meta_q`` of the ring reset synchronizer stays 1,
     ``meta_q`` of ``u_rst_sync_ring``                so engine 2's ring domain leaves each ring reset
     never reset                                      one clk_ring cycle (10 ns) before the others. It
                                                      shows only as a status that lands in ``BLOCKS``
                                                      a cycle earlier after a ring reset (section 5).
23   ``tnr_sram_256x64.sv:14``, engine 4,    equal    Address bit 6 is inverted at the macro's pin for
     address bit 6 of motion-state bank 0             writes and reads alike, so every word is read
     inverted                                         back from where it was written. The bank is
                                                      private to the engine.
===  ======================================  =======  ==================================================

3 Hand-applied mutants
======================

Each hand-applied mutant printed the instance it was applied to, and the
results are given below. The clean copy passed all ten runs as well.

========  ===========================================  ==========  =========================
mutant    instance                                     runs        outputs against clean
========  ===========================================  ==========  =========================
0         ``u_engine_0.u_search``                      10 pass     equal at all 1,762 prints
1         ``u_engine_5.u_ctrl``                        10 pass     equal at all 1,762 prints
3         ``u_engine_1.u_line_store``                  10 pass     equal at all 1,762 prints
7         ``u_engine_5.u_aligner``                     10 pass     equal at all 1,762 prints
20        ``u_engine_6.u_out.g_slot[0].g_group[1]``    10 pass     equal at all 1,762 prints
          ``.u_cg_group``
21        ``u_engine_2.u_rst_sync_ring``               10 pass     equal at all 1,762 prints
23        ``u_engine_4.u_mstate.u_bank_0``             10 pass     equal at all 1,762 prints
========  ===========================================  ==========  =========================

A build and its ten runs took 48 s on 4 threads. A proof of mutant 1 at the
outputs of ``tnr_engine_ctrl`` alone, by a miter of the clean and mutated
module, gave no answer within three minutes, so the verdicts "equal" rest on
the reasoning of section 2 and on these traces.

4 Mutant 7 in four states
=========================

Mutant 7 was also run in the project's four-state simulator (``tools/``),
where a read past the end of a vector is unknown. The clean copy passed the
four runs below, and the mutant failed every one of them.

==================  ==========  ==================================================
run                 clean       mutant
==================  ==========  ==================================================
zero_latency        pass        fail, 485 errors, unknown write data from 16.078 us
workload            pass        fail, watchdog at 376.399 us
heights             pass        fail, 546 errors
stalls, seed 1      pass        fail, 806 errors
==================  ==========  ==================================================

The bench already checks what this mutant changes. It survives only because
the sign-off's simulator reads the right lane.

5 Mutant 21 after a ring reset
==============================

A run made for this record alone, in a copy of the bench under
``build/mut_top/probe_tb``, started a frame, held ``rst_ring_n`` low for 150
clk_ring cycles across the frame's end, so that the engines' status updates
fell inside it, and then read engine 2's ``BLOCKS`` six times back to
back, starting 0 to 7 ring cycles after the release. A second probe, in the
ring_reset run, printed when each engine's local ring reset was released, as
shown below.

================  =====================  =====================
reset             engine 2               engines 0, 1, 3 to 7
================  =====================  =====================
power-up          81.7 ns                91.7 ns
in mid-frame      15,621.7 ns            15,631.7 ns
================  =====================  =====================

With the reads starting 5 cycles after the release, the first read returned
0x78 (120 blocks) on the mutant and 0 on the clean RTL at 66.332 us, the
only read of the run that differed. Both values are allowed: ``BLOCKS`` takes
its reset value at ``rst_ring_n`` and the last frame's count when the status
crossing delivers it, and the specification bounds that crossing's delay
(Tawny-TNR specification, section 3.3) but gives no earliest cycle. A check
on that cycle would compare the RTL with itself, so none was added.

6 Sign-off run
==============

The run took 18 minutes, from 04:24 to 04:42 UTC, on 4 threads. Its lines
are given below as the command printed them, without the survivors' notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        14 of 14 items passed, 53 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 1030 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved
           equivalent)
           note: survivors were not tried for differences that no output uses:
           the design is too large
   SIGNOFF PARTIAL tnr_top (not signed off): 3 passed; open: mutants

The same seven mutants of the 'all' draw survived, and the control draw
passed with 19 of 20 (95% against 70), its survivor 97 (``tnr_search.sv:613``,
engine 3) as before. The mutants check is open only because the pending list
holds it. The bench's ten runs took 44 s here against 41 s in the earlier
run, with the machine shared, and the note on 40 s applies to both.

7 Not covered
=============

The top's mutant check stays below its bar with this draw, and no testbench
check against the model or the specification can raise it in the sign-off's
simulation. Mutants 0, 1, 3 and 23 change no output, and 20 none in mode
``func``, but the sign-off's proof and set-aside analysis do not finish on the
whole top (its note: "survivors were not tried for differences that no output
uses: the design is too large"), so they count as survivors. Mutant 7 is
caught only where the simulator reads past a vector's end as unknown. Mutant
21 is the one survivor that a port can show in the sign-off's simulation, and
only as a one-cycle shift that the specification allows. The reason that
``signoff/pending`` gives for the open item, that no survivor changes an
output that a functional run can see, holds for five of them but not for 7
and 21.

The traces compare data outputs only while their valid is 1, and the
hand-applied mutants are the RTL forms of the sign-off's changes, not its
mutated netlist. The four-state runs of section 4 covered four of the ten
runs.
