# ----------------------------------------------------------------------------
# route_fix.tcl : top routing violations left by the last round
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl

set ::clock_tree_built 1
stage_open route_hold
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Violations
# ============================================================================

# Signal nets with a wire shape within reach of a box, in database units
proc route_nets_near {box reach} {
    lassign $box x0 y0 x1 y1
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set bounds [[$net getWire] getBBox]
        if {$bounds eq "NULL" || $bounds eq ""} continue
        set nx0 [$bounds xMin]
        set ny0 [$bounds yMin]
        set nx1 [$bounds xMax]
        set ny1 [$bounds yMax]
        if {$nx1 < $x0 - $reach || $nx0 > $x1 + $reach || $ny1 < $y0 - $reach || $ny0 > $y1 + $reach} continue
        lappend found $net
    }
    return $found
}

# ============================================================================
# Reroute
# ============================================================================

# The round's router stopped with a few shorts in the spine's most crowded
# bins (eight in run 024). Their nets lose their wires and are routed
# again, and then those whose wires pass within 0.5 um of a marker left,
# up to three times.
set report $build_dir/route_hold.drc.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
    set markers [route_markers $report]
    if {[llength $markers] == 0} break
    set rerouted [dict create]
    foreach marker $markers {
        lassign $marker names x0 y0 x1 y1
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted $name $net }
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        if {$pass > 1} {
            foreach net [route_nets_near $box [expr {round(0.5 * $dbu) * ($pass - 1)}]] {
                dict set rerouted [$net getName] $net
            }
        }
    }
    puts "route_fix: pass $pass, [llength $markers] markers, [dict size $rerouted] nets routed again"
    global_route -start_incremental
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $build_dir/route_fix.congestion.rpt
    detailed_route -output_drc $build_dir/route_fix.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    set report $build_dir/route_fix.drc.rpt
}

global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/route_fix.drc.rpt
set markers [llength [route_markers $build_dir/route_fix.drc.rpt]]
puts "route_fix: $markers routing violations left"
stage_save route_fix

# ============================================================================
# Timing
# ============================================================================

layout_extract $build_dir/route_fix.def $top_lefs $kit_dir/rcx_patterns.rules $kit_dir/setRC.tcl $build_dir/route_fix.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_fix.spef
}
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/route_fix.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/route_fix.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/route_fix.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
