# ----------------------------------------------------------------------------
# eqcheck.tcl : eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------
#
# Words: top=NAME netlist=FILE work=DIR files=LIST libs=LIST clocks=LIST
#        hold=LIST remove_ports=LIST hints=DIR ignore=LIST budget=SECONDS
#        threads=N [summary=FILE]

foreach word $argv {
    set key [lindex [split $word =] 0]
    set arg($key) [string range $word [expr {[string length $key] + 1}] end]
}
foreach key {hold remove_ports hints ignore summary} {
    if {![info exists arg($key)]} { set arg($key) {} }
}
if {![info exists arg(budget)]} { set arg(budget) 600 }
if {![info exists arg(threads)]} { set arg(threads) 8 }
foreach key {top netlist work files libs clocks} {
    if {![info exists arg($key)] || $arg($key) eq ""} {
        puts stderr "eqcheck.tcl: the word $key= is missing"
        exit 5
    }
}
foreach path [list $arg(netlist) {*}$arg(files) {*}$arg(libs)] {
    if {![file isfile $path]} {
        puts stderr "eqcheck.tcl: no file $path"
        exit 5
    }
}

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
set work [file normalize $arg(work)]
if {$arg(summary) ne ""} {
    set arg(summary) [file normalize $arg(summary)]
    file delete $arg(summary)
}
file delete -force $work
file mkdir $work/in
set hints {}
if {$arg(hints) ne ""} {
    if {![file isdirectory $arg(hints)]} {
        puts stderr "eqcheck.tcl: no hints folder $arg(hints)"
        exit 5
    }
    set hints [file normalize $arg(hints)]
}

# ============================================================================
# Reference
# ============================================================================

# Scan outputs are tied low in the RTL and stitched in layout, so they leave
# the reference.
set command [list gatesyn ref --top $arg(top) --findings $work/in/ref.findings -o $work/in/ref.v]
foreach lib $arg(libs) {
    lappend command --lib $lib
}
foreach port $arg(remove_ports) {
    lappend command --remove-port $port
}
if {[catch {exec {*}$command {*}$arg(files) > $work/ref.log 2>@1} message]} {
    puts stderr "eqcheck.tcl: the reference was not written, see $work/ref.log"
    exit 5
}

# ============================================================================
# Netlist copy without the removed outputs
# ============================================================================

set source [open $arg(netlist)]
set text [read $source]
close $source

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $arg(remove_ports) {
    set before [string length $header]
    regsub [format {\s*\m%s\M\s*,} $port] $header {} header
    regsub [format {,\s*\m%s\M\s*\)$} $port] $header {)} header
    if {[string length $header] == $before} {
        puts stderr "eqcheck.tcl: the netlist has no port $port"
        exit 5
    }
    if {![regsub [format {\moutput(\s+\[[0-9]+:[0-9]+\])?\s+%s\s*;} $port] $body "wire\\1 $port;" body]} {
        puts stderr "eqcheck.tcl: the netlist declares no output $port"
        exit 5
    }
}
set copy [open $work/in/net.v w]
puts -nonewline $copy "$header$body"
close $copy

# ============================================================================
# Job
# ============================================================================

proc yaml_list {items} {
    return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$arg(top)'"
puts $job "verilog_design2_top: '$arg(top)'"
puts $job "liberty_files: [yaml_list [lmap lib $arg(libs) { file normalize $lib }]]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $arg(clocks)]"

# Scan shift is held off, so the stitched chains are compared in functional
# mode only. Shift is covered by the scan simulation.
if {[llength $arg(hold)]} {
    set held {}
    foreach item $arg(hold) {
        lassign [split $item =] name value
        lappend held "$name: $value"
    }
    puts $job "constants: {[join $held {, }]}"
}

# The design has several clocks, which the pulse guard does not take. With
# it off, glitches on clocks and resets, and the clock-domain crossings, are
# unchecked here; the sign-off crossing check covers the crossings.
if {[llength $arg(clocks)] > 1} {
    puts $job "control_rule: off"
}

if {[llength $arg(ignore)]} {
    puts $job "ignored_cells: [yaml_list $arg(ignore)]"
}
if {$hints ne ""} {
    puts $job "hints: [yaml_list [list $hints]]"
}
puts $job "budget_wall_s: $arg(budget)"
puts $job "threads: $arg(threads)"
puts $job "report_json: report.json"
if {$arg(summary) ne ""} {
    puts $job "trace_vcd: trace.vcd"
}
puts $job "log_file: eqcheck.log"
close $job

# ============================================================================
# Check
# ============================================================================

# Only exit 0 is a pass: 1 is a difference, 2 no answer (a budget that ran
# out, or a fault that the search could not decide), 3 to 5 a refused input.
cd $work
set start [clock milliseconds]
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}

set verdict "no verdict line in $work/run.log"
set log [open run.log]
foreach line [split [read $log] \n] {
    if {[regexp {Verdict: (.*)$} $line -> found]} { set verdict $found }
}
close $log
puts "eqcheck $arg(top): $verdict"
puts "eqcheck $arg(top): exit $code, report in $work/report.json"

# A pass without its verdict is no pass
if {$code == 0 && ![string match "EQUIVALENT (exit 0)*" $verdict]} {
    puts stderr "eqcheck.tcl: exit 0 without an EQUIVALENT verdict"
    set code 5
}

# ============================================================================
# Summary in the flow's own words
# ============================================================================

# One line a fact, for checks that must not read the tool's report: the
# result, the exit code, the wall time, the first difference with the frame
# in which it shows, and the waves of the difference.
if {$arg(summary) ne ""} {
    set result refused
    if {$code <= 2} {
        set result [dict get {0 equal 1 differs 2 undecided} $code]
    }
    set lines [list "result $result" "exit $code" "seconds $seconds"]
    if {$code == 1} {
        package require json
        set report [open report.json]
        set difference [lindex [dict get [json::json2dict [read $report]] comparison differences] 0]
        close $report
        lappend lines "difference [dict get $difference golden] frame [dict get $difference frames]"
        if {[file isfile trace.vcd]} {
            lappend lines "trace [file normalize trace.vcd]"
        }
    }
    set out [open $arg(summary) w]
    puts $out [join $lines \n]
    close $out
}
exit $code
