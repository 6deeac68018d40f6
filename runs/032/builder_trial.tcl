# ----------------------------------------------------------------------------
# builder_trial.tcl : run 032, the engine's clk_core tree as the flow builds it
# ----------------------------------------------------------------------------

# Opens the placed engine of the build folder, builds both trees as the
# clock stage does and prints the figures on the clock stage's estimates.
# Saves nothing.

source flow/tnr_engine/setup.tcl
source runs/032/trace.tcl
stage_open place
ports_buffer_bare $port_buffer every
clock_buffer_macros clk $macro_clock_buffer
detailed_placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
foreach clock {clk_core clk_ring} { clock_figures $clock }
trace_latest clk_core
