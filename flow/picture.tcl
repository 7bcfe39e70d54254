# ------------------------------------------------------------------------------
# picture.tcl    Placement density picture of a stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/$::env(PICTURE_STAGE).odb
save_image -width 560 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
