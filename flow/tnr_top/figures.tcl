# ----------------------------------------------------------------------------
# figures.tcl : clock arrivals at the top's port registers and engines
# ----------------------------------------------------------------------------

# Late and early clock arrival at the clock pins of the registers that
# launch to or capture from the given ports, and at each engine clock pin
proc port_register_figures {clock ports} {
    set registers {}
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -only_cells] {
            lappend registers $pin
        }
    }
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -only_cells] {
            lappend registers $pin
        }
    }
    set late {}
    set early {}
    foreach cell [lsort -unique $registers] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $clock_pin]} continue
        lappend late [get_property $clock_pin arrival_max_rise]
        lappend early [get_property $clock_pin arrival_min_rise]
    }
    if {![llength $late]} {
        puts "clock $clock: no port registers of $ports"
        return
    }
    puts [format "clock %s: %d port registers of %s, insertion %.1f to %.1f ps late, %.1f to %.1f ps early" \
        $clock [llength $late] $ports [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
