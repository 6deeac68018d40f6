# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
#
# Words: top=NAME out=NETLIST sdc=FILE files=LIST libs=LIST macro_libs=LIST
#        blackboxes=LIST threads=N [stages=DIR] [parameters=LIST] [keep=LIST]

foreach word $argv {
    set key [lindex [split $word =] 0]
    set arg($key) [string range $word [expr {[string length $key] + 1}] end]
}
foreach key {macro_libs blackboxes stages parameters keep} {
    if {![info exists arg($key)]} { set arg($key) {} }
}

# ============================================================================
# Libraries
# ============================================================================

# Slow corner first, since the first library sets the time unit; every Vt
# given is mixed. Macros come last.
foreach lib $arg(libs) {
    read_liberty $lib
}
foreach lib $arg(macro_libs) {
    read_liberty $lib
}

# Every register is swapped to its scan twin after the floorplan, so flops
# without one stay out. The asynchronous-reset flop serves the reset
# synchronizers alone, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ============================================================================
# Settings
# ============================================================================

set_thread_count $arg(threads)

# Registers stay by name and polarity, for the structure and equivalence
# checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $arg(blackboxes) {
    read_rtl -blackbox $module
}

# Parameters of the top are for size experiments in builds of their own;
# the flow itself passes none.
set overrides {}
foreach parameter $arg(parameters) {
    lappend overrides -parameter $parameter
}
read_rtl -top $arg(top) {*}$overrides {*}$arg(files)

# Kept modules give cell counts by unit; their borders cost a few percent.
if {[llength $arg(keep)]} {
    set_keep_hierarchy {*}$arg(keep)
}

# ============================================================================
# Constraints and synthesis
# ============================================================================

read_sdc -read_dir /opt/signoff $arg(sdc)

# The stages guide the equivalence check and leave the netlist as it is.
if {$arg(stages) ne ""} {
    file delete -force $arg(stages)
    synthesize -stages $arg(stages)
} else {
    synthesize
}

if {[llength $arg(keep)]} {
    write_netlist -flat -paths $arg(out)
} else {
    write_netlist $arg(out)
}

report_results
report_cell_usage -flat
