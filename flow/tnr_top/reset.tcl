# ----------------------------------------------------------------------------
# reset.tcl : planned reset buffer trees along the spine
# ----------------------------------------------------------------------------

# One buffer of a planned tree at x, y in um, driven by the given net; its
# output net is returned.
proc reset_buffer {name master input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "reset_buffer: $name not made from $master" }
    # The net is named apart from the cell: a SPEF node of a net that shares
    # an instance's name is read as a pin of that instance.
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# A trunk from a west-edge port along the spine at height y: one trunk
# buffer at each engine column's reset pins, with a tap buffer there for the
# two engines of the column, and a repeater halfway to the next column. The
# first trunk buffer also takes the top's own loads of the port. Returns the
# names of the tree's cells.
proc reset_tree {port y trunk_cell tap_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port] getNet]

    # engine pins by column, top loads apart
    set columns {}
    set own {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            regexp {^u_engine_(\d)$} [$inst getName] -> engine
            dict lappend columns [expr {$engine / 2}] $iterm
        } else {
            lappend own $iterm
        }
    }
    if {[dict size $columns] != 4} { error "reset_tree: $port reaches [dict size $columns] engine columns" }

    set cells {}
    set driver $port_net
    set count [dict size $columns]
    foreach column [lsort -integer [dict keys $columns]] {
        set pins [dict get $columns $column]
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

        set trunk [reset_buffer ${port}_trunk_$column $trunk_cell $driver $x $y]
        lappend cells ${port}_trunk_$column
        set tap [reset_buffer ${port}_tap_$column $tap_cell $trunk [expr {$x + 2.0}] $y]
        lappend cells ${port}_tap_$column
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $tap
        }
        if {$column == 0} {
            foreach iterm $own {
                $iterm disconnect
                $iterm connect $trunk
            }
        }

        # repeater halfway to the next column's pins
        if {$column < $count - 1} {
            set next_box [[lindex [dict get $columns [expr {$column + 1}]] 0] getBBox]
            set next_x [expr {([$next_box xMin] + [$next_box xMax]) / 2.0 / $dbu}]
            set driver [reset_buffer ${port}_repeat_$column $trunk_cell $trunk [expr {($x + $next_x) / 2}] $y]
            lappend cells ${port}_repeat_$column
        }
    }
    puts "reset: $port through [llength $cells] placed buffers to 8 engines and [llength $own] top pins"
    return $cells
}

# Once the top's own loads of a reset are placed, each is moved to the trunk
# net nearest to it along the spine, so that the trunk's first buffer does
# not drive a wire out to wherever the placer put the synchronizers.
proc reset_reattach {port} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp "^${port}_(trunk|repeat)_\\d$" [$inst getName]]} continue
        lappend taps [list [lindex [$inst getLocation] 0] [[$inst findITerm Y] getNet]]
    }
    set first [[[$block findInst ${port}_trunk_0] findITerm Y] getNet]
    set moved 0
    foreach iterm [$first getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match ${port}_* [$inst getName]]} continue
        set x [lindex [$inst getLocation] 0]
        set nearest ""
        foreach tap $taps {
            lassign $tap tap_x net
            if {$nearest eq "" || abs($tap_x - $x) < abs([lindex $nearest 0] - $x)} { set nearest $tap }
        }
        set net [lindex $nearest 1]
        if {$net ne $first} {
            # both trunk nets are held against repair, which also bars edits
            $first setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $first setDoNotTouch 1
            $net setDoNotTouch 1
            incr moved
        }
    }
    puts "reset: $moved top loads of $port moved to nearer trunk nets"
}

# Trunk nets of the trees, which run along the spine on the upper layers
proc reset_trunk_nets {ports} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $ports {
        foreach inst [$block getInsts] {
            if {[regexp "^${port}_(trunk|repeat)_\\d$" [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}
