# ----------------------------------------------------------------------------
# power.tcl : minimum-width straps on reserved layers
# ----------------------------------------------------------------------------

# pdngen puts no via between straps of minimum width, and the reserved SoC
# tracks leave room for nothing wider. These draw such straps, their vias
# and their pins directly.

# Straps of one net across the core, one wire of minimum width on each
# coordinate given.
proc narrow_straps {net_name layer_name positions} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach position $positions {
        set at [expr {round($position * $dbu)}]
        if {[$layer getDirection] eq "VERTICAL"} {
            odb::dbSBox_create $wire $layer [expr {$at - $half}] [$core yMin] [expr {$at + $half}] [$core yMax] STRIPE
        } else {
            odb::dbSBox_create $wire $layer [$core xMin] [expr {$at - $half}] [$core xMax] [expr {$at + $half}] STRIPE
        }
    }
    return [llength $positions]
}

# One via at each crossing of the net's straps, and of the supply pins of
# hardened blocks, on two adjacent layers, but none nearer another than the
# cut spacing allows.
proc narrow_strap_vias {net_name via_name spacing} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set via [$tech findVia $via_name]
    set lower [$via getBottomLayer]
    set upper [$via getTopLayer]
    set cut_box ""
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { set cut_box $box }
    }
    set cut_x [$cut_box getDX]
    set cut_y [$cut_box getDY]
    set gap [expr {round($spacing * $dbu)}]
    set reach_x [expr {$cut_x + $gap}]
    set reach_y [expr {$cut_y + $gap}]

    set net [$block findNet $net_name]
    set shapes [dict create $lower {} $upper {}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[dict exists $shapes $layer]} {
                dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[dict exists $shapes $layer]} {
                dict lappend shapes $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }

    set placed {}
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach low [dict get $shapes $lower] {
        lassign $low lx0 ly0 lx1 ly1
        foreach high [dict get $shapes $upper] {
            lassign $high hx0 hy0 hx1 hy1
            set x0 [expr {max($lx0, $hx0)}]
            set x1 [expr {min($lx1, $hx1)}]
            set y0 [expr {max($ly0, $hy0)}]
            set y1 [expr {min($ly1, $hy1)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set clear 1
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set near "[expr {$x / $reach_x + $dx}],[expr {$y / $reach_y + $dy}]"
                    if {![dict exists $placed $near]} continue
                    foreach point [dict get $placed $near] {
                        lassign $point px py
                        set gap_x [expr {max(0, abs($px - $x) - $cut_x)}]
                        set gap_y [expr {max(0, abs($py - $y) - $cut_y)}]
                        if {hypot($gap_x, $gap_y) < $gap} { set clear 0 }
                    }
                }
            }
            if {!$clear} continue
            dict lappend placed "[expr {$x / $reach_x}],[expr {$y / $reach_y}]" [list $x $y]
            odb::dbSBox_create $wire $via $x $y STRIPE
            incr count
        }
    }
    return $count
}

# Block pins on every strap of the net on one layer.
proc narrow_strap_pins {net_name layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}

# The grid check follows the shapes of a supply net alone, so it passes a
# cell whose supply pin is on no net and a macro that no via reaches. This
# fails the stage on either.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set loose {}
    set unreached {}
    set vias [dict create]

    foreach inst [$block getInsts] {
        set macro [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            if {!$macro} continue

            # vias of the net by the layers that they join
            set name [$net getName]
            if {![dict exists $vias $name]} {
                set found {}
                foreach wire [$net getSWires] {
                    foreach box [$wire getWires] {
                        if {![$box isVia]} continue
                        set via [$box getTechVia]
                        if {$via eq "NULL"} { set via [$box getBlockVia] }
                        lappend found [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                dict set vias $name $found
            }
            set reached 0
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                foreach via [dict get $vias $name] {
                    lassign $via bottom top x0 y0 x1 y1
                    if {[$layer getName] ni [list $bottom $top]} continue
                    if {$x1 <= [$rect xMin] || $x0 >= [$rect xMax] || $y1 <= [$rect yMin] || $y0 >= [$rect yMax]} continue
                    set reached 1
                    break
                }
                if {$reached} break
            }
            if {!$reached} { lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }

    set faults {}
    if {[llength $loose]} {
        lappend faults "[llength $loose] supply pins on no supply net, such as [join [lrange $loose 0 4] {, }]"
    }
    if {[llength $unreached]} {
        lappend faults "[llength $unreached] macro supply pins that no via reaches, such as [join [lrange $unreached 0 4] {, }]"
    }
    if {[llength $faults]} {
        error "supply: [join $faults {; }]"
    }
    puts "supply: every supply pin is on its net, and every macro supply pin has a via"
}
