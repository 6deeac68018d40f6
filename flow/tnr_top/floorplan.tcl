# ----------------------------------------------------------------------------
# floorplan.tcl : top die, engines, pins, taps and power grid
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $views_dir/tnr_engine.lef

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

# Engines by master and instance name
set engines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne "tnr_engine" || ![regexp {^u_engine_(\d)$} [$inst getName] -> number]} {
        error "floorplan: block [$inst getName] ([$master getName]) has no place in the floorplan"
    }
    dict set engines $number $inst
}
if {[dict size $engines] != 8} {
    error "floorplan: found [dict size $engines] engines"
}
set engine_master [[dict get $engines 0] getMaster]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# Four columns of two engines around the spine, a strip for the AXI and
# clock port buffers along the north edge
set die_width  [expr {4 * $engine_width + 3 * $channel + 2 * $edge}]
set die_height [expr {$edge + 2 * $engine_height + $spine + $north_strip}]
set die_width  [expr {ceil($die_width / 0.216) * 0.216}]
set die_height [expr {ceil($die_height / 0.270) * 0.270}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set centre    [expr {$die_width / 2.0}]
set spine_y0  [expr {$edge + $engine_height}]
set spine_y1  [expr {$spine_y0 + $spine}]
puts [format "floorplan: die %.3f x %.3f um, engines %.3f x %.3f um" $die_width $die_height $engine_width $engine_height]

# ============================================================================
# Tracks
# ============================================================================

source $kit_dir/openRoad/make_tracks.tcl
stage_rules
reserve_soc_tracks $rules_reserved_tracks

# ============================================================================
# Engines
# ============================================================================

# Column k: engine 2k in the north row with its pins down to the spine,
# engine 2k+1 mirrored in the south row with its pins up. Placement puts
# the engines' pins on tracks, which moves them by up to 60 nm, so channels
# are planned 0.1 um under their limit of 8 um.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$edge + $column * ($engine_width + $channel)}]
    place_macro -macro_name [[dict get $engines [expr {2 * $column}]] getName] \
        -location [list $x $spine_y1] -orientation R0
    place_macro -macro_name [[dict get $engines [expr {2 * $column + 1}]] getName] \
        -location [list $x $edge] -orientation MX
}
foreach inst [dict values $engines] {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# clk_core on M7 at the middle of the north edge, on a free track
set m7_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]]
set clock_x ""
foreach track $m7_tracks {
    if {$track >= round($centre * $dbu)} { set clock_x [expr {$track / double($dbu)}]; break }
}
place_pin -pin_name clk_core -layer M7 -location [list $clock_x [expr {$die_height - 0.288}]] -pin_size {0.032 0.576}

# clk_ring on M6 at the west end of the spine, beside the ring ports
set m6_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]]
set spine_middle [expr {round(($spine_y0 + $spine_y1) / 2 * $dbu)}]
foreach track $m6_tracks {
    if {$track >= $spine_middle} { set ring_clock_y [expr {$track / double($dbu)}]; break }
}
place_pin -pin_name clk_ring -layer M6 -location [list 0.288 $ring_clock_y] -pin_size {0.576 0.032}

set axi  [port_names {axi_*}]
set ring [port_names {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] ring_irq}]
set test [port_names {rst_core_n rst_ring_n scan_en test_mode scan_in[*] scan_out[*]}]

# AXI pins by channel and bit at an even pitch, centred on the north edge.
# Within a region, the pin placer packed each bus tight (the 256 read data
# pins in 52 um), and the nets that cross the engines below them then ran
# side by side.
set axi {}
foreach bus {ar aw w r b} {
    lappend axi {*}[lsort -dictionary [port_names axi_${bus}*]]
}
set axi_x [expr {$centre - ([llength $axi] - 1) * $axi_pin_pitch / 2}]
foreach port $axi {
    place_pin -pin_name $port -layer M3 -location [list $axi_x $die_height] -force_to_die_boundary
    set axi_x [expr {$axi_x + $axi_pin_pitch}]
}
set_io_pin_constraint -region left:[format %.3f [expr {$spine_y0 + 1}]]-[format %.3f [expr {$ring_clock_y - 1}]] -pin_names $ring
set_io_pin_constraint -region left:[format %.3f [expr {$ring_clock_y + 1}]]-[format %.3f [expr {$spine_y1 - 1}]] -pin_names $test

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps and keep-outs
# ============================================================================

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $engine_halo -halo_width_y $engine_halo

