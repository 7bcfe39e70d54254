# ------------------------------------------------------------------------------
# picture.tcl    Placement density or routing picture of a stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/$::env(PICTURE_STAGE).odb

# Routed stages show their signal wires, earlier ones the placement density.
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) eq "1"} {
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
