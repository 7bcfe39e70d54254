# ------------------------------------------------------------------------------
# eco_procs.tcl    Procedures of the repair stages on routed databases
# ------------------------------------------------------------------------------
#
# Read by flow/eco.tcl (timing and slew repair on extracted wires) and
# flow/antenna.tcl (antenna repair on the routed wires), after settings.tcl
# and stages.tcl.

# Each corner is extracted with its own rules and read back as its own SPEF,
# once in a session, after the database.
proc extract_corners {tag} {
    define_process_corner -ext_model_index 0 X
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

# Each net's pins as instance/pin names, to find the nets an edit rewired
proc net_pins {net} {
    return [lsort [lmap term [$net getITerms] {
        string cat [[$term getInst] getName] / [[$term getMTerm] getName]
    }]]
}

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
# it. On R4 (run E5) that route, round the congested canceller, still gave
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
# Guides are written back as not congested. The detailed route stops at the
# start on any guide marked congested (DRT-0352): in run A3 a second antenna
# round gave back guides that the first round's incremental route, which
# allows congestion, had marked so.
proc set_guides {net list} {
    $net clearGuides
    foreach item $list {
        lassign $item layer via_layer x0 y0 x1 y1 - to_term jumper
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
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
            dict set guides_before [$net getName] [get_guides $net]
        } elseif {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            dict set to_route [$net getName] [get_guides $net]
        }
    }
    set aside {}
    foreach inst $cells {
        # repair_antennas leaves its diodes FIRM, which may not move
        if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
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
    # A global route made earlier in the session (repair_antennas makes one)
    # leaves the incremental route free to rewrite the guides of nets that
    # keep their wires: on R4, after an antenna repair, it rewrote 10,432.
    # They get their own back.
    set regrided 0
    dict for {name list} $guides_before {
        set net [$block findNet $name]
        if {$net ne "NULL" && [get_guides $net] ne $list} {
            set_guides $net $list
            incr regrided
        }
    }
    # Any guide still marked congested would stop the detailed route
    set uncongested 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                set_guides $net [get_guides $net]
                incr uncongested
                break
            }
        }
    }
    puts "guides: $uncongested nets had guides marked congested, now written back unmarked"
    puts "guides: [dict size $to_route] nets to route: [dict get $count old] in their guides from before the repair,\
        [dict get $count route] in the incremental route's, [dict get $count box] in the boxes round their pins;\
        $regrided nets with wires given their own guides back"
    puts "guides: the five nets routed again with the widest guides"
    foreach item [lrange [lsort -real -decreasing -index 0 $spread] 0 4] {
        puts [format "  %-40s %-6s %s" [lindex $item 1] [lindex $item 2] [lindex $item 3]]
    }
}

# Nets left with violations by a detailed route lose their wires and are
# routed once more within the boxes round their pins.
proc reroute_violations {report} {
    set block [ord::get_db_block]
    set violating [drc_nets $report]
    if {![llength $violating]} { return }
    foreach name $violating {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            puts "net $name of the violation report left as it is"
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "$name routed again within [guide_box $net]"
    }
    detailed_route -output_drc $report -verbose 1
}

# Violations in a detailed route's report (none if there is no report)
proc drc_count {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
