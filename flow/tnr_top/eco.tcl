# ----------------------------------------------------------------------------
# eco.tcl : top repair round on a saved database
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl

set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

# A round in shift mode is timed by the scan constraints alone, since the
# timer holds one mode at a time. Its paths from the reset ports through the
# synchronizer bypass are bounded by one functional period too, and the
# functional hold repair fills them with delay cells.
if {$mode eq "shift"} {
    set sdc_func $sdc_shift
}

# A database behind the tree times with its propagated clocks and the port
# budgets counted from the mean register arrival.
if {$from ni {floorplan place}} {
    set ::clock_tree_built 1
}
stage_open $from
set block [ord::get_db_block]
if {$from ni {floorplan place}} {
    set_propagated_clock [all_clocks]
}

# Routed nets keep their wires; only those that the repair touches are
# routed again.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so the routed database's
# parasitics serve both corners. Nets that the repair makes are estimated
# on their global routes.
if {$routed} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$from.spef
    }
    remove_fillers
} else {
    estimate_parasitics -placement
}

# Cells as they stand before the clock balance and the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Clock balance
# ============================================================================

# With the extracted trunk, the engine columns are brought level, and the
# spine's register tree and the north strip's subtrees are each balanced to
# the engines' registers; the later round trims the chains. The new clock nets take the clock
# layers. Port budgets count from the mean register arrival, which the
# balance moves, so the constraints are read again after it.
if {$routed} {
    layout_net_layers [clock_gate_nets {clk_core clk_ring}] $rules_clock_layers
    layout_net_layers [reset_trunk_nets {rst_core_n rst_ring_n}] $reset_layers
    global_route -start_incremental
    if {$from eq "route"} {
        trunk_equalize clk_core clk_core $trunk_tap_cell $balance_limit
        trunk_equalize clk_ring clk_ring $trunk_tap_cell $balance_limit
    }
    trunk_balance clk_core clk_core $engine_clock_latency $balance_buffer $balance_limit clkbuf_0_clk_core clkbuf_0_clk_core
    # Roots by name first, since a balance may remove a buffer that a list
    # of instances still holds
    set north_roots {}
    foreach inst [$block getInsts] {
        if {[string match clk_core_north_root_* [$inst getName]]} { lappend north_roots [$inst getName] }
    }
    foreach root $north_roots {
        trunk_balance clk_core clk_core [expr {$engine_clock_latency + $north_clock_offset}] $balance_buffer $balance_limit \
            $root $root
    }
    trunk_balance clk_ring clk_ring $ring_engine_latency $balance_buffer $balance_limit clkbuf_0_clk_ring clkbuf_0_clk_ring
    read_sdc $sdc_func
    layout_net_layers [clock_gate_nets {clk_core clk_ring}] $rules_clock_layers
}
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

ports_repair_held $sdc_func
repair_design
# The last round repairs with the wider margins that the sign-off's
# reading of the engine pins needs (ECO_MARGINS=final)
if {[info exists ::env(ECO_MARGINS)] && $::env(ECO_MARGINS) eq "final"} {
    set setup_margin $final_setup_margin
    set hold_margin  $final_hold_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
corridor_catch eco

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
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

# Every net on a new, resized or moved cell loses its wire and is routed
# again from its global route.
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
puts "eco: $changed new, resized or moved cells, [dict size $rerouted] nets routed again"

if {$routed} {
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $build_dir/$to.congestion.rpt
    detailed_route -output_drc $build_dir/$to.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    set antennas [check_antennas -report_file $build_dir/$to.antenna.rpt]
    puts "eco: $antennas antenna violations"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -check_only -output_drc $build_dir/$to.drc.rpt
}
stage_save $to

# ============================================================================
# Timing
# ============================================================================

if {$routed} {
    layout_extract $build_dir/$to.def $top_lefs $kit_dir/rcx_patterns.rules $kit_dir/setRC.tcl $build_dir/$to.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$to.spef
    }
} else {
    estimate_parasitics -placement
}
foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
port_register_figures clk_core axi_*
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/$to.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/$to.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/$to.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
