# ------------------------------------------------------------------------------
# antennas.tcl    Antenna repair with a wider diode legalization
# ------------------------------------------------------------------------------

# repair_antennas legalizes its diodes within 500 sites and 100 rows, and
# stops (DPL-0036) where an SRAM pin has no free row that near. Those diodes
# are legalized again within 1,000 um. On a global route every diode's net is
# then routed again, and on a detailed route the next detailed_route does it.
# On detailed routing one iteration is made (GRT-0121), and every placed
# cell is locked around it so that only the new diodes move: unlocked, the
# legalization moved neighbours of the diodes all over the block, and the
# next detailed route restarted from 31,000 violations.

# Locks every placed cell except those of one master ("" for none) and
# returns the locked cells, to be set PLACED again after a legalization.
proc lock_placed_cells {free_master} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne $free_master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc repair_antenna_diodes {global_routed} {
    set diode_master [[ord::get_db] findMaster $::diode_cell]
    set block [ord::get_db_block]
    if {$global_routed} {
        # Rounds on the global route. The repair stops at the first diode that
        # cannot be legalized near its pin, so a round that stops legalizes
        # wider, routes every diode's net again, and the next round goes on.
        for {set round 1} {$round <= $::antenna_rounds} {incr round} {
            # A global route may keep overflow within the flow's limit, so the
            # incremental routes of the repair allow it and make few extra
            # iterations (flow/groute.tcl).
            grt::set_congestion_iterations $::incremental_iterations
            # Only the diodes move. repair_antennas places its diodes FIRM
            # beside their gates and legalizes the rest round them: in run R2
            # that pushed the hub's cells aside (883 cells moved 5 to 100 um
            # in the squares where its detailed route stalled). With the other
            # cells locked, a diode without a free site near stops the repair
            # (DPL-0036), and the round legalizes the diodes within 1,000 um.
            set locked [lock_placed_cells $diode_master]
            set code [catch {repair_antennas $::diode_cell -iterations $::antenna_iterations \
                                 -ratio_margin $::antenna_ratio_margin -allow_congestion} message]
            if {$code && ![string match *DPL-0036* $message]} {
                foreach inst $locked { $inst setPlacementStatus PLACED }
                error $message
            }
            if {$code} {
                foreach inst [$block getInsts] {
                    if {[$inst getMaster] eq $diode_master && [$inst getPlacementStatus] eq "FIRM"} {
                        $inst setPlacementStatus PLACED
                    }
                }
                global_route -start_incremental -allow_congestion -congestion_iterations $::incremental_iterations
                detailed_placement -max_displacement {1000 1000}
                set count 0
                foreach inst [$block getInsts] {
                    if {[$inst getMaster] ne $diode_master} continue
                    foreach term [$inst getITerms] {
                        set net [$term getNet]
                        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                        $term disconnect
                        $term connect $net
                        incr count
                    }
                }
                global_route -end_incremental -allow_congestion -congestion_iterations $::incremental_iterations
                puts "antenna round $round stopped at $message: diodes legalized within 1,000 um, $count diode nets routed again"
            }
            foreach inst $locked { $inst setPlacementStatus PLACED }
            set left [check_antennas]
            puts "antenna round $round: $left nets over the rule"
            if {!$left} break
        }
        return
    }
    # One round on the detailed route with every placed cell locked
    set locked [lock_placed_cells ""]
    puts "antenna repair: [llength $locked] placed cells locked"
    set code [catch {repair_antennas $::diode_cell -iterations 1 \
                         -ratio_margin $::antenna_ratio_margin} message]
    if {$code && ![string match *DPL-0036* $message]} {
        foreach inst $locked { $inst setPlacementStatus PLACED }
        error $message
    }
    if {$code} {
        detailed_placement -max_displacement {1000 1000}
        puts "antenna repair stopped at $message: diodes legalized within 1,000 um"
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
