# ----------------------------------------------------------------------------
# top_engine_outputs.tcl : run 033, the top's slack after each engine output
# ----------------------------------------------------------------------------
# Opens the top's final stage with its extracted parasitics (SS) and prints,
# for each group of engine output pins, the worst setup slack of the paths
# through them over the eight engines, and every clock gate's enable slack.
# Run from the project's root with BUILD (and TOP_ENGINE_VIEWS where the
# engine's views lie elsewhere) set:
#   the layout tool, -exit runs/033/top_engine_outputs.tcl, with BUILD=...

source flow/tnr_top/setup.tcl
set ::clock_tree_built 1
stage_open final
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/final.spef
foreach pattern {out_data seam_out_data req_valid req_kind ctl_frame_done seam_in_ready seam_out_valid
                 win_ready out_valid out_last} {
    set worst 1e9
    set where ""
    foreach pin [get_pins u_engine_*/${pattern}*] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    puts [format "through %-16s worst setup slack %7.1f ps at %s" $pattern $worst $where]
}
set gates {}
foreach pin [get_pins -hierarchical */ENA] {
    lappend gates [list [get_property $pin slack_max] [get_full_name $pin]]
}
foreach gate [lrange [lsort -real -index 0 $gates] 0 9] {
    puts [format "gate enable %7.1f ps %s" {*}$gate]
}
