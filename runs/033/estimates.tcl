# ----------------------------------------------------------------------------
# estimates.tcl : run 033, estimated against extracted slack on a routed top
# ----------------------------------------------------------------------------
# Opens the top's route_fix stage and times three AXI read-address registers
# on the layout tool's estimates from global routes and from placement,
# with MODE=rules after the layout tool takes the kit's extraction rules for its
# estimates and with MODE=plain without, then on the stage's extracted
# parasitics. Run from the project's root:
#   the layout tool, -exit runs/033/estimates.tcl, with MODE and BUILD set

source flow/tnr_top/setup.tcl
source tools/estimates.tcl
set ::clock_tree_built 1
stage_open route_fix
set_propagated_clock [all_clocks]
set endpoints {u_axi_rd.arid_q[1]$_DFFE_PP_/D u_axi_rd.axi_araddr[11]$_DFFE_PP_/D u_axi_rd.axi_araddr[2]$_DFFE_PP_/D}
proc show {tag} {
    foreach endpoint $::endpoints {
        puts [format "est %-22s %-40s %7.1f" $tag $endpoint [get_property [get_pins $endpoint] slack_max]]
    }
    puts [format "est %-22s worst %7.1f" $tag [sta::worst_slack -max]]
}
if {$::env(MODE) eq "rules"} {
    layout_estimate_rules $kit_dir/rcx_patterns.rules
}
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
show "$::env(MODE) grt"
estimate_parasitics -placement
show "$::env(MODE) placement"
read_spef -corner slow $build_dir/route_fix.spef
show "extracted"
