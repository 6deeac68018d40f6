# ----------------------------------------------------------------------------
# miter.tcl : Yosys miter of two RTL copies, proved by ABC
# ----------------------------------------------------------------------------
#
# Words: top=NAME golden=LIST candidate=LIST boxes=LIST models=LIST
#        parameters=LIST hold=LIST work=DIR budget=SECONDS summary=FILE

foreach word $argv {
    set key [lindex [split $word =] 0]
    set arg($key) [string range $word [expr {[string length $key] + 1}] end]
}
foreach key {boxes models parameters hold} {
    if {![info exists arg($key)]} { set arg($key) {} }
}
if {![info exists arg(budget)]} { set arg(budget) 600 }
foreach key {top golden candidate work summary} {
    if {![info exists arg($key)] || $arg($key) eq ""} {
        puts stderr "miter.tcl: the word $key= is missing"
        exit 5
    }
}
foreach path [list {*}$arg(golden) {*}$arg(candidate) {*}$arg(boxes) {*}$arg(models)] {
    if {![file isfile $path]} {
        puts stderr "miter.tcl: no file $path"
        exit 5
    }
}

foreach key {golden candidate boxes models} {
    set arg($key) [lmap path $arg($key) { file normalize $path }]
}
set work [file normalize $arg(work)]
set summary [file normalize $arg(summary)]
file delete -force $work $summary
file mkdir $work
cd $work
set start [clock seconds]

# Every way out writes the summary, so that no check reads an old one
proc finish {code result {more {}}} {
    global start summary
    set lines [list "result $result" "exit $code" "seconds [expr {[clock seconds] - $start}]"]
    set out [open $summary w]
    puts $out [join [concat $lines $more] \n]
    close $out
    puts "miter $::arg(top): $result (exit $code), logs in [pwd]"
    exit $code
}

proc left {} {
    global start arg
    return [expr {max(1, $arg(budget) - ([clock seconds] - $start))}]
}

# ============================================================================
# Miter
# ============================================================================

# Each side is flattened on its own. Macros stay boxes, and expose -evert
# turns each box's outputs into free inputs, shared by both sides, and its
# inputs into outputs, which the miter compares. Held inputs become
# constants inside each side. Assertions of the RTL are dropped.
proc side {files name} {
    global arg
    set lines {}
    lappend lines "design -reset"
    if {[llength $arg(boxes)]} {
        lappend lines "read_liberty -lib [join $arg(boxes)]"
    }
    set overrides [join [lmap parameter $arg(parameters) { format "-G %s" $parameter }]]
    lappend lines "read_slang --top $arg(top) $overrides [join [concat $files $arg(models)]]"
    lappend lines "hierarchy -top $arg(top)"
    lappend lines "proc"
    lappend lines "flatten"
    lappend lines "memory_map"
    lappend lines "chformal -remove"
    lappend lines "delete t:\$check"
    lappend lines "opt_clean"
    if {[llength $arg(boxes)]} {
        lappend lines "expose -evert t:fakeram_*"
    }
    foreach item $arg(hold) {
        lassign [split $item =] port value
        lappend lines "delete -port $arg(top)/$port"
        lappend lines "connect -set $port 1'b$value"
    }
    lappend lines "opt_clean"
    lappend lines "rename $arg(top) $name"
    lappend lines "design -stash $name"
    return $lines
}

# Both sides start from zeros. clk2fflogic puts every flop, latch and clock
# gate on one global step, so each clock is a free input that may rise in
# any step. Unknown values left after mapping become free inputs of the
# step in which they are read.
set lines [concat [side $arg(golden) golden] [side $arg(candidate) candidate]]
lappend lines \
    "design -copy-from golden -as golden golden" \
    "design -copy-from candidate -as candidate candidate" \
    "miter -equiv -flatten -make_outputs golden candidate miter" \
    "hierarchy -top miter" \
    "clk2fflogic" \
    "setundef -init -zero" \
    "techmap" \
    "opt -fast" \
    "setundef -undriven -zero" \
    "setundef -anyseq" \
    "aigmap" \
    "write_rtlil replay.il" \
    "delete -port miter/gold_* miter/gate_*" \
    "opt_clean" \
    "write_aiger -zinit -map miter.map miter.aig"

set script [open miter.ys w]
puts $script [join $lines \n]
close $script

if {[catch {exec timeout [left] yosys -q -l miter.log miter.ys > /dev/null 2>@1} message options]} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code == 124} { finish 2 undecided [list "stage miter"] }
    finish 5 refused [list "stage miter"]
}

# ============================================================================
# Proof
# ============================================================================

# dprove sweeps the registers that stay equal and proves the rest by
# induction. Where that leaves the output open, pdr takes the time left on
# the smaller miter that dprove leaves. A difference found there has no
# witness on the whole miter, so it is not replayed.
proc prove {command log {aiger miter.aig}} {
    file delete cex.aiw
    catch {exec timeout [left] yosys-abc -c "read_aiger $aiger; $command; write_cex -a cex.aiw" > $log 2>@1}
    set text [read [set handle [open $log]]]
    close $handle
    if {[regexp {Output 0 of miter "[^"]*" was asserted in frame ([0-9]+)} $text -> frame]} {
        return [list differs $frame]
    }
    if {[regexp {Networks are equivalent|Property proved} $text]} {
        return [list equal {}]
    }
    return [list undecided {}]
}

lassign [prove dprove dprove.log] result frame
if {$result eq "undecided" && [file isfile sm01.aig]} {
    file rename -force sm01.aig reduced.aig
    lassign [prove pdr pdr.log reduced.aig] result frame
}
if {$result eq "equal"} {
    finish 0 equal
}
if {$result eq "undecided"} {
    finish 2 undecided
}

# ============================================================================
# Trace
# ============================================================================

# The witness is run again on the miter with both sides' outputs, as waves.
# Without -zinit the simulation starts unknown and shows no difference.
set replay "read_rtlil replay.il; sim -r cex.aiw -map miter.map -scope miter -multiclock -zinit -vcd trace.vcd"
if {![file isfile cex.aiw] || [file size cex.aiw] == 0 || [file exists reduced.aig]
        || [catch {exec timeout [left] yosys -q -p $replay > replay.log 2>@1}] || ![file isfile trace.vcd]} {
    finish 1 differs [list "difference miter frame $frame"]
}
# The waves name each side's outputs and the unit's inputs by the miter's
# prefixes, which the summary passes on
finish 1 differs [list "difference miter frame $frame" "trace [file normalize trace.vcd]" \
    "waves gold_ gate_ in_"]
