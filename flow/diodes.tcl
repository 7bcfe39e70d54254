# ------------------------------------------------------------------------------
# diodes.tcl    Antenna diodes moved out of crowded squares on the global route
# ------------------------------------------------------------------------------

# Read after antennas.tcl, by the global-route stage, in the session that
# holds the global route.
#
# The antenna rounds place each diode beside the gate it protects. Where long
# nets end among the hub's densest logic, diodes and the cells they pushed
# aside filled the free sites: in the squares where run R2's detailed route
# stalled, the cell area of 20 um squares rose from 53-86% after the clock
# tree to 72-120%, and the router's misses were shorts and spacings on met1
# at the pins of the nand2_1, nand3_1 and o22ai_1 cells there (4% of them on
# a diode's own net).
#
# A diode protects every gate joined to its net once the layer that joins
# them is made, so it may stand elsewhere on the net; for the long nets that
# need many diodes, beside the driver at the net's other end. spread_diodes
# moves diodes out of each square whose cell area is over $diode_square_limit
# of its row area, first to the square nearest the net's driver, else to the
# square nearest the diode, whose area stays under $diode_target_limit,
# within $diode_reach um; it legalizes only the moved diodes, routes their
# nets again and returns the number of nets over the antenna rule.

set diode_square        20.0
set diode_square_limit  0.65
set diode_target_limit  0.55
set diode_reach         120.0

proc square_share {key} {
    if {![dict exists $::row_area $key] || [dict get $::row_area $key] <= 0} { return 1e9 }
    set area [expr {[dict exists $::cell_area $key] ? [dict get $::cell_area $key] : 0.0}]
    return [expr {$area / [dict get $::row_area $key]}]
}

# Square of a net's driver, or {} for a net driven by a port
proc driver_square {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set box [[$term getInst] getBBox]
            return [list [expr {(([$box xMin] + [$box xMax]) / 2) / $::step}] [expr {(([$box yMin] + [$box yMax]) / 2) / $::step}]]
        }
    }
    return {}
}

# Nearest square with room to a square, or {}
proc square_with_room {sx sy} {
    set best {}
    set best_cost 1e9
    foreach target $::targets {
        lassign [split $target ,] tx ty
        set distance [expr {abs($tx - $sx) + abs($ty - $sy)}]
        if {$distance > $::reach || $distance >= $best_cost} continue
        set share [expr {[square_share $target] + $::diode_area / [dict get $::row_area $target]}]
        if {$share > $::diode_target_limit} continue
        set cost [expr {$distance + $share}]
        if {$cost < $best_cost} { set best_cost $cost; set best $target }
    }
    return $best
}

proc spread_diodes {report} {
    global diode_square diode_square_limit diode_target_limit diode_reach diode_cell
    global row_area cell_area targets reach step diode_area incremental_iterations report_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($diode_square * $dbu)}]
    set diode_master [[ord::get_db] findMaster $diode_cell]
    set diode_area [expr {[$diode_master getWidth] * [$diode_master getHeight] / double($dbu) / $dbu}]

    # Row area of each square
    set row_area [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]; set y1 [$box yMax]
        set height [expr {($y1 - $y0) / double($dbu)}]
        set gy [expr {(($y0 + $y1) / 2) / $step}]
        for {set gx [expr {[$box xMin] / $step}]} {$gx * $step < [$box xMax]} {incr gx} {
            set lo [expr {max([$box xMin], $gx * $step)}]
            set hi [expr {min([$box xMax], ($gx + 1) * $step)}]
            if {$hi <= $lo} continue
            if {![dict exists $row_area $gx,$gy]} { dict set row_area $gx,$gy 0.0 }
            dict set row_area $gx,$gy [expr {[dict get $row_area $gx,$gy] + ($hi - $lo) / double($dbu) * $height}]
        }
    }

    # Cell area and diodes of each square, by cell centre
    set cell_area [dict create]
    set diodes [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set key [expr {(([$box xMin] + [$box xMax]) / 2) / $step}],[expr {(([$box yMin] + [$box yMax]) / 2) / $step}]
        if {![dict exists $cell_area $key]} { dict set cell_area $key 0.0 }
        dict set cell_area $key [expr {[dict get $cell_area $key] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {$master eq $diode_master} { dict lappend diodes $key $inst }
    }


    # Squares that may take diodes: at least half of them rows
    set full [expr {$diode_square * $diode_square / 2.0}]
    set targets {}
    dict for {key area} $row_area {
        if {$area >= $full} { lappend targets $key }
    }

    set reach [expr {int(ceil($diode_reach / $diode_square))}]



    set moved {}
    set crowded 0
    set stayed 0
    set by_driver 0
    foreach key [lsort [dict keys $diodes]] {
        if {[square_share $key] <= $diode_square_limit} continue
        incr crowded
        lassign [split $key ,] sx sy
        foreach inst [dict get $diodes $key] {
            if {[square_share $key] <= $diode_square_limit} break
            # Beside the net's driver first, whose end of a long net lies outside
            # the crowded square; else the nearest square with room
            set net "NULL"
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { set net [$term getNet] }
            }
            set best {}
            if {$net ne "NULL"} {
                set driver [driver_square $net]
                if {$driver ne ""} {
                    set best [square_with_room {*}$driver]
                    if {$best ne "" && $best ne $key} { incr by_driver }
                }
            }
            if {$best eq "" || $best eq $key} { set best [square_with_room $sx $sy] }
            if {$best eq "" || $best eq $key} { incr stayed; continue }
            lassign [split $best ,] tx ty
            dict set cell_area $key [expr {[dict get $cell_area $key] - $diode_area}]
            if {![dict exists $cell_area $best]} { dict set cell_area $best 0.0 }
            dict set cell_area $best [expr {[dict get $cell_area $best] + $diode_area}]
            # Spread within the square so that legalization finds sites near
            set jitter [expr {[llength $moved] % 7}]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$tx * $step + $step / 8 + $jitter * $step / 9}] \
                              [expr {$ty * $step + (([llength $moved] / 7) % 6) * $step / 7}]
            lappend moved $inst
        }
    }
    puts "diode spread: [llength $moved] diodes moved ($by_driver beside their driver) out of $crowded squares over [format %.0f [expr {100 * $diode_square_limit}]]% of their rows, $stayed found no square under [format %.0f [expr {100 * $diode_target_limit}]]% within $diode_reach um"

    # Legalize only the moved diodes
    set locked {}
    set moved_set [dict create]
    foreach inst $moved { dict set moved_set [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_set [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental -allow_congestion -congestion_iterations $incremental_iterations
    detailed_placement -max_displacement {200 20}
    foreach inst $locked { $inst setPlacementStatus PLACED }
    # Route the moved diodes' nets again
    set count 0
    foreach inst $moved {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            $term disconnect
            $term connect $net
            incr count
        }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations \
        -congestion_report_file $report
    puts "diode spread: $count diode nets routed again"

    check_placement -verbose -report_file_name $report_dir/diodes_check.rpt
    set left [check_antennas]
    puts "diode spread: $left nets over the antenna rule"

    # Squares over the limit after the move
    set over 0
    set worst 0.0
    dict for {key area} $row_area {
        if {$area < $full} continue
        set share [square_share $key]
        if {$share > $diode_square_limit} { incr over }
        set worst [expr {max($worst, $share)}]
    }
    puts [format "diode spread: %d squares over %.0f%%, worst %.1f%%" $over [expr {100 * $diode_square_limit}] [expr {100 * $worst}]]

    return $left
}
