# ----------------------------------------------------------------------------
# clock.tcl : top clock tree and timing repair
# ----------------------------------------------------------------------------

source flow/tnr_top/setup.tcl
stage_open place

# ============================================================================
# Clock tree
# ============================================================================

# The tree runs on M6 and M7 above its last level, so it is estimated there
# and not at the kit's mean clock wire.
set_wire_rc -clock -layer M7

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30 -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement
report_clock_skew > $build_dir/clock.timing.rpt
report_clock_latency >> $build_dir/clock.timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $build_dir/clock.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $build_dir/clock.timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

stage_save clock
