# ----------------------------------------------------------------------------
# tnr_engine_shift.sdc : engine constraints, scan shift mode
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

set core_period 10000
set ring_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAMs have a typical view only, so they take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Mode
# ============================================================================

# shift: scan enable on
set_case_analysis 1 [get_ports scan_en]
# shift: test controls on
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Boundary drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port groups
# ============================================================================

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [list req_ready \
                                 win_valid win_data[*] win_last \
                                 out_ready \
                                 seam_in_valid seam_in_data[*] seam_out_ready \
                                 ctl_frame_start \
                                 {*}$core_scan_in]]
set core_outputs [get_ports [list req_valid req_kind[*] \
                                  win_ready \
                                  out_valid out_data[*] out_last \
                                  seam_in_ready seam_out_valid seam_out_data[*] \
                                  ctl_frame_done \
                                  {*}$core_scan_out]]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

# ============================================================================
# clk_core ports
# ============================================================================

# Every engine port is registered on both sides. The top keeps 40% of the
# period for its register and the wire across the channel and spine.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set core_budget [expr {0.40 * $core_period}]

set_input_delay  {*}$core_clock -max $core_budget $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# ============================================================================
# clk_ring ports
# ============================================================================

set ring_clock [at_mean_arrival clk_ring]
set ring_budget [expr {0.40 * $ring_period}]

set_input_delay  {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clock -min 0            $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0            $ring_outputs

# ============================================================================
# Crossings and asynchronous resets
# ============================================================================

set crossing_bound 941

# The ring parser samples rst_ring_n at the falling edge, so the pin starts on
# clk_ring as at the top; the bound below replaces this delay
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# core to ring: two-flop or toggle synchronizers, bounded by one functional core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# ring to core: two-flop or toggle synchronizers, bounded by one functional core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# core to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# ring to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# rst_core_n: asserted asynchronously into the reset synchronizers, bounded by one functional core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n: no hold relation for an asynchronous input
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n: asserted asynchronously into the reset synchronizers and the ring parser's reset, bounded by one functional core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_ring_n]
# rst_ring_n: no hold relation for an asynchronous input
set_false_path -hold -from [get_ports rst_ring_n]
