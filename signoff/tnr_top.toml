# tnr_top: sign-off configuration of the top level

include = "signoff/tnr_top.limits.toml"
design  = "designs/tnr_top.json"

[files]
synth = "build/tnr_top/synth.v"
def   = "build/tnr_top/final.def"
gds   = "build/tnr_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tnr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_top_shift.sdc"]

[[macro]]
name = "tnr_engine"
lef  = "build/tnr_engine/abstract/tnr_engine.lef"
gds  = "build/tnr_engine/final.gds"
lib  = { slow = "build/tnr_engine/abstract/tnr_engine_slow.lib", typical = "build/tnr_engine/abstract/tnr_engine_typical.lib", fast = "build/tnr_engine/abstract/tnr_engine_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
