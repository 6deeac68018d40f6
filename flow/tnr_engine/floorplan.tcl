# ----------------------------------------------------------------------------
# floorplan.tcl : engine die, macros, pins, taps and power grid
# ----------------------------------------------------------------------------

source flow/tnr_engine/setup.tcl

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x128.lef
read_lef $kit_dir/lef/fakeram_256x64.lef

read_verilog $build_dir/synth.v
link_design $design
stage_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops
# ============================================================================

scan_swap_flops $scan_enable

# ============================================================================
# Die size
# ============================================================================

# Macros by master and instance path
set line_macros  {}
set state_macros {}
set cell_area    0.0
set macro_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {[$master getName] eq "fakeram_256x128" &&
        [regexp {^u_line_store\.g_pair\\?\[(\d+)\\?\]\.u_(even|odd)\.u_macro$} $name -> pair word]} {
        dict set line_macros $pair $word $inst
    } elseif {[$master getName] eq "fakeram_256x64" &&
              [regexp {^u_mstate\..*u_bank_(\d)\.u_macro$} $name -> bank]} {
        dict set state_macros $bank $inst
    } else {
        error "floorplan: macro $name ([$master getName]) has no place in the floorplan"
    }
}
if {[dict size $line_macros] != 6 || [dict size $state_macros] != 2} {
    error "floorplan: found [dict size $line_macros] line store pairs and [dict size $state_macros] motion-state banks"
}

set line_master  [[dict get $line_macros 0 even] getMaster]
set state_master [[dict get $state_macros 0] getMaster]
set line_width   [expr {[$line_master getWidth] / double($dbu)}]
set line_height  [expr {[$line_master getHeight] / double($dbu)}]
set state_width  [expr {[$state_master getWidth] / double($dbu)}]
set state_height [expr {[$state_master getHeight] / double($dbu)}]

# Two macros of a pair stacked over the south strip set the core height.
set south_strip   10.0
set pin_channel   10.0
set site_width    0.054
set row_height    0.270
set column_pitch  [expr {$line_width + $pin_channel}]
set bank_width    [expr {3 * $column_pitch}]
set stack_gap     0.5
set core_height   [expr {ceil((2 * $line_height + $stack_gap + $south_strip) / $row_height) * $row_height}]

