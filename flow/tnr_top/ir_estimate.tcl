# ----------------------------------------------------------------------------
# ir_estimate.tcl : static drop of the top grid at engine power
# ----------------------------------------------------------------------------

# A quick estimate for grid design, run on a floorplan or later layout.
# Only the engines draw current, so the top's own cells are left out.

set layout    $::env(IR_DEF)
set lefs      $::env(IR_LEFS)
set folder    $::env(IR_OUT)
set engine_mw [expr {[info exists ::env(IR_ENGINE_MW)] ? $::env(IR_ENGINE_MW) : 87.0}]
set nets      [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : "VDD VSS"}]
file mkdir $folder

foreach lef $lefs { read_lef $lef }
read_def $layout
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet and cut resistances in ohms from the platform's extraction figures
# (per micron at minimum width, and per cut). M8 and M9 have none there and
# take M7's.
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw / 1000.0}]
    }
}

foreach net $nets {
    analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv -enable_em -em_outfile $folder/$net.current.csv
}
