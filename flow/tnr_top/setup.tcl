# ----------------------------------------------------------------------------
# setup.tcl : top session, libraries and settings
# ----------------------------------------------------------------------------

# The build folder follows make's BUILD, and the engine's views may come
# from another build of the engine (TOP_ENGINE_VIEWS)
set design    tnr_top
set build_top [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_top/tnr_top
set views_dir [expr {[info exists ::env(TOP_ENGINE_VIEWS)] ? $::env(TOP_ENGINE_VIEWS) : "$build_top/tnr_engine/views"}]
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $kit_dir/lib/NLDM

source flow/lib/tracks.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/lib/markers.tcl
source flow/lib/power.tcl
source flow/lib/clock.tcl
source flow/lib/ports.tcl
source flow/tnr_top/chains.tcl
source flow/tnr_top/reset.tcl
source flow/tnr_top/figures.tcl
source flow/tnr_top/trunk.tcl
source flow/tnr_top/corridor.tcl
source tools/layout.tcl

# ============================================================================
# Timing views
# ============================================================================

set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]

foreach {corner tag} $corners {
    foreach flavour {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $views_dir/tnr_engine_$corner.lib
}

# The layout's LEF files, for the extraction of a saved stage
set top_lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend top_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend top_lefs $views_dir/tnr_engine.lef

# ============================================================================
# Settings
# ============================================================================

set sdc_func  constraints/tnr_top_func.sdc
set sdc_shift constraints/tnr_top_shift.sdc
set rules_tcl $build_top/rules/tnr_top.rules.tcl

set channel      7.9
set spine        40.0
set north_strip  12.0
set edge         2.0
set core_margin  1.08
set engine_halo  1.08
set tap_distance 25
set place_density 0.60

# AXI pins spread over about 450 um of the north edge, since at half that
# the port cells and their repair buffers overfilled the strip's middle
set axi_pin_pitch 0.64

set scan_enable  scan_en
set core_chains  30
set ring_chains  2
set spine_reach  5.0

# Reset trees, in um from the spine's middle
set reset_trunk_cell BUFx12f_ASAP7_75t_L
set reset_tap_cell   BUFx8_ASAP7_75t_L
set reset_offset     6.0
set reset_layers     M6-M7

# Clock tree and repair, in ps. SLVT buffers, a slew of 60 ps at the slow
# corner and clusters of 64 build the register tree, where LVT ones at the
# libraries' slew took 110 ps more. With 70 ps, 7 clock pins came out at
# 60.8 ps at TT after routing, over the sign-off's 60. The routed engine clocks its registers
# 260 ps after its clock pin on average at the slow corner (run 007), and
# the register tree is balanced to that after routing. The north strip's
# subtrees are balanced later by an offset: their buffers speed up more at
# the fast corner than the engines' long trunk does, and balanced level at
# the slow corner they came 60 ps early at the fast one, where the flat skew
# was then 108.1 ps (run 019). The top's clk_ring registers are balanced to
# the engine's mean ring register arrival, 115.7 ps after its pin at the
# slow corner (run 035), with a few ps to spare: at 135 the latest of them
# came 4.8 ps over the insertion limit.
set clock_root_buffer    BUFx16f_ASAP7_75t_SL
set clock_buffers        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew       40
set clock_max_slew       60
set clock_cluster_size   64
set trunk_cell           BUFx16f_ASAP7_75t_SL
set trunk_tap_cell       BUFx12f_ASAP7_75t_SL
set trunk_spacing_layers M2:M7
set trunk_spacing        *3
set engine_clock_latency 260
set north_clock_offset   25
set ring_engine_latency  120
set ring_lead_gap        1.0
set ring_lead_steps      3
set balance_buffer       BUFx2_ASAP7_75t_SL
set balance_limit        50
set port_buffer          BUFx4_ASAP7_75t_R
set corridor_buffer      BUFx12f_ASAP7_75t_L
set corridor_layers      M5-M7
set corridor_fanout      64
set landing_buffer       BUFx4_ASAP7_75t_L
set landing_depth        2.0
set setup_margin      10
set hold_margin       10

# The sign-off read hold at the engine inputs 5 to 16 ps below the flow's
# timer and one AXI ready path 8.6 ps short (run 010), so the last ECO
# round repairs with these
set final_setup_margin 20
set final_hold_margin  25

# Routing: global capacity held back, as a share of each layer, and fill
set route_adjustment_low  0.10
set route_adjustment_high 0.00
set fill_cells            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

set signal_layers M2-M7
# The platform's bar on the small *xp* cells is kept, but for the delay
# cells (HB*), which hold repair of the scan hops needs: with buffers alone
# it took over 4,800 cells, piled at the north strip.
set dont_use_cells {*x1p*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
foreach cell [get_lib_cells */*xp*_ASAP7*] {
    set name [get_name $cell]
    if {![string match HB* $name]} { lappend dont_use_cells $name }
}
set dont_use_cells [lsort -unique $dont_use_cells]
