# tnr_top: sign-off configuration of the top level

include = "signoff/tnr_top.limits.toml"
design  = "designs/tnr_top.json"

# Build folders, as make's BUILD: -D build=FOLDER for a run beside it, and
# -D engine=FOLDER for the engine's final views and GDS of another build
[vars]
build  = "build"
engine = "build"

[files]
synth = "$build/tnr_top/synth.v"
def   = "$build/tnr_top/final.def"
gds   = "$build/tnr_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tnr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_top_shift.sdc"]

[[macro]]
name = "tnr_engine"
lef  = "$engine/tnr_engine/views/tnr_engine.lef"
gds  = "$engine/tnr_engine/final.gds"
lib  = { slow = "$engine/tnr_engine/views/tnr_engine_slow.lib", typical = "$engine/tnr_engine/views/tnr_engine_typical.lib", fast = "$engine/tnr_engine/views/tnr_engine_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains are stitched by location after the first placement, so the
# synthesized netlist has none; equivalence compares functional mode
[[inserted]]
hold   = { scan_en = 0, "u_engine_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first placement; the RTL ties the engines' scan inputs low, which the chains feed in layout"

# ============================================================================
# Structure
# ============================================================================

# Fixed AXI fields: every burst is four beats of 32 bytes, incrementing, with
# all byte lanes written, and IDs name the engine (0 to 7) with bit 3 at 0
[[allow]]
what   = "constant_output"
names  = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arid[3]",
          "axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_awid[3]", "axi_wstrb*"]
reason = "fixed burst form (four beats of 32 bytes, INCR, every byte lane written) and IDs 0 to 7, by the interface datasheet's AXI section"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]"]
reason = "write responses are counted without regard to their engine, so only bid[3], which must be 0, is read (as a response error)"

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
to     = ["u_ring_root.u_hop.release_q", "u_ring_root.u_hop.out_valid"]
modes  = ["func"]
reason = "the ring parser's reset synchronizer, one stage on the falling edge of clk_ring whose output is first used at the next rising edge, 5 ns later, and the raw ring reset clearing the forwarding valid, which only asserts it (specification 3.2)"

# Each engine has its own two reset synchronizers, which the engine's own
# sign-off judges; the top passes the raw reset ports to the engine pins.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_engine_*.rst_core_n"]
modes  = ["func"]
reason = "raw core reset to each engine, which releases it through its own tnr_reset_sync in clk_core (the engine's crossing entries)"

[[crossing]]
scheme = "other"
from   = ["rst_ring_n"]
to     = ["u_engine_*.rst_ring_n"]
modes  = ["func"]
reason = "raw ring reset to each engine, which releases it through its own tnr_reset_sync in clk_ring (the engine's crossing entries)"

# Synthesis maps the core reset's test bypass (rst_core_n when test_mode is
# 1, else sync_q) to an OA222 with the consensus term of a hazard-free mux,
# (rst_core_n | sync_q). With test_mode at 0 the gate gives sync_q alone,
# but rst_core_n stays on a structural path to every register that the
# core reset clears.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the raw core reset reaches the registers only through the redundant consensus term of the synthesized test bypass, which is masked while test_mode is 0, so the registers are cleared by u_rst_sync_core.sync_q alone"

# Reset views of the other domain in the ring root
[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_core.sync_q"]
to     = ["u_ring_root.u_sync_core_reset.meta_q"]
reason = "core reset state as a level, by tnr_sync into clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_ring.sync_q"]
to     = ["u_ring_root.u_sync_ring_reset.meta_q"]
reason = "ring reset state as a level, by tnr_sync into clk_core"

# START transfer, clk_ring to clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.u_start.toggle_q"]
to     = ["u_ring_root.u_start.u_sync_toggle.meta_q"]
reason = "transfer toggle, one level change a transfer, by tnr_sync into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.u_start.enabled_q", "u_ring_root.u_start.history_q"]
to     = ["u_ring_root.u_start.u_sync_back.meta_q"]
reason = "receiver-ready level and echoed toggle back to the sender, by tnr_sync into clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.u_start.hold_q"]
to     = ["u_ring_root.next_config_q"]
reason = "held frame configuration, loaded only once the receiver has echoed the last toggle, and taken through a clock gate enabled by the event of the synchronized toggle"

# Frame report, clk_core to clk_ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.u_report.toggle_q"]
to     = ["u_ring_root.u_report.u_sync_toggle.meta_q"]
reason = "transfer toggle, one level change a transfer, by tnr_sync into clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.u_report.enabled_q", "u_ring_root.u_report.history_q"]
to     = ["u_ring_root.u_report.u_sync_back.meta_q"]
reason = "receiver-ready level and echoed toggle back to the sender, by tnr_sync into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.u_report.hold_q"]
to     = ["u_ring_root.done_q", "u_ring_root.resp_err_q", "u_ring_root.frame_cycles_q"]
reason = "held frame report, loaded only once the receiver has echoed the last toggle and taken by the event of the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.busy_q"]
to     = ["u_ring_root.u_sync_busy.meta_q"]
reason = "BUSY level, by tnr_sync into clk_ring"

# Bits 127:120 of an engine's tile word are tied to 0 inside the engine, so
# its timing view gives them no clock
[[crossing]]
scheme = "static"
from   = ["u_engine_*.out_data[12*]"]
to     = ["u_slice_*.g_word[*].data_q*"]
modes  = ["func"]
reason = "out_data[127:120] of every engine is constant 0 by the memory format (the engine's constant_output entry), so no value crosses"