# Standard cells of the scan netlist plus macros over the core come to the
# starting utilization; the centre can't be narrower than the state macros.
set core_width  [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
set least_width [expr {2 * $bank_width + 2 * $state_width + $pin_channel + 2 * $macro_halo}]
if {$core_width < $least_width} {
    puts "floorplan: the netlist needs a core $core_width um wide, the macros $least_width um"
    set core_width $least_width
}
set core_width [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set centre  [expr {$die_width / 2.0}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Tracks
# ============================================================================

source $kit_dir/openRoad/make_tracks.tcl
stage_rules
reserve_soc_tracks $rules_reserved_tracks

# ============================================================================
# Macros
# ============================================================================

# Line store banks: one pair to a column, the even macro above the odd one.
# Read pins (the lower half of the pin edge) meet at mid-height, and the pin
# edge faces the column's channel towards the centre. Placement puts pins on
# the M4 tracks, which moves a macro by up to a track.
proc place_pair {odd even x y odd_orient even_orient gap} {
    place_macro -macro_name [$odd getName] -location [list $x $y] -orientation $odd_orient
    set top [expr {[[$odd getBBox] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    place_macro -macro_name [$even getName] -location [list $x [expr {$top + $gap}]] -orientation $even_orient
}

set macro_y0 [expr {$core_y0 + $south_strip}]
for {set column 0} {$column < 3} {incr column} {
    set west_x [expr {$core_x0 + $column * $column_pitch}]
    place_pair [dict get $line_macros $column odd] [dict get $line_macros $column even] \
        $west_x $macro_y0 R180 MY [expr {$stack_gap / 2}]

    set east_pair [expr {3 + $column}]
    set east_x [expr {$core_x1 - $line_width - $column * $column_pitch}]
    place_pair [dict get $line_macros $east_pair odd] [dict get $line_macros $east_pair even] \
        $east_x $macro_y0 MX R0 [expr {$stack_gap / 2}]
}

# Motion-state banks at the north end of the centre, pins facing each other
set state_y [expr {$core_y1 - $state_height - $stack_gap / 2}]
place_macro -macro_name [[dict get $state_macros 0] getName] \
    -location [list [expr {$centre - $pin_channel / 2 - $state_width}] $state_y] -orientation MY
place_macro -macro_name [[dict get $state_macros 1] getName] \
    -location [list [expr {$centre + $pin_channel / 2}] $state_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ============================================================================
# Ring region
# ============================================================================

# The clk_ring registers and gates stay in the south strip at the inner end
# of the west bank, near the ring pins. Left free, a small change of the
# netlist moved them 70 um north, and the clk_ring tree came 65 ps later.
set region_x0 [expr {$core_x0 + $bank_width - $pin_channel}]
set region_x1 [expr {$region_x0 + 70.0}]
set region_y1 [expr {$core_y0 + 2 * $south_strip}]
set ring_region [odb::dbRegion_create $block ring_registers]
odb::dbBox_create $ring_region [expr {round($region_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}]
set ring_members 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[scan_clock_port $clock_pin] ne "clk_ring"} continue
    $ring_region addInst $inst
    incr ring_members
}
puts [format "floorplan: %d clk_ring registers and gates in x %.1f to %.1f, y %.1f to %.1f um" \
    $ring_members $region_x0 $region_x1 $core_y0 $region_y1]

# ============================================================================
# Pins
# ============================================================================

# All pins on the south edge, by interface. Clocks are on M6, on the second
# track, which is no reserved one: a via on the first would reach past the
# die's edge.
set clock_y [expr {[lindex [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]] 1] / double($dbu)}]
place_pin -pin_name clk_core -layer M6 -location [list $centre $clock_y] -pin_size {0.576 0.032}

set pin_pitch 0.3
proc pin_region {names from to} {
    set_io_pin_constraint -region bottom:[format %.3f $from]-[format %.3f $to] -pin_names $names
}
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set window   [port_names {win_valid win_data[*] win_last win_ready}]
set output   [port_names {out_valid out_data[*] out_last out_ready}]
set request  [port_names {req_valid req_kind[*] req_ready}]
set seam     [port_names {seam_in_valid seam_in_data[*] seam_in_ready seam_out_valid seam_out_data[*] seam_out_ready}]
set control  [port_names {ctl_frame_start ctl_frame_done}]
set ring     [port_names {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]
set test     [port_names {scan_en test_mode scan_in[*] scan_out[*] rst_core_n rst_ring_n}]

# window west of the clock, output east of it
set gap 2.0
set window_x1 [expr {$centre - $gap}]
set window_x0 [expr {$window_x1 - [llength $window] * $pin_pitch}]
set request_x0 [expr {$window_x0 - [llength $request] * $pin_pitch - $gap}]
set output_x0 [expr {$centre + $gap}]
set output_x1 [expr {$output_x0 + [llength $output] * $pin_pitch}]
set seam_x1 [expr {$output_x1 + $gap + [llength $seam] * $pin_pitch}]
set control_x1 [expr {$seam_x1 + $gap + [llength $control] * $pin_pitch}]

# ring and test at the west end, clk_ring between them
set ring_x0 [expr {$core_x0 + 2 * $gap}]
set ring_x1 [expr {$ring_x0 + [llength $ring] * $pin_pitch}]
set ring_clock_x [expr {$ring_x1 + $gap / 2}]
set test_x0 [expr {$ring_clock_x + $gap / 2}]
set test_x1 [expr {$test_x0 + [llength $test] * $pin_pitch}]
if {$test_x1 > $request_x0 || $control_x1 > $core_x1} {
    error "floorplan: the pin groups need more than the south edge"
}
place_pin -pin_name clk_ring -layer M6 -location [list $ring_clock_x $clock_y] -pin_size {0.576 0.032}

pin_region $request $request_x0 [expr {$window_x0 - $gap}]
pin_region $window  $window_x0  $window_x1
pin_region $output  $output_x0  $output_x1
pin_region $seam    [expr {$output_x1 + $gap}] $seam_x1
pin_region $control [expr {$seam_x1 + $gap}] $control_x1
pin_region $ring    $ring_x0 $ring_x1
pin_region $test    $test_x0 $test_x1

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps and keep-outs
# ============================================================================

# Rows are cut around every macro by the halo, which keeps cells out of it.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Power grid
# ============================================================================

# M5 and M6 straps lose a track in four to the SoC, and a strap wider than
# the minimum would need 72 nm to a reserved track. Each strap is therefore
# two wires of minimum width on the outer free tracks between two reserved
# ones. pdngen draws the first M5 wire with its via stacks down to the
# rails, and the second is drawn apart without them, because the M4 pads of
# two stacks 96 nm apart are wide metal to the router and break its 72 nm
# spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A strap of each net every 2.688 um: at 5.376 the thin straps and the via
# stacks between them left 1.9% of drop on the top rows beside the
# motion-state macros and 1.04% in the line store channels.
set strap_pitch 2.688
set m5_groups [free_track_groups M5 [expr {$core_x0 + 2.0}] $core_x1 [expr {$strap_pitch / 2}]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_offset [expr {[lindex $m5_groups 0 0] - $core_x0}]
add_pdn_stripe -grid core -layer M5 -width 0.024 -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - 0.024}] -offset $m5_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Second M5 wires, M6 straps, their vias to M5 and the block's power pins
foreach {power ground} $m5_groups {
    narrow_straps VDD M5 [list [lindex $power end]]
    if {$ground ne ""} { narrow_straps VSS M5 [list [lindex $ground end]] }
}
set m6_groups [free_track_groups M6 [expr {$core_y0 + 2.0}] $core_y1 [expr {$strap_pitch / 2}]]
foreach {power ground} $m6_groups {
    narrow_straps VDD M6 [list [lindex $power 0] [lindex $power end]]
    if {$ground ne ""} { narrow_straps VSS M6 [list [lindex $ground 0] [lindex $ground end]] }
}
foreach net {VDD VSS} {
    puts "power: $net [narrow_strap_vias $net VIA56 0.034] vias M5 to M6, [narrow_strap_pins $net M6] pins on M6"
}

block_soc_tracks $rules_reserved_tracks

stage_save floorplan
