# ----------------------------------------------------------------------------
# route_skew.tcl : run 033, later clock at registers short of setup
# ----------------------------------------------------------------------------

# A trial stage between the top's route_fix and final stages, not in the
# flow. The last round repairs setup on estimated wires, and the extracted
# routes took the registers that end the AXI read-ready paths below zero
# (-7.1 ps at u_axi_rd.arid_q[1] in run 033). Those paths cross the strip's
# corridor twice, and repair found no cell to change on them, while their
# end registers keep 46 ps of hold or more and start paths with over 200
# ps to spare. Each such register was to take its clock through one more
# buffer: the registers of one leaf net share it, and none is clocked later
# than the latest AXI port register was before, so that the port window and
# the insertion delay keep their figures. In run 033 it found every
# candidate clocked within 11 ps of that latest register and added nothing.

source flow/tnr_top/setup.tcl

# Registers below the setup target whose hold and launch paths keep these
# reserves take the buffer; one buffer is taken to add at most skew_step
# to a clock, in ps
set skew_buffer         BUFx2_ASAP7_75t_SL
set skew_setup_target   10
set skew_hold_reserve   30
set skew_launch_reserve 60
set skew_step           25

set ::clock_tree_built 1
stage_open route_fix
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_fix.spef
}
remove_fillers

# ============================================================================
# Registers
# ============================================================================

# Latest clock arrival (late, SS) at the AXI port registers, in ps
proc skew_port_register_latest {} {
    set registers {}
    foreach pin [get_fanin -to [get_ports -filter "direction == output" axi_*] -startpoints_only -only_cells] {
        lappend registers $pin
    }
    foreach pin [get_fanout -from [get_ports -filter "direction == input" axi_*] -endpoints_only -only_cells] {
        lappend registers $pin
    }
    set latest 0.0
    foreach cell [lsort -unique $registers] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $clock_pin]} continue
        set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
    }
    return $latest
}

# Worst setup slack (SS) of the paths that start at a register
proc skew_launch_slack {name} {
    set worst 1e9
    foreach pin [get_pins -quiet $name/Q*] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

set latest_port [skew_port_register_latest]
puts [format "route_skew: latest AXI port register clocked at %.1f ps" $latest_port]

# Register data pins below the target, by leaf net of their clock
set groups [dict create]
set skipped 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $skew_setup_target -corner slow] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name [$endpoint instance]]
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        puts [format "route_skew: %s at %.1f ps is no register's data pin, left" [get_full_name $endpoint] [get_property $path slack]]
        incr skipped
        continue
    }
    set hold [get_property $endpoint slack_min]
    set launch [skew_launch_slack $name]
    set clock_pin [get_pins $name/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$hold < $skew_hold_reserve || $launch < $skew_launch_reserve || $arrival + $skew_step > $latest_port} {
        puts [format "route_skew: %s at %.1f ps left: hold %.1f, launch %.1f, clock %.1f ps" \
            $name [get_property $path slack] $hold $launch $arrival]
        incr skipped
        continue
    }
    dict lappend groups [[$clock_iterm getNet] getName] $name
    puts [format "route_skew: %s at %.1f ps (hold %.1f, launch %.1f, clock %.1f ps)" \
        $name [get_property $path slack] $hold $launch $arrival]
}

# ============================================================================
# Buffers
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

set index 0
set added {}
dict for {net names} $groups {
    set xs [lmap name $names { lindex [[$block findInst $name] getLocation] 0 }]
    set ys [lmap name $names { lindex [[$block findInst $name] getLocation] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set pins [lmap name $names { get_pins $name/CLK }]
    set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name route_skew_$index -net_name route_skew_net_$index]
    lappend added [get_full_name $buffer] $names
    incr index
}

# A buffer whose registers now break a hold reserve or the port window is
# taken out again
set kept 0
foreach {buffer names} $added {
    set worst_hold 1e9
    set latest 0.0
    foreach name $names {
        foreach pin [get_pins -quiet $name/D] {
            set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
        }
        set latest [expr {max($latest, [get_property [get_pins $name/CLK] arrival_max_rise])}]
    }
    if {$worst_hold < $hold_margin || $latest > $latest_port} {
        puts [format "route_skew: %s taken out: hold %.1f ps, clock %.1f ps" $buffer $worst_hold $latest]
        set inst [$block findInst $buffer]
        set leaf [[$inst findITerm A] getNet]
        set own [[$inst findITerm Y] getNet]
        foreach name $names {
            set iterm [[$block findInst $name] findITerm CLK]
            $iterm disconnect
            $iterm connect $leaf
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $own
        continue
    }
    set_dont_touch [get_cells $buffer]
    incr kept
    puts [format "route_skew: %s drives %d registers, clock at most %.1f ps, hold at least %.1f ps" \
        $buffer [llength $names] $latest $worst_hold]
}
puts "route_skew: $kept clock buffers added, $skipped endpoints left"

# Leaf nets that now drive a buffer take the clock layers
layout_net_layers [clock_gate_nets {clk_core clk_ring}] $rules_clock_layers

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
puts "route_skew: [dict size $rerouted] nets routed again"
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build_dir/route_skew.congestion.rpt
detailed_route -output_drc $build_dir/route_skew.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set antennas [check_antennas -report_file $build_dir/route_skew.antenna.rpt]
puts "route_skew: $antennas antenna violations"
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/route_skew.drc.rpt
puts "route_skew: [llength [route_markers $build_dir/route_skew.drc.rpt]] routing violations left"
stage_save route_skew

# ============================================================================
# Timing
# ============================================================================

layout_extract $build_dir/route_skew.def $top_lefs $kit_dir/rcx_patterns.rules $kit_dir/setRC.tcl $build_dir/route_skew.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_skew.spef
}
foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
port_register_figures clk_core axi_*
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/route_skew.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/route_skew.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/route_skew.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
