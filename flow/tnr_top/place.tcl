# ----------------------------------------------------------------------------
# place.tcl : top scan stitching and placement
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl
stage_open floorplan

set block [ord::get_db_block]

# ============================================================================
# First placement
# ============================================================================

global_placement -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

# Each top chain joins four engine chains of one clock and a share of the
# top's flops of that clock. Engine chains 0 to 14 are on clk_core and 15 on
# clk_ring; they are taken column by column, west to east.
set engine_chains {clk_core {} clk_ring {}}
foreach column {0 1 2 3} {
    foreach engine [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        set inst [$block findInst u_engine_$engine]
        lassign [$inst getLocation] x y
        for {set chain 0} {$chain < 16} {incr chain} {
            set clock [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
            dict lappend engine_chains $clock \
                [list block u_engine_$engine $x $y [list u_engine_$engine "scan_in\[$chain\]" "scan_out\[$chain\]"]]
        }
    }
}

set flops [scan_flops_by_clock]
foreach clock [dict keys $flops] {
    if {$clock ni {clk_core clk_ring}} { error "place: scan flops on clock $clock" }
}
set band [expr {[[$block getCoreArea] dy] / 4.0}]

set chains {}
set index 0
foreach {clock count} [list clk_core $core_chains clk_ring $ring_chains] {
    set own {}
    if {[dict exists $flops $clock]} { set own [dict get $flops $clock] }
    set segments [scan_split [lsort -real -index 2 $own] $count]
    set groups [scan_split [dict get $engine_chains $clock] $count]
    foreach segment $segments group $groups {
        set elements [concat [scan_serpentine $segment $band] $group]
        lappend chains $index $clock $elements
        incr index
    }
}

foreach {index clock elements} $chains {
    scan_connect_chain $index $elements "scan_in\[$index\]" "scan_out\[$index\]"
    puts "scan: chain $index on $clock, [llength $elements] elements"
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
