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
