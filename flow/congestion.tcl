# ------------------------------------------------------------------------------
# congestion.tcl    Trial global route of the placed design
# ------------------------------------------------------------------------------

# The route is not kept. It measures overflow at the SRAM channels' mouths and
# in the hub before the clock tree is built.

source flow/settings.tcl

read_db $build_dir/resize.odb

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clock nets are left out, since the tree replaces them. Access points come
# first, or the SRAM pins sit in blocked cells of the route grid.
foreach port {clk ring_clk} {
    [[[ord::get_db_block] findBTerm $port] getNet] setSpecial
}
pin_access
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $report_dir/place_congestion.rpt
