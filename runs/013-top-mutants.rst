.. ----------------------------------------------------------------------------
.. 013-top-mutants.rst : new top testbench checks against surviving mutants
.. ----------------------------------------------------------------------------

===============================================
Run 013: top testbench checks and the survivors
===============================================

1 Run
=====

The top's mutant check caught 23 of the 30 mutants of its 'all' draw against
a bar of 26 in run 009 (``build/signoff/mut_top_new``). In this run the top
testbench and its AXI memory model were given the checks of section 2, each
a rule that the specification or the interface datasheet already fixes. The
RTL and the draw did not change. The sign-off's groups lock, design, bench,
coverage and mutants were run twice on 4 threads, first with all checks but
the cleared counters of the ring sweep (``build/signoff/mutB_1``), and then
with the final bench (``build/signoff/mutB_2``):

.. code-block:: sh

   signoff run signoff/tnr_top.toml -j 4 --only lock,design,bench,coverage,mutants \
       --out build/signoff/mutB_2

The gate-level check was run on the synthesized and final netlists of run
012 (``build/top10``), since the top's own build folder was being rebuilt:

.. code-block:: sh

   signoff run signoff/tnr_top.toml -j 4 --only gatesim -D build=build/top10 \
       --out build/signoff/mutB_gates

After the final run, only the alignment of a few declarations in the
testbench changed, and the ten RTL runs were repeated on that build and
passed. The score did not move. The same seven mutants survived, for the reasons of
section 4.

2 Checks added
==============

The checks below were added. The memory model holds those of the AXI port,
and the testbench those of the ring and of the registers.

==============================  ===============================================
check                           rule
==============================  ===============================================
AR and AW held requests         ARSIZE, ARBURST, AWSIZE and AWBURST join ID,
                                address and length in the stability check
                                while VALID is 1 and READY is 0
W held beat                     WSTRB joins data and WLAST
fixed AXI fields                ARLEN 3, ARSIZE 5, ARBURST 1, the same on AW,
                                ARID[3] and AWID[3] at 0 and WSTRB all ones in
                                every clk_core cycle out of reset, valid or not
valid outputs when idle         no ARVALID, AWVALID or WVALID at all in the
                                idle windows after resets, where only
                                handshakes were counted before
valid and ready in reset        0 from the second clk_core edge of rst_core_n,
                                and ring_out_valid and ring_irq 0 from the
                                second clk_ring edge of rst_ring_n (from the
                                third before)
RREADY                          an offered R beat waits at most 4 cycles
                                (Tawny-TNR specification, section 6)
ring timing                     every ring_out_valid cycle matches
                                ring_in_valid a fixed delay earlier, the delay
                                being taken from the first packet
ring hop byte                   a broadcast returns with hop 0xFF, and a
                                packet for no node with its hop less 9
ring_irq                        falls only after a write that clears DONE or
                                IRQ_EN, or in a ring reset
frame counters                  FRAME_CYCLES and every engine's BLOCKS read 0
                                after a ring reset, in the ring reset run and
                                after each reset of the ring sweep's START
                                loop, and keep the last frame's values over a
                                core reset in the start_in_reset run
index ranges of the model       an R beat or B response with no open burst of
                                its ID, a frame taller than the model holds,
                                and too few output writes for the
                                BLOCK_CYCLES comparison
==============================  ===============================================

The ring bytes that the root may drop are not judged by the ring timing
check. These are the bytes that arrive in the two cycles of the reset
synchronizer after rst_ring_n rises, and the rest of a packet that was
arriving then, because a node leaves its own reset unaligned when its input
is valid in its last reset cycle. The delay was 10 ring cycles in every RTL
and gate-level run, and the longest R beat held by RREADY was 2 cycles.

3 Bad-input runs
================

Each check was seen to fail once on a bad input, in a copy of the bench and
the memory model under ``build/mutB/bad``. The copy passes the design's AXI
and ring outputs through a fault selected by ``+break=NAME`` before the
checks see them, and holds back the memory's view of RREADY. The clean
stalls and ring_sweep runs passed on the same build. The first messages of
each run are listed below.

=================  ==============  ==================================================
fault              run             first new message
=================  ==============  ==================================================
ar_size            stalls          ARSIZE 4 outside its fixed value, then AR request
                                   changed before ARREADY
aw_burst           stalls          AWBURST 3 outside its fixed value, then AW request
                                   changed before AWREADY
w_strb             stalls          WSTRB fffffffe, then W beat changed before WREADY
idle_len           zero_latency    ARLEN 2 outside its fixed value, with ARVALID 0
idle_valid         core_reset      AXI valid output raised after rst_core_n
reset_valid        core_reset      AXI valid or ready output not 0 during rst_core_n,
                                   at the second edge
ring_reset_valid   ring_reset      ring_out_valid or ring_irq not 0 during rst_ring_n
rready_low         zero_latency    R beat held by RREADY low for more than 4 cycles
ring_late          zero_latency    ring_out_valid 0, but ring_in_valid was 1 10 ring
                                   cycles before (48 errors)
