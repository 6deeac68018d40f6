# ----------------------------------------------------------------------------
# markers.tcl : routing violations left in a saved stage
# ----------------------------------------------------------------------------

# Each marker of the router's report, as its nets and box in um. A line of
# any other form stops the stage, so that a changed report cannot read as
# clean.
proc route_markers {report} {
    if {![file exists $report]} { error "route_markers: no report $report" }
    set markers {}
    set nets {}
    set types 0
    set source [open $report]
    foreach line [split [read $source] \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type:} $line]} {
            incr types
            set nets {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach item $sources {
                if {[string match net:* $item]} { lappend nets [string range $item 4 end] }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $nets $x0 $y0 $x1 $y1]
        } else {
            close $source
            error "route_markers: unread line in $report: $line"
        }
    }
    close $source
    if {$types != [llength $markers]} {
        error "route_markers: $types violations but [llength $markers] boxes in $report"
    }
    return $markers
}

# The final database is saved only with no routing or antenna violation
# left: the rule checker and the sign-off's deck read only the GDS, after
# the views and the top are built on it.
proc stage_require_clean {report antennas} {
    set markers [llength [route_markers $report]]
    puts "final: $markers routing violations, $antennas antenna violations"
    if {$markers > 0 || $antennas > 0} {
        error "final: $markers routing violations and $antennas antenna violations left (see $report)"
    }
}
