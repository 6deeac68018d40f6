# ----------------------------------------------------------------------------
# clock.tcl : macro clock buffers and clock tree figures
# ----------------------------------------------------------------------------

# Puts a buffer of its own at each macro's clock pin before the tree is
# built. The tree builder would put the macros on a tree of their own, whose
# arrivals spread far from the registers'; behind a buffer each macro is a
# sink of the register tree, balanced with the registers around it.
proc clock_buffer_macros {pin_name buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [[$inst findITerm $pin_name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/$pin_name] \
            -location [list $x $y] -buffer_name macro_clock_$index -net_name macro_clock_$index
        incr index
    }
    puts "clock: $index macro clock buffers"
}

# Insertion delay and skew at the registers' clock pins: late arrivals at the
# slow corner, early arrivals at the fast one. Clock gates are no sinks, and
# macros are given apart.
proc clock_figures {clock} {
    set block [ord::get_db_block]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    set late  [lmap pin $registers { get_property $pin arrival_max_rise }]
    set early [lmap pin $registers { get_property $pin arrival_min_rise }]
    set mean  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "clock %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps late, %.1f ps early" \
        $clock [llength $registers] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
    foreach pin $macros {
        puts [format "clock %s: macro %s at %.1f ps late, %.1f ps early" $clock [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}

# Nets of the clock network that drive a buffer or a gate, traced from the
# clock ports. The router's clock layers reach only nets that end at no
# clock pin, and a gate's clock pin is one, so these nets are given their
# layers one by one.
proc clock_gate_nets {ports} {
    set block [ord::get_db_block]
    set pending [lmap port $ports { [$block findBTerm $port] getNet }]
    set seen [dict create]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set drives_gate 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set inst [$iterm getInst]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                if {[sta::is_clock [get_pins [$inst getName]/[[$out getMTerm] getName]]]} {
                    set drives_gate 1
                    lappend pending [$out getNet]
                }
            }
        }
        if {$drives_gate} { lappend found $net }
    }
    return $found
}
