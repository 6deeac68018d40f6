# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitching by location
# ----------------------------------------------------------------------------

# ============================================================================
# Flop swap
# ============================================================================

# Replaces every rising-edge flop (DFFHQN by SDFH) at the same drive and
# threshold. Falling-edge flops stay out, since a chain shifts on one edge. The new cell takes the old name, so registers
# keep pairing with the RTL. SI takes the D net until the chains are stitched.
proc scan_swap_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set kept {}

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF(H)QNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
            if {[regexp {^DFF} $master]} { lappend kept "[$inst getName] ($master)" }
            continue
        }
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan_swap_flops: no scan twin for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}__unscanned"
        set scan [odb::dbInst_create $block $twin $name]
        foreach pin {D CLK QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        if {[dict get $nets D] ne "NULL"} { [$scan findITerm SI] connect [dict get $nets D] }
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, [llength $kept] left without a scan twin"
    foreach entry $kept { puts "scan:   not scanned: $entry" }
    return $swapped
}

# ============================================================================
# Clock domains
# ============================================================================

# The clock port that reaches a register's clock pin, through buffers,
# inverters and clock gates of the netlist before the tree is built.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# True where the flop's D comes straight from a register of another clock,
# which makes it the first stage of a synchronizer.
proc scan_first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL" && [scan_clock_port $clock_pin] ne $clock} { return 1 }
    }
    return 0
}

# ============================================================================
# Stitching
# ============================================================================

# Orders elements along horizontal bands, west to east and back, so that
# each chain covers one area of the die.
proc scan_serpentine {elements band} {
    set keyed {}
    foreach element $elements {
        lassign $element kind name x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $element]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# Splits ordered elements into the given number of chains of near equal length.
proc scan_split {elements count} {
    set chains {}
    set total [llength $elements]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $elements $first $last]
    }
    return $chains
}

# Connects one chain: the scan-in port, each element's scan input and output
# in turn, then the scan-out port. An element is {kind name x y}: a flop, or
# {block instance scan_in_pin scan_out_pin} for a hardened block's chain.
proc scan_connect_chain {chain_index elements in_port out_port} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $in_port] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_port]
        [$block findBTerm $in_port] connect $previous
    }
    foreach element $elements {
        lassign $element kind name
        if {$kind eq "flop"} {
            set inst [$block findInst $name]
            set input [$inst findITerm SI]
            set output [$inst findITerm QN]
        } else {
            lassign [lindex $element 4] instance in_pin out_pin
            set inst [$block findInst $instance]
            set input [$inst findITerm $in_pin]
            set output [$inst findITerm $out_pin]
        }
        $input disconnect
        $input connect $previous
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain_index}_[$inst getName]"]
            $output connect $previous
        }
    }

    # the scan-out port leaves its tie for the last scan output
    set port [$block findBTerm $out_port]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match TIE* [$master getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
}

# Flops of the block grouped by clock port: {clock {{flop name x y} ..} ..}
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_port [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend groups $clock [list flop [$inst getName] $x $y]
    }
    return $groups
}

# Moves a synchronizer's first stage away from the end of a chain by
# swapping it with the nearest flop before it that is none.
proc scan_fix_chain_end {elements clock} {
    set block [ord::get_db_block]
    set last [expr {[llength $elements] - 1}]
    set element [lindex $elements $last]
    if {[lindex $element 0] ne "flop" || ![scan_first_stage [$block findInst [lindex $element 1]] $clock]} {
        return $elements
    }
    for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
        set other [lindex $elements $position]
        if {[lindex $other 0] eq "flop" && [scan_first_stage [$block findInst [lindex $other 1]] $clock]} continue
        set elements [lreplace $elements $position $position $element]
        return [lreplace $elements $last $last $other]
    }
    error "scan_fix_chain_end: every flop of the chain is a synchronizer's first stage"
}

# Writes one line per chain: index, clock, length, then its elements; a
# hardened block's chain is written as instance:scan_in_pin:scan_out_pin.
proc scan_write_chains {path chains} {
    set file [open $path w]
    foreach {index clock elements} $chains {
        set names {}
        foreach element $elements {
            if {[lindex $element 0] eq "flop"} {
                lappend names [lindex $element 1]
            } else {
                lappend names [join [lindex $element 4] :]
            }
        }
        puts $file "chain $index $clock [llength $elements] [join $names]"
    }
    close $file
}
