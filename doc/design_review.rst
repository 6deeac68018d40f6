.. ----------------------------------------------------------------------------
.. design_review.rst : review findings of the plan and their cover
.. ----------------------------------------------------------------------------

=======================
Tawny-TNR design review
=======================

1 Findings
==========

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix now in the specification (``doc/plan.rst``) and the test
or run that covers it. A row stays open until that test or run exists and
passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 24 24 12

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - 1
     - A tile written into the first word of a line slot overwrote the last
       columns of the neighbouring slot, which a block at c = 119 still reads
       at dx +25 to +32, because the macros have no write mask.
     - high
     - Shared words are read, merged and written in a cycle without a search
       read of that pair (5.2).
     - Engine run ``+test=seam`` (case e_seam, 28 block rows, every slot
       reused, vectors of 26 to 28 columns and 1 to 2 lines at the halo
       tiles, the largest that the predictors reach, R7), compared with the
       model; gate-level runs of the same.
     - closed: seam run and gate-level runs pass (engine sign-off, run 003)
   * - 2
     - A reference tile of row r+2 was allowed to overwrite row r-1 one block
       before the block that still needed it was blended, and row-end tiles
       had no rule.
     - high
     - Tile t from block (r, t+6), tiles 114 to 123 from block (r+1, 1) (5.2).
     - Engine run ``+test=upleft`` (case e_upleft, zero-latency memory) and
       the workload runs with long latency, compared with the model.
     - closed: upleft run, engine and top workload runs pass (run 003, top bench of commit 0e91a69)
   * - 3
     - Blend reads placed between the predictive and the refinement reads gave
       a 23-cycle turnaround against the bound of 10.
     - medium
     - Order: predictive, turnaround, refinement, blend, slack (5.3).
     - RTL assertion in ``tnr_search``, live in every run; block_cycles of the
       engine workload at the period (124 at the default of 4 lanes).
     - closed: 123.62 cycles a block, assertion silent (run 003)
   * - 4
     - With a bank address register ahead of the macro the turnaround loop
       had no cycle in hand.
     - medium
     - The centre's read address goes straight to the macro pins through the
       write-address mux (5.3).
     - The RTL assertion of finding 3, and signed-off timing of the
       centre-to-macro address paths at SS.
     - closed: the engine is signed off (runs 007 and 019); its 112 SRAM address pins have +138.9 ps of setup at SS
       with run 007's parasitics, worst from ``u_search.rd_pair[5]`` (``make engine-address-report``)
   * - 5
     - A 2-beat R buffer per engine stalled the whole R channel when two
       same-ID bursts came back to back.
     - medium
     - A 3-beat buffer per engine in each slice (6). No bound is given for
       RREADY low, which follows the engines' window links.
     - Top run ``+test=workload`` with back-to-back same-ID bursts and long
       latency, block_cycles against the locked load goal.
     - closed: top workload 124.00 cycles a block, RREADY low 2 cycles at most (top bench of commit 0e91a69)
   * - 6
     - The last block of a frame was never blended, so the frame never ended.
     - high
     - A drain period at each frame end (5.3).
     - Engine and top frame runs, back-to-back frames of 1, 2 and more block
       rows, every tile written once and done raised.
     - closed: engine frames run and top heights run pass
   * - 7
     - A reset of one domain alone looked like a toggle transfer to the other
       domain.
     - medium
     - Each domain synchronizes the other's reset and raises no event while
       the sender is in reset and two cycles after (3.3).
     - Engine and top reset runs: each reset alone in mid-traffic and in each
       cycle of a crossing transfer, with an access in the first cycle after
       each reset.
     - closed: engine and top reset runs pass
   * - 8
     - The south strip could not hold the current-block buffer and the port
       registers.
     - medium
     - The buffer and output staging sit in the centre (8.1).
     - Placement picture of the first placed engine, coloured by unit, the
       floorplan check in CI, and the placed engine's density map.
     - closed: picture by unit and floorplan check (run 002); density map of the signed-off engine's
       placement (run 006, ``make engine-density``), mean 30.8%, highest bin 85.2%, none over 90%
   * - 9
     - Engine clock pins on M5 forced clock wiring below M6 at the top.
     - medium
     - Clock pins on M6 off the reserved tracks, the top clock port on M7
       (8.1, 8.2).
     - Rule report of the routed engine and top.
     - closed: the engine's clock pins are on M6 in its LEF, and the rule checker reports 0 violations on
       every routed database of both levels, 407 top clock nets that drive buffers or gates on M6 and M7
       among them (run 010)
   * - 10
     - The kit's SRAM models OR a write into the old word, so reused line and
       state slots read garbage.
     - medium
     - Overwriting models of both macros in every simulation and in sign-off
       (5.1).
     - Engine run ``+test=seam`` over five block rows on RTL and on both
       netlists.
     - closed: seam run over 28 block rows on RTL and both netlists (engine sign-off bench and gatesim, run 003)

