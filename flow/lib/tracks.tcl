# ----------------------------------------------------------------------------
# tracks.tcl : reserved SoC tracks and strap positions
# ----------------------------------------------------------------------------

# Takes every reserved track of the generated rules out of the router's grid.
# The first track of each layer stays where the kit's track script put it.
proc reserve_soc_tracks {reserved} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    foreach entry $reserved {
        lassign $entry name direction pitch width period index
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        set step [expr {round($pitch * $dbu)}]

        # keep the cross grid, rebuild the routing grid without the reserved track
        set cross_x {}
        set cross_y {}
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend cross_x [$grid getGridPatternX $i] }
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend cross_y [$grid getGridPatternY $i] }
        if {$direction eq "VERTICAL"} {
            set routing [lindex $cross_x 0]
            set cross_x {}
            set span [$die xMax]
        } else {
            set routing [lindex $cross_y 0]
            set cross_y {}
            set span [$die yMax]
        }
        set first [lindex $routing 0]
        odb::dbTrackGrid_destroy $grid
        set grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $cross_x { $grid addGridPatternX {*}$pattern }
        foreach pattern $cross_y { $grid addGridPatternY {*}$pattern }
        for {set shift 0} {$shift < $period} {incr shift} {
            if {$shift == $index} continue
            set origin [expr {$first + $shift * $step}]
            set number [expr {($span - $origin) / ($period * $step) + 1}]
            if {$direction eq "VERTICAL"} {
                $grid addGridPatternX $origin $number [expr {$period * $step}]
            } else {
                $grid addGridPatternY $origin $number [expr {$period * $step}]
            }
        }
        puts "reserved tracks: $name from [expr {($first + $index * $step) / double($dbu)}] um every [expr {$period * $pitch}] um"
    }
}

# Covers every reserved track with a routing blockage the length of the die.
# pdngen keeps its straps further from blockages than the layer's spacing,
# so this follows the power grid.
proc block_soc_tracks {reserved} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count 0

    foreach entry $reserved {
        lassign $entry name direction pitch width period index
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        set step [expr {round($pitch * $dbu)}]
        set half [expr {round($width * $dbu / 2.0)}]
        if {$direction eq "VERTICAL"} {
            set tracks [lsort -integer [$grid getGridX]]
            set span [$die xMax]
        } else {
            set tracks [lsort -integer [$grid getGridY]]
            set span [$die yMax]
        }
        set first [lindex $tracks 0]
        for {set position [expr {$first + $index * $step}]} {$position <= $span} {incr position [expr {$period * $step}]} {
            if {$direction eq "VERTICAL"} {
                odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
            } else {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
            }
            incr count
        }
    }
    puts "reserved tracks: $count routing blockages"
}

# Offset from the core's edge of the first track of a free group (the one
# after a reserved track) at or beyond the given distance, for power straps.
proc free_track_offset {layer_name distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [lsort -integer [$grid getGridX]]
        set edge [$core xMin]
    } else {
        set tracks [lsort -integer [$grid getGridY]]
        set edge [$core yMin]
    }
    set target [expr {$edge + round($distance * $dbu)}]
    set previous ""
    foreach track $tracks {
        if {$track >= $target && $previous ne "" && $track - $previous > $pitch} {
            return [expr {($track - $edge) / double($dbu)}]
        }
        set previous $track
    }
    error "free_track_offset: no free $layer_name group beyond $distance um"
}

# Track coordinates in um of strap groups on a reserved layer: each group is
# the free tracks between two reserved ones, repeated every pitch from the
# first group at or beyond start, up to end.
proc free_track_groups {layer_name start end pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]]
    set step [$layer getPitch]
    set groups {}
    set group {}
    set previous ""
    foreach track $tracks {
        if {$previous ne "" && $track - $previous > $step} {
            if {[llength $group]} { lappend groups $group }
            set group {}
        }
        lappend group $track
        set previous $track
    }
    lappend groups $group
    set chosen {}
    set next [expr {round($start * $dbu)}]
    foreach group $groups {
        set first [lindex $group 0]
        if {$first < $next || [lindex $group end] > round($end * $dbu)} continue
        if {[lindex $groups 0] eq $group} continue
        lappend chosen [lmap track $group { expr {$track / double($dbu)} }]
        set next [expr {$first + round($pitch * $dbu)}]
    }
    return $chosen
}