# The channels between engines are kept free of cells. Repair would
# otherwise fill them with repeaters for the wires between the north strip
# and the spine, and the router then overfills their M3 and M5 on the way
# to those repeaters. Their taps go too, as no cell is left to need them.
set north_top [expr {$die_height - $north_strip}]
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$edge + ($column + 1) * $engine_width + $column * $channel}]
    set x1 [expr {$x0 + $channel}]
    foreach {y0 y1} [list $edge $spine_y0 $spine_y1 $north_top] {
        set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        foreach inst [$block getInsts] {
            if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [lindex $box 0] && [$cell xMin] < [lindex $box 2]
                && [$cell yMax] > [lindex $box 1] && [$cell yMin] < [lindex $box 3]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbBlockage_create $block {*}$box
    }
}

# ============================================================================
# Power grid
# ============================================================================

# M7 straps keep off the reserved SoC tracks as in the engine: two wires of
# minimum width between two reserved tracks. M8 and M9 carry power alone,
# and a dense M8 keeps the hops on the thin M7 straps short.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch 5.12
set m8_pitch    6.4
set m9_pitch    12.5
set m7_groups [free_track_groups M7 [expr {$core_margin + 4.0}] [expr {$die_width - $core_margin}] [expr {$strap_pitch / 2}]]
set m7_offset [expr {[lindex $m7_groups 0 0] - $core_margin}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach wire {0 2} {
    add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch $strap_pitch \
        -spacing [expr {$strap_pitch / 2 - 0.032}] -offset [expr {$m7_offset + $wire * 0.064}] -starts_with POWER
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - 1.6}] -offset 2.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - 1.6}] -offset 5.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# Feed band over each engine column. The sign-off's drop analysis draws an
# engine's current at the middle of each of its M6 supply pins, and those
# pins are minimum-width wires, so each group of free M7 tracks within 1.3
# um of the column's centre line carries VDD or VSS on its outer tracks,
# with cuts down to each M6 pin and rows of cuts up to every M8 strap. The
# middle track stays free, as its cuts would stand too near the others.
set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                dict set straps [expr {([$box xMin] + [$box xMax]) / 2}] $net
            }
        }
    }
}
set band_wires {VDD {} VSS {}}
for {set column 0} {$column < 4} {incr column} {
    set middle [expr {$edge + $column * ($engine_width + $channel) + $engine_width / 2}]
    set net VSS
    foreach group [free_track_groups M7 [expr {$middle - 1.3}] [expr {$middle + 1.3}] 0] {
        set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set free {}
        foreach track [list [lindex $group 0] [lindex $group end]] {
            set at [expr {round($track * $dbu)}]
            if {[dict exists $straps $at]} {
                set net [dict get $straps $at]
            } else {
                lappend free $track
            }
        }
        dict lappend band_wires $net {*}$free
    }
}
foreach net {VDD VSS} {
    set wires [lsort -real -unique [dict get $band_wires $net]]
    narrow_straps $net M7 $wires
    set shapes {}
    foreach position $wires {
        set at [expr {round($position * $dbu)}]
        lappend shapes [list [expr {$at - 16}] [expr {round($core_margin * $dbu)}] [expr {$at + 16}] [expr {round(($die_height - $core_margin) * $dbu)}]]
    }
    puts "power: $net [llength $wires] feed band wires on M7, [strap_via_rows $net VIA78 0.046 $shapes] cuts to M8"
}

# Engine supply pins are minimum-width M6 straps
foreach net {VDD VSS} {
    puts "power: $net [narrow_strap_vias $net VIA67 0.045] vias M6 to M7"
    puts "power: $net [extend_strap_ends $net M7 0.048] M7 strap ends lengthened"
    check_strap_end_enclosure $net M7 M8 0.011
}

block_soc_tracks $rules_reserved_tracks

stage_save floorplan
