# ------------------------------------------------------------------------------
# eco.tcl    Timing and slew repair on extracted wires
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl
source flow/names.tcl
source flow/clock_repair.tcl

exec env ECO_FROM=$build_dir/droute.odb ECO_TO=$build_dir/eco_start.odb \
    openroad -no_init -exit -threads $::num_cores flow/eco_start.tcl >@ stdout 2>@ stderr
read_db $build_dir/eco_start.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# ==============================================================================
# Extracted wires
# ==============================================================================

# Each corner is extracted with its own rules and read back as its own SPEF.
define_process_corner -ext_model_index 0 X
proc extract_corners {tag} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::rc_rules($corner)
        write_spef $::build_dir/${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/${tag}_$corner.spef
    }
}

# Extraction reorders every net's wires in place, and a detailed route of the
# same session then stops on the reordered paths (DRT-1010, non-orthogonal
# wire). Before routing, the database on disk is extracted in a session of its
# own.
proc extract_apart {database tag} {
    exec env EXTRACT_DB=$database EXTRACT_PREFIX=$::build_dir/$tag \
        openroad -no_init -exit -threads $::num_cores flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/${tag}_$corner.spef
    }
}

# Nets that the repair changes lose their extracted parasitics, and the
# resizer times them by wire-load models (EST-0027). Placement estimates ahead
# of the SPEF stopped the repair (EST-0104, inconsistent parasitics state).
extract_apart $build_dir/eco_start.odb eco_before
stage_summary eco_before
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_before_electrical.rpt

# ==============================================================================
# Repair
# ==============================================================================

# Only new and resized cells may move, so the others are locked meanwhile.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap term [$net getITerms] {
        string cat [[$term getInst] getName] / [[$term getMTerm] getName]
    }]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

set eco_slew_margin 10
set eco_cap_margin  10
set eco_hold_margin 0.05

# Clock drivers over the clock-pin slew limit at tt, timed in a session of
# its own (flow/clock_slew.tcl) with a 10 ps margin below sign-off's 150 ps
exec env CLOCK_SLEW_DB=$build_dir/eco_start.odb CLOCK_SLEW_OUT=$report_dir/eco_clock_slew_before.txt \
    CLOCK_SLEW_LIMIT=0.140 \
    openroad -no_init -exit -threads $::num_cores flow/clock_slew.tcl >@ stdout 2>@ stderr

remove_fillers
repair_clock_slew $report_dir/eco_clock_slew_before.txt
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Pin swaps and buffer removal rewire nets without moving a cell, so they are
# left out, and every net whose pins changed is unrouted below.
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $eco_hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires and are routed again.
proc unroute_changed {before pins_before} {
    set block [ord::get_db_block]
    set changed 0
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
    return [list $changed $touched]
}

# Nets named in a detailed route's violation report
proc drc_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set file [open $report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
        if {$name ni $names} { lappend names $name }
    }
    close $file
    return $names
}

