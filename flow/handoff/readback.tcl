# ----------------------------------------------------------------------------
# readback.tcl : hand-off views read as their consumers read them
# ----------------------------------------------------------------------------

source flow/lib/stage.tcl

set level   $::env(READBACK_LEVEL)
set handoff $::env(HANDOFF_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set corners {slow SS typical TT fast FF}

proc readback_fail {message} {
    puts "readback: FAIL $message"
    exit 1
}

proc pin_names {lib_cell} {
    lsort [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]
}

proc master_pins {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { readback_fail "no LEF macro $name" }
    set pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

# The LEF and every corner's model must name the same signal pins
proc check_views {cell} {
    set lef [master_pins $cell]
    foreach library [get_libs ${cell}_*] {
        set lib_cell [get_lib_cells -quiet [get_name $library]/$cell]
        if {![llength $lib_cell]} { readback_fail "[get_name $library] has no cell $cell" }
        set lib [lsearch -all -inline -not -exact [pin_names $lib_cell] VDD]
        set lib [lsearch -all -inline -not -exact $lib VSS]
        if {$lib ne $lef} {
            readback_fail "$cell: [llength $lef] LEF pins and [llength $lib] pins in [get_name $library] differ"
        }
        puts "readback: $cell [get_name $library]: [llength $lib] pins, the same as the LEF"
    }
    if {[llength [get_libs ${cell}_*]] != 3} { readback_fail "$cell: [llength [get_libs ${cell}_*]] timing views, not 3" }
}

# ============================================================================
# Physical views
# ============================================================================

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
switch $level {
    engine {
        read_lef $kit_dir/lef/fakeram_256x128.lef
        read_lef $kit_dir/lef/fakeram_256x64.lef
    }
    top {
        read_lef $handoff/views/tnr_engine.lef
    }
    abstract {
        read_lef $handoff/views/tnr_top.lef
    }
}

# ============================================================================
# Timing views
# ============================================================================

define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    if {$level eq "abstract"} {
        read_liberty -corner $corner $handoff/views/tnr_top_$corner.lib
        continue
    }
    foreach flavour {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    if {$level eq "top"} {
        read_liberty -corner $corner $handoff/views/tnr_engine_$corner.lib
    }
}

# ============================================================================
# Abstract of a level against its timing views
# ============================================================================

if {$level eq "abstract"} {
    check_views tnr_top
    set master [[ord::get_db] findMaster tnr_top]
    puts [format "readback: tnr_top LEF %.3f x %.3f um, class %s" [expr {[$master getWidth] / 1000.0}] \
        [expr {[$master getHeight] / 1000.0}] [$master getType]]
    exit 0
}
if {$level eq "top"} {
    check_views tnr_engine
}

# ============================================================================
# Netlist
# ============================================================================

set design [dict get {engine tnr_engine top tnr_top} $level]
read_verilog $::env(READBACK_NETLIST)
link_design $design

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "readback: $::env(READBACK_NETLIST) linked as $design, $instances instances"
if {$level eq "top"} {
    set engines [get_cells -quiet -filter "ref_name == tnr_engine" *]
    set blocks [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] tnr_engine]
    if {[llength $engines] != 8 || [llength $blocks] != 8} {
        readback_fail "[llength $engines] engines bound to the engine's timing views and [llength $blocks] to its LEF, not 8"
    }
    puts "readback: 8 engines bound to the engine's LEF and timing views"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

set parasitics [expr {$::env(READBACK_SPEF) eq "yes"}]
if {$parasitics} {
    foreach {corner tag} $corners {
        read_spef -corner $corner $handoff/spef/${design}_$tag.spef
    }
    report_parasitic_annotation
}

if {$::env(READBACK_SDC) ne ""} {
    set ::clock_tree_built $parasitics
    set ::stage_sdc_file $::env(READBACK_SDC)
    try {
        read_sdc $::env(READBACK_SDC)
    } on error message {
        readback_fail "$::env(READBACK_SDC): $message"
    } finally {
        unset ::stage_sdc_file
    }
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    foreach {corner tag} $corners {
        puts [format "readback: %s with %s at %s, setup %.1f ps, hold %.1f ps" $design [file tail $::env(READBACK_SDC)] \
            $tag [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
}
