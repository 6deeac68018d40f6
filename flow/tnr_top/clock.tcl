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

# The trunk keeps plain wires. A rule of three widths is not in the
# layers' width tables, so the router wrote it at the least width, and wires
# drawn at a table width (0.288 um on M6) extracted at the same resistance a
# micron with more capacitance, which put the engine pins 20 to 30 ps later.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The spine's tree and the north strip's subtrees are balanced to the
# engines' registers on estimated wires here, and again after routing.
trunk_balance clk_core clk_core $engine_clock_latency $balance_buffer $balance_limit clkbuf_0_clk_core clkbuf_0_clk_core
foreach root $north_roots {
    trunk_balance clk_core clk_core [expr {$engine_clock_latency + $north_clock_offset}] $balance_buffer $balance_limit $root $root
}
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
