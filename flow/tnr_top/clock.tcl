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

# ============================================================================
# Engine trunk
# ============================================================================

# From the north port down the middle channel to the spine, then an H
# along the spine to the middle of each engine's spine edge. The channel
# holds no cells, so the way down is one wire of about 200 um on M7.
set clock_x [expr {[[[$block findBTerm clk_core] getBBox] xMin] / double($dbu)}]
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

# The trunk's wires are three times as wide as the layer's own, which cuts
# their resistance to a third: the engine pins lie 650 um of wire from the
# port.
create_ndr -name trunk_wide -width {M2:M7 *3} -spacing {M2:M7 *2}
foreach name $trunk_cells {
    if {[string match *_tap_* $name]} continue
    assign_ndr -ndr trunk_wide -net ${name}_out
}
set_propagated_clock [all_clocks]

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
