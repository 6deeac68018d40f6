.. ----------------------------------------------------------------------------
.. 034-read-latency.rst : top load at a fixed read latency, crossing checks
.. ----------------------------------------------------------------------------

=====================================================================
Run 034: the top's load at a fixed read latency, and crossing figures
=====================================================================

1 Run
=====

The specification allowed a read latency of four block periods, 496 cycles
(467 ns) for the 124-cycle period and 546 for 8K120, from AR to a tile's
last R beat. No bench had measured the period with reads at that bound. This
run gave the top bench's workload a memory that returns every read's last R
beat a fixed number of cycles L after its AR, and counted the cycles of each
current tile from the engine's request to the start of its block's period.

``fixed_latency_memory.py`` writes a copy of the bench's memory model into
the build folder. With ``+noc_latency=L`` it sends a beat only when some
open read's deadline, L cycles after its AR, leaves no spare cycle, and then
sends the oldest read's, so every read ends as late as the others allow. AR,
AW, W and B are ready at once. ``latency_probe.sv`` prints each request, AR,
last R beat, last window word, freed entry and period start, and
``latency_summary.py`` gives the range of each step over the current tiles of
block rows 2 and 3. The runs took a few seconds each on cores 12 to 14:

.. code-block:: sh

   make -f Makefile -f runs/034/latency.mk read-latency CPUS=12-14 THREADS=3

The bench fails each run, as this memory never interleaves IDs inside a
burst, and every run above 470 also on its figure. The figure and the
probe's lines are read from the log all the same. Every run's 3840 output
tiles matched the model, and RREADY was never low for more than 2 cycles in
a row.

2 Read latency
==============

The table gives the figure of each latency.

=====  ============  ==============================
L      cycles a      longest read at the port, with
       block         RREADY low
=====  ============  ==============================
470    124.00        484
471    124.12        485
484    126.82        519
496    129.07        523
534    136.61        557
536    137.02        559
546    139.12        569
=====  ============  ==============================

At 470 every current tile took the steps below, in clk_core cycles, where
period b is the one five blocks before the tile's own.

.. code-block:: text

   free after period b           125 to  125
   request after period b        128 to  128
   request to AR                   9 to   14
   AR to last R beat             459 to  470
   last R beat to last word        9 to    9
   last word to period start       3 to   15

The blend frees the entry of block b-1 125 cycles after period b starts,
and the engine requests the tile of block b+5 3 cycles later. Period b+5
starts no sooner than 3 cycles after the tile's last window word, so the
request may take ``5 P - 131`` cycles, 489 at P = 124. That is four periods
less the engine's own 7 cycles, and the old bound of four whole periods left
them out. The top takes at least 9 cycles from the request to AR, and 9 from
the last of four back-to-back R beats to the last window word, which leaves
``5 P - 149`` cycles: 471 at 124 and 534 at the 136.6 cycles of 8K120. At
471 no cycle is in hand, and the read master's arbitration and RREADY cost
the 0.12 cycles a block. Above the bound the period follows ``(L + 149) / 5``
(126.6 at 484, 139.0 at 546).

The longest read at the port exceeds L where RREADY low held a beat, by up
to 14 cycles at 470. The specification now states 470 cycles (442 ns) and
534 cycles (502 ns), not counting cycles with RREADY low (sections 5.4, 7 and
10).

3 Crossing figures
==================

The figures of the report crossing and of a START after a core reset are
derived from the RTL in section 10 of the specification. The runs below were
made beside them, with ``report_probe.sv`` bound into the top:

.. code-block:: sh

   make -f Makefile -f runs/034/latency.mk report-checks CPUS=12-14 THREADS=3

* The top bench's ``+test=stalls`` run ended each of its two frames with a
  clean report. The report was taken 9 clk_core cycles after the last write
  response and 3 after BUSY's register fell, and DONE was set 3 clk_ring
  cycles after BUSY fell, against a bound of 4 without an error report.
* The top bench's ``+test=core_sweep`` run asserted rst_core_n 4.3 to 83.2
  clk_core cycles after a frame's last write response. On the RTL of commit
  74cd54a DONE was lost up to 56.2 cycles and kept from 65.7. On a copy of
  the RTL in the build folder whose report crossing loads its held word only
  on a take, DONE was lost up to 32.5 cycles and kept from 43.2, within the
  bound of 42 that the specification derives for that crossing without an
  error report.
* The bench's ring check reads 10 clk_ring cycles from ring_in to ring_out.

4 Not checked
=============

No run held a report in the crossing at a frame's end, so the bounds of 9
clk_ring cycles from BUSY to DONE and of 95 clk_core cycles for a core reset
rest on the derivation alone. Neither did a run start a frame in the engine
bench within 8 clk_ring cycles of a core reset, or bring a START's last byte
to node 0 within 2 clk_ring cycles of one. No bound was derived for the time ``win_ready`` stays
low, and so none for RREADY. The bench memory still fails RREADY low for
more than 4 cycles in a row, the bound that the specification no longer
gives.
