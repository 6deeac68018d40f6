# ----------------------------------------------------------------------------
# eco.tcl : engine repair round on a saved database
# ----------------------------------------------------------------------------

source flow/tnr_engine/setup.tcl

set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "clock"}]
stage_open $from
set block [ord::get_db_block]

# A database behind the tree times with its propagated clocks and the port
# budgets counted from the mean register arrival.
if {$from ne "floorplan" && $from ne "place"} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $sdc_func
}

# Routed nets keep their wires; only those that the repair touches are
# routed again.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# ============================================================================
# Repair
# ============================================================================

if {$routed} {
    set parasitics $build_dir/$from
    foreach corner {slow fast} {
        if {[file exists $parasitics.$corner.spef]} {
            read_spef -corner $corner $parasitics.$corner.spef
        }
    }
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

if {$routed} {
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco.drc.rpt
    global_connect
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Timing
# ============================================================================

report_checks -corner slow -path_delay max -group_path_count 5 > $build_dir/eco.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/eco.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

stage_save eco
