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
