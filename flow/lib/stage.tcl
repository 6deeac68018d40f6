# ----------------------------------------------------------------------------
# stage.tcl : loading, settings and saving of flow stages
# ----------------------------------------------------------------------------

# Constraints and settings that every session of a block needs once the
# design is loaded, and the generated rules once it has tracks.
proc stage_constraints {} {
    global kit_dir sdc_func dont_use_cells
    source $kit_dir/setRC.tcl
    read_sdc $sdc_func
    set_dont_use $dont_use_cells
}

proc stage_rules {} {
    global signal_layers rules_tcl rules_reserved_tracks
    set_routing_layers -signal $signal_layers
    source $rules_tcl
}

proc stage_open {stage} {
    global build_dir
    read_db $build_dir/$stage.odb
    stage_constraints
    stage_rules
}

# Saves the database and its DEF, with a short record of the stage.
proc stage_save {stage} {
    global build_dir design
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    set block [ord::get_db_block]
    set instances 0
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr instances
        set cells [expr {$cells + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "stage %s: %s, %d standard cells, %.1f um2" $stage $design $instances [expr {$cells / $dbu / $dbu}]]
}
