# ----------------------------------------------------------------------------
# corridor.tcl : nets between the north strip and the spine
# ----------------------------------------------------------------------------

# Signal nets with a pin above the north strip's lower edge and another
# below the spine's upper edge (both in database units); ports count at
# their pins, and engine pins not at all. Clock nets, and those of the
# clock gates' outputs, are left to the tree.
proc corridor_nets {north_low spine_high} {
    set block [ord::get_db_block]
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getName] in $clocks} continue
        set north 0
        set south 0
        set gated 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} { set gated 1 }
            set y [lindex [$inst getLocation] 1]
            if {$y >= $north_low} { set north 1 }
            if {$y <= $spine_high} { set south 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box yMin] >= $north_low} { set north 1 }
            if {[$box yMax] <= $spine_high} { set south 1 }
        }
        if {$north && $south && !$gated} { lappend found $net }
    }
    return $found
}

# The net that a buffer just inserted drives. The names given to
# insert_buffer get a number appended, so the net is found from the cell.
proc buffer_output_net {buffer} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} { error "buffer_output_net: no cell [get_full_name $buffer]" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "buffer_output_net: [get_full_name $buffer] drives no net"
}

# Puts a strong buffer at the driver of each net, which then drives the
# long wire alone; returns the buffers' output nets.
proc corridor_drive {nets buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driven {}
    set index 0
    foreach net $nets {
        set box ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
        }
        if {$box eq ""} {
            foreach bterm [$net getBTerms] { set box [$bterm getBBox] }
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name corridor_buffer_$index -net_name corridor_net_$index]
        set long [buffer_output_net $buffer]
        lappend driven $long
        incr index
    }
    return $driven
}
