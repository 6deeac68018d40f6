# ----------------------------------------------------------------------------
# copies_trial.tcl : run 032, gate copies under the flow's tree builder
# ----------------------------------------------------------------------------

# Opens the placed engine of the build folder, copies its clk_core gates
# into groups of at most COPY_SIZE registers (with GATE_CELL as their master
# where it is set), builds both trees as the clock stage does, with any
# further builder options in TREE_OPTIONS, and prints the figures on the
# clock stage's estimates. Saves nothing.

source flow/tnr_engine/setup.tcl
source runs/032/trace.tcl
source runs/032/copies.tcl
stage_open place
ports_buffer_bare $port_buffer every
clock_buffer_macros clk $macro_clock_buffer
set master [expr {[info exists ::env(GATE_CELL)] ? $::env(GATE_CELL) : ""}]
set options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
copies_make clk_core $::env(COPY_SIZE) $master
detailed_placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none {*}$options
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
foreach clock {clk_core clk_ring} { clock_figures $clock }
trace_latest clk_core
