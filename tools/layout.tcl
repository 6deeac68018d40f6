# ----------------------------------------------------------------------------
# layout.tcl : layout tool commands behind flow procedures
# ----------------------------------------------------------------------------

# Routing layers of single nets, kept by both routers and by later repairs
proc layout_net_layers {nets layers} {
    set_net_routing -layers $layers [lmap net $nets { $net getName }]
    puts "layout: [llength $nets] nets on $layers"
}