hop                zero_latency    read of node 64: hop 64 returned as 54
irq_fall           core_reset      ring_irq fell with no write that clears DONE or
                                   IRQ_EN since it rose
ring_reset_keeps   ring_sweep      FRAME_CYCLES read 0x170E, expected 0, and BLOCKS
                                   read 0x78, with the first reset left out
core_reset_clears  start_in_reset  FRAME_CYCLES read 0, expected 0x1723, when a ring
                                   reset joins the core reset
r_id               zero_latency    R beat of ID 9 with no read burst open
b_id               zero_latency    B response of ID 9 with no write open
rows               zero_latency    frame of 5 block rows, the memory holds 1 to 4
write_cycles       heights         engine 3 wrote 0 tiles, too few to judge
                                   BLOCK_CYCLES
=================  ==============  ==================================================

The runs rready_low, r_id and b_id then stopped at an RTL assertion of the
window input or of the write master, after the bench's own message.

4 Survivors
===========

The seven survivors and the reason that each still stands are given below.
None of them changes a port in a way that a rule of the specification fixes,
so no check was added for them.

===  ======================================  ==================================================
no.  place and change                        reason
===  ======================================  ==================================================
0    ``tnr_search.sv:433``, engine 0,        The changed bit is loaded only in cycles whose
     bit 0 of ``setup_col_words`` held at    next cycle does not read it, and every read follows
     1 while ``request_valid`` is 0          a fresh load. No port can differ.
1    ``tnr_engine_ctrl.sv:390``, engine 5,   ``frame_start`` still clears both, and nothing
     ``counting`` and ``frame_cycles``       reads ``frame_cycles`` before the next
     without the core reset                  ``frame_start``, since only it sets ``active``.
3    ``tnr_line_store.sv:876``, engine 1,    It opens the read gates of engine 1 and the
     ``macro_read_q[1]`` held at 1           capture gate of macro 1 in more cycles. The bank
                                             registers and the merge read capture 1 only in
                                             the second cycle after a read, where both designs
                                             hold that read's word.
7    ``tnr_aligner.sv:51``, engine 5,        Lane 1's cut moves past the 240-bit word pair.
     index bit 8 held at 1                   The sign-off's simulator drops the index bits
                                             above those that address 240 bits, so the read
                                             is the clean one. A range assertion would have to
                                             sit inside the aligner, where the RTL is frozen,
                                             and the mutant simulation strips assertions and
                                             flattens the design, so a bench cannot name the
                                             index either.
20   ``tnr_clock_gate.sv:12``, engine 6,     It matters only with ``scan_en`` at 1, that is in
     ``scan_en`` held at 0 at one gate       mode ``shift``, whose register behaviour exists
                                             only in the stitched netlist.
21   ``tnr_reset_sync.sv:16``, engine 2,     Engine 2's ring domain leaves each ring reset one
     ``meta_q`` of the ring reset            clk_ring cycle early. Its ring input comes from
     synchronizer never reset                engine 1, which is still in reset then, so the
                                             ring shows nothing. The only port effect remains
                                             a pending ``BLOCKS`` update that lands a cycle
                                             earlier after a ring reset, a crossing to which
                                             the specification gives no earliest cycle.
23   ``tnr_sram_256x64.sv:14``, engine 4,    The bit is inverted for writes and reads alike on
     address bit 6 of motion-state bank 0    a single-port macro private to the engine.
===  ======================================  ==================================================

5 Sign-off runs
===============

The lines of the final run are given below as the command printed them,
without the survivors' notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  bench        14 of 14 items passed, 107 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 1135 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved
           equivalent)
   SIGNOFF PARTIAL tnr_top (not signed off): 4 passed; open: mutants

The control draw passed with 19 of 20 (95% against 70), its survivor 97 as
in run 009. Mutant 102 of the control draw was caught as a hang. Line
coverage was 99.8% and branch coverage 99.3%. The gate-level check passed
all 80 runs, 40 on each netlist.

The bench's time is compared below. The machine was shared with layout runs
(load 10 to 17 on 15 CPUs), so the two builds were also timed back to back.

======================================  ==========  ==========
run                                     before      after
======================================  ==========  ==========
sign-off bench check                    44.5 s      38.3 s (mutB_1), 45.5 s (mutB_2)
ten runs back to back, first pair       38.7 s      39.3 s
ten runs back to back, second pair      39.4 s      38.6 s
======================================  ==========  ==========

The checks add no measurable time. The bench check's note on 40 s came back
only in the loaded run.

6 Not covered
=============

The top's mutant check stays at 23 of 30 against its bar of 26, and no check
that the specification justifies was found for the seven survivors. The
reasons of section 4 rest on the RTL and on the traces of run 009, and no
proof was run. The gate-level runs used the netlists of run 012, not a build
of this run. The ring timing check takes its delay from the design's first
packet, since the specification fixes one cycle a node but not the port
registers around them, and the hop byte of a packet taken by a node is not
judged, since the specification does not say whether later nodes decrement
0.
