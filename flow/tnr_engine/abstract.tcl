# ----------------------------------------------------------------------------
# abstract.tcl : engine LEF and timing view of one corner
# ----------------------------------------------------------------------------

source flow/tnr_engine/setup.tcl

set corner $::env(ABSTRACT_CORNER)
set views  $build_dir/abstract
file mkdir $views

read_db $build_dir/$::env(ABSTRACT_FROM).odb
source $kit_dir/setRC.tcl

# The model would count the port drivers into every arc, so it is written
# from a run-time copy of the constraints without them.
set source [open $sdc_func]
set copy [open $views/tnr_engine_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc $views/tnr_engine_views.sdc

if {[llength [all_clocks]] && [info exists ::env(ABSTRACT_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -corner $corner -library_name tnr_engine_$corner $views/tnr_engine_$corner.lib

# One LEF, from the slow session; every layer in use is closed over the die.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tnr_engine.lef
}
