# ----------------------------------------------------------------------------
# setup.tcl : engine session, libraries and settings
# ----------------------------------------------------------------------------

# The build folder follows make's BUILD, so that runs can stand side by side
set design    tnr_engine
set build_top [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_top/tnr_engine
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $kit_dir/lib/NLDM

source flow/lib/tracks.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/lib/markers.tcl
source flow/lib/power.tcl
source flow/lib/clock.tcl
source flow/lib/ports.tcl
source tools/layout.tcl

# ============================================================================
# Timing views
# ============================================================================

# Both corners, or one alone for a timing view of the abstract
set corners {slow SS fast FF}
if {[info exists ::env(ABSTRACT_CORNER)]} {
    set corners [list $::env(ABSTRACT_CORNER) [dict get {slow SS fast FF typical TT} $::env(ABSTRACT_CORNER)]]
}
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
}

# ============================================================================
# Settings
# ============================================================================

set sdc_func  constraints/tnr_engine_func.sdc
set sdc_shift constraints/tnr_engine_shift.sdc
set rules_tcl $build_top/rules/tnr_engine.rules.tcl

set utilization  0.56
set macro_halo   1.08
set core_margin  1.08
set tap_distance 25
set place_density 0.65

set scan_enable  scan_en
set core_chains  15
set ring_chain   15

set signal_layers M2-M6
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Clock tree and repair, in ps
set clock_root_buffer  BUFx12f_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew     30
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set port_buffer        BUFx4_ASAP7_75t_R
set setup_margin       10
set hold_margin        10

# Routing: global capacity held back, as a share of each layer, and fill
set route_adjustment_low  0.25
set route_adjustment_high 0.00
set fill_cells            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
