# ----------------------------------------------------------------------------
# engine_outputs.tcl : run 033, arrival of the engine's control outputs
# ----------------------------------------------------------------------------
# Opens a routed engine's final stage in the layout tool with its extracted
# parasitics and prints, for each single-bit handshake and control output,
# the latest arrival at the port (SS, ps from the clock edge at the engine's
# pin) and the register that launches it. Run from the project's root with
# BUILD set to the build folder:
#   the layout tool, -exit runs/033/engine_outputs.tcl, with BUILD=...
# The slack it prints is against the constraints of the checkout it runs in.

source flow/tnr_engine/setup.tcl
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc constraints/tnr_engine_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/final.spef
foreach port [get_ports {req_valid req_kind[*] win_ready out_valid out_last seam_in_ready seam_out_valid ctl_frame_done}] {
    set path [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0]
    puts [format "out %-16s arrival %6.1f slack %6.1f start %s" [get_full_name $port] \
        [get_property $path arrival] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
