# ------------------------------------------------------------------------------
# picture.tcl    Placement density or routing picture of a stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/$::env(PICTURE_STAGE).odb

# Routed stages show their signal wires, earlier ones the placement density,
# and PICTURE_CONGESTION the overflow of a fresh global route.
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) eq "1"} {
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    pin_access
    global_route -allow_congestion -congestion_iterations 5
    save_image -width 560 \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        -display_option {{Nets/Signal} false} \
        -display_option {{Nets/Clock} false} \
        -display_option {{Heat Maps/Routing Congestion} true} \
        $::env(PICTURE)
} elseif {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) eq "1"} {
    save_image -width 1200 \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        $::env(PICTURE)
} else {
    save_image -width 560 \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        -display_option {{Heat Maps/Placement Density} true} \
        $::env(PICTURE)
}
