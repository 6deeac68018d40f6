# ----------------------------------------------------------------------------
# trace.tcl : run 032, the clock path of one register pin, stage by stage
# ----------------------------------------------------------------------------

# Prints each stage from the clock port to the given clock pin: the pin's
# late arrival, the cell that drives it, its master, its fanout, its place
# in um and the arrival at its output, in ps.
proc trace_clock {pin_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [get_pins $pin_name]
    set rows {}
    while {1} {
        set arrival [get_property $pin arrival_max_rise]
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach p [get_pins -of_objects $net -filter "direction == output"] { set driver $p }
        if {$driver eq ""} {
            lappend rows [format "%-70s %7.1f (port)" [get_full_name $pin] $arrival]
            break
        }
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set cell [get_cells -of_objects $driver]
        set box [[$block findInst [get_full_name $cell]] getBBox]
        set place [format "(%.0f,%.0f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        lappend rows [format "%-70s %7.1f  <- %-40s %-24s fo %4d %s out %7.1f" [get_full_name $pin] $arrival \
            [get_full_name $cell] [get_property $cell ref_name] $fanout $place [get_property $driver arrival_max_rise]]
        set next ""
        foreach p [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_name $p] in {A CLK}} { set next $p }
        }
        if {$next eq ""} break
        set pin $next
    }
    foreach row [lreverse $rows] { puts $row }
}

# The latest register clock pin of a clock, traced
proc trace_latest {clock} {
    set latest ""
    set arrival -1
    foreach pin [all_registers -clock $clock -clock_pins] {
        set a [get_property $pin arrival_max_rise]
        if {[string is double -strict $a] && $a > $arrival} {
            set arrival $a
            set latest $pin
        }
    }
    if {$latest eq ""} { error "trace: no clock arrival at a register of $clock" }
    trace_clock [get_full_name $latest]
}
