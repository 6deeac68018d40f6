# tnr_top: the specification's limits for the top level

kind  = "block"
kit   = "asap7"
cells = 30000                      # twice the 15,000-cell estimate of the top's own logic: a ceiling

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop; the engine holds 1.0%

[timing]
max_delay_ns = 0.941               # every crossing and asynchronous input bounded by one clk_core period

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]    # hold, setup

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# AXI4 to the NoC router: 40% of the clk_core period outside
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Register ring
[[timing.port]]
name      = "ring_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Every other port, scan included: 40% of its clock's period outside
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Load at 8K120: 7680 x 4320 x 120 luma samples per second over 8 engines
# at 1.0625 GHz leaves 136.638 cycles per 8x8 block.
[[goal]]
figure = "load_8k120_pct"
value  = "bench_block_cycles * 100.0 / 136.638"
max    = 91.0
