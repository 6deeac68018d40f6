.. ----------------------------------------------------------------------------
.. 022-top-mutants.rst : the top's seven surviving mutants, traced again
.. ----------------------------------------------------------------------------

==================================================
Run 022: the top's surviving mutants, traced again
==================================================

1 Run
=====

The top's mutant check catches 23 of the 30 mutants of its 'all' draw
against a bar of 26. In this run each of the seven survivors of run 013 was
traced again through the RTL and the sign-off's mutated netlist, and five of
them were applied by hand to copies of the RTL and simulated against the
clean design. The aim was a check, fixed by the specification or the
interface datasheet, that one of them fails. None was found, so the
testbench, the memory model and the interface datasheet did not change in
this run, and the score stays at 23 of 30.

The sign-off was run three times on 4 threads, on cores 8 to 11 of a machine
shared with layout runs. The first run gave the draw, the mutated netlist
and the score, the second timed the bench alone, and the third ran the
gate-level check on the build of run 019 (a clean checkout of commit
9ad9747), which run 021 judged for the release:

.. code-block:: sh

   taskset -c 8-11 signoff run signoff/tnr_top.toml -j 4 \
       --only lock,design,bench,coverage,mutants --out build/signoff/mut_0
   taskset -c 8-11 signoff run signoff/tnr_top.toml -j 4 \
       --only lock,design,bench --out build/signoff/mut_bench_0
   taskset -c 8-11 signoff run signoff/tnr_top.toml -j 4 --only gatesim \
       -D build=/var/cache/tawny/clean_build2 -D engine=/var/cache/tawny/clean_build2 \
       --out build/signoff/mut_gates

The gate-level run needs ``-D engine`` as well as ``-D build``, because the
top's netlists name the engine's views. Without it the check stopped at once
on the missing engine LEF and Liberty files, and it was started again with
both.

The sign-off in use numbers the draw differently from run 013. The same
seven mutants survive, and their numbers in both runs are given below.

====================================  ===========  ==========
place                                 this run     run 013
====================================  ===========  ==========
``tnr_search.sv:433``, engine 0       0            0
``tnr_engine_ctrl.sv:390``, engine 5  1            1
``tnr_line_store.sv:876``, engine 1   3            3
``tnr_aligner.sv:51``, engine 5       8            7
``tnr_clock_gate.sv:12``, engine 6    21           20
``tnr_reset_sync.sv:16``, engine 2    22           21
``tnr_sram_256x64.sv:14``, engine 4   24           23
====================================  ===========  ==========

The numbers of this run are used from here on.

2 Survivors
===========

Each survivor was first located in the mutated netlist, to confirm that the
change reaches only the logic that the draw names. Mutant 1 forces the
reset input of the one ``!rst_n || frame_start`` term that clears
``counting`` and ``frame_cycles``, and no other register of ``u_ctrl`` shares
it. Mutant 8 forces bit 7 of the product ``5 * (lane + cut_offset)``, which
the netlist doubles into the index of a 10-bit cut of the 240-bit word pair.
The verdicts are listed below. "Equal" means that no stimulus can make a port
differ, "masked" that the design differs but the sign-off's simulation does
not show it, "test mode" that it differs only with ``scan_en`` at 1, and
"timing" that a port can differ only in a cycle that the specification
leaves open.

===  =========  ==================================================================
no.  verdict    reason
===  =========  ==================================================================
0    equal      ``setup_col_words`` is read only while ``setup_valid[0]`` is 1,
                that is in the cycle after a load with ``request_valid`` at 1.
                Both registers sit behind the same gated clock, so the forced
                bit, loaded only when ``request_valid`` is 0, is always
                overwritten before it is read.
1    equal      ``frame_cycles`` is read only at ``last_block_start``, which
                needs ``period_start`` and so ``active``. The core reset clears
                ``active``, and only ``frame_start`` sets it again, in the same
                edge in which it clears ``counting`` and ``frame_cycles``. A
                value left by a core reset in mid-frame is therefore never read.
3    equal      The forced bit opens the read gate of engine 1 and the capture
                gate of macro 1 in more cycles. The read gate's registers hold
                zeros whenever that gate would be closed. Capture 1 is read by
                the bank registers and by the merge only in the second cycle
                after a read, and both designs load it from that read's word
                in the edge before.
8    masked     Bit 8 of the cut index is set, which moves lane 1's cut past the
                end of the 240-bit word pair, so the read is unknown. The
                sign-off's two-state simulator keeps only the low 8 index bits
                of a 240-bit vector and returns the clean lane.
