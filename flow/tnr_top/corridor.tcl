# ----------------------------------------------------------------------------
# corridor.tcl : nets between the north strip and the spine
# ----------------------------------------------------------------------------

# Signal nets with a pin above the north strip's lower edge and another
# below the spine's upper edge (both in database units); ports count at
# their pins, and engine pins not at all. Clock nets, and those of the
# clock gates' outputs, are left to the tree, and nets of many pins (the
# scan enable) to repair, which builds their trees.
proc corridor_nets {north_low spine_high} {
    set block [ord::get_db_block]
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getName] in $clocks} continue
        if {[$net isDoNotTouch] || [$net getITermCount] > $::corridor_fanout} continue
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

# ============================================================================
# AXI port stage
# ============================================================================

proc corridor_is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc corridor_is_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc corridor_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# The cells of the AXI port stage, as a dict from port to cells: the
# register that captures an input or launches an output, the buffers and
# inverters between it and the pin, and the gate that feeds the register
# its own output back (a load enable), with the inverter on the way back.
proc port_stage_cells {pattern} {
    set block [ord::get_db_block]
    set stage {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set cells {}
        set registers {}
        if {[$bterm getIoType] eq "INPUT"} {
            set front [list $net]
            for {set depth 0} {$depth < 2 && [llength $front]} {incr depth} {
                set next {}
                foreach hop $front {
                    foreach iterm [$hop getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[corridor_is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                            lappend registers $inst
                        } elseif {[corridor_is_buffer $inst]} {
                            lappend cells $inst
                            lappend next [corridor_output_net $inst]
                        }
                    }
                }
                set front [lsearch -all -inline -not -exact $next NULL]
            }
        } else {
            set hop $net
            for {set depth 0} {$depth < 3 && $hop ne "NULL"} {incr depth} {
                set driver ""
                foreach iterm [$hop getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq ""} break
                if {[corridor_is_register $driver]} {
                    lappend registers $driver
                    break
                }
                if {![corridor_is_buffer $driver]} break
                lappend cells $driver
                set hop [[$driver findITerm A] getNet]
            }
        }
        foreach register $registers {
            lappend cells $register
            set own [list [corridor_output_net $register]]
            foreach iterm [[lindex $own 0] getITerms] {
                if {[$iterm isInputSignal] && [corridor_is_buffer [$iterm getInst]]} {
                    lappend own [corridor_output_net [$iterm getInst]]
                    set inverter([corridor_output_net [$iterm getInst]]) [$iterm getInst]
                }
            }
            set data [[$register findITerm D] getNet]
            if {$data eq "NULL"} continue
            set gate ""
            foreach iterm [$data getITerms] {
                if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
            }
            if {$gate eq "" || [corridor_is_register $gate] || [[$gate getMaster] isBlock]} continue
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] in $own} {
                    lappend cells $gate
                    if {[info exists inverter([$iterm getNet])]} { lappend cells $inverter([$iterm getNet]) }
                    break
                }
            }
        }
        if {[llength $registers]} {
            dict set stage [$bterm getName] [lsort -unique $cells]
        }
    }
    return $stage
}

# Moves each port's stage to its pin's x in the middle of the north strip,
# and every clock gate whose registers are all in the stage to the mean x
# of those registers; returns the cells moved.
proc port_stage_anchor {stage north_low north_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set y [expr {($north_low + $north_high) / 2}]
    set moved {}
    set member {}
    dict for {port cells} $stage {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach inst $cells {
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            dict set member [$inst getName] $x
            lappend moved $inst
        }
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]
            if {![dict exists $member $name]} { set xs {}; break }
            lappend xs [dict get $member $name]
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        lappend moved $inst
    }
    return $moved
}

# Moves every placed cell above the spine but those kept to the spine's
# upper edge at its own x; returns how many. Placement can leave cells over
# an engine's edge, and legalisation would put them in the north strip.
proc corridor_evict {keep spine_high} {
    set block [ord::get_db_block]
    set y [expr {$spine_high - round($::landing_depth * [$block getDbUnitsPerMicron])}]
    set names [dict create]
    foreach inst $keep { dict set names [$inst getName] 1 }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $names [$inst getName]]} continue
        lassign [$inst getLocation] x at
        if {$at > $spine_high} {
            $inst setLocation $x $y
            incr count
        }
    }
    return $count
}

