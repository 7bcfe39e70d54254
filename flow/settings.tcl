# ------------------------------------------------------------------------------
# settings.tcl    Views, corners and stage settings of the flow
# ------------------------------------------------------------------------------

set build_dir    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set kit_dir      [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$build_dir/kit"}]
set report_dir   $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $report_dir

set grid_sram      sky130_sram_2kbyte_1rw1r_32x512_8
set lookahead_sram sky130_sram_1kbyte_1rw1r_32x256_8

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline
# The bounding box holds the L fixed at RTL freeze. The strip carries the
# tracks between the hub and the north tiles and overflowed at 114 um, so the
# north channels are cut to what the SRAMs' data pins need and the margins
# to the SRAM row grid. The west and north margins keep a free routing cell
# beside the SRAMs' port 1 pins, which face those edges. Each channel snaps
# up to the SRAM row grid below.
set core_margin_x     5.52
set core_margin_y     5.16
set core_margin_west  12.42
set core_margin_north 12.06
set strip_width       186.0
set north_channel     54.0
set east_channel      156.0
set east_gap          33.12
set pair_gap          10.0
set lookahead_lift    60.0

# Outline studies may set the strip and the channels (STRIP_WIDTH,
# EAST_CHANNEL, NORTH_CHANNEL, in um) and the core margins (CORE_MARGIN,
# x and y in um).
if {[info exists ::env(STRIP_WIDTH)] && $::env(STRIP_WIDTH) ne ""} {
    set strip_width $::env(STRIP_WIDTH)
}
if {[info exists ::env(EAST_CHANNEL)] && $::env(EAST_CHANNEL) ne ""} {
    set east_channel $::env(EAST_CHANNEL)
}
if {[info exists ::env(NORTH_CHANNEL)] && $::env(NORTH_CHANNEL) ne ""} {
    set north_channel $::env(NORTH_CHANNEL)
}
if {[info exists ::env(CORE_MARGIN)] && $::env(CORE_MARGIN) ne ""} {
    lassign $::env(CORE_MARGIN) core_margin_x core_margin_y
}

# SRAM rows route cleanly with each top edge just above a multiple of 6.9 um.
set sram_top_pitch  6.9
set sram_top_offset 0.8

# Keep-outs
set sram_halo       8.0
set channel_open    120.0
set channel_west    40.0
if {[info exists ::env(CHANNEL_OPEN)] && $::env(CHANNEL_OPEN) ne ""} {
    set channel_open $::env(CHANNEL_OPEN)
}

# Strip foot
# Global placement fills the strip's foot, where the hub's loop, the north
# tiles and the nets between them meet, to at most this share of each site
# (percent, over the strip from foot_below um under the hub's top edge to
# foot_above um over it).
set foot_density    65
set foot_below      150.0
set foot_above      250.0
if {[info exists ::env(FOOT_DENSITY)] && $::env(FOOT_DENSITY) ne ""} {
    set foot_density $::env(FOOT_DENSITY)
}

# Pins
set fft_pin_span    100.0
set el_pin_pitch    4.6
set west_pin_gap    20.0

# Revision B keeps met3 tracks free along the east channel for the enhanced-layer bus.
set east_bus_tracks 40

# ==============================================================================
# Power grid and routing
# ==============================================================================

set signal_layers  met1-met4
set clock_layers   met3-met4
set tap_distance   14

# Share of each layer held back from global routing for the detailed router
set routing_adjustments {met1 0.45 met2 0.25 met3 0.10 met4 0.10}

# ==============================================================================
# Scan
# ==============================================================================

set core_chains 8
set ring_chains 1

# ==============================================================================
# Views and corners
# ==============================================================================

proc read_physical_views {} {
    read_lef $::platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $::platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach master [list $::grid_sram $::lookahead_sram] {
        read_lef $::kit_dir/$master.lef
    }
}

proc read_timing_views {} {
    define_corners slow fast
    read_liberty -corner slow $::cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner fast $::cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

    # The SRAMs have a typical view only, which serves both corners.
    foreach master [list $::grid_sram $::lookahead_sram] {
        read_liberty -corner slow $::kit_dir/$master.lib
        read_liberty -corner fast $::kit_dir/${master}_fast.lib
    }
}

proc read_constraints {} {
    # Probe and low-power cells carry shapes on upper metals or need other supplies.
    set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

    source $::platform_dir/setRC.tcl
    read_sdc constraints/flow.sdc
    read_sdc constraints/okehampton_che.sdc
}

proc read_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_timing_views
    read_constraints
}

# Instances of a kit SRAM, found by master
proc sram_instances {{master *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sky130_sram_* $name] && [string match $master $name]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Die outline as x y pairs in database units
proc die_outline {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set outline {}
    for {set i 0} {$i < [$points size]} {incr i} {
        lappend outline [[$points get $i] getX] [[$points get $i] getY]
    }
    return $outline
}

# Whether a point lies inside an orthogonal outline or on its edge
proc point_inside {outline x y} {
    set inside 0
    foreach {x0 y0} [lrange $outline 0 end-2] {x1 y1} [lrange $outline 2 end] {
        if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return 1 }
        if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { return 1 }
        if {$x0 == $x1 && $x < $x0 && $y >= min($y0, $y1) && $y < max($y0, $y1)} { set inside [expr {!$inside}] }
    }
    return $inside
}

# Whether a box lies inside an orthogonal outline
proc box_inside {outline box} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
        if {![point_inside $outline $x $y]} { return 0 }
    }
    foreach {x y} $outline {
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# ==============================================================================
# Registers
# ==============================================================================

# Clock port of a register, through buffers, inverters and clock gates, and
# whether the clock arrives inverted
proc register_clock {inst} {
    set term [$inst findITerm CLK]
    set inverted 0
    if {$term eq "NULL"} {
        set term [$inst findITerm CLK_N]
        set inverted 1
    }
    set net [$term getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match *inv* [[$cell getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port reaches [$inst getName]"
}

# Second stage of a synchronizer whose first stage is inst, or nothing. A first
# stage takes a constant or another clock's register and feeds only the data input
# of one register of its own clock.
proc synchronizer_second_stage {inst} {
    set data [$inst findITerm D]
    set output [$inst findITerm Q]
    if {$data eq "NULL" || $output eq "NULL" || [$data getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    set driver [[$data getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set clock [lindex [register_clock $inst] 0]
    if {[string match *conb* [[$source getMaster] getName]]} {
        set foreign 1
    } elseif {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"} {
        set foreign [expr {[lindex [register_clock $source] 0] ne $clock}]
    } else {
        return ""
    }
    set loads {}
    foreach term [[$output getNet] getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    if {!$foreign || [llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![[$next getMaster] isSequential]} { return "" }
    if {[lindex [register_clock $next] 0] ne $clock} { return "" }
    return $next
}
