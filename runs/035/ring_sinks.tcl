# ----------------------------------------------------------------------------
# ring_sinks.tcl : clk_ring register places of an engine stage
# ----------------------------------------------------------------------------

# Writes every register that the engine's clk_ring reaches, through the
# tree's buffers and clock gates, with its master and place in um, one a
# line, to the file that OUT names. Run from the project's root with the
# layout tool, as a stage script: STAGE names the saved stage (default
# clock).

source flow/tnr_engine/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "clock"}]
stage_open $stage

proc clock_sinks {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master] && $depth < 16} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
            continue
        }
        lassign [$inst getLocation] x y
        lappend found [list [$inst getName] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    return $found
}

set out [open $::env(OUT) w]
foreach sink [clock_sinks [[ord::get_db_block] findNet clk_ring] 0] {
    puts $out [join $sink "\t"]
}
close $out
