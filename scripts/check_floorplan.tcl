# ------------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# Targets
set utilization_target    0.45
set utilization_window    0.10
set hub_utilization_limit 0.65

proc fail {message} { lappend ::failures $message }

# Listed misses
# A target that the layout misses on purpose is listed with its reason in
# scripts/floorplan_pending (a name, optionally 'stages=' and the stages it
# holds for, then the reason). It is still printed, and a listed name that no
# longer misses at a stage it names fails, so the list stays current. An entry
# for other stages is left out at this one: the utilization miss holds for the
# synthesized and placed cells, while the final cells, with the tree, repair
# buffers and diodes, lie within the window.
set pending {}
set pending_file [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "scripts/floorplan_pending"}]
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+(.*)$} $line -> name reason]} { error "unparsed line in $pending_file: $line" }
        if {[regexp {^stages=(\S+)\s+(.*)$} $reason -> stages rest]} {
            set reason $rest
            if {$stage ni [split $stages ,]} {
                puts "pending $name left out at stage $stage (listed for $stages)"
                continue
            }
        }
        dict set pending $name $reason
    }
    close $file
}
set missed {}
proc miss {name message} {
    if {[dict exists $::pending $name]} {
        lappend ::missed $name
        puts "MISS $name: $message (listed: [dict get $::pending $name])"
    } else {
        fail $message
    }
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc figure {name value} { puts [format "  %-28s %s" $name $value] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_list {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

# ==============================================================================
# Outline
# ==============================================================================

# The notch corner is the one outline vertex inside the die's bounding box.
set outline [die_outline]
set die     [$block getDieArea]
foreach {x y} $outline {
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}
if {![info exists notch_x]} { error "the die outline has no notch" }

set core    [$block getCoreArea]
set hub_box [list [$core xMin] [$core yMin] \
                  [expr {round([[odb::dbDoubleProperty_find $block hub_x1] getValue] * $dbu)}] \
                  [expr {round([[odb::dbDoubleProperty_find $block hub_y1] getValue] * $dbu)}]]

set srams     [sram_instances]
set lookahead [lsearch -inline -all -regexp [lmap inst $srams { $inst getName }] {u_lookahead\W}]
if {[llength $srams] != 9 || [llength $lookahead] != 1} {
    fail "found [llength $srams] SRAMs and [llength $lookahead] look-ahead SRAMs, expected 9 and 1"
}

# ==============================================================================
# SRAM orientation and rows
# ==============================================================================

# A turned SRAM runs its met4 supply pins parallel to the met5 straps, which then
# cannot reach them. Every SRAM stays upright or mirrored.
foreach inst $srams {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set allowed {R0 MX MY R180}
    if {$orient ni $allowed} {
        fail "SRAM $name is $orient, allowed $allowed"
    }
    set top     [um [[$inst getBBox] yMax]]
    set residue [expr {fmod($top - $sram_top_offset, $sram_top_pitch)}]
    if {$residue > 0.15 && $residue < $sram_top_pitch - 0.15} {
        fail [format "SRAM %s top edge %.2f um is %.2f um off its row grid" $name $top $residue]
    }
}

# ==============================================================================
# Keep-outs and utilization
# ==============================================================================

set cell_area 0.0
set hub_cell_area 0.0
set unplaced 0
set outside  0
set in_halo  0
# Neither the halo nor the notch holds a row. Cells are held to both once they are
# legal, since global placement lets a few reach into them.
set legal [expr {$stage ni {floorplan grid scan global}}]
set halo  [expr {round(($sram_halo - 0.01) * $dbu)}]
set keepouts [lmap inst $srams {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced; continue }
    set box [$inst getBBox]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    lassign [box_list $box] x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {[overlaps [concat $centre $centre] $hub_box]} {
        set hub_cell_area [expr {$hub_cell_area + $area}]
    }
    if {!$legal} continue
    if {![box_inside $outline $box]} { incr outside }
    foreach keepout $keepouts {
        if {[overlaps [box_list $box] $keepout]} { incr in_halo; break }
    }
}
set rows_in_halo 0
set rows_outside 0
foreach row [$block getRows] {
    if {![box_inside $outline [$row getBBox]]} { incr rows_outside }
    foreach keepout $keepouts {
        if {[overlaps [box_list [$row getBBox]] $keepout]} { incr rows_in_halo; break }
    }
}
if {$rows_in_halo} { fail "$rows_in_halo rows lie within $sram_halo um of an SRAM" }
if {$rows_outside} { fail "$rows_outside rows reach outside the L" }
if {$unplaced} { fail "$unplaced cells are not placed" }
if {$outside}  { fail "$outside cells lie outside the L" }
if {$in_halo}  { fail "$in_halo cells lie within $sram_halo um of an SRAM" }

# Core area of the L by the shoelace rule, and the SRAM footprints within it
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set core_area [expr {abs($twice) / 2.0 / $dbu / $dbu}]
set macro_area 0.0
set hub_macro_area 0.0
foreach inst $srams {
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set macro_area [expr {$macro_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    lassign $hub_box hx0 hy0 hx1 hy1
    if {[overlaps $box $hub_box]} {
        set width  [um [expr {min($x1, $hx1) - max($x0, $hx0)}]]
        set height [um [expr {min($y1, $hy1) - max($y0, $hy0)}]]
        set hub_macro_area [expr {$hub_macro_area + $width * $height}]
    }
}
lassign $hub_box hx0 hy0 hx1 hy1
set hub_area [expr {[um [expr {$hx1 - $hx0}]] * [um [expr {$hy1 - $hy0}]] - $hub_macro_area}]
set utilization     [expr {$cell_area / ($core_area - $macro_area)}]
set hub_utilization [expr {$hub_cell_area / $hub_area}]
figure utilization_pct     [format %.1f [expr {100 * $utilization}]]
figure hub_utilization_pct [format %.1f [expr {100 * $hub_utilization}]]
figure cell_area_um2       [format %.0f $cell_area]
figure free_core_area_um2  [format %.0f [expr {$core_area - $macro_area}]]

if {abs($utilization - $utilization_target) > $utilization_window} {
    miss utilization [format "utilization %.1f%% lies over %.0f points from %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $utilization_window}] [expr {100 * $utilization_target}]]
}
if {$hub_utilization > $hub_utilization_limit} {
    fail [format "hub utilization %.1f%% exceeds %.0f%%" [expr {100 * $hub_utilization}] \
        [expr {100 * $hub_utilization_limit}]]
}

# ==============================================================================
# Pins
# ==============================================================================

# Edge of each interface, as a box that every pin of it must touch
set lookahead_top [expr {[[[$block findInst [lindex $lookahead 0]] getBBox] yMax]}]
set fft_span      [expr {round($fft_pin_span * $dbu)}]
set el_span       [expr {round(200.0 * $dbu)}]
set west_edge     [list 0 $lookahead_top 0 [lindex $hub_box 3]]
set notch_edge    [list $notch_x $notch_y $notch_x [expr {$notch_y + $fft_span}]]
set south_edge    [list [expr {[lindex $hub_box 2] - $el_span}] 0 [lindex $hub_box 2] 0]

# Revision B moves the enhanced-layer pins to the east edge below the notch.
set revision_b [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"}]
set die_x1     [[$block getDieArea] xMax]
set east_edge  [list $die_x1 0 $die_x1 $notch_y]

# A probe from each pin inward must meet no SRAM.
set depth [expr {round(($core_margin_x + $core_margin_y + $sram_halo) * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match fft_* $name]} {
        set edge $notch_edge
        set side east
    } elseif {[string match el_* $name] && $revision_b} {
        set edge $east_edge
        set side east
    } elseif {[string match el_* $name]} {
        set edge $south_edge
        set side south
    } else {
        set edge $west_edge
        set side west
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "port $name has no pin"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met2 met3}} { fail "port $name is on $layer" }
            lassign [box_list $box] x0 y0 x1 y1
            lassign $edge ex0 ey0 ex1 ey1
            if {$x0 > $ex1 || $x1 < $ex0 || $y0 > $ey1 || $y1 < $ey0} {
                fail [format "port %s at (%.1f, %.1f) is off its %s edge" $name [um $x0] [um $y0] $side]
                continue
            }
            switch $side {
                west  { set probe [list $x0 $y0 [expr {$x0 + $depth}] $y1] }
                east  { set probe [list [expr {$x1 - $depth}] $y0 $x1 $y1] }
                south { set probe [list $x0 $y0 $x1 [expr {$y0 + $depth}]] }
            }
            foreach inst $srams {
                if {[overlaps $probe [box_list [$inst getBBox]]]} {
                    fail "port $name lands on SRAM [$inst getName]"
                }
            }
        }
    }
}

# ==============================================================================
# Routing layers
# ==============================================================================

if {$signal_layers ne "met1-met4"} {
    fail "the flow routes signals on $signal_layers, not met1-met4"
}
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > [[$tech findLayer met4] getRoutingLevel]} {
    fail "the database allows signal routing up to level $top_layer, above met4"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
                fail "signal net [$net getName] has met5 wiring"
            }
        }
    }
}

