# ----------------------------------------------------------------------------
# copies.tcl : run 032, copies of the engine's clock gates by place
# ----------------------------------------------------------------------------

# Splits a list of {iterm x y} by halves along its longer side into groups
# of at most size items.
proc copies_split_sort {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
}

proc copies_split {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set sorted [copies_split_sort $items]
    set groups [expr {int(ceil([llength $sorted] / double($size)))}]
    set left [expr {int($groups / 2) * $size}]
    return [concat [copies_split [lrange $sorted 0 [expr {$left - 1}]] $size] \
                   [copies_split [lrange $sorted $left end] $size]]
}

# Centre of a group of {iterm x y}, in database units
proc copies_centroid {group} {
    set sx 0.0
    set sy 0.0
    foreach item $group {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    return [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
}

proc copies_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Every clock gate that a clock's port net drives is copied, so that each
# copy drives one group of at most size of its loads, placed at the group's
# centre. The copies share the gate's clock, enable and test inputs. With a
# master named, every gate and copy takes it. Returns the clock pins of the
# gates and copies as {iterm x y}.
proc copies_make {clock size master} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set gates {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set made 0
    set pins {}
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set items {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend items [list $iterm {*}[copies_center [$iterm getInst]]] }
        }
        set index 0
        foreach group [copies_split $items $size] {
            if {$index == 0} {
                set copy $gate
            } else {
                set name "[$gate getName]_copy_$index"
                set copy [odb::dbInst_create $block [$gate getMaster] $name]
                set net [odb::dbNet_create $block ${name}_gclk]
                foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                [$copy findITerm GCLK] connect $net
                foreach item $group {
                    [lindex $item 0] disconnect
                    [lindex $item 0] connect $net
                }
                incr made
            }
            if {$master ne ""} { $copy swapMaster [[ord::get_db] findMaster $master] }
            set place [copies_centroid $group]
            $copy setLocation {*}$place
            $copy setPlacementStatus PLACED
            lappend pins [list [$copy findITerm CLK] {*}$place]
            incr index
        }
    }
    puts "copies: [llength $gates] gates of $clock, $made copies, groups of at most $size"
    return $pins
}