# A net's guide: the box round its pins, 15 um wider on each side and within
# the die, on every routing layer up to met4.
proc guide_box {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    set margin [expr {15 * $dbu}]
    set x0 [expr {max([$die xMin], $x0 - $margin)}]; set y0 [expr {max([$die yMin], $y0 - $margin)}]
    set x1 [expr {min([$die xMax], $x1 + $margin)}]; set y1 [expr {min([$die yMax], $y1 + $margin)}]
    $net clearGuides
    set tech [ord::get_db_tech]
    # As the global router writes them: li1 with a via to met1 only, each
    # metal both along itself and with a via to the next.
    foreach {layer via_layers} {li1 met1 met1 {met1 met2} met2 {met2 met3} met3 {met3 met4} met4 met4} {
        foreach via_layer $via_layers {
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
        }
    }
    return [format "%.1f %.1f %.1f %.1f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Guides for the detailed route. The first runs of this stage repaired inside
# an incremental global route (global_route -start_incremental /
# -end_incremental), as revision B does. On this block the end of that route
# stripped far more nets of their wires than the repair had changed (on a
# study route 10,614 more than the 2,666 it unrouted, since every trial move
# of the setup repair marks its nets) and gave them new guides, and the
# detailed route restarted from about 100,000 violations. The repair
# therefore runs with no global route open. Run E2 then took the guides of
# the nets routed again from a whole global route of the block, which
# allows congestion, and sent some of them across the die (u_cancel/_03246_,
# whose pins lie within 165 um, got guides over 1,049 by 1,070 um and
# 0.83 pF of wire; setup fell from -0.680 to -3.863 ns, runs/routed_r4.rst,
# section 7). Run E3 gave each such net the box round its pins as its guide
# (guide_box), with no route at all, and its detailed route converged too
# slowly (2,422 violations after eight iterations, E2: 406).
#
# The incremental global route is therefore opened after the repair, on the
# guides of the database, so that every net that keeps its wires counts as
# routed and the nets routed again go round them. The router reroutes a net
# at the end of the route only if its pins moved since the route opened (on
# the flow's example design, cells moved and moved back, or swapped and
# swapped back, inside the route left their nets as they were, and a move of
# one site left most of them on their global-route cell): the changed cells
# stand 20 um aside while the route opens and go back to their places inside
# it. On R4 (run E4) that route, round the congested canceller, still gave
# nets whose pins lie within 40 by 140 um guides over 1,300 by 1,060 um, as
# the whole route of E2 did. Each net routed again therefore takes, in this
# order: the guides it had before the repair, where they still cover every
# one of its pins (the detailed route of the flow found room in them); the
# incremental route's guides, where they stay within the box round its pins
# (guide_box); else that box.
proc changed_cells {before} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {[[$inst getMaster] isFiller]} continue
        lappend cells $inst
    }
    return $cells
}
proc get_guides {net} {
    set list {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $list
}
proc set_guides {net list} {
    $net clearGuides
    foreach item $list {
        lassign $item layer via_layer x0 y0 x1 y1 congested to_term jumper
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
}
# Whether the centre of every pin of a net lies in one of the guides listed
proc guides_cover_pins {net list} {
    set boxes [lmap term [$net getITerms] { $term getBBox }]
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set found 0
        foreach item $list {
            lassign $item - - x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1; break }
        }
        if {!$found} { return 0 }
    }
    return 1
}
proc guides_extent {list} {
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach item $list {
        lassign $item - - a b c d
        set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
    }
    return [list $x0 $y0 $x1 $y1]
}
proc route_incremental {cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set step [expr {20 * $dbu}]
    set guides_before {}
    set to_route {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set guides_before [$net getName] [llength [$net getGuides]]
        } elseif {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            dict set to_route [$net getName] [get_guides $net]
        }
    }
    set aside {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set dx [expr {[[$inst getBBox] xMax] + $step < [$die xMax] ? $step : -$step}]
        $inst setLocation [expr {$x + $dx}] $y
        lappend aside $inst $dx
    }
    global_route -start_incremental -allow_congestion
    foreach {inst dx} $aside {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - $dx}] $y
    }
    global_route -end_incremental -allow_congestion
    set count [dict create old 0 route 0 box 0]
    set spread {}
    dict for {name old} $to_route {
        set net [$block findNet $name]
        set routed [get_guides $net]
        if {[llength $old] && [guides_cover_pins $net $old]} {
            set_guides $net $old
            set source old
        } else {
            # guide_box gives the box and leaves it on the net
            set box [lmap v [guide_box $net] { expr {round($v * $dbu)} }]
            lassign $box bx0 by0 bx1 by1
            lassign [guides_extent $routed] gx0 gy0 gx1 gy1
            if {[llength $routed] && $gx0 >= $bx0 - 7 * $dbu && $gy0 >= $by0 - 7 * $dbu
                && $gx1 <= $bx1 + 7 * $dbu && $gy1 <= $by1 + 7 * $dbu} {
                set_guides $net $routed
                set source route
            } else {
                set source box
            }
        }
        dict incr count $source
        lassign [guides_extent [get_guides $net]] gx0 gy0 gx1 gy1
        lappend spread [list [expr {($gx1 - $gx0 + $gy1 - $gy0) / double($dbu)}] $name $source \
            [format "%.1f x %.1f um" [expr {($gx1 - $gx0) / double($dbu)}] [expr {($gy1 - $gy0) / double($dbu)}]]]
    }
    set regrided 0
    dict for {name number} $guides_before {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getGuides]] != $number} { incr regrided }
    }
    puts "guides: [dict size $to_route] nets to route: [dict get $count old] in their guides from before the repair,\
        [dict get $count route] in the incremental route's, [dict get $count box] in the boxes round their pins;\
        $regrided nets with wires given other guides"
    puts "guides: the five nets routed again with the widest guides"
    foreach item [lrange [lsort -real -decreasing -index 0 $spread] 0 4] {
        puts [format "  %-40s %-6s %s" [lindex $item 1] [lindex $item 2] [lindex $item 3]]
    }
}

