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

    # The mean clock arrival at the registers after each clock pin, late at
    # SS, with the pin driven by nothing: the top balances its own
    # registers to the engine pins' arrival plus a latency that must follow
    # these figures (flow/checks/engine_latency.py).
    set latencies [open $views/tnr_engine.clocks w]
    puts $latencies [format "# %-9s %9s %8s %8s %8s" clock registers mean_ps min_ps max_ps]
    foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
        set late {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
            set gate 0
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $out]} { set gate 1 }
            }
            if {!$gate} { lappend late [get_property $pin arrival_max_rise] }
        }
        if {![llength $late]} { error "abstract: no register on $clock" }
        puts $latencies [format "%-11s %9d %8.1f %8.1f %8.1f" $clock [llength $late] \
            [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
    close $latencies
    puts "abstract: register latencies in $views/tnr_engine.clocks"
}
