# ----------------------------------------------------------------------------
# top_views.tcl : top LEF and timing view of one corner
# ----------------------------------------------------------------------------

set corner    $::env(HANDOFF_CORNER)
set views     $::env(HANDOFF_DIR)
set work      $::env(HANDOFF_WORK)
set engine    $::env(HANDOFF_ENGINE_VIEWS)
set build_top [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_top/tnr_top
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $kit_dir/lib/NLDM
set tag       [dict get {slow SS typical TT fast FF} $corner]

# ============================================================================
# Libraries of the corner
# ============================================================================

define_corners $corner
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
read_liberty -corner $corner $engine/tnr_engine_$corner.lib

# ============================================================================
# Final database, parasitics and constraints
# ============================================================================

read_db $build_dir/final.odb
source $kit_dir/setRC.tcl

# The model would count the port drivers into every arc, so it is written
# from a run-time copy of the constraints without them.
set source [open constraints/tnr_top_func.sdc]
set copy [open $work/tnr_top_views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy

# The port budgets count from the mean register arrival, so the routed
# wires are read before the constraints that measure it.
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_sdc $work/tnr_top_views_$corner.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -corner $corner -library_name tnr_top_$corner $views/tnr_top_$corner.lib
puts "views: tnr_top_$corner.lib written"

# The SoC routes over the block on its reserved tracks of M5 to M7, so the
# abstract keeps the block's own shapes as obstructions and leaves those
# tracks open, where the engine's closes every layer.
if {$corner eq "slow"} {
    write_abstract_lef $views/tnr_top.lef
    puts "views: tnr_top.lef written"
}