2 Second review
===============

A second reading of the plan and the requirements gave the cases below. The
table gives the cause found and what now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 24 24 12

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - A core reset in mid-traffic left AXI transactions open, and old R
       beats could reach the next frame.
     - high
     - rst_core_n is also the NoC port's ARESETn, as AXI requires one reset
       for both sides; the masters leave reset with no open transaction
       (3.2, 7).
     - Top run with a core reset during open reads and a half-sent W burst,
       then a clean frame compared with the model.
     - closed: top core_reset run passes
   * - R2
     - A clock tree of 550 ps to the registers leaves no time for the AXI
       output budget at the top pin.
     - medium
     - First the tree was budgeted from the AXI port registers, at 400 ps or
       less from the top pin. That left the engines' registers 250 ps after
       the top's. The top's register trees are now balanced to the engines'
       registers, and port budgets count from the mean register arrival, as
       the sign-off judges them (8.3).
     - Flat timing of the routed top and engine (own check ``flat-timing``),
       and the sign-off's port budgets and port skew.
     - open: the sign-off's port budgets and port skew pass at every corner (run 036), and the flat skew
       passes (96.6 ps at SS, 74.2 ps at FF), but the flat check reads a clk_core insertion of
       647.0 ps at SS against 595 (run 035); three attempts at the insertion reached 623.5 ps at
       best (run 016), and the last of four trials on the top's register tree balance (run 028)
       reached 634.3 ps but failed the top's setup at its clock gates (run 029)
   * - R3
     - A core reset alone could replay the last ring command, such as a frame
       start, depending on the parity of earlier commands.
     - high
     - A receiver loads its edge history from the settled toggle after its own
       reset; commands written during core reset are discarded (3.2, 3.3).
     - Top run with a core reset after an odd number of frame starts, and a
       START written during core reset.
     - closed: top start_in_reset and ring_sweep runs pass
   * - R4
     - Evaluating the left neighbour's predictors last broke ties differently
       from the listed order, so seams differed from a full-frame run.
     - medium
     - One predictor order for every block and in the model (2.4).
     - Engine run ``+test=ties`` (case e_ties, predictor ties at the seams).
     - closed: engine ties run passes, with ties at the seam blocks
   * - R5
     - Two tiles in flight limited the read latency to about 257 ns at 8K120,
       and no latency was budgeted.
     - medium
     - Six current-block entries, and a loaded latency of at most 442 ns
       (470 cycles) stated to the SoC with the cycles it counts (5.4, 7).
     - Top workload with a read latency of a few hundred cycles.
     - closed: top workload at 300 to 364 cycles of latency, 124.00 cycles a block, and
       124.00 at 470 cycles, the bound (run 034)
   * - R6
     - Registers behind a closed clock gate never saw a synchronous reset.
     - high
     - Every functional clock gate is enabled while its domain's reset is
       asserted (3.2).
     - Engine and top reset runs in mid-traffic, output compared with the
       model after reset.
     - fixed in the RTL, runs pass; listed weakness: a gate left closed
       in reset gives the same outputs in these runs, so no run tells it apart
   * - R7
     - Every predictor comes from earlier rows of the same frame and starts
       from (0, 0), so a vector grows by at most one step a block row: in row
       r, ``|dx| + |dy| <= r + 1``. Fast motion near the top of a frame is not
       found, and the filter then blends less there.
     - medium
     - None in this plan: a temporal predictor from the previous frame's
       motion state would need more state storage and another review. Listed
       as a known weakness (2.4).
     - Model self-check and the case generator, which counts the large
       vectors it reaches (e_seam and e_upleft are 28 block rows high).
     - open, accepted
   * - R8
     - Over eight memory seeds the top workload measured above 124 cycles a
       block in 2. The shared output tile buffer of each column was first
       named as the cause, but it cost no block period: the engines started
       block (0, 0) up to 785 cycles apart, and a lead over about 49 cycles
       stalled the right neighbour at the next row start.
     - low
     - A start barrier in the slices holds each engine's request of its
       last reference tile for block (0, 0) until all eight have asked (6).
     - Own check ``throughput-check``: the top workload over memory seeds 1
       to 8 against 124.34 cycles a block.
     - closed: 124.00 on every seed (runs 017 and 019; runs 015 before and after)

