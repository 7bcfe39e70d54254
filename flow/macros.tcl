# ------------------------------------------------------------------------------
# macros.tcl    SRAM placement along both arms of the L
# ------------------------------------------------------------------------------

# Positions come from floorplan.tcl, which sized the outline around them.

proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / 5.0) * 5}] [expr {round($y * $dbu / 5.0) * 5}]
    $inst setPlacementStatus FIRM
}

# SRAMs by function
foreach inst [sram_instances $grid_sram] {
    if {![regexp {u_tile([0-3])\W+u_grid_(even|odd)\W} [$inst getName] -> antenna parity]} {
        error "grid SRAM [$inst getName] belongs to no tile"
    }
    set grid($antenna,$parity) $inst
}
if {[array size grid] != 8} {
    error "found [array size grid] grid SRAMs in 4 tiles, expected 8"
}
set lookahead {}
foreach inst [sram_instances $lookahead_sram] {
    if {[regexp {u_lookahead\W} [$inst getName]]} { lappend lookahead $inst }
}
if {[llength $lookahead] != 1} {
    error "found [llength $lookahead] look-ahead SRAMs, expected 1"
}

# ==============================================================================
# East arm
# ==============================================================================

# Antenna 2 next to the hub and antenna 3 at the east core edge. The lower SRAM of
# each pair is mirrored so that both port 0 edges face the channel between them.
foreach antenna {2 3} {
    place_sram $grid($antenna,even) $antenna_x($antenna) $east_lower_y MX
    place_sram $grid($antenna,odd)  $antenna_x($antenna) $east_upper_y R0
}

# ==============================================================================
# North arm
# ==============================================================================

# One column against the west core edge, antenna 0 next to the hub. Each SRAM
# is also mirrored about the y axis, so that its port 0 control pins face the
# strip. On the west edge they drew each tile's address logic to the channel's
# west end, and its nets from the hub were then routed over the SRAMs.
foreach antenna {0 1} {
    place_sram $grid($antenna,even) $core_x0 $north_lower_y($antenna) R180
    place_sram $grid($antenna,odd)  $core_x0 $north_upper_y($antenna) MY
}

# ==============================================================================
# Hub
# ==============================================================================

# The look-ahead SRAM is mirrored so that its port 0 west pins face the hub.
place_sram $lookahead $core_x0 $lookahead_y MY
