# ----------------------------------------------------------------------------
# setup.tcl : top session, libraries and settings
# ----------------------------------------------------------------------------

set design    tnr_top
set build_dir build/tnr_top
set views_dir build/tnr_engine/abstract
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $kit_dir/lib/NLDM

source flow/lib/tracks.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/lib/power.tcl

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
    read_liberty -corner $corner $views_dir/tnr_engine_$corner.lib
}

# ============================================================================
# Settings
# ============================================================================

set sdc_func  constraints/tnr_top_func.sdc
set rules_tcl build/rules/tnr_top.rules.tcl

set channel      7.9
set spine        40.0
set north_strip  12.0
set edge         2.0
set core_margin  1.08
set engine_halo  1.08
set tap_distance 25
set place_density 0.60

set scan_enable  scan_en
set core_chains  30
set ring_chains  2

set signal_layers M2-M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
