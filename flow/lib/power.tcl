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

# Cuts in rows at every crossing of the net's straps on two adjacent layers,
# as many as fit along the crossing at the given cut spacing. The lower
# layer's shapes may be any of the net's wires, the upper its straps.
proc strap_via_rows {net_name via_name spacing lower_shapes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set via [[ord::get_db_tech] findVia $via_name]
    set upper [$via getTopLayer]
    set cut_x 0
    set cut_y 0
    set margin 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            set cut_x [$box getDX]
            set cut_y [$box getDY]
        }
    }
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $upper} {
            set margin [expr {max($margin, ([$box getDX] - $cut_x) / 2, ([$box getDY] - $cut_y) / 2)}]
        }
    }
    set gap [expr {round($spacing * $dbu)}]
    set net [$block findNet $net_name]

    set uppers {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $upper} {
                lappend uppers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach low $lower_shapes {
        lassign $low lx0 ly0 lx1 ly1
        foreach high $uppers {
            lassign $high hx0 hy0 hx1 hy1
            set x0 [expr {max($lx0, $hx0)}]
            set x1 [expr {min($lx1, $hx1)}]
            set y0 [expr {max($ly0, $hy0)}]
            set y1 [expr {min($ly1, $hy1)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            if {$x1 - $x0 >= $y1 - $y0} {
                set step [expr {$cut_x + $gap}]
                set room [expr {$x1 - $x0 - 2 * $margin - $cut_x}]
                set along x
            } else {
                set step [expr {$cut_y + $gap}]
                set room [expr {$y1 - $y0 - 2 * $margin - $cut_y}]
                set along y
            }
            if {$room < 0} continue
            set cuts [expr {$room / $step + 1}]
            set first [expr {($room - ($cuts - 1) * $step) / 2 + $margin}]
            for {set index 0} {$index < $cuts} {incr index} {
                if {$along eq "x"} {
                    set x [expr {$x0 + $first + $index * $step + $cut_x / 2}]
                    set y [expr {($y0 + $y1) / 2}]
                } else {
                    set x [expr {($x0 + $x1) / 2}]
                    set y [expr {$y0 + $first + $index * $step + $cut_y / 2}]
                }
                odb::dbSBox_create $wire $via $x $y STRIPE
                incr count
            }
        }
    }
    return $count
}

# A net's straps on one layer, lengthened at both ends, so that the last
# cuts of a crossing at a strap's end keep their end enclosure.
proc extend_strap_ends {net_name layer_name length} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set net [$block findNet $net_name]
    set reach [expr {round($length * $dbu)}]
    set ends {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
            lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach end $ends {
        lassign $end x0 y0 x1 y1
        if {[$layer getDirection] eq "VERTICAL"} {
            odb::dbSBox_create $wire $layer $x0 [expr {$y0 - $reach}] $x1 [expr {$y0 + $reach}] STRIPE
            odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $reach}] $x1 [expr {$y1 + $reach}] STRIPE
        } else {
            odb::dbSBox_create $wire $layer [expr {$x0 - $reach}] $y0 [expr {$x0 + $reach}] $y1 STRIPE
            odb::dbSBox_create $wire $layer [expr {$x1 - $reach}] $y0 [expr {$x1 + $reach}] $y1 STRIPE
        }
    }
    return [llength $ends]
}

# Every strap of the net on the lower layer must run past the edges of the
# upper layer's straps that it meets, by the cut's end enclosure, so that
# the cuts at its ends keep it. Fails the stage otherwise.
proc check_strap_end_enclosure {net_name lower_name upper_name enclosure} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set lower [$tech findLayer $lower_name]
    set upper [$tech findLayer $upper_name]
    set vertical [expr {[$lower getDirection] eq "VERTICAL"}]
    set reach [expr {round($enclosure * $dbu)}]
    set net [$block findNet $net_name]

    set wires [dict create]
    set crossings {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box getTechLayer] eq $lower} {
                set key [expr {$vertical ? "[$box xMin] [$box xMax]" : "[$box yMin] [$box yMax]"}]
                set low [expr {$vertical ? [$box yMin] : [$box xMin]}]
                set high [expr {$vertical ? [$box yMax] : [$box xMax]}]
                if {[dict exists $wires $key]} {
                    lassign [dict get $wires $key] old_low old_high
                    set low [expr {min($low, $old_low)}]
                    set high [expr {max($high, $old_high)}]
                }
                dict set wires $key [list $low $high]
            } elseif {[$box getTechLayer] eq $upper} {
                lappend crossings $rect
            }
        }
    }

    set short {}
    dict for {key span} $wires {
        lassign $key across0 across1
        lassign $span low high
        set first ""
        set last ""
        foreach rect $crossings {
            lassign $rect x0 y0 x1 y1
            if {$vertical} {
                if {$x1 <= $across0 || $x0 >= $across1 || $y1 <= $low || $y0 >= $high} continue
                set edge0 $y0
                set edge1 $y1
            } else {
                if {$y1 <= $across0 || $y0 >= $across1 || $x1 <= $low || $x0 >= $high} continue
                set edge0 $x0
                set edge1 $x1
            }
            if {$first eq "" || $edge0 < $first} { set first $edge0 }
            if {$last eq "" || $edge1 > $last} { set last $edge1 }
        }
        if {$first eq ""} continue
        if {$low > $first - $reach || $high < $last + $reach} {
            lappend short [format "%.3f" [expr {($across0 + $across1) / 2.0 / $dbu}]]
        }
    }
    if {[llength $short]} {
        error "supply: [llength $short] $net_name straps on $lower_name end inside their last $upper_name crossing, such as at [join [lrange $short 0 4] {, }] um"
    }
    puts "supply: every $net_name strap on $lower_name runs $enclosure um past its $upper_name crossings ([dict size $wires] straps)"
}
