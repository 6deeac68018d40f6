# ----------------------------------------------------------------------------
# tnr_top_func.sdc : top constraints, functional mode
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

set core_period 941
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

# ============================================================================
# Mode
# ============================================================================

# functional: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional: test controls off
set_case_analysis 0 [get_ports test_mode]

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
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set axi_inputs   [get_ports -filter "direction == input"  axi_*]
set axi_outputs  [get_ports -filter "direction == output" axi_*]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_irq}]
set scan_core_inputs  [get_ports $core_scan_in]
set scan_core_outputs [get_ports $core_scan_out]
set scan_ring_inputs  [get_ports {scan_in[30] scan_in[31]}]
set scan_ring_outputs [get_ports {scan_out[30] scan_out[31]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# ============================================================================
# AXI4 to the NoC router
# ============================================================================

set axi_budget 376

set_input_delay  {*}$core_clock -max $axi_budget $axi_inputs
set_input_delay  {*}$core_clock -min 0           $axi_inputs
set_output_delay {*}$core_clock -max $axi_budget $axi_outputs
set_output_delay {*}$core_clock -min 0           $axi_outputs

# ============================================================================
# Register ring
# ============================================================================

set ring_budget 5000

set_input_delay  {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clock -min 0            $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0            $ring_outputs

# ============================================================================
# Scan ports
# ============================================================================

set core_scan_budget [expr {0.40 * $core_period}]
set ring_scan_budget [expr {0.40 * $ring_period}]

set_input_delay  {*}$core_clock -max $core_scan_budget $scan_core_inputs
set_input_delay  {*}$core_clock -min 0                 $scan_core_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $scan_core_outputs
set_output_delay {*}$core_clock -min 0                 $scan_core_outputs

set_input_delay  {*}$ring_clock -max $ring_scan_budget $scan_ring_inputs
set_input_delay  {*}$ring_clock -min 0                 $scan_ring_inputs
set_output_delay {*}$ring_clock -max $ring_scan_budget $scan_ring_outputs
set_output_delay {*}$ring_clock -min 0                 $scan_ring_outputs

# ============================================================================
# Crossings and asynchronous resets
# ============================================================================

set crossing_bound 941

# The engines' views check their reset pins against a clock, so the resets
# start on their own clocks; the bounds below replace these delays. They
# start at the clock edge itself and not at the registers' mean arrival,
# which the bounds would otherwise count as part of the reset's way.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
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