21   test mode  The gate of ``u_out.g_slot[0].g_group[1]`` in engine 6 ignores
                ``scan_en``. The difference appears only with ``scan_en`` at 1,
                which the specification allows in mode ``shift`` alone, where
                every register shifts through chains that exist only in the
                stitched netlist (Tawny-TNR specification, section 3.1).
22   timing     Engine 2's ring domain leaves every ring reset one clk_ring
                cycle early. Its ring input comes from engine 1, which is still
                in reset in that cycle, so no ring byte differs. A status
                update that waits over a ring reset lands in engine 2's
                ``BLOCKS`` one ring cycle earlier (run 009, section 5).
24   equal      Address bit 6 of motion-state bank 0 of engine 4 is inverted at
                the macro pin for writes and reads alike, so every word is read
                back from where it was written. The bank is private to the
                engine. The sign-off sets such a change of a kit macro's pins
                aside when its analysis finishes.
===  =========  ==================================================================

Mutants 1, 21 and 22 were examined further, as follows.

Mutant 1 was checked against every value that the ring can read and against
the timing of every port after a core reset in mid-frame. The engine's
``BLOCK_CYCLES`` comes only from the divider, which loads ``frame_cycles`` at
``last_block_start``, and ``FRAME_CYCLES`` is counted in the ring root, not in
the engine. The only port-visible path from ``counting`` is through that
load, so no register read and no port cycle can differ.

For mutant 21, the RTL and the specification give the following. The RTL
has no scan chains, so ``scan_out`` is tied to 0 at the top and in every
engine, and ``scan_en`` only opens every clock gate (the gate's model
latches ``ENA | SE``). ``test_mode`` only bypasses the reset synchronizers.
Many gated registers load their input on every gated edge, so the gate is
their load enable (the output groups of ``tnr_out`` are an example). The
specification defines mode ``func`` with both inputs at 0 and mode
``shift`` with both at 1, and fixes no function of the RTL while
``scan_en`` is 1. A probe run of section 3 raised ``scan_en`` before a
frame, and the clean RTL stopped at its own window assertion
(``tnr_win_in.sv:275``) 0.6 us after the frame start, as the mutant did. A
check on function with ``scan_en`` at 1 would therefore have no specified
result to compare with. The sign-off itself sets such a mutant aside when
its analysis finishes, because the configuration holds ``scan_en`` at 0.
Its analysis does not finish on this design ("the design is too large"),
so the mutant counts as a survivor.

For mutant 22, the interface datasheet fixes these ring cycles: each node
forwards a byte one cycle later, a write takes effect after byte 6, a read
returns the register in bytes 3 to 6, and START acts 64 ring cycles after it
is written. It also gives an upper bound of 8 ring cycles for a write to
reach the core. The specification fixes the reset synchronizer at two cycles
(Tawny-TNR specification, section 3.2). None of these reaches engine 2 in
its early cycle, because its input is engine 1's ring output, which is still
held at 0 by engine 1's reset. The status crossing, the one path whose timing
the mutant moves, has an upper bound only (Tawny-TNR specification, section
3.3), and the mutant moves it earlier. A comparison with the other seven
engines, which are identical, cannot show the one-cycle lead either. Every
read of a ``BLOCKS`` register samples it as the packet passes that node, and
the packets are seven bytes long, so no two engines can be read in the same
ring cycle. A lead of one cycle in engine 2 therefore looks the same as a
lead of one cycle in all eight.

3 Probe runs
============

The probes were run in copies of ``rtl/`` and ``tb/`` under
``build/probe``, which are not part of the project. The hand-applied
mutants take effect in the one instance that the draw names, which each
copy printed at time 0. The bench copy added a running hash of the top's
outputs in every clk_core cycle (AXI valid and ready, ID and address while
a request is valid, write data folded to 64 bits while ``wvalid`` is 1) and
every clk_ring cycle (``ring_out_valid``, ``ring_irq`` and the ring byte while
it is valid). It also read ``BLOCKS`` and ``BLOCK_CYCLES`` of every engine
at the end of each run and printed the values and both hashes. Each copy was
built with the sign-off's bench command line and the project's own SRAM
models, and ran the ten runs with ``+verilator+seed+1``. The results are
given below.

