# ----------------------------------------------------------------------------
# place.tcl : top scan stitching and placement
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl
stage_open floorplan

set block [ord::get_db_block]

# ============================================================================
# First placement
# ============================================================================

global_placement -density $place_density

# ============================================================================
# Spine
# ============================================================================

set dbu [$block getDbUnitsPerMicron]
set spine_low  [[[$block findInst u_engine_1] getBBox] yMax]
set spine_high [[[$block findInst u_engine_0] getBBox] yMin]
set spine_middle [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# ============================================================================
# Reset trees
# ============================================================================

# Both resets reach the eight engines across the die under the bound of one
# clk_core period, so each gets a trunk of its own, placed along the spine.
set reset_cells [concat \
    [reset_tree rst_core_n [expr {$spine_middle + $reset_offset}] $reset_trunk_cell $reset_tap_cell] \
    [reset_tree rst_ring_n [expr {$spine_middle - $reset_offset}] $reset_trunk_cell $reset_tap_cell]]
global_connect
detailed_placement
foreach name $reset_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $reset_cells]
set_dont_touch [get_nets [lmap name $reset_cells { string cat $name _out }]]

# ============================================================================
# Scan chains
# ============================================================================

# Each top chain joins four engine chains of one clock and a share of the
# top's flops of that clock. Engine chains 0 to 14 are on clk_core and 15 on
# clk_ring; they are grouped column by column, west to east.
set engine_chains {clk_core {} clk_ring {}}
foreach column {0 1 2 3} {
    foreach engine [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        for {set chain 0} {$chain < 16} {incr chain} {
            set clock [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
            dict lappend engine_chains $clock [chain_block_element u_engine_$engine $chain]
        }
    }
}

set flops [scan_flops_by_clock]
foreach clock [dict keys $flops] {
    if {$clock ni {clk_core clk_ring}} { error "place: scan flops on clock $clock" }
}

# Top flops are dealt to the chains of their clock in order of x, so that
# every chain has flops all along the spine for its way out and back.
set chains {}
set index 0
foreach {clock count} [list clk_core $core_chains clk_ring $ring_chains] {
    set own {}
    if {[dict exists $flops $clock]} { set own [dict get $flops $clock] }
    set shares [lrepeat $count {}]
    set rank 0
    foreach flop [lsort -integer -index 2 $own] {
        lset shares [expr {$rank % $count}] end+1 $flop
        incr rank
    }
    set groups [scan_split [dict get $engine_chains $clock] $count]
    foreach share $shares group $groups {
        set elements [chain_order $share $group [expr {$spine_low - round($spine_reach * $dbu)}] \
            [expr {$spine_high + round($spine_reach * $dbu)}] $centre]
        lappend chains $index $clock [scan_fix_chain_end $elements $clock]
        incr index
    }
}

foreach {index clock elements} $chains {
    scan_connect_chain $index $elements "scan_in\[$index\]" "scan_out\[$index\]"
    puts [format "scan: chain %d on %s, %d elements, %.0f um of hops" $index $clock [llength $elements] \
        [chain_length $elements]]
}
scan_write_chains $build_dir/scan_chains.txt $chains

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density -skip_initial_place

reset_reattach rst_core_n
reset_reattach rst_ring_n
layout_net_layers [reset_trunk_nets {rst_core_n rst_ring_n}] $reset_layers

ports_buffer_bare $port_buffer

# Each load of a tie cell gets a tie of its own beside it, so that no tie
# net runs far on the tie's weak drive
repair_tie_fanout -separation 1.0

# Wires between the north strip and the spine cross the engines on M7,
# where no repeater can stand. Repair would pile their repeaters at the
# mouths of the middle channel, so each of these nets gets one strong
# buffer at its driver and is then held as it is.
set corridor [corridor_nets [expr {[[$block getDieArea] yMax] - round($north_strip * $dbu)}] \
    [expr {$spine_high + round($spine_reach * $dbu)}]]
set corridor [corridor_drive $corridor $corridor_buffer]
foreach net $corridor {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
puts "place: [llength $corridor] nets between the north strip and the spine held against repair"

# The router ran their long legs up the empty middle channel on M3, at
# three times M7's resistance, and their far loads then saw up to 445 ps of
# slew at the slow corner (run 010). They keep to M5 and above: held to M6
# and M7 alone, they left 352 shorts on M7 where they leave the spine.
layout_net_layers $corridor $corridor_layers

estimate_parasitics -placement
repair_design

# The scan enable and test mode are held by case analysis, which hides
# their nets from repair, so they get their buffer trees here
ports_repair_held $sdc_func

detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

# Every endpoint is constrained and clocked, and both supplies are whole
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock > $build_dir/place.setup.rpt
if {[file size $build_dir/place.setup.rpt] > 0} {
    error "place: the constraints leave gaps, listed in $build_dir/place.setup.rpt"
}
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Timing at the slow corner
# ============================================================================

estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/place.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/place.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

stage_save place