3 Review of the crossing legs
=============================

The floorplan change of run 023 (plan 8.2, the AXI pins at an even pitch,
the port stage under its pins and the legs across the engines, and the
north subtrees' later balance in 8.3) was reviewed against the requirements
and the plan alone, by working cases through it. The findings and what
covers each are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 24 24 12

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - C1
     - A fixed offset of 25 ps at SS shrinks towards FF with the buffers'
       delay, so the north strip's port registers could fall outside the 5%
       window around the mean arrival at FF.
     - medium
     - None in the plan. The offset was set from the measured FF arrivals.
     - The sign-off's clocks check (port registers within 5% of the period
       of the mean arrival at every corner) and the flat skew at FF.
     - closed: clocks passes at every corner (runs 023, 024, 026 and 036); flat
       skew 74.2 ps at FF against 100 (run 035)
   * - C2
     - The north strip balanced later could carry the latest clock, and
       raise the insertion miss.
     - low
     - The miss is stated with the latest registers measured (8.3).
     - Flat timing check, insertion at SS.
     - open: the latest register, an AXI read data register of the top, is
       clocked 647.0 ps after the port at SS against 595 (run 035)
   * - C3
     - The AXI hold budget is not stated in the plan, and with the port
       registers now 0.6 um apart along the edge their hold paths differ.
     - medium
     - The port budgets give a minimum input and output delay of 0 (the
       integration notes, section 4, and the constraints).
     - The sign-off's hold check on every port path at FF.
     - closed: hold passes at FF by 20.7 ps (run 026)
   * - C4
     - The port registers reset synchronously, so an AXI valid or ready
       output that was 1 when rst_core_n falls stays 1 until the next
       clk_core edge, while the plan says that such outputs are 0 while the
       reset is asserted (3.2).
     - medium
     - None in the RTL, which is frozen and whose resets the architecture
       makes synchronous. The NoC port takes rst_core_n as its ARESETn (3.2,
       7), so it is in reset at that edge and accepts no transfer. The plan
       now states the outputs as 0 from the first clk_core edge of the
       reset (3.2).
     - The top testbench checks these outputs from the second clk_core edge
       of the reset (run 013).
     - open, listed: the outputs fall at a clk_core edge in the reset, not
       at its assertion, so AXI's rule that VALID is low during reset is
       met from that edge on
   * - C5
     - The clock port sits between two AXI pins, and the legs of about a
       dozen write data nets run beside the trunk in the middle channel.
     - low
     - The AXI pins are on M3 and the clock port on M7, and since run 025
       each trunk net keeps three spacings from its neighbours. Run 030
       bounds the crosstalk: with the top's couplings counted twice late
       and not at all early, the clk_core engine pins move by +52.5 to
       +59.8 ps and -47.9 to -54.9 ps at SS. Couplings are 22 to 37% of
       the capacitance of each of the six long trunk stages, and the first
       stage has 9.2 of its 26.2 fF to three corridor nets in the north
       strip.
     - The flat check's clock figures and ``make flat-coupling``, a bound
       judged against no limit.
     - open, listed: bounded only; no analysis of when the neighbours
       switch was made, and no limit is set
   * - C6
     - The plan put every cell but the port stage in the spine, while the
       north clock subtrees and their balance chains stand in the strip.
     - low
     - The strip's contents are listed whole (8.2).
     - The plan as written.
     - closed
   * - C7
     - The trunk's stage cost of 50 to 70 ps does not add up to the 380 ps
       that the plan stated.
     - low
     - The trunk's delay is stated as measured (8.3).
     - The layout tool's clock figures of the final database.
     - closed: 334.9 to 353.0 ps at the engine pins at SS (run 026)
