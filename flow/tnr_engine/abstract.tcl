# ----------------------------------------------------------------------------
# abstract.tcl : engine LEF and timing view of one corner
# ----------------------------------------------------------------------------

source flow/tnr_engine/setup.tcl

set corner $::env(ABSTRACT_CORNER)
set from   $::env(ABSTRACT_FROM)
set views  [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build_dir/abstract"}]
file mkdir $views

read_db $build_dir/$from.odb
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

# A routed database is timed on its built tree and extracted wires
if {[file exists $build_dir/$from.spef]} {
    set ::clock_tree_built 1
}
read_sdc $views/tnr_engine_views.sdc

if {[llength [all_clocks]] && ([info exists ::env(ABSTRACT_PROPAGATED)] || [file exists $build_dir/$from.spef])} {
    set_propagated_clock [all_clocks]
}
if {[file exists $build_dir/$from.spef]} {
    read_spef $build_dir/$from.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name tnr_engine_$corner $views/tnr_engine_$corner.lib

# One LEF and the pin order, from the slow session; every layer in use is
# closed over the die.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tnr_engine.lef

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName] \
                    [$bterm getName] [string tolower [$bterm getIoType]]]
            }
        }
    }
    set order [open $views/tnr_engine.pins w]
    puts $order [format "# %-22s %-6s %-5s %10s %10s" pin dir layer x_um y_um]
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin x y layer name direction
        puts $order [format "%-24s %-6s %-5s %10.3f %10.3f" $name $direction $layer $x $y]
    }
    close $order
    puts "abstract: [llength $pins] signal pins in $views/tnr_engine.pins"
}
