.. ----------------------------------------------------------------------------
.. 006-engine-signoff.rst : engine grid, sign-off entries and record
.. ----------------------------------------------------------------------------

=========================================================
Run 006: engine power grid, sign-off entries and record
=========================================================

1 Run
=====

The engine of run 003 was rebuilt from the floorplan with a denser power grid,
from the same synthesized netlist (the engine RTL of commit ee33096), and
signed off whole with the new entries of ``signoff/tnr_engine.toml``. The
build has a folder of its own, ``build/pnr_grid``, because a whole sign-off of
the top was reading the engine views and GDS in ``build/pnr`` at the time.
The synthesized netlist and its stamp were copied from ``build/pnr``, so
synthesis did not run again. The stages took 6 minutes on 8 threads.

.. code-block:: sh

   make BUILD=build/pnr_grid THREADS=8 CPUS=0-7 RTL_FILES="$(echo build/pnr/rtl_head/*.sv)" \
        engine-finish engine-gds engine-rules engine-views
   signoff run signoff/tnr_engine.toml -D build=build/pnr_grid -j 4 \
        --only equiv,rtl,structure,crossings --out build/signoff/eng_logic
   signoff run signoff/tnr_engine.toml -D build=build/pnr_grid -j 8 --record \
        --out build/signoff/tnr_engine_full2

A separate run of ir and slack on 4 threads was stopped
before its power step ended, so that the whole run could start at once, and
the IR, routing, DRC and slack figures below come from the whole run.

2 Power grid
============

The drop of run 003 peaked on the top row in the 10 um channel between the
two motion-state macros, at 13.6 mV on VSS and 8.7 mV on VDD. The straps are
single wires of 24 nm on M5 and 32 nm on M6 (19 and 12 ohm/um), and every via
stack from the rails to M5 has about 63 ohm. In that channel the macro halos
cut the straps, so one VSS stack carried 70 uA of the top rows' clock
buffers up 4.4 um of M5 to the last VSS strap on M6, 4.3 um below the core's
top edge. The worst point away from the channel was 7.3 mV (1.04%), a clock
buffer in a line store channel 3.9 um of rail from its nearest stack.

The strap pitch of each net was halved, from 5.376 to 2.688 um, on M5 and M6.
The straps stay two minimum-width wires on the outer free tracks of a group,
so the reserved tracks keep their clearance. On M6 the groups fall every
3.072 um a net, since the reserved period of 0.256 um does not divide the
pitch. The table below compares the two grids.

===============================================  ===========  ===========
figure                                           run 003      run 006
===============================================  ===========  ===========
strap pitch of a net, M5 / M6 (um)               5.376        2.688 / 3.072
M5 wires, VDD and VSS                            212          424
M6 wires (power pins), VDD and VSS               126          230
via stacks to the rails (VIA23), both nets       21,351       42,469
VIA56, both nets                                 13,072       47,576
last VSS strap below the core's top (um)         4.8          3.0
===============================================  ===========  ===========

3 Sign-off entries
==================

The configuration gained the following entries, each with its reason.

==================  ===================================================
entry               content
==================  ===================================================
[[inserted]]        scan_in and scan_out, with scan_en and test_mode
                    held at 0, stage layout
[[allow]]           constant out_data[127:120], and unread
                    win_data[127:120] (both 0 by the memory format)
[[allow]]           unread seam_in_data[37:12] (cost and noise),
                    [47:38] and [63:60] (sent as 0), [59:51] (row bits
                    above the parity)
[[crossing]]        two reset synchronizers (func only), two reset
                    views, and each toggle transfer's toggle, echo and
                    held word (synchroniser and qualified)
==================  ===================================================

The seam receiver keeps bits 11:0 (the vector) and bits 50:48 (row parity,
block parity and side), since predictors use only the neighbours' vectors and
the engines run within one block row of each other. No input is unread
because of a fault.

The 120 u_blend.current registers of run 003 were not retimed. The array is
``current[3][LANES]`` of 10 bits, which synthesis names with three indices
(``current[0][0][0]``) and the RTL reader with two (``current[2][38]``, lane
and bit joined). With scan held, rtl pairs them by function, and its note of
registers without a partner is gone. No [[retimed]] entry was added.

4 Sign-off
==========

The whole run ended:

.. code-block:: text

   SIGNOFF FAIL tnr_engine (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The two failed checks failed only on rows of ``signoff/pending`` under which
nothing failed any more (drop/VDD, drop/VSS and the record's run), as did
equiv, rtl, structure and crossings in the logic run. Those rows were removed
after the run, so no engine row is left there. The record wrote 15 figures
to ``runs/signoff.csv``. The items that run 003 failed are listed below with
their figures in both runs.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 1822 s
   FAIL  ir           2 of 4 items passed, 1860 s
           fail pending/drop/VDD: nothing fails under the pending row tnr_engine:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row tnr_engine:ir:drop/VSS: remove the row

==========================  ==========================  ==========================
item                        run 003                     run 006
==========================  ==========================  ==========================
equiv                       16 outputs, 18,782          pass
                            registers differ
rtl                         16 outputs, 18,662          pass (10 of 58,390 points
                            registers differ            on random runs)
structure                   8 constant outputs, 57      pass
                            unread inputs unlisted
crossings                   196 unlisted                pass, 196 in 10 entries
ir, VDD                     1.24% (8.66 mV)             0.52% (3.66 mV)
ir, VSS                     1.94% (13.59 mV)            0.47% (3.26 mV)
record                      no row                      15 figures written
==========================  ==========================  ==========================

5 Cost of the grid
==================

The table below gives the figures that the grid change could move, from the
two whole sign-off runs. The straps take about 10% of the free M5 and M6
tracks where they took 5%. Signal wire grew by 0.9% and vias by 4%, moving
from M4 to M2 and M6, and the incremental global route of the repair round
began at 386 tracks of overflow against 34. Slack moved as a new placement
does, and stayed positive in every mode and corner. The deck's markers in the
rules that stock blocks break too, which are not judged, rose from 45,783 in 8
rules to 62,546 in 10, most of them V5.M6.AUX.2 and V3.M4.AUX.2 at the added
vias (4 V1.S.4 and 2 LIG.SDT.S.8 are new).

==========================================  ===========  ===========
figure                                      run 003      run 006
==========================================  ===========  ===========
setup slack, worst of both modes, SS (ps)   49.0         42.8
setup slack, func, SS (ps)                  49.0         71.4
setup slack, shift, SS (ps)                 62.3         42.8
hold slack, FF (ps)                         8.4          4.2
signal wire length (um)                     723,759      730,090
wire on M2 / M4 (um)                        82,770 /     95,515 /
                                            149,456      128,231
wire on M5 / M6 (um)                        129,599 /    128,010 /
                                            166,632      175,861
signal vias                                 771,413      802,937
router markers, DRC violations              0, 0         0, 0
rule checker violations, final              0            0
standard cell area (um2)                    11,346       11,369
clock insertion, SS (ps)                    212          239
power (mW)                                  86.3         86.8
==========================================  ===========  ===========

6 Open
======

The engine's items all pass, but no whole run has yet ended with a PASS
verdict, because the stale rows were removed after it. The engine views and
GDS of this run are in ``build/pnr_grid``, and the top still reads the
engine of run 003 from ``build/pnr``, so the top's sign-off and flat timing
were not repeated with the new grid. The committed rule report of run 003
was not renewed. The rtl check proves 58,380 of 58,390 points, and the 10
u_sad.row_sum_q points rest on 64 random runs of 20,000 cycles. The DRC deck
ran on 111 of 551 windows.
