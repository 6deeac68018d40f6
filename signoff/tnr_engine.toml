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
