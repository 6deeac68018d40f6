.. ----------------------------------------------------------------------------
.. 011-engine-xcheck.rst : engine unknown-state bench, two frames short
.. ----------------------------------------------------------------------------

=============================================
Run 011: engine unknown-state bench
=============================================

1 Run
=====

The engine's unknown-state check (``make xcheck-engine``) failed on the
engine synthesis netlist of the clean build with the lines below.

.. code-block:: text

   xcheck: 64458 core and 6067 ring cycles checked, 728 requests, 3784 output words, 2 frames done
   ERROR: tests/xcheck/xcheck_engine_tb.sv:276: xcheck: 2 of 4 frames done
   XCHECK FAIL

No control output was unknown. The netlist and the kit's cell models were
copied into ``build/xcheck_trace``, and the bench was run there with the make
targets (``BUILD=build/xcheck_trace``) and, with the same seed, on ``rtl/``
with the clock gate and SRAM models of ``tb/models``. Netlist and RTL gave the
same four figures. A probe module, kept in the build folder, printed the frame
start, the first block period, the period lengths, done and every
configuration transfer of the ring node.

2 Cause
=======

The bench waited a fixed 16,000 clk_core cycles after each frame start and
then went on with the next step. At the default of four blend lanes the block
period is 124 cycles (Tawny-TNR specification, section 5.3). A searching frame
of one block row in stripe 0 first loads its 124 reference tiles, because the
last row needs every one of them, and then runs 120 block periods and the
drain period. It ends 16,351 cycles after the internal frame start, which is
longer than the wait, so both searching frames were cut short. Frame 2 was
stopped at 116 of 120 tiles by the core reset, and frame 3 had sent 117 tiles
when the fourth start arrived, which the engine took while it was still
running. Frame 4 passes through in 4,154 cycles and finished. The two frames
counted as done were frames 1 and 4, not frames 1 and 2.

The wait was sized while the default was eight lanes. With ``BLEND_LANES`` at
8 the period is 112 cycles, a searching frame ends 14,942 cycles after its
start, and the bench, changed only in that parameter, passes with four frames
done. Every netlist
built with four lanes therefore fails in the same way, whatever its layout.
The engine follows the specification in every frame: 120 periods of exactly
124 cycles, done in the cycle after the last output word, and the
configuration resent to the core after the core reset.

The bench also relied on timing that the specification does not promise.
After the write of ``FLAGS`` it started the frame about 5 clk_ring cycles after
the last byte, while a write is only bounded to reach the core within 8
(Tawny-TNR interface datasheet, section 4.3). After the core reset alone it
started the frame 40 clk_core cycles after the release, and the resent
configuration reached the core 3 ns before that start. In a run with a longer
wait the resend landed a single clk_core cycle ahead of the capture. The top does not
depend on such margins, because its ring root starts a frame 64 clk_ring
cycles after the START write and holds a START until the running frame ends
(Tawny-TNR interface datasheet, section 4.2).

3 Bench change
==============

The bench now drives the engine as the top's ring root and memory side do.
The changes are listed below.

==========================  =============================================  ==============================================
item                        before                                         after
==========================  =============================================  ==============================================
frame start                 40 clk_core cycles after a reset or at once    64 clk_ring cycles after the step before it,
                            after a ring write                             the delay of START
end of a frame              fixed wait of 16,000 clk_core cycles           ``ctl_frame_done``, or a time-out of 40,000
                                                                           cycles that leaves the frame uncounted
reference tiles per frame   not checked                                    0, 124, 124 and 0 for frames 1 to 4
==========================  =============================================  ==============================================

The unknown-output check of every control output and the four frames done are
kept as they were. The new count shows that the core reset alone keeps the
searching configuration for frame 3 and that the ring reset alone brings back
``first_frame`` for frame 4 (Tawny-TNR specification, sections 2.2 and 3.2).

4 Results
=========

The runs before and after the change are listed below. All used seed 1.

===============================  =====================  ======  =====  ========  ============  ======  ==============
input                            bench                  core    ring   requests  output words  frames  verdict
===============================  =====================  ======  =====  ========  ============  ======  ==============
engine ``synth.v``, clean build  before                 64,458  6,067  728       3,784         2       XCHECK FAIL
``rtl/``                         before                 64,458  6,067  728       3,784         2       XCHECK FAIL
``rtl/``, ``BLEND_LANES`` = 8    before                 64,458  6,067  728       3,840         4       XCHECK PASS
engine ``synth.v``, clean build  after                  44,342  4,172  728       3,840         4       XCHECK PASS
``rtl/``                         after                  44,342  4,172  728       3,840         4       XCHECK PASS
===============================  =====================  ======  =====  ========  ============  ======  ==============

The frame times of the passing run on ``rtl/`` are listed below, in clk_core
cycles from the internal frame start.

=====  ============  ============  =============  ==========
frame  kind          first period  period length  done
=====  ============  ============  =============  ==========
1      first frame   17            34             4,154
2      search        1,412         124            16,351
3      search        1,405         124            16,343
4      first frame   16            34             4,154
=====  ============  ============  =============  ==========

Both checks still fail on a bad input, as listed below.

=================================================  ============================================================
bad input                                          result
=================================================  ============================================================
``make xcheck-bad-input``, ``req_valid`` flop      ``req_valid`` unknown from cycle 0 on, 284,284 unknown output
never reset                                        samples, no request, all four frames timed out, XCHECK FAIL,
                                                   exit 1, so the target passes
copy of ``rtl/`` whose ring node does not resend   reference tiles 0, 124, 0 and 0, XCHECK FAIL, exit 1
the configuration after a core reset
=================================================  ============================================================

5 Not covered
=============

The specification gives no bound on the time from the end of a core reset
alone to the resent configuration in the core, so the bench leans on the
delay of START. The resend took 40 ns in this run. A core reset in the middle
of a frame is no longer made by this bench, since the old one did so only
because its wait was too short, and the top's unknown-state bench does not
make one either. The bench runs stripe 0 with one block row and idle seam
links. Only the synthesis netlist of the clean build was run, not the placed
or final netlists. The top's unknown-state bench was not rerun, because
nothing it uses changed.
