# ----------------------------------------------------------------------------
# clock.tcl : top clock tree, engine trunk and timing repair
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl
stage_open place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_low  [expr {[[[$block findInst u_engine_1] getBBox] yMax] / double($dbu)}]
set spine_high [expr {[[[$block findInst u_engine_0] getBBox] yMin] / double($dbu)}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set die_top [expr {[$die yMax] / double($dbu)}]

# ============================================================================
# Register tree
# ============================================================================

set engine_pins [trunk_detach clk_core]
set ring_engine_pins [trunk_detach clk_ring]

# The tree runs on M6 and M7 above its last level, so it is estimated there
# and not at the kit's mean clock wire.
set_wire_rc -clock -layer M6

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -apply_ndr none

set clock_x [expr {[[[$block findBTerm clk_core] getBBox] xMin] / double($dbu)}]
set north_low [expr {$die_top - $north_strip}]
set north_roots [trunk_north_subtrees clk_core $north_low [expr {$clock_x + 4.0}] [expr {$die_top - 8.0}] $trunk_tap_cell]

# ============================================================================
# Engine trunk
# ============================================================================

# From the north port down the middle channel to the spine, then an H
# along the spine to the middle of each engine's spine edge. The channel
# holds no cells, so the way down is one wire of about 200 um on M7.
set lead [list \
    [list $clock_x [expr {$die_top - 8.0}]] \
    [list $clock_x $spine_middle]]
set trunk_cells [trunk_build clk_core clk_core $lead $spine_middle $trunk_cell $trunk_tap_cell]
global_connect
detailed_placement
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap name $trunk_cells { string cat $name _out }]]

# clk_ring enters at the west end of the spine, and the engines' clk_ring
# pins lie 13 to 903 um east of it. The tree builder reached them through
# seven levels that it sized from their load alone: BUFx12f in run 019, and
# BUFx6f on two levels of the crossing build (run 024), which put the pins
# 55 ps later and the flat insertion over its limit. The trunk runs east
# along the spine to the middle of the four columns in three equal steps,
# then as the same H as clk_core's, so every way from the port passes seven
# buffers and about 900 um of wire.
set ring_pin [[$block findBTerm clk_ring] getBBox]
set ring_x [expr {[$ring_pin xMax] / double($dbu) + $ring_lead_gap}]
set ring_y [expr {([$ring_pin yMin] + [$ring_pin yMax]) / 2.0 / $dbu}]
set ring_middle [expr {([trunk_pin_x u_engine_0 clk_ring] + [trunk_pin_x u_engine_6 clk_ring]) / 2}]
set ring_lead {}
for {set step 0} {$step <= $ring_lead_steps} {incr step} {
    lappend ring_lead [list [expr {$ring_x + ($ring_middle - $ring_x) * $step / $ring_lead_steps}] $ring_y]
}
set ring_cells [trunk_build clk_ring clk_ring $ring_lead $ring_y $trunk_cell $trunk_tap_cell]
global_connect
detailed_placement
foreach name $ring_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $ring_cells]
set_dont_touch [get_nets [lmap name $ring_cells { string cat $name _out }]]

# The trunk keeps the least width. A rule of three widths is not in the
# layers' width tables, so the router wrote it at the least width, and wires
# drawn at a table width (0.288 um on M6) extracted at the same resistance a
# micron with more capacitance, which put the engine pins 20 to 30 ps later.
# Spacing is another matter: the trunk runs along the spine beside the
# reset trunks and the spine's own M6 wires, and half of each extracted
# trunk segment's capacitance was coupling to them (4.7 to 34 fF a segment
# in the clk_ring trunk's trial), which made segments of equal length
# 22 to 49 ps long. Each net of both trunks keeps its neighbours at three
# spacings.
create_ndr -name trunk_spacing -spacing [list $trunk_spacing_layers $trunk_spacing]
foreach name [concat $trunk_cells $ring_cells] {
    assign_ndr -ndr trunk_spacing -net ${name}_out
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The spine's tree, the north strip's subtrees and the top's clk_ring tree
# are balanced to the engines' registers on estimated wires here, and again
# after routing.
trunk_balance clk_core clk_core $engine_clock_latency $balance_buffer $balance_limit clkbuf_0_clk_core clkbuf_0_clk_core
foreach root $north_roots {
    trunk_balance clk_core clk_core [expr {$engine_clock_latency + $north_clock_offset}] $balance_buffer $balance_limit $root $root
}
trunk_balance clk_ring clk_ring $ring_engine_latency $balance_buffer $balance_limit clkbuf_0_clk_ring clkbuf_0_clk_ring
detailed_placement

# Port budgets count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func

estimate_parasitics -placement
foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
port_register_figures clk_core axi_*
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
corridor_catch clock
detailed_placement
check_placement -verbose

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement
foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
port_register_figures clk_core axi_*
report_clock_skew > $build_dir/clock.timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $build_dir/clock.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/clock.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/clock.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

stage_save clock
