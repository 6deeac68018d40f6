# ----------------------------------------------------------------------------
# place.tcl : engine scan stitching and placement
# ----------------------------------------------------------------------------

source flow/tnr_engine/setup.tcl
stage_open floorplan

# ============================================================================
# First placement
# ============================================================================

global_placement -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 14 share the clk_core flops by area, chain 15 holds the
# clk_ring flops alone, so that no chain mixes clocks.
set groups [scan_flops_by_clock]
set clocks [dict keys $groups]
if {[lsort $clocks] ne {clk_core clk_ring}} {
    error "place: scan flops on clocks {$clocks}, expected clk_core and clk_ring"
}
set band [expr {[[[ord::get_db_block] getCoreArea] dy] / double($core_chains)}]

set chains {}
set index 0
foreach elements [scan_split [scan_serpentine [dict get $groups clk_core] $band] $core_chains] {
    lappend chains $index clk_core [scan_fix_chain_end $elements clk_core]
    incr index
}
lappend chains $ring_chain clk_ring [scan_fix_chain_end [scan_serpentine [dict get $groups clk_ring] $band] clk_ring]

foreach {index clock elements} $chains {
    scan_connect_chain $index $elements "scan_in\[$index\]" "scan_out\[$index\]"
    puts "scan: chain $index on $clock, [llength $elements] flops"
}
scan_write_chains $build_dir/scan_chains.txt $chains

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density -skip_initial_place

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

# Every endpoint is constrained and clocked, and both supplies are whole
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock > $build_dir/place.setup.rpt
if {[file size $build_dir/place.setup.rpt] > 0} {
    error "place: the constraints leave gaps, listed in $build_dir/place.setup.rpt"
}
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Timing at the slow corner
# ============================================================================

estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/place.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/place.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

stage_save place
