# ----------------------------------------------------------------------------
# stage.tcl : loading, settings and saving of flow stages
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints that match nothing
# ============================================================================

# The timer only warns where a pattern of the constraints finds no object, so
# while the constraints are read every search is made again pattern by
# pattern, and one that finds nothing stops the stage. Searches with -quiet
# or -of_objects are left alone.
proc stage_checked_get {command arguments} {
    set found [stage_base_$command {*}$arguments]
    if {![info exists ::stage_sdc_file]} { return $found }

    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -glob -- $word {
            -quiet - -of_objects { return $found }
            -filter - -hsc { lappend options $word [lindex $arguments [incr index]] }
            -* { lappend options $word }
            default { set patterns $word }
        }
    }
    foreach pattern $patterns {
        if {![llength [stage_base_$command {*}$options -quiet [list $pattern]]]} {
            error "constraints: [concat $command $options [list $pattern]] matches nothing in $::stage_sdc_file"
        }
    }
    return $found
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::stage_base_$command] eq ""} {
        rename ::$command ::stage_base_$command
        proc ::$command {args} "stage_checked_get $command \$args"
    }
}

# ============================================================================
# Stages
# ============================================================================

# Constraints and settings that every session of a block needs once the
# design is loaded, and the generated rules once it has tracks.
proc stage_constraints {} {
    global kit_dir sdc_func dont_use_cells
    source $kit_dir/setRC.tcl
    set ::stage_sdc_file $sdc_func
    try {
        read_sdc $sdc_func
    } finally {
        unset ::stage_sdc_file
    }
    set_dont_use $dont_use_cells
}

proc stage_rules {} {
    global signal_layers rules_tcl rules_reserved_tracks rules_clock_layers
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
