# tnr_engine: the specification's limits for the engine partition
#
# Port budgets of the partition are set in signoff/tnr_engine.toml, not here.

kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the 26,000-cell estimate: a ceiling, not a target

[limits]
ir_drop_pct = 1.0                  # engine share of the 3% static drop; the top holds 2.0%

[timing]
max_delay_ns = 0.941               # every crossing bounded by one clk_core period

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

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }

# Load at 8K120: 7680 x 4320 x 120 luma samples per second over 8 engines
# at 1.0625 GHz leaves 136.638 cycles per 8x8 block.
[[goal]]
figure = "load_8k120_pct"
value  = "bench_block_cycles * 100.0 / 136.638"
max    = 91.0

# Outline at RTL freeze: the specification's starting utilization of 56%,
# over the scan netlist's standard cells and the 14 macros, gives a die of
# 52,203 um2; the bound rounds that up to the next hundred.
[[goal]]
figure = "die_area_um2"
max    = 52300.0
