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
            set code [catch {repair_antennas $::diode_cell -iterations $::antenna_iterations \
                                 -ratio_margin $::antenna_ratio_margin -allow_congestion} message]
            if {$code && ![string match *DPL-0036* $message]} { error $message }
            if {$code} {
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
            set left [check_antennas]
            puts "antenna round $round: $left nets over the rule"
            if {!$left} break
        }
        return
    }
    # One round on the detailed route with every placed cell locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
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
