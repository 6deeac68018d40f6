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
# AXI port stage
# ============================================================================

# The registers at the AXI pins stand under their pins, spread along the
# north strip, and every other cell leaves the strip for the spine. Left to
# the placer, both ends of about 600 nets between the strip and the spine
# met within 40 um of the die's centre, where they crossed the engines side
# by side, and the slowest broke the slew limit (runs/020). The strip is
# closed to the placer until the cells are placed.
set north_low  [expr {[[$block getDieArea] yMax] - round($north_strip * $dbu)}]
set north_high [[$block getCoreArea] yMax]
set anchored [port_stage_anchor [port_stage_cells axi_*] $north_low $north_high]
set evicted [corridor_evict $anchored $spine_high]
puts "place: [llength $anchored] cells of the AXI port stage under their pins, $evicted others moved to the spine"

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
foreach inst $anchored {
    $inst setPlacementStatus FIRM
}
set strip [odb::dbBlockage_create $block [[$block getCoreArea] xMin] $north_low [[$block getCoreArea] xMax] $north_high]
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
odb::dbBlockage_destroy $strip
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

# Timing-driven placement buffers each long net from the spine to the strip
# near its far pin. Moved to the spine, such buffers left one crossing for
# each pin of the strip (1,862 in all), so they are removed, and repair
# buffers the nets again once the crossings have their legs.
set rebuffers [get_cells -quiet rebuffer*]
if {[llength $rebuffers]} {
    remove_buffers {*}$rebuffers
}
puts "place: [llength $rebuffers] buffers of timing-driven placement removed"
puts "place: [corridor_evict $anchored $spine_high] cells that timing-driven placement left above the spine moved to it"

reset_reattach rst_core_n
reset_reattach rst_ring_n
layout_net_layers [reset_trunk_nets {rst_core_n rst_ring_n}] $reset_layers

ports_buffer_bare $port_buffer

# Each load of a tie cell gets a tie of its own beside it, so that no tie
# net runs far on the tie's weak drive
repair_tie_fanout -separation 1.0

# Wires between the north strip and the spine cross the engines on M7,
# where no repeater can stand. Each gets a leg of its own under its pin,
# found on the legal placement: on the global one, 400 of the 600 nets that
# cross once the cells stand in rows were not yet across (run 019).
detailed_placement
corridor_catch place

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
