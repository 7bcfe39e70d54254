# ------------------------------------------------------------------------------
# congestion.tcl    Trial global route of the placed design
# ------------------------------------------------------------------------------

# The route is not kept. It measures overflow at the SRAM channels' mouths and
# in the hub before the clock tree is built.

source flow/settings.tcl

read_db $build_dir/place.odb

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