=======  ================================================  ==========  ==========================
mutant   hand-applied change                               ten runs    hashes and register reads
=======  ================================================  ==========  ==========================
none     clean copy                                        pass        reference
0        ``setup_col_words[0]`` set while                  pass        equal in all ten runs
         ``request_valid`` is 0, engine 0
1        core reset left out of ``counting`` and           pass        equal in all ten runs
         ``frame_cycles``, engine 5
3        ``macro_read_q[1]`` seen as 1 by the read and     pass        equal in all ten runs
         capture gates, engine 1
22       ``meta_q`` of the ring reset synchronizer set     pass        equal in all ten runs
         in reset, engine 2
24       address bit 6 inverted at the pin, engine 4       pass        equal in all ten runs
         bank 0
=======  ================================================  ==========  ==========================

Two more probes showed that the mutants acted. In the core_reset run of
mutant 1, engine 5 left the mid-frame core reset with ``counting`` at 1 and
``frame_cycles`` at 1900, where the clean design holds 0. In the ring_reset
run of mutant 22, engine 2's local ring reset was released at 82 ns and at
15,622 ns, and that of the root and the other engines at 92 ns and 15,632 ns.

Mutant 21 was applied to its gate, and the zero_latency run was repeated
with ``scan_en`` raised at 2 us. The clean copy and the mutant both stopped
at the window assertion at 11.264 us, with the frame started at 10.682 us.
Without ``scan_en`` both passed.

For mutant 8, a small bench read a 10-bit cut from a random 240-bit vector,
once at the clean index and once with index bit 8 set, in 2000 trials with
indices from the aligner's range. The sign-off's simulator (Verilator 5.046,
with the sign-off's options) returned equal cuts in all 2000 trials. A
four-state simulator returned an unknown cut in all 2000.

4 Checks added
==============

No check was added and no bad-input run was made in this run. Each rule
that the specification and the interface datasheet fix on the paths of
section 2 was read, and none gives a result that the clean design and one
of the seven mutants can differ on. A check on the cycle of a ``BLOCKS``
update, or on function with ``scan_en`` at 1, would compare the RTL with
itself, which a check that the specification does not fix must not do.

5 Sign-off runs
===============

The lines of the first run are given below as the command printed them,
without the survivors' notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 99 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 113 s
   OPEN  mutants      1 of 2 items passed, 1175 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved
           equivalent)
           note: survivors were not tried for differences that no output uses:
           the design is too large
   SIGNOFF PARTIAL tnr_top (not signed off): 4 passed; open: mutants

The control draw passed with 19 of 20 (95% against 70), its survivor 97
(``tnr_search.sv:613``, engine 3) as in runs 009 and 013. Mutant 102 was
caught as a hang. Line coverage was 99.7% and branch coverage 99.3%. The
gate-level check passed all 80 runs, the ten runs from three random starts
and from all ones on both the synthesized and the final netlist of run 019
(``PASS gatesim 20 of 20 items passed, 505 s``).

The bench's time is given below. The bench did not change, so the
difference lies in the load. The first run timed the bench while the
coverage check ran beside it on the same four cores.

==================================  ========  ====================================
run                                 time      note
==================================  ========  ====================================
``mut_0``, with coverage beside it  47.5 s    ring_sweep 10.5 s, workload 7.6 s
``mut_bench_0``, bench alone        41.5 s    ring_sweep 8.3 s, core_sweep 6.7 s
==================================  ========  ====================================

Both are above the 40 s at which the sign-off notes that gatesim and
mutants slow down, as in run 013 (38.3 s to 45.5 s).

6 Not covered
=============

The top's mutant check stays at 23 of 30 against its bar of 26, and stays
open. Four survivors (0, 1, 3 and 24) are equal to the clean design by the
reasoning of section 2, one (8) is masked by the two-state simulation, one
(21) differs only with ``scan_en`` at 1, and one (22) only in a cycle that
the specification leaves open. No proof was run. The verdicts rest on the
RTL, on the mutated netlist and on the probe runs of section 3, which
compare outputs in the ten existing runs only, and which compare data
outputs only while their valid is 1. The probes are hand-applied RTL forms
of the sign-off's changes, not its mutated netlist. Mutant 21's gate and
mutant 8's index were probed in one run and in a separate small bench
respectively, not in all ten runs.

The bench's time is above 40 s in both runs, with no check added. The reason
that the pending list gives for the open mutant item still names run 019 and
run 013, and it was not changed in this run. The gate-level check used the
netlists of run 019, not a build of this run, which changed no design file.
