# ----------------------------------------------------------------------------
# route.tcl : top detailed routing, antennas and fill
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl

set ::clock_tree_built 1
stage_open global_route
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# ============================================================================
# Antennas
# ============================================================================

# The kit's LEF gives no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]
}
puts "route: $antennas antenna violations"

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $build_dir/route.drc.rpt
stage_save route

# ============================================================================
# Timing
# ============================================================================

# Extraction drops the router's patches, so it comes after the save
layout_extract $build_dir/route.def $top_lefs $kit_dir/rcx_patterns.rules $kit_dir/setRC.tcl $build_dir/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}

foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
port_register_figures clk_core axi_*
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/route.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/route.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/route.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
