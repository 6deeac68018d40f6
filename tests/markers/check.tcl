# ----------------------------------------------------------------------------
# check.tcl : final-stage violation check on bad reports
# ----------------------------------------------------------------------------

source flow/lib/markers.tcl
set cases [file dirname [info script]]
set empty [file join $::env(WORK) empty.rpt]
close [open $empty w]

# Clean report, no antennas
stage_require_clean $empty 0

# Each must stop the stage
set failures 0
foreach {name report antennas} [list \
        "one short"        $cases/one_short.rpt   0 \
        "unread line"      $cases/unread_line.rpt 0 \
        "missing report"   $cases/no_such.rpt     0 \
        "one antenna"      $empty                 1] {
    if {[catch {stage_require_clean $report $antennas} message]} {
        puts "stopped as it must: $name ($message)"
    } else {
        puts "not stopped: $name"
        incr failures
    }
}
if {$failures} { exit 1 }
puts "final-stage violation check stops on every bad report"
