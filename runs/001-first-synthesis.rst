.. ----------------------------------------------------------------------------
.. 001-first-synthesis.rst : engine size by blend lanes, and the top
.. ----------------------------------------------------------------------------

=================================
Run 001: first synthesis by lanes
=================================

1 Run
=====

The engine was synthesized from the RTL of commit 6de1aa3 at 4, 5, 6 and 8
blend lanes, and the top once, with the flow's own synthesis script (see
``tools/README.rst``). Registers were kept by name and polarity, as in every
build of the flow. The libraries were the SS corner of the LVT, RVT and SLVT
cells, and the constraints those of functional mode at 941 ps. The lane count
was passed to its own build alone, in a build folder of its own, so the RTL
default of 8 stands. The commands were these:

.. code-block:: sh

   make engine-synth
   make engine-synth BUILD=build/pd/001/L4 SYNTH_WORDS=parameters=BLEND_LANES=4
   make engine-synth BUILD=build/pd/001/L5 SYNTH_WORDS=parameters=BLEND_LANES=5
   make engine-synth BUILD=build/pd/001/L6 SYNTH_WORDS=parameters=BLEND_LANES=6
   make engine-synth BUILD=build/pd/001/units SYNTH_WORDS='"keep=tnr_win_in* tnr_line_store
       tnr_aligner tnr_sad tnr_search* tnr_mstate tnr_blend* tnr_out* tnr_ring_node tnr_engine_ctrl"'
   make top-synth

Each run took under 10 s on 8 threads. The top was built against the timing
view of the 8-lane engine, placed from the same commit.

2 Engine size by lane count
===========================

The table below gives the size of one engine at each lane count. Cells
include the 14 SRAM macros and the clock gates. Cell area leaves out the
macros, which take 17,887 um2 at every lane count. Slack is the synthesis
estimate with ideal clocks and wires by fan-out, before any repair.

=====  ================  ======  =========  ==============  ==========  ============
lanes  cycles per block  cells   registers  cell area um2   WNS ps      TNS ps
=====  ================  ======  =========  ==============  ==========  ============
4      124               46,110  17,056     8,248           -68.6       -24,656
5      119.2             46,246  17,101     8,297           -162.2      -165,610
6      116               47,074  17,326     8,407           -105.2      -27,379
8      112               47,927  17,596     8,585           -73.8       -13,232
=====  ================  ======  =========  ==============  ==========  ============

Cycles per block are ``100 + 96 / L`` (Tawny-TNR specification, section 5.3).
Five lanes is not a legal value, since L must divide 96 (section 5.1), and its
build leaves bits 959 to 950 of both output slots in ``tnr_out`` without a
driver.

3 Engine size by unit
=====================

The breakdown below is of the default (8 lanes). Cells come from the build
with the ten units kept as modules, which has 49,476 cells, 1,549 (3.2%) more
than the flat build because no logic crosses a kept border. Flops and clock
gates are counted by instance name in the flat netlist, and both builds hold
the same ones.

================================  ======  ======  ===========  ======
unit                              cells   flops   clock gates  macros
================================  ======  ======  ===========  ======
u_line_store                      14,947  4,246   16           12
u_win_in                          12,905  6,873   54           0
u_blend                           7,791   2,038   14           0
u_out                             3,478   2,136   26           0
u_ctrl                            2,231   379     1            0
u_search                          2,146   523     1            0
u_ring_node                       2,047   692     6            0
u_mstate                          1,797   507     1            2
u_aligner                         1,208   80      1            0
u_sad                             882     118     1            0
engine level and reset syncs      44      4       0            0
total                             49,476  17,596  121          14
================================  ======  ======  ===========  ======

Five register arrays hold 10,640 of the 17,596 flops (60%). They are listed
below.

=====================================  =====  ======================================
array                                  flops  function
=====================================  =====  ======================================
``u_win_in.g_entry[*].g_word[*]``      5,760  current-block buffer, 6 entries
``u_out.g_slot[*].g_group[*]``         1,920  output tile slots
``u_line_store.g_capture[*]``          1,440  read data capture of the bank channels
``u_blend.g_row[*]``                   960    reference rows of the blended block
``u_win_in.g_ref_slot[*]``             560    reference tile slots
=====================================  =====  ======================================

4 Top size
==========

The top has 37,684 cells of its own (37,692 with the eight engine instances)
and 18,655 registers, against an estimate of 15,000 cells. Its registers by
unit are given below.

==============  =========
unit            registers
==============  =========
u_slice_0 to 3  3,375 each
u_axi_rd        1,457
u_axi_wr        1,162
u_seam          1,062
u_addr_gen      759
u_ring_root     711
==============  =========

5 Lane count
============

Four lanes come nearest the estimate of 26,000 cells per engine, at 46,110
cells and 124 cycles per block, which raises the load at 8K120 to 91%, the
specification's bound. The RTL default was therefore set to 4 after this run.
The lane count does not close the gap, however. Going from 8 lanes to 4 saves
1,817 cells (3.8%), while the engine stays 20,110 cells over its estimate, and
the registers alone (17,056 at 4 lanes) take up 66% of it. The size lies in the
register arrays of section 3 and in the line store's assembly logic, and
neither padding nor a cut of function is made to move it. At 4 lanes the
placed total would be 8 x 46,110 + 37,684 = 406,564 cells, against 223,000 in
the requirements.

The engine bench was run at 4 lanes on the RTL of this change: all twelve runs
pass, and the workload run measures 123.62 cycles a block (90.5% load).

6 Not run
=========

No lane variant was placed, so their slacks are estimates only. Equivalence
was not checked on these netlists. The cell counts of the top's units were not
taken, since its flat netlist names only registers, clock gates and macros by
unit.
