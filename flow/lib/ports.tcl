# ----------------------------------------------------------------------------
# ports.tcl : buffers at ports that meet logic directly
# ----------------------------------------------------------------------------

# Puts a buffer at each input port whose net reaches a gate other than a
# buffer, an inverter or a register's data input (a reset pin counts as a
# gate), and at each output port that such a gate drives, so that every
# port that switches meets a buffer first. With outputs "every", each
# output port gets one, whatever drives it. Clock ports and unread inputs
# are left as they are. Repairs would remove a buffer put in by hand, so
# each is kept by dont_touch.
proc ports_buffer_bare {buffer_cell {outputs bare}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set port [get_ports [$bterm getName]]
        if {[sta::is_clock [sta::get_port_pin $port]]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            } else {
                lappend loads [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set gates [lsearch -all -inline -regexp -not $loads {^(BUF|INV)|^(SDF|DFF)\w*/(D|SI)$}]
            if {![llength $gates]} continue
        } elseif {$driver eq "" || ($outputs ne "every" && [regexp {^(BUF|INV)} $driver])} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer_$count -net_name port_net_$count]
        set_dont_touch $buffer
        puts "ports: buffer at [$bterm getName]"
        incr count
    }
    puts "ports: $count port buffers"
}

# Repairs slew and load on the nets of ports that the constraints hold by
# case analysis. The timer leaves a held net out, so the scan enable tree
# would keep slow edges that sign-off, which times every pin, still sees.
# The holds are lifted for the repair and then set again from the file.
proc ports_repair_held {sdc_file} {
    set source [open $sdc_file]
    set holds [lsearch -all -inline -regexp [split [read $source] \n] {^\s*set_case_analysis\s}]
    close $source
    foreach hold $holds {
        uplevel #0 [regsub {^\s*set_case_analysis\s+\S+} $hold unset_case_analysis]
    }
    repair_design
    foreach hold $holds {
        uplevel #0 $hold
    }
    puts "ports: [llength $holds] held ports repaired"
}
