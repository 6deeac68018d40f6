# ----------------------------------------------------------------------------
# address_paths.tcl : setup at SS into the SRAM address pins
# ----------------------------------------------------------------------------

source flow/tnr_engine/setup.tcl
set ::clock_tree_built 1
stage_open final
set_propagated_clock [all_clocks]

# Parasitics of the routed engine, the flow's or a sign-off run's
set spef [expr {[info exists ::env(ADDRESS_SPEF)] ? $::env(ADDRESS_SPEF) : "$build_dir/final.spef"}]
read_spef -corner slow $spef

set pins {}
foreach cell [get_cells {*u_macro}] {
    lappend pins {*}[get_pins -quiet "[get_full_name $cell]/addr_in*"]
}
if {![llength $pins]} { error "address_paths: no SRAM address pins found" }

set report $build_dir/final.address.rpt
set handle [open $report w]
puts $handle "setup at SS into [llength $pins] SRAM address pins, parasitics $spef"
close $handle
report_checks -corner slow -path_delay max -to $pins -format end -group_path_count 12 >> $report
report_checks -corner slow -path_delay max -to $pins >> $report