# Revision B keeps a band of met3 free along the east channel.
set channel_y0 [expr {round([[odb::dbDoubleProperty_find $block east_channel_y0] getValue] * $dbu)}]
set channel_y1 [expr {round([[odb::dbDoubleProperty_find $block east_channel_y1] getValue] * $dbu)}]
set band_tracks 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met3"} continue
    if {[$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1 &&
        [$box xMin] <= [lindex $hub_box 2] && [$box xMax] >= [$core xMax]} {
        set band_tracks [expr {max($band_tracks, int([$box getDY] / 680))}]
    }
}
figure east_band_met3_tracks $band_tracks
if {$band_tracks < $east_bus_tracks && !$revision_b} {
    fail "the east channel keeps $band_tracks met3 tracks free, not $east_bus_tracks"
}

# ==============================================================================
# Scan chains
# ==============================================================================

# Next scan flop or port along a chain, through buffers that repair may add
proc chain_successor {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_successor [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    return $found
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    lappend scan_flops $inst
    if {[$scan_data getNet] ne "NULL"} { incr stitched }
}
figure scan_flops [llength $scan_flops]

if {$stitched == 0 && $stage in {floorplan grid scan}} {
    figure scan_chains "not stitched at this stage"
} else {
    set domains {}
    set lengths {}
    set visited 0
    for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        while {1} {
            set next [chain_successor $net]
            if {[llength $next] != 1} {
                fail "chain $chain forks or breaks after [llength $members] flops"
                break
            }
            set next [lindex $next 0]
            if {[string match scan_out* $next]} {
                if {$next ne "scan_out\[$chain\]"} { fail "chain $chain ends on $next" }
                break
            }
            if {[llength $members] > [llength $scan_flops]} { fail "chain $chain loops"; break }
            lappend members $next
            set net [[$next findITerm Q] getNet]
        }
        set clocks [lsort -unique [lmap inst $members { lindex [register_clock $inst] 0 }]]
        if {[llength $clocks] != 1} { fail "chain $chain mixes clocks $clocks" }
        if {[llength $members] && [synchronizer_second_stage [lindex $members end]] ne ""} {
            fail "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
        }
        dict lappend domains [lindex $clocks 0] $chain
        lappend lengths [llength $members]
        incr visited [llength $members]
    }
    figure scan_chain_lengths [join $lengths " "]
    foreach {clock expected} [list clk $core_chains ring_clk $ring_chains] {
        set found [expr {[dict exists $domains $clock] ? [llength [dict get $domains $clock]] : 0}]
        if {$found != $expected} { fail "$found chains in $clock, expected $expected" }
    }
    if {$visited != [llength $scan_flops]} {
        fail "the chains hold $visited of [llength $scan_flops] scan flops"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

dict for {name reason} $pending {
    if {$name ni $missed} { fail "$name is listed as a miss in $pending_file but is met" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures on $database"
    exit 1
}
if {[llength $missed]} {
    puts "check_floorplan: $database meets the floorplan and scan targets but the listed misses: [join $missed {, }]"
} else {
    puts "check_floorplan: $database meets the floorplan and scan targets"
}