set cells [changed_cells $before]
lassign [unroute_changed $before $pins_before] changed touched
puts "eco: $changed cells new, resized or moved, $touched nets unrouted"
route_incremental $cells

# ==============================================================================
# Route
# ==============================================================================

# A detailed route of the whole block takes over ten minutes however small the
# change, so a clean database skips it.
if {$changed} {
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    # The routed database is kept before the steps that follow it.
    write_db $build_dir/eco_routed.odb
    # Nets left with violations lose their wires and are routed once more
    # within the boxes round their pins.
    set violating [drc_nets $report_dir/eco_drc.rpt]
    if {[llength $violating]} {
        foreach name $violating {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                puts "eco: net $name of the violation report left as it is"
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "eco: $name routed again within [guide_box $net]"
        }
        detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    }
    # Antenna rounds on the routed wires (ANTENNA_ROUNDS, none by default):
    # the diodes' nets lose their wires and are routed again as above. On run
    # R4 the first round stopped the stage with a segmentation fault inside
    # repair_antennas (in RepairAntennas::setDiodeLoc, at dbInst::getBBox),
    # after the repair had removed seven diodes from clock nets, so no round
    # is made unless asked for.
    set antenna_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne "" ? $::env(ANTENNA_ROUNDS) : 0}]
    set antenna_rounds 0
    while {[set left [check_antennas -report_file $report_dir/eco_antennas.rpt]] > 0 && $antenna_rounds < $antenna_limit} {
        incr antenna_rounds
        puts "eco antenna round $antenna_rounds: $left nets over the rule"
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        set pins_before {}
        foreach net [$block getNets] {
            dict set pins_before [$net getName] [net_pins $net]
        }
        repair_antenna_diodes 0
        set cells [changed_cells $before]
        lassign [unroute_changed $before $pins_before] changed touched
        puts "eco antenna round $antenna_rounds: $changed diodes, $touched nets unrouted"
        route_incremental $cells
        detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    }
    puts "eco antenna rounds $antenna_rounds, [check_antennas -report_file $report_dir/eco_antennas.rpt] nets over the rule"
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_check.rpt
write_db $build_dir/eco.odb
set drc_count 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set file [open $report_dir/eco_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "drc_count $drc_count"

# ==============================================================================
# Reports
# ==============================================================================

extract_corners eco_after
stage_summary eco
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
set timing $report_dir/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $timing

# Clock-pin slew at tt after the repair, in a session of its own
exec env CLOCK_SLEW_DB=$build_dir/eco.odb CLOCK_SLEW_OUT=$report_dir/eco_clock_slew_after.txt \
    CLOCK_SLEW_LIMIT=0.150 \
    openroad -no_init -exit -threads $::num_cores flow/clock_slew.tcl >@ stdout 2>@ stderr
