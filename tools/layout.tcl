# ----------------------------------------------------------------------------
# layout.tcl : layout tool commands behind flow procedures
# ----------------------------------------------------------------------------

# Routing layers of single nets, kept by both routers and by later repairs
proc layout_net_layers {nets layers} {
    set_net_routing -layers $layers [lmap net $nets { $net getName }]
    puts "layout: [llength $nets] nets on $layers"
}

# Parasitics of a saved stage: the DEF is extracted in OpenROAD, in a session
# of its own, by flow/lib/extract.tcl. laypnr's own extract_parasitics cuts
# every long wire into pieces of at most 50 ohm, where OpenROAD keeps a
# straight wire as one piece; on the top's 211 um clock trunk stage that read
# 28 ps less at FF than the sign-off (runs/018).
proc layout_extract {def lefs rules rc spef} {
    set tool [expr {[info exists ::env(EXTRACT_TOOL)] ? $::env(EXTRACT_TOOL) : "openroad"}]
    set log [file rootname $spef].extract.log
    file delete -force $spef
    set status [catch {
        exec env EXTRACT_DEF=$def EXTRACT_LEFS=$lefs EXTRACT_RULES=$rules EXTRACT_RC=$rc EXTRACT_SPEF=$spef \
            $tool -no_splash -no_init -threads 1 -exit flow/lib/extract.tcl > $log 2>@1
    } message]
    if {$status || ![file exists $spef] || [file size $spef] == 0} {
        error "layout_extract: no parasitics from $def ($message); see $log"
    }
    puts "layout: parasitics of $def in $spef"
}
