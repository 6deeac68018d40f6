# ----------------------------------------------------------------------------
# flat_timing.tcl : top and engines timed flat, one mode and corner
# ----------------------------------------------------------------------------

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set figures_out $::env(FLAT_FIGURES)
set paths_out   $::env(FLAT_PATHS)
set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $kit_dir/lib/NLDM

# ============================================================================
# Libraries, netlists and parasitics
# ============================================================================

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x128.lef
read_lef $kit_dir/lef/fakeram_256x64.lef

foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tnr_top

set engines {}
for {set index 0} {$index < 8} {incr index} {
    if {[llength [get_cells -quiet u_engine_$index/*]] == 0} {
        error "flat: u_engine_$index has no cells in the linked netlist"
    }
    lappend engines u_engine_$index
}

# Every engine instance takes the engine's parasitics under its own path
# FLAT_TOP_COUPLING (early and late factors) bounds crosstalk on the top's
# nets: 0 and 2 take every neighbour as switching with the net early and
# against it late
if {$::env(FLAT_TOP_SPEF) ne "none"} {
    if {[info exists ::env(FLAT_TOP_COUPLING)]} {
        lassign $::env(FLAT_TOP_COUPLING) early_factor late_factor
        read_spef -min -coupling_reduction_factor $early_factor $::env(FLAT_TOP_SPEF)
        read_spef -max -coupling_reduction_factor $late_factor $::env(FLAT_TOP_SPEF)
    } else {
        read_spef $::env(FLAT_TOP_SPEF)
    }
}
foreach engine $engines {
    read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The engines' own constraints derate their SRAMs, which have a typical view
# only, by 10%; the top's constraints do not reach into the engines
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Slack
# ============================================================================

set figures [open $figures_out w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "top_parasitics [expr {$::env(FLAT_TOP_SPEF) ne "none"}]"
puts $figures "top_coupling [expr {[info exists ::env(FLAT_TOP_COUPLING)] ? $::env(FLAT_TOP_COUPLING) : "1 1"}]"
puts $figures "engines [llength $engines]"

# Port delays count from the register nearest the mean clock arrival, which
# in a flat design is taken over the engines' registers too. Port paths are
# therefore reported here but judged by sign-off at each level, and only
# paths between registers and macros are held to zero slack.
set register_clocks [all_registers -clock_pins]
set register_data   [all_registers -data_pins]

foreach {kind delay} {setup max hold min} {
    puts $figures [format "%s_all_wns_ps %.1f" $kind [worst_slack -$delay]]
    puts $figures [format "%s_all_tns_ps %.1f" $kind [total_negative_slack -$delay]]
    puts $figures "${kind}_all_failing_endpoints [sta::endpoint_violation_count $delay]"

    set worst [find_timing_paths -from $register_clocks -to $register_data -path_delay $delay \
                   -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
        error "flat: no $kind path between registers"
    }
    set negative 0.0
    set failing 0
    foreach path [find_timing_paths -from $register_clocks -to $register_data -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set negative [expr {$negative + [get_property $path slack]}]
        incr failing
    }
    puts $figures [format "%s_wns_ps %.1f" $kind [get_property [lindex $worst 0] slack]]
    puts $figures [format "%s_tns_ps %.1f" $kind $negative]
    puts $figures "${kind}_failing_endpoints $failing"
    puts $figures "${kind}_worst_path [get_full_name [get_property [lindex $worst 0] startpoint]] ->\
        [get_full_name [get_property [lindex $worst 0] endpoint]]"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $paths_out
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths_out
report_check_types -max_slew -max_capacitance -violators >> $paths_out

# ============================================================================
# Clock arrival at every register
# ============================================================================

# Clock pins of the registers and, apart, the SRAMs of one clock; clock
# gates are no sinks and are left out
proc register_pins {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        if {[string match fakeram* [get_property $cell ref_name]]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

# Latency counts from the top's clock pin, so the port's own arrival, which
# holds the driving cell that the constraints put on it, is taken off
foreach clock {clk_core clk_ring} {
    set source [get_property [get_ports $clock] arrival_max_rise]
    lassign [register_pins $clock] registers macros
    if {[llength $registers] == 0} {
        error "flat: no registers on $clock"
    }
    set late  [lmap pin $registers { expr {[get_property $pin arrival_max_rise] - $source} }]
    set early [lmap pin $registers { expr {[get_property $pin arrival_min_rise] - $source} }]
    puts $figures "${clock}_registers [llength $registers]"
    puts $figures [format "%s_port_arrival_ps %.1f" $clock $source]
    puts $figures [format "%s_latency_min_ps %.1f" $clock [tcl::mathfunc::min {*}$early]]
    puts $figures [format "%s_latency_max_ps %.1f" $clock [tcl::mathfunc::max {*}$late]]
    puts $figures [format "%s_skew_late_ps %.1f" $clock \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    puts $figures [format "%s_skew_early_ps %.1f" $clock \
        [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]

    foreach engine $engines {
        set pin [get_pins $engine/$clock]
        puts $figures [format "%s_%s_pin_late_ps %.1f" $clock $engine [expr {[get_property $pin arrival_max_rise] - $source}]]
        puts $figures [format "%s_%s_pin_early_ps %.1f" $clock $engine [expr {[get_property $pin arrival_min_rise] - $source}]]
    }

    # the latest and earliest register, for the report
    set order [lsort -real -indices $late]
    puts $figures "${clock}_earliest_register [get_full_name [lindex $registers [lindex $order 0]]]"
    puts $figures "${clock}_latest_register [get_full_name [lindex $registers [lindex $order end]]]"

    if {[llength $macros]} {
        set macro_late [lmap pin $macros { expr {[get_property $pin arrival_max_rise] - $source} }]
        puts $figures "${clock}_macros [llength $macros]"
        puts $figures [format "%s_macro_latency_min_ps %.1f" $clock [tcl::mathfunc::min {*}$macro_late]]
        puts $figures [format "%s_macro_latency_max_ps %.1f" $clock [tcl::mathfunc::max {*}$macro_late]]
    }
}

# ============================================================================
# AXI port registers
# ============================================================================

# Registers that capture from an AXI input or launch to an AXI output
set clock_pin_of {}
foreach pin [lindex [register_pins clk_core] 0] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_registers {}
foreach path [find_timing_paths -from [get_ports -filter "direction == input" axi_*] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[dict exists $clock_pin_of $cell]} { dict set port_registers $cell 1 }
}
foreach path [find_timing_paths -to [get_ports -filter "direction == output" axi_*] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 16] {
    set cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    if {[dict exists $clock_pin_of $cell]} { dict set port_registers $cell 1 }
}
if {[dict size $port_registers] == 0} {
    error "flat: no AXI port registers found"
}
set source [get_property [get_ports clk_core] arrival_max_rise]
set latest 0.0
set latest_name ""
dict for {cell _} $port_registers {
    set latency [expr {[get_property [dict get $clock_pin_of $cell] arrival_max_rise] - $source}]
    if {$latency > $latest} {
        set latest $latency
        set latest_name $cell
    }
}
puts $figures "axi_registers [dict size $port_registers]"
puts $figures [format "axi_latency_max_ps %.1f" $latest]
puts $figures "axi_latest_register $latest_name"

puts $figures "complete 1"
close $figures
puts "flat: $mode $corner written to $figures_out"
