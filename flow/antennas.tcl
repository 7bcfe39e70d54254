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
    set iterations [expr {$global_routed ? $::antenna_iterations : 1}]
    set locked {}
    if {!$global_routed} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "antenna repair: [llength $locked] placed cells locked"
    }
    set code [catch {repair_antennas $::diode_cell -iterations $iterations \
                         -ratio_margin $::antenna_ratio_margin} message]
    if {$code && ![string match *DPL-0036* $message]} {
        foreach inst $locked { $inst setPlacementStatus PLACED }
        error $message
    }
    if {!$global_routed} {
        if {$code} {
            detailed_placement -max_displacement {1000 1000}
            puts "antenna repair stopped at $message: diodes legalized within 1,000 um"
        }
        foreach inst $locked { $inst setPlacementStatus PLACED }
        return
    }
    if {!$code} return
    global_route -start_incremental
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
    global_route -end_incremental
    puts "antenna repair stopped at $message: diodes legalized within 1,000 um, $count diode nets routed again"
}