# ============================================================================
# Crossings under the pins
# ============================================================================

proc corridor_new_buffer {name cell x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "corridor: no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Splits each net between the north strip and the spine so that its long
# leg is one straight wire across the engines at the x of its north end:
# a strong buffer at a north driver with a landing buffer below it at the
# spine's upper edge, or, for a driver in the spine, a strong buffer there
# under the north loads. The legs are held against repair on the corridor's
# layers, and the spine's ends stay open to it. Returns the legs.
proc corridor_cross {nets north_low spine_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set landing_y [expr {$spine_high - round($::landing_depth * $dbu)}]
    set legs {}
    set index 0
    foreach net $nets {
        while {[$block findNet corridor_net_$index] ne "NULL"} { incr index }

        # Pins by side, ports among them, as {pin x y}
        set driver ""
        set north {}
        set south {}
        foreach pin [concat [$net getITerms] [$net getBTerms]] {
            set box [$pin getBBox]
            set place [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[string match *dbBTerm* $pin]} {
                set drives [expr {[$pin getIoType] eq "INPUT"}]
            } else {
                set drives [$pin isOutputSignal]
            }
            if {$drives} {
                set driver $place
            } elseif {[lindex $place 2] >= $north_low} {
                lappend north $place
            } else {
                lappend south $place
            }
        }
        if {$driver eq ""} {
            puts "corridor: [$net getName] has no driver, left as it is"
            continue
        }
        lassign $driver - x y
        if {$y >= $north_low} {
            set launch [corridor_new_buffer corridor_buffer_$index $::corridor_buffer $x [expr {min($y, [[$block getCoreArea] yMax] - 1000)}]]
            set leg [odb::dbNet_create $block corridor_net_$index]
            [$launch findITerm A] connect $net
            [$launch findITerm Y] connect $leg
            set landing [corridor_new_buffer corridor_landing_$index $::landing_buffer $x $landing_y]
            set spine [odb::dbNet_create $block corridor_spine_$index]
            [$landing findITerm A] connect $leg
            [$landing findITerm Y] connect $spine
            set moved $south
            set target $spine
        } else {
            set xs [lmap place $north { lindex $place 1 }]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set launch [corridor_new_buffer corridor_buffer_$index $::corridor_buffer $x $landing_y]
            set leg [odb::dbNet_create $block corridor_net_$index]
            [$launch findITerm A] connect $net
            [$launch findITerm Y] connect $leg
            set moved $north
            set target $leg
        }
        # A port buffer is held, and is let go while its pin moves
        foreach place $moved {
            set pin [lindex $place 0]
            set held 0
            if {![string match *dbBTerm* $pin]} {
                set held [[$pin getInst] isDoNotTouch]
                [$pin getInst] setDoNotTouch 0
            }
            $pin disconnect
            $pin connect $target
            if {$held} { [$pin getInst] setDoNotTouch 1 }
        }
        $leg setDoNotTouch 1
        $launch setDoNotTouch 1
        lappend legs $leg
    }
    global_connect
    if {[llength $legs]} {
        layout_net_layers $legs $::corridor_layers
    }
    return $legs
}

# Every net that crosses and is not yet held gets its leg; returns how
# many. Repairs and legalisation can put new nets across.
proc corridor_catch {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set north_low [expr {[[$block getDieArea] yMax] - round($::north_strip * $dbu)}]
    set spine_high [[[$block findInst u_engine_0] getBBox] yMin]
    set nets [corridor_nets $north_low [expr {$spine_high + round($::spine_reach * $dbu)}]]
    set legs [corridor_cross $nets $north_low $spine_high]
    puts "$stage: [llength $legs] nets between the north strip and the spine given a leg of their own"
    return [llength $legs]
}
