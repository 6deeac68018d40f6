# ----------------------------------------------------------------------------
# final.tcl : top final database, netlist, parasitics and checks
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl

set ::clock_tree_built 1
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route_fix"}]
stage_open $from
set_propagated_clock [all_clocks]

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
detailed_route -check_only -output_drc $build_dir/final.drc.rpt
set antennas [check_antennas -report_file $build_dir/final.antenna.rpt]
stage_require_clean $build_dir/final.drc.rpt $antennas
check_power_grid -net VDD
check_power_grid -net VSS

stage_save final

# ============================================================================
# Parasitics and timing
# ============================================================================

layout_extract $build_dir/final.def $top_lefs $kit_dir/rcx_patterns.rules $kit_dir/setRC.tcl $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
port_register_figures clk_core axi_*
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
