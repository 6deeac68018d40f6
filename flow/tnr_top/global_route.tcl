# ----------------------------------------------------------------------------
# global_route.tcl : top global routing and timing repair
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl

# Clocks are propagated and port budgets count from the tree from here on
set ::clock_tree_built 1
stage_open clock
set_propagated_clock [all_clocks]

# ============================================================================
# Global routing
# ============================================================================

# M7 already loses one track in four to the SoC and carries the AXI
# corridor and the trunks, so only the lower layers are held back.
set_global_routing_layer_adjustment M2-M4 $route_adjustment_low
set_global_routing_layer_adjustment M5-M7 $route_adjustment_high

layout_net_layers [clock_gate_nets {clk_core clk_ring}] $rules_clock_layers
layout_net_layers [reset_trunk_nets {rst_core_n rst_ring_n}] $reset_layers

global_route -congestion_report_file $build_dir/global_route.congestion.rpt -verbose -allow_congestion

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
corridor_catch global_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -global_routing
foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
port_register_figures clk_core axi_*
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/global_route.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/global_route.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/global_route.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

stage_save global_route
