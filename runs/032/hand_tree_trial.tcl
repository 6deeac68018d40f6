# ----------------------------------------------------------------------------
# hand_tree_trial.tcl : run 032, the engine's clk_core tree placed by hand
# ----------------------------------------------------------------------------

# Opens the placed engine of the build folder and builds both trees as the
# clock stage does. The clk_core tree is then taken out again, its gates
# are copied into groups of at most COPY_SIZE registers with GATE_CELL as
# their master, and the ungated registers are grouped the same way behind
# a LEAF_CELL each. A root of ROOT_CELL at the clock pin then feeds these
# sinks through a tree of BUFFER_CELL: each node sits at the centre of its
# sinks and splits them in four by halves, down to LEAF_FANOUT sinks, with
# a relay buffer every HOP um on longer ways. The figures are printed on
# the clock stage's estimates. Saves nothing.

source flow/tnr_engine/setup.tcl
source runs/032/trace.tcl
source runs/032/copies.tcl
stage_open place
ports_buffer_bare $port_buffer every
clock_buffer_macros clk $macro_clock_buffer
detailed_placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_core] getNet]

# Takes out every buffer that the tree builder put on clk_core's network,
# gated subtrees included: each one's loads go back to its input net.
proc strip_tree {port_net} {
    set block [ord::get_db_block]
    set removed 0
    set pending [list $port_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set again 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} { $load disconnect; $load connect $net }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
        if {$again} { lappend pending $net }
    }
    puts "hand tree: $removed clk_core tree buffers taken out"
}
strip_tree $port_net

proc hand_sort {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
}
proc hand_halves {items} {
    set sorted [hand_sort $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc hand_quarters {items} {
    lassign [hand_halves $items] a b
    return [list {*}[hand_halves $a] {*}[hand_halves $b]]
}
proc hand_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set buffers 0
proc hand_buffer {master input place} {
    global buffers
    set block [ord::get_db_block]
    set name hand_clock_$buffers
    incr buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    return $output
}

# Relay buffers every HOP um from one place to another; returns the net
# and place of the last
proc hand_relay {net from to} {
    global dbu
    set hop [expr {$::env(HOP) * $dbu}]
    while {[hand_distance $from $to] > $hop} {
        set f [expr {double($hop) / [hand_distance $from $to]}]
        set place [list [expr {round([lindex $from 0] + $f * ([lindex $to 0] - [lindex $from 0]))}] \
                        [expr {round([lindex $from 1] + $f * ([lindex $to 1] - [lindex $from 1]))}]]
        set net [hand_buffer $::env(BUFFER_CELL) $net $place]
        set from $place
    }
    return [list $net $from]
}

proc hand_node {net from items} {
    set centre [copies_centroid $items]
    lassign [hand_relay $net $from $centre] net from
    set output [hand_buffer $::env(BUFFER_CELL) $net $centre]
    if {[llength $items] <= $::env(LEAF_FANOUT)} {
        foreach item $items {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $output
        }
        return
    }
    foreach part [hand_quarters $items] {
        if {[llength $part]} { hand_node $output $centre $part }
    }
}

set sinks [copies_make clk_core $::env(COPY_SIZE) $::env(GATE_CELL)]
set registers {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match macro_clock_* [$inst getName]]} {
        lappend sinks [list $iterm {*}[copies_center $inst]]
    } else {
        lappend registers [list $iterm {*}[copies_center $inst]]
    }
}
set leaves 0
foreach group [copies_split $registers $::env(COPY_SIZE)] {
    set place [copies_centroid $group]
    set output [hand_buffer $::env(LEAF_CELL) $port_net $place]
    foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
    }
    set leaf [$output getFirstOutput]
    lappend sinks [list [[$leaf getInst] findITerm A] {*}$place]
    incr leaves
}
foreach item $sinks { [lindex $item 0] disconnect }
set box [[$block findBTerm clk_core] getBBox]
set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $dbu}]]
set root [hand_buffer $::env(ROOT_CELL) $port_net $pin]
foreach part [hand_quarters $sinks] {
    if {[llength $part]} { hand_node $root $pin $part }
}
puts "hand tree: $leaves leaf buffers, [llength $sinks] sinks, $buffers buffers in all"

detailed_placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
foreach clock {clk_core clk_ring} { clock_figures $clock }
trace_latest clk_core
