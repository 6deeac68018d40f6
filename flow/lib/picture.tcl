# ----------------------------------------------------------------------------
# picture.tcl : picture of a saved DEF
# ----------------------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach view [split $::env(PICTURE_LEFS)] {
    read_lef $view
}
read_def $::env(DEF)

# Microns a pixel, and layers left out of the picture
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set options {}
if {[info exists ::env(PICTURE_HIDDEN)]} {
    foreach layer [split $::env(PICTURE_HIDDEN)] {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution $resolution {*}$options [file normalize $::env(PICTURE)]
