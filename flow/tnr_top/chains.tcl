# ----------------------------------------------------------------------------
# chains.tcl : top scan chain order from the west edge
# ----------------------------------------------------------------------------

# A hardened block's chain as a chain element at its scan input pin:
# {block instance x y {instance scan_in_pin scan_out_pin}}
proc chain_block_element {instance chain} {
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list block $instance $x $y [list $instance "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

# Orders one top chain. The chain leaves its scan-in port through its
# westmost spine flop and runs east along the spine on every other flop of
# its own, taking each engine chain where it passes that engine's scan pins
# and the flops off the spine as one detour up the middle channel. It comes
# back west on the remaining spine flops and ends on the second westmost, so
# that both port paths stay at the west edge.
proc chain_order {flops blocks spine_low spine_high centre} {
    set spine {}
    set off {}
    foreach flop $flops {
        set y [lindex $flop 3]
        if {$y >= $spine_low && $y <= $spine_high} {
            lappend spine $flop
        } else {
            lappend off $flop
        }
    }
    if {[llength $spine] < 2} {
        error "chain_order: [llength $spine] spine flops, two are needed for the port ends"
    }

    set outward {}
    set homeward {}
    set rank 0
    foreach flop [lsort -integer -index 2 $spine] {
        if {$rank % 2 == 0} { lappend outward $flop } else { lappend homeward $flop }
        incr rank
    }
    set first [lindex $outward 0]
    set last [lindex $homeward 0]

    # Detour: west of the channel out and back, then east of it out and back
    set west {}
    set east {}
    foreach flop [lsort -integer -index 2 $off] {
        if {[lindex $flop 2] < $centre} { lappend west $flop } else { lappend east $flop }
    }
    set detour {}
    foreach half [list [lreverse $west] $east] {
        set going {}
        set coming {}
        set rank 0
        foreach flop $half {
            if {$rank % 2 == 0} { lappend going $flop } else { lappend coming $flop }
            incr rank
        }
        lappend detour {*}$going {*}[lreverse $coming]
    }

    # Outward stops by x: flops, engine chains and the detour
    set stops {}
    foreach flop [lrange $outward 1 end] {
        lappend stops [list [lindex $flop 2] [list $flop]]
    }
    foreach element $blocks {
        lappend stops [list [lindex $element 2] [list $element]]
    }
    if {[llength $detour]} {
        lappend stops [list $centre $detour]
    }
    set elements [list $first]
    foreach stop [lsort -integer -index 0 $stops] {
        lappend elements {*}[lindex $stop 1]
    }
    lappend elements {*}[lreverse [lrange $homeward 1 end]] $last
    return $elements
}

# Length of the wire that a chain's hops would need, in um, as a figure for
# the run record
proc chain_length {elements} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    set previous ""
    foreach element $elements {
        lassign $element kind name x y
        if {$previous ne ""} {
            lassign $previous px py
            set total [expr {$total + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [expr {$total / double($dbu)}]
}
