# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a saved stage, from its DEF
# ----------------------------------------------------------------------------

# Run in a session of its own on the DEF that the stage saved, with the
# libraries' LEF files, the kit's extraction rules and one process corner,
# as the sign-off extracts the final layout. The technology LEF gives the
# cut layers no resistance, so they take the kit's via resistances
# (EXTRACT_RC, the kit's setRC.tcl), as in the flow's own sessions.
#
# Environment: EXTRACT_LEFS (list), EXTRACT_DEF, EXTRACT_RULES, EXTRACT_RC,
# EXTRACT_SPEF

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_RC EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract: $name is not set" }
}
foreach lef $::env(EXTRACT_LEFS) {
    if {![file exists $lef]} { error "extract: $lef is missing" }
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
# Its lines 'set_layer_rc -via V1 -resistance 1.72E-02' are in kilo-ohms
set source [open $::env(EXTRACT_RC)]
set cuts 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilo]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} { error "extract: no cut layer $name" }
        $layer setResistance [expr {$kilo * 1000.0}]
        incr cuts
    }
}
close $source
if {!$cuts} { error "extract: no via resistance in $::env(EXTRACT_RC)" }
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "extract: cut [$layer getName] at [$layer getResistance] ohm"
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets to $::env(EXTRACT_SPEF)"
