# ------------------------------------------------------------------------------
# floorplan.tcl    L-shaped outline, SRAMs, pins and keep-outs
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design okehampton_che
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sram_width       [expr {[[$db findMaster $grid_sram] getWidth] / double($dbu)}]
set sram_height      [expr {[[$db findMaster $grid_sram] getHeight] / double($dbu)}]
set lookahead_height [expr {[[$db findMaster $lookahead_sram] getHeight] / double($dbu)}]

# Lowest bottom edge at or above y that puts an SRAM's top edge on its row grid
proc sram_bottom {y height} {
    set steps [expr {ceil(($y + $height - $::sram_top_offset) / $::sram_top_pitch - 1e-6)}]
    return [expr {$steps * $::sram_top_pitch + $::sram_top_offset - $height}]
}

# ==============================================================================
# Outline
# ==============================================================================

# The L is built outward from its SRAM columns. The west column holds the north
# arm's SRAMs and the strip along the notch, and its width is also the hub's.
set core_x0 $core_margin_west
set core_y0 $core_margin_y
set hub_x1  [expr {$core_x0 + $sram_width + $strip_width}]

# East arm: two pairs side by side, each stacked about its channel
set east_lower_y $core_y0
set east_upper_y [sram_bottom [expr {$east_lower_y + $sram_height + $east_channel}] $sram_height]
set hub_y1       [expr {$east_upper_y + $sram_height}]
set antenna_x(2) $hub_x1
set antenna_x(3) [expr {$hub_x1 + $sram_width + $east_gap}]
set core_x1      [expr {$antenna_x(3) + $sram_width}]

# North arm: two pairs stacked back to back above the hub
set y $hub_y1
foreach antenna {0 1} {
    set north_lower_y($antenna) [sram_bottom $y $sram_height]
    set north_upper_y($antenna) [sram_bottom [expr {$north_lower_y($antenna) + $sram_height + $north_channel}] $sram_height]
    set y [expr {$north_upper_y($antenna) + $sram_height + $pair_gap}]
}
set core_y1 [expr {$north_upper_y(1) + $sram_height}]

# Hub: the look-ahead SRAM against the west edge, lifted off the south edge
set lookahead_y   [sram_bottom [expr {$core_y0 + $lookahead_lift}] $lookahead_height]
set lookahead_top [expr {$lookahead_y + $lookahead_height}]

# Die
set die_x1  [expr {$core_x1 + $core_margin_x}]
set die_y1  [expr {$core_y1 + $core_margin_north}]
set notch_x [expr {$hub_x1 + $core_margin_x}]
set notch_y [expr {$hub_y1 + $core_margin_y}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_x1 0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 0 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $hub_y1 $hub_x1 $hub_y1 \
                     $hub_x1 $core_y1 $core_x0 $core_y1]
source $platform_dir/make_tracks.tcl

# ==============================================================================
# SRAMs and keep-outs
# ==============================================================================

source flow/macros.tcl

# Rows are cut around every SRAM, so no cell is placed within the halo.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# North channels
# With the control pins at the strip, a tile's logic gathers at the east end of
# its channel. The hub's overflow filled the rest, and its nets were routed
# over antenna 0's SRAMs, so the placer is kept out of it. The west end stays
# open for the diodes and buffers of the port 1 pins on the SRAMs' west edges,
# which had no free row within the detailed placer's reach.
foreach antenna [expr {$sram_width - $channel_open > $channel_west ? {0 1} : {}}] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($core_x0 + $channel_west) * $dbu)}] \
        [expr {round(($north_lower_y($antenna) + $sram_height) * $dbu)}] \
        [expr {round(($core_x0 + $sram_width - $channel_open) * $dbu)}] \
        [expr {round($north_upper_y($antenna) * $dbu)}]]
    $blockage setSoft
}

# ==============================================================================
# Pins
# ==============================================================================

source flow/pins.tcl

# ==============================================================================
# Placement guidance
# ==============================================================================

# Enhanced-layer port registers go to the south-east of the hub, below the east
# channel's mouth, so that revision B can lead the bus through the channel to the
# east edge. global.tcl moves them into this box, which is cut to whole rows.
set el_box_x1 [expr {$core_x0 + floor(($hub_x1 - $sram_halo - $core_x0) / 0.46) * 0.46}]
set el_box_x0 [expr {$el_box_x1 - 130 * 0.46}]
set el_box_y1 [expr {$core_y0 + floor(($east_lower_y + $sram_height - $sram_halo - $core_y0) / 2.72) * 2.72}]
set el_box_y0 [expr {$el_box_y1 - 18 * 2.72}]

# ==============================================================================
# Routing
# ==============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers

# Floorplan facts for later stages and the floorplan check
foreach {name value} [list hub_x1 $hub_x1 hub_y1 $hub_y1 \
                          east_channel_y0 [expr {$east_lower_y + $sram_height}] \
                          east_channel_y1 $east_upper_y \
                          el_box_x0 $el_box_x0 el_box_y0 $el_box_y0 el_box_x1 $el_box_x1 el_box_y1 $el_box_y1] {
    odb::dbDoubleProperty_create $block $name $value
}

# ==============================================================================
# Report
# ==============================================================================

puts [format "Die   %.2f x %.2f um, notch from (%.2f, %.2f)" $die_x1 $die_y1 $notch_x $notch_y]
puts [format "Hub   %.2f x %.2f um" [expr {$hub_x1 - $core_x0}] [expr {$hub_y1 - $core_y0}]]
puts [format "East channel %.2f um, north channels %.2f and %.2f um" \
    [expr {$east_upper_y - $east_lower_y - $sram_height}] \
    [expr {$north_upper_y(0) - $north_lower_y(0) - $sram_height}] \
    [expr {$north_upper_y(1) - $north_lower_y(1) - $sram_height}]]

write_db $build_dir/floorplan.odb
