# ------------------------------------------------------------------------------
# grid.tcl    Well taps and power grid
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Taps
# ==============================================================================

tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ==============================================================================
# Supplies
# ==============================================================================

# Cells
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}

# SRAMs
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# met1 rails, met4 straps over the cells, and met5 straps across the whole L,
# which the chip grid shares
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==============================================================================
# SRAM grid
# ==============================================================================

# The met5 straps cross each SRAM's met4 ring, which runs north to south in every
# orientation that the floorplan allows.
define_pdn_grid -name sram -macro -cells [list $grid_sram $lookahead_sram] \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ==============================================================================
# Revision B bus tracks
# ==============================================================================

# met3 tracks along the east channel stay empty in revision A, so that revision B
# can lead the enhanced-layer bus to the east edge. The blockage follows the grid,
# whose vias pass through met3.
set channel_y0 [odb::dbDoubleProperty_find $block east_channel_y0]
set channel_y1 [odb::dbDoubleProperty_find $block east_channel_y1]
set hub_x1     [odb::dbDoubleProperty_find $block hub_x1]
set channel_middle [expr {([$channel_y0 getValue] + [$channel_y1 getValue]) / 2.0}]
set band_height    [expr {$east_bus_tracks * 0.68}]
set band_y0        [expr {round(($channel_middle - $band_height / 2.0 - 0.34) / 0.68) * 0.68}]
set met3           [[ord::get_db_tech] findLayer met3]
odb::dbObstruction_create $block $met3 \
    [expr {round([$hub_x1 getValue] * $dbu)}] [expr {round($band_y0 * $dbu)}] \
    [[$block getDieArea] xMax] [expr {round(($band_y0 + $band_height) * $dbu)}]

write_db $build_dir/grid.odb
