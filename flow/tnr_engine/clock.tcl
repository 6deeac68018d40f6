# ----------------------------------------------------------------------------
# clock.tcl : engine clock tree and timing repair
# ----------------------------------------------------------------------------

source flow/tnr_engine/setup.tcl
stage_open place

# ============================================================================
# Port buffers
# ============================================================================

# Every output leaves from a buffer at its pin: a repair buffer had put the
# driver of seam_out_data[31] 136 um inside, and the top read 326 ps of
# slew at that pin at the slow corner (run 010).
ports_buffer_bare $port_buffer every

# ============================================================================
# Clock tree
# ============================================================================

clock_buffer_macros clk $macro_clock_buffer
detailed_placement

# The tree runs on M5 and M6 above its last level, so it is estimated there
# and not at the kit's mean clock wire. SLVT buffers keep the insertion delay
# within its budget of 250 ps at the slow corner, where RVT ones took 350.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement
foreach clock {clk_core clk_ring} {
    clock_figures $clock
}
report_clock_skew > $build_dir/clock.timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $build_dir/clock.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/clock.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/clock.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

stage_save clock
