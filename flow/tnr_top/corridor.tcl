# ----------------------------------------------------------------------------
# corridor.tcl : nets between the north strip and the spine
# ----------------------------------------------------------------------------

# Signal nets with a pin above the north strip's lower edge and another
# below the spine's upper edge (both in database units); ports count at
# their pins, and engine pins not at all. Clock nets are left to the tree.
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
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set y [lindex [$inst getLocation] 1]
            if {$y >= $north_low} { set north 1 }
            if {$y <= $spine_high} { set south 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box yMin] >= $north_low} { set north 1 }
            if {[$box yMax] <= $spine_high} { set south 1 }
        }
        if {$north && $south} { lappend found $net }
    }
    return $found
}
