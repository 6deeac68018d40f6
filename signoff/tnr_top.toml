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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first placement"
