# ----------------------------------------------------------------------------
# trunk.tcl : engine clock trunks of the top
# ----------------------------------------------------------------------------

# The engines' own trees take about 220 ps at the slow corner, so their
# clock pins must be reached that much before the top's registers. The tree
# builder would instead delay the top's registers to the engines' arrival,
# so the engine pins are taken off the clock before the tree is built and
# given a trunk of placed buffers after it.

# Takes the engines' pins of one clock off its net; returns them.
proc trunk_detach {pin_name} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] eq "NULL"} continue
        lappend pins [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
    puts "trunk: [llength $pins] engine $pin_name pins taken off the clock"
    return $pins
}

# One placed buffer of a trunk, held against repair; its output net is
# returned.
proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "trunk_buffer: $name not made from $master" }
    # The net is named apart from the cell: a SPEF node of a net that shares
    # an instance's name is read as a pin of that instance.
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# The x of an engine pin's centre, in um
proc trunk_pin_x {instance pin_name} {
    set block [ord::get_db_block]
    set box [[[$block findInst $instance] findITerm $pin_name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# A trunk from a clock port to the engine pins: the given buffers in turn
# from the port to the spine, then along the spine an H of two branches,
# each feeding the two columns on its side from halfway between them. Each
# column's tap sits at the middle of the spine under the two engine pins.
# Every way from the port passes the same number of buffers and about the
# same wire. Returns the cells of the trunk.
proc trunk_build {clock pin_name lead spine_y cell tap_cell} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set prefix ${clock}_trunk

    set cells {}
    set net $port_net
    set index 0
    foreach stop $lead {
        lassign $stop x y
        set net [trunk_buffer ${prefix}_lead_$index $cell $net $x $y]
        lappend cells ${prefix}_lead_$index
        incr index
    }
    set spine_x [lindex $lead end 0]

    foreach {side columns} {west {0 1} east {2 3}} {
        set near [trunk_pin_x u_engine_[expr {2 * [lindex $columns 0]}] $pin_name]
        set far  [trunk_pin_x u_engine_[expr {2 * [lindex $columns 1]}] $pin_name]
        set branch_x [expr {($near + $far) / 2}]
        set repeat [trunk_buffer ${prefix}_${side}_repeat $cell $net [expr {($spine_x + $branch_x) / 2}] $spine_y]
        set branch [trunk_buffer ${prefix}_${side}_branch $cell $repeat $branch_x $spine_y]
        lappend cells ${prefix}_${side}_repeat ${prefix}_${side}_branch
        foreach column $columns {
            set x [trunk_pin_x u_engine_[expr {2 * $column}] $pin_name]
            set tap [trunk_buffer ${prefix}_tap_$column $tap_cell $branch $x $spine_y]
            lappend cells ${prefix}_tap_$column
            foreach engine [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
                [[$block findInst u_engine_$engine] findITerm $pin_name] connect $tap
            }
        }
    }
    puts "trunk: $clock to the engines' $pin_name pins through [llength $cells] placed buffers"
    return $cells
}

# Register clock pins under a clock buffer, through buffers and clock
# gates
proc trunk_sinks {inst} {
    set pins {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {![[$load getMaster] isBlock]} {
                lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Mean late arrival at the given clock pins, in ps
proc trunk_mean {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "trunk: no clock arrival at the registers of a group" }
    return [expr {$sum / $count}]
}

# Mean late arrival at the engines' clock pins, in ps
proc trunk_engine_mean {pin_name} {
    set arrivals [lmap pin [get_pins u_engine_*/$pin_name] { get_property $pin arrival_max_rise }]
    foreach arrival $arrivals {
        if {![string is double -strict $arrival]} { error "trunk: no clock arrival at an engine's $pin_name pin" }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The routed trunk reaches the engine columns up to 60 ps apart, as its
# wires wander on the way. A column that comes more than one and a half
# buffers before the latest column gets a delay buffer at its tap's input,
# until it is within that of the latest. The latest column is never
# delayed, and the others are held to its arrival as it stood before: the
# buffers come out slower once routed and extracted than estimated here,
# and a loop that always delayed the earliest column passed the latest one
# and went on to the others: with four buffers on each trunk, two columns
# ended 33 and 39 ps after the latest column's arrival (run 032). This runs
# once, on the first round after routing.
proc trunk_column_arrival {pin_name column} {
    return [get_property [get_pins u_engine_[expr {2 * $column}]/$pin_name] arrival_max_rise]
}

proc trunk_equalize {clock pin_name buffer_cell limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrival {}
    for {set column 0} {$column < 4} {incr column} {
        lappend arrival [trunk_column_arrival $pin_name $column]
    }
    set target [tcl::mathfunc::max {*}$arrival]
    set added 0
    for {set column 0} {$column < 4} {incr column} {
        set step 25.0
        while {$added < $limit && $target - [trunk_column_arrival $pin_name $column] > 1.5 * $step} {
            set before [trunk_column_arrival $pin_name $column]
            set tap ${clock}_trunk_tap_$column
            set box [[$block findInst $tap] getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            unset_dont_touch [get_nets [[[[$block findInst $tap] findITerm A] getNet] getName]]
            unset_dont_touch [get_cells $tap]
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $tap/A] -location $location \
                -buffer_name ${clock}_trunk_even_$added -net_name ${clock}_trunk_even_${added}_out]
            set_dont_touch [get_cells [list $tap [get_full_name $buffer]]]
            incr added
            set step [expr {max(10.0, [trunk_column_arrival $pin_name $column] - $before)}]
        }
    }
    set arrival {}
    for {set column 0} {$column < 4} {incr column} {
        lappend arrival [trunk_column_arrival $pin_name $column]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrival] - [tcl::mathfunc::min {*}$arrival]}]
    puts [format "trunk: %s engine columns within %.1f ps of each other behind %d buffers, the latest at %.1f ps" \
        $clock $spread $added $target]
}

# The engines clock their registers about engine_latency after their clock
# pins, so each group of the top's registers, the tree under one root
# buffer, is delayed by a chain of buffers ahead of that root until its mean
# arrival is within half a buffer of the engines' mean register arrival. A later round takes buffers off
# the chain again where the extracted chain came out slower than it was
# estimated.
proc trunk_balance {clock pin_name engine_latency buffer_cell limit group root} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [expr {[trunk_engine_mean $pin_name] + $engine_latency}]
    set root_pin [get_pins $root/A]
    set box [[$block findInst $root] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set prefix ${clock}_balance_${group}_
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} { lappend chain [$inst getName] }
    }
    set chain [lsort -dictionary $chain]
    set sinks [trunk_sinks [$block findInst $root]]
    set mean [trunk_mean $sinks]
    set step 25.0
    set added 0
    set removed 0
    while {$mean < $target - $step / 2 && [llength $chain] < $limit} {
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $root_pin -location $location \
            -buffer_name ${prefix}[llength $chain] -net_name ${prefix}[llength $chain]_out]
        lappend chain [get_full_name $buffer]
        incr added
        set before $mean
        set mean [trunk_mean $sinks]
        set step [expr {max(10.0, $mean - $before)}]
    }
    while {$mean > $target + $step / 2 && [llength $chain]} {
        remove_buffers [get_cells [lindex $chain end]]
        if {[$block findInst [lindex $chain end]] ne "NULL"} { error "trunk: [lindex $chain end] could not be removed" }
        set joined [[[$block findInst $root] findITerm A] getNet]
        if {[$joined getWire] ne "NULL"} { odb::dbWire_destroy [$joined getWire] }
        set chain [lrange $chain 0 end-1]
        incr removed
        set before $mean
        set mean [trunk_mean $sinks]
        set step [expr {max(10.0, $before - $mean)}]
    }
    puts [format "trunk: %s %s registers at a mean of %.1f ps behind %d balance buffers (%d added, %d removed), engines' registers at %.1f ps" \
        $clock $group $mean [llength $chain] $added $removed $target]
    return $chain
}

# True where every sink under a clock net lies in the north strip
proc trunk_north_only {net north_low} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return 0 }
        if {[string match clkbuf_* [$inst getName]]} {
            if {![trunk_north_only [[$inst findITerm Y] getNet] $north_low]} { return 0 }
        } elseif {[[$inst getBBox] yMin] < $north_low * $dbu} {
            return 0
        }
    }
    return 1
}

# The tree builder centres the register tree on the spine, so the north
# strip's registers beside the clock port are reached down the middle
# channel and back up across the engines. Each subtree whose sinks all lie
# in the north strip is cut from its parent and fed from a buffer of its own
# at the port, so that it can be balanced alone. Returns those buffers.
proc trunk_north_subtrees {clock north_low x y buffer_cell} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set roots {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {[trunk_north_only $output $north_low]} {
                lappend roots $inst
            } else {
                lappend pending $output
            }
        }
    }
    set feeds {}
    foreach inst $roots {
        set name ${clock}_north_root_[llength $feeds]
        set net [trunk_buffer $name $buffer_cell $port_net [expr {$x + 2.0 * [llength $feeds]}] $y]
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        lappend feeds $name
    }
    puts "trunk: [llength $feeds] subtrees of the north strip fed from the port"
    return $feeds
}
