# ------------------------------------------------------------------------------
# global.tcl    Global placement and scan stitching
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_stage scan
set block [ord::get_db_block]

# ==============================================================================
# Global placement
# ==============================================================================

# Timing-driven placement rebuffers the design virtually at each of its steps,
# which took over 20 minutes a step at this size.
set place_density       0.70
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    set place_density $::env(PLACE_DENSITY)
}
set place_timing_driven 0

# conb_1 abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# North tiles
# A tile's ports to the hub are register to register with a whole cycle, yet
# their nets drew the tile's logic down the strip, where its own nets then
# filled the vertical tracks. Their far ends are detached while the placer runs,
# so each tile gathers at its SRAM pair, and joined again afterwards.
set hub_y1 [[odb::dbDoubleProperty_find $block hub_y1] getValue]
set north_tiles {}
foreach sram [sram_instances $grid_sram] {
    if {[[$sram getBBox] yMin] >= $hub_y1 * [$block getDbUnitsPerMicron]} {
        lappend north_tiles [lindex [split [$sram getName] /] 0]
    }
}
set north_tiles [lsort -unique $north_tiles]
set tile_pattern "^([join $north_tiles |])/"

set detached {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set inside  {}
    set outside {}
    foreach term [$net getITerms] {
        if {[regexp $tile_pattern [[$term getInst] getName]]} { lappend inside $term } else { lappend outside $term }
    }
    if {$inside eq ""} { continue }
    foreach term $outside {
        lappend detached [list $term $net]
        $term disconnect
    }
}
puts "Detached [llength $detached] pins from the nets of [join $north_tiles {, }]"

# Strip foot: a partial blockage holds the placer's fill there down.
set foot ""
if {$foot_density ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set hub_x1 [[odb::dbDoubleProperty_find $block hub_x1] getValue]
    set strip_x0 [expr {$hub_x1 - $strip_width}]
    set foot [odb::dbBlockage_create $block \
        [expr {round($strip_x0 * $dbu)}] [expr {round(($hub_y1 - $foot_below) * $dbu)}] \
        [expr {round($hub_x1 * $dbu)}] [expr {round(($hub_y1 + $foot_above) * $dbu)}]]
    $foot setMaxDensity $foot_density
    puts "Strip foot held to $foot_density% of its sites"
}

global_placement -density $place_density {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]

# The detailed placer reads a partial blockage as a hard one.
if {$foot ne ""} { odb::dbBlockage_destroy $foot }

foreach pair $detached {
    lassign $pair term net
    $term connect $net
}

# Timing-driven placement adds buffers of its own.
global_connect

# Canceller band (study)
# CANCEL_REGION gives the height in um of a band along the middle of the east
# channel, between the tiles' cells at the SRAM edges. The canceller's ports
# to the loop and the outputs are registered, so its placed cells are mapped
# into the band in their own arrangement and placed again with their outside
# pins detached, and the rest placed again around them. A region would do this
# directly, but the placer counts every macro of the core against a region's
# free area (GPL-0302) and diverges.
if {[info exists ::env(CANCEL_REGION)] && $::env(CANCEL_REGION) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set channel_y0 [[odb::dbDoubleProperty_find $block east_channel_y0] getValue]
    set channel_y1 [[odb::dbDoubleProperty_find $block east_channel_y1] getValue]
    set hub_x1 [[odb::dbDoubleProperty_find $block hub_x1] getValue]
    set band_x0 [expr {$hub_x1 + $sram_halo}]
    set band_x1 [expr {[[$block getCoreArea] xMax] / double($dbu) - $sram_halo}]
    set band_y0 [expr {($channel_y0 + $channel_y1 - $::env(CANCEL_REGION)) / 2.0}]
    set band_y1 [expr {$band_y0 + $::env(CANCEL_REGION)}]

    set cancel {}
    foreach inst [$block getInsts] {
        if {[string match u_cancel/* [$inst getName]]} { lappend cancel $inst }
    }
    set xs {}
    set ys {}
    foreach inst $cancel {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    foreach inst $cancel x $xs y $ys {
        set new_x [expr {$band_x0 + ($x - $x_min) / double($x_max - $x_min) * ($band_x1 - $band_x0 - 10.0)}]
        set new_y [expr {$band_y0 + ($y - $y_min) / double($y_max - $y_min) * ($band_y1 - $band_y0 - 3.0)}]
        $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
    }
    set cancel_detached {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} { continue }
        set inside  {}
        set outside {}
        foreach term [$net getITerms] {
            if {[string match u_cancel/* [[$term getInst] getName]]} { lappend inside $term } else { lappend outside $term }
        }
        if {$inside eq ""} { continue }
        foreach term $outside {
            lappend cancel_detached [list $term $net]
            $term disconnect
        }
    }
    global_placement -incremental -density $place_density
    foreach pair $cancel_detached {
        lassign $pair term net
        $term connect $net
    }
    global_connect
    puts [format "Canceller band y %.2f to %.2f um, x %.2f to %.2f um, %d cells" $band_y0 $band_y1 $band_x0 $band_x1 [llength $cancel]]
}


# ==============================================================================
# Enhanced-layer port registers
# ==============================================================================

# The registers behind the el_* pins, through any output buffer
proc port_register {bterm} {
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} { set driver [[$term getNet] getFirstOutput]; break }
        }
    }
    if {$driver eq "NULL"} { error "no register drives [$bterm getName]" }
    return [$driver getInst]
}

set el_registers {}
foreach bterm [$block getBTerms] {
    if {[string match el_* [$bterm getName]]} { lappend el_registers [port_register $bterm] }
}
set el_registers [lsort -unique $el_registers]

# They are moved into the floorplan's box, on every other row from its north-east
# corner, and detailed placement legalizes them with the rest.
foreach side {x0 y0 x1 y1} {
    set box_$side [[odb::dbDoubleProperty_find $block el_box_$side] getValue]
}
set x $box_x1
set y [expr {$box_y1 - 2.72}]
foreach inst $el_registers {
    set width [expr {[[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
    if {$x - $width < $box_x0} {
        set x $box_x1
        set y [expr {$y - 2 * 2.72}]
    }
    set x [expr {$x - $width - 0.92}]
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
}
if {$y < $box_y0} { error "the enhanced-layer port registers overflow their box" }
puts "Moved [llength $el_registers] enhanced-layer port registers beside the east channel"

# ==============================================================================
# Scan chains
# ==============================================================================

source flow/scan_stitch.tcl

write_db $build_dir/global.odb
