# tnr_engine: sign-off configuration of the engine partition

include = "signoff/tnr_engine.limits.toml"
design  = "designs/tnr_engine.json"

# The build folder, as make's BUILD: -D build=FOLDER for a run beside it
[vars]
build = "build"

[files]
synth = "$build/tnr_engine/synth.v"
def   = "$build/tnr_engine/final.def"
gds   = "$build/tnr_engine/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tnr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_engine_shift.sdc"]

# Every engine port is registered on both sides of the boundary. The top
# keeps 40% of each clock's period for its register and the wire across the
# channel and spine.
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Scan
# ============================================================================

# Flops are swapped for scan flops at the floorplan and stitched by location
# after placement, so neither the RTL nor the synthesized netlist has the
# chains. Both comparisons hold the functional mode.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; scan_out is tied low in the RTL"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]",
          "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "a tile word carries its twelve samples in bits 119:0, and bits 127:120 are 0 by the memory format"

[[allow]]
what   = "unread_input"
names  = ["win_data[120]", "win_data[121]", "win_data[122]", "win_data[123]",
          "win_data[124]", "win_data[125]", "win_data[126]", "win_data[127]"]
reason = "bits 127:120 of a tile word are 0 by the memory format; the window input keeps bits 119:0"

# The seam receiver keeps the vector (bits 11:0) and the side, block and row
# parity bits (48 to 50), which select one of its four entries a direction.
# Predictors take only vectors, and the engines run within one block row of
# each other, so the parity of the row names it.
[[allow]]
what   = "unread_input"
names  = ["seam_in_data[12]", "seam_in_data[13]", "seam_in_data[14]", "seam_in_data[15]",
          "seam_in_data[16]", "seam_in_data[17]", "seam_in_data[18]", "seam_in_data[19]",
          "seam_in_data[20]", "seam_in_data[21]", "seam_in_data[22]", "seam_in_data[23]",
          "seam_in_data[24]", "seam_in_data[25]", "seam_in_data[26]", "seam_in_data[27]",
          "seam_in_data[28]", "seam_in_data[29]", "seam_in_data[30]", "seam_in_data[31]",
          "seam_in_data[32]", "seam_in_data[33]", "seam_in_data[34]", "seam_in_data[35]",
          "seam_in_data[36]", "seam_in_data[37]"]
reason = "cost and noise of a neighbour's block; predictors use only its vector"

[[allow]]
what   = "unread_input"
names  = ["seam_in_data[38]", "seam_in_data[39]", "seam_in_data[40]", "seam_in_data[41]",
          "seam_in_data[42]", "seam_in_data[43]", "seam_in_data[44]", "seam_in_data[45]",
          "seam_in_data[46]", "seam_in_data[47]", "seam_in_data[60]", "seam_in_data[61]",
          "seam_in_data[62]", "seam_in_data[63]"]
reason = "bits 47:38 and 63:60 of a seam message are 0 as every engine sends it"

[[allow]]
what   = "unread_input"
names  = ["seam_in_data[51]", "seam_in_data[52]", "seam_in_data[53]", "seam_in_data[54]",
          "seam_in_data[55]", "seam_in_data[56]", "seam_in_data[57]", "seam_in_data[58]",
          "seam_in_data[59]"]
reason = "block row bits 9:1 of a seam message; the row parity alone selects the entry, since neighbours stay within one block row"

# ============================================================================
# Clock and reset crossings
# ============================================================================

# Reset synchronizers: asynchronous assertion, release after two clk edges.
# Test modes bypass them through test_mode, so these hold in func alone.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_sync_core.meta_q", "u_rst_sync_core.sync_q"]
modes  = ["func"]
reason = "tnr_reset_sync of the core reset, released in clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_rst_sync_ring.meta_q", "u_rst_sync_ring.sync_q"]
modes  = ["func"]
reason = "tnr_reset_sync of the ring reset, released in clk_ring"

# The ring parser's own synchronizer is a single stage on the falling edge,
# with half a clk_ring period to settle, so that the parser leaves reset at
# the next rising edge; the reset scheme asks for two stages. The raw pin
# also clears the forwarding valid at once, as the synchronizer's
# asynchronous assertion would.
[[crossing]]
scheme = "other"
from   = ["rst_ring_n"]
to     = ["u_ring_node.u_hop.release_q", "u_ring_node.u_hop.out_valid"]
modes  = ["func"]
reason = "the ring parser's reset synchronizer, one stage on the falling edge of clk_ring whose output is first used at the next rising edge, 5 ns later, and the raw ring reset clearing the forwarding valid, which only asserts it (specification 3.2)"

# Reset views of the other domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_core.sync_q"]
to     = ["u_ring_node.u_sync_core_reset.meta_q"]
reason = "core reset state as a level, by tnr_sync into clk_ring, to resend the configuration after a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_ring.sync_q"]
to     = ["u_ring_node.u_sync_ring_reset.meta_q"]
reason = "ring reset state as a level, by tnr_sync into clk_core, to return the core copy of the configuration to reset values"

# Configuration transfer, clk_ring to clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_config.toggle_q"]
to     = ["u_ring_node.u_config.u_sync_toggle.meta_q"]
reason = "transfer toggle, one level change a transfer, by tnr_sync into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_config.enabled_q", "u_ring_node.u_config.history_q"]
to     = ["u_ring_node.u_config.u_sync_back.meta_q"]
reason = "receiver-ready level and echoed toggle back to the sender, by tnr_sync into clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_config.hold_q"]
to     = ["u_ring_node.cfg_curve", "u_ring_node.cfg_noise_init", "u_ring_node.cfg_first_frame",
          "u_ring_node.cfg_rows", "u_ring_node.cfg_stripe"]
reason = "held configuration word, loaded only once the receiver has echoed the last toggle and taken by the event of the synchronized toggle"

# Status transfer, clk_core to clk_ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_status.toggle_q"]
to     = ["u_ring_node.u_status.u_sync_toggle.meta_q"]
reason = "transfer toggle, one level change a transfer, by tnr_sync into clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_status.enabled_q", "u_ring_node.u_status.history_q"]
to     = ["u_ring_node.u_status.u_sync_back.meta_q"]
reason = "receiver-ready level and echoed toggle back to the sender, by tnr_sync into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_status.hold_q"]
to     = ["u_ring_node.blocks_q", "u_ring_node.block_cycles_q"]
reason = "held status word, loaded only once the receiver has echoed the last toggle and taken by the event of the synchronized toggle"
