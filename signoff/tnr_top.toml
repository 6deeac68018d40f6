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
# but rst_core_n stays on a structural path to every register and clock
# gate enable after it. Each of them is named below, so that any other raw
# use of rst_core_n stays unlisted and fails. A register that is added to
# the core reset, or renamed, must be added here.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = [
    # start barrier
    "start_reached_q", "start_release",
    # address generator
    "u_addr_gen.rd_addr_valid", "u_addr_gen.rd_in_valid_q", "u_addr_gen.rd_sum_valid_q",
    "u_addr_gen.rd_wait_valid_q", "u_addr_gen.wr_addr_valid", "u_addr_gen.wr_in_valid_q",
    "u_addr_gen.wr_sum_valid_q",
    # AXI read
    "u_axi_rd.ar_used_q", "u_axi_rd.arid_q", "u_axi_rd.axi_araddr", "u_axi_rd.axi_arvalid",
    "u_axi_rd.axi_rready", "u_axi_rd.free_q", "u_axi_rd.fwd_valid",
    "u_axi_rd.g_queue[*].u_cg_entry.u_icg", "u_axi_rd.held_q", "u_axi_rd.next_valid_q",
    "u_axi_rd.pick_engine", "u_axi_rd.pick_valid", "u_axi_rd.queue_count_q", "u_axi_rd.queue_rd_q",
    "u_axi_rd.queue_wr_q", "u_axi_rd.req_take", "u_axi_rd.req_valid_q", "u_axi_rd.resp_err",
    "u_axi_rd.rready_was_q", "u_axi_rd.taken_q", "u_axi_rd.u_cg_fwd.u_icg",
    # AXI write
    "u_axi_wr.active_q", "u_axi_wr.aw_used_q", "u_axi_wr.awid_q", "u_axi_wr.axi_awaddr",
    "u_axi_wr.axi_awvalid", "u_axi_wr.axi_bready", "u_axi_wr.axi_wlast", "u_axi_wr.axi_wvalid",
    "u_axi_wr.b_in_q", "u_axi_wr.beat_q", "u_axi_wr.beat_valid_q", "u_axi_wr.beat_wait_q",
    "u_axi_wr.bready_was_q", "u_axi_wr.chosen_q", "u_axi_wr.g_queue[*].u_cg_entry.u_icg",
    "u_axi_wr.next_valid_q", "u_axi_wr.open_q", "u_axi_wr.pick_engine", "u_axi_wr.pick_valid",
    "u_axi_wr.queue_count_q", "u_axi_wr.queue_head_q", "u_axi_wr.queue_wr_q", "u_axi_wr.resp_err",
    "u_axi_wr.tile_ready_q", "u_axi_wr.u_cg_head.u_icg", "u_axi_wr.u_cg_wdata.u_icg",
    "u_axi_wr.w_used_q", "u_axi_wr.wcmd_valid", "u_axi_wr.writes_idle",
    # ring root
    "u_ring_root.all_done_q", "u_ring_root.busy_q", "u_ring_root.column_done_q",
    "u_ring_root.cycles_carry_q", "u_ring_root.cycles_full_q", "u_ring_root.cycles_high_q",
    "u_ring_root.cycles_low_q", "u_ring_root.done_seen_q", "u_ring_root.finish_q",
    "u_ring_root.finished_q", "u_ring_root.frame_cur_base_q", "u_ring_root.frame_out_base_q",
    "u_ring_root.frame_ref_base_q", "u_ring_root.frame_start", "u_ring_root.last_cycles_q",
    "u_ring_root.launch_q", "u_ring_root.report_done_q", "u_ring_root.report_err_q",
    "u_ring_root.resp_err_in_q", "u_ring_root.running_q", "u_ring_root.start_pending_q",
    "u_ring_root.u_cg_config.u_icg", "u_ring_root.u_cg_next.u_icg", "u_ring_root.u_report.toggle_q",
    "u_ring_root.u_report.u_sync_back.meta_q",
    "u_ring_root.u_report.u_sync_back.sync_q", "u_ring_root.u_start.enabled_q",
    "u_ring_root.u_start.history_q", "u_ring_root.u_start.settle_q",
    "u_ring_root.u_start.toggle_late_q", "u_ring_root.u_start.u_sync_toggle.meta_q",
    "u_ring_root.u_start.u_sync_toggle.sync_q", "u_ring_root.u_sync_core_reset.meta_q",
    "u_ring_root.u_sync_ring_reset.meta_q", "u_ring_root.u_sync_ring_reset.sync_q",
    "u_ring_root.writes_idle_q",
    # seam exchange
    "u_seam.g_destination[*].g_left.took_q", "u_seam.g_destination[*].g_right.took_q",
    "u_seam.g_destination[*].valid_q", "u_seam.g_source[*].ready_q", "u_seam.g_source[*].valid_q",
    # slices
    "u_slice_*.column_done", "u_slice_*.column_done_q", "u_slice_*.engine_done_q",
    "u_slice_*.filling_q", "u_slice_*.frame_start_q", "u_slice_*.g_engine[*].barrier_hold_q",
    "u_slice_*.g_engine[*].beat_free_q", "u_slice_*.g_engine[*].count_q",
    "u_slice_*.g_engine[*].g_entry[*].u_cg_entry.u_icg", "u_slice_*.g_engine[*].g_order[*].carry_q",
    "u_slice_*.g_engine[*].g_order[*].high_q", "u_slice_*.g_engine[*].g_order[*].low_q",
    "u_slice_*.g_engine[*].g_order[*].row_end_q", "u_slice_*.g_engine[*].high_pending_q",
    "u_slice_*.g_engine[*].order_start_q", "u_slice_*.g_engine[*].rd_ptr_q",
    "u_slice_*.g_engine[*].reached_q", "u_slice_*.g_engine[*].req_moved_q",
    "u_slice_*.g_engine[*].req_pending_q", "u_slice_*.g_engine[*].req_ready_q",
    "u_slice_*.g_engine[*].req_shown_q", "u_slice_*.g_engine[*].req_step_q",
    "u_slice_*.g_engine[*].taken_index_q", "u_slice_*.g_engine[*].u_cg_high.u_icg",
    "u_slice_*.g_engine[*].u_cg_low.u_icg", "u_slice_*.g_engine[*].win_last_q",
    "u_slice_*.g_engine[*].win_valid_q", "u_slice_*.g_engine[*].wr_ptr_q",
    "u_slice_*.g_word[*].u_cg_word.u_icg", "u_slice_*.out_ready_q", "u_slice_*.out_step_q",
    "u_slice_*.owner_q", "u_slice_*.start_reached", "u_slice_*.start_release_q",
    "u_slice_*.started_q", "u_slice_*.tile_ready_q", "u_slice_*.tile_shown_q",
    "u_slice_*.u_cg_wbeat.u_icg", "u_slice_*.wbeat_full_q", "u_slice_*.wcmd_hit_q",
    "u_slice_*.word_q",
]
modes  = ["func"]
reason = "the raw core reset reaches these registers and clock gate enables only through the redundant consensus term of the synthesized test bypass in u_rst_sync_core, which is masked while test_mode is 0, so they follow u_rst_sync_core.sync_q alone"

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
