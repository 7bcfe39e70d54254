# ------------------------------------------------------------------------------
# diode_reach.tcl    How far antenna diodes stretch their nets
# ------------------------------------------------------------------------------
#
# A record's tool, not a flow stage. Reads one database (DIODE_DB) and, for
# every signal net with antenna diodes, compares the half-perimeter of the
# net's other pins with that of all its pins, diodes included. The
# difference is the least wire that the diodes' places add to the net.
# Prints the totals, a histogram of diodes a net, and the nets the diodes
# stretch most.
#
#   DIODE_DB=build/pnr/groute.odb openroad -no_init -exit runs/diode_reach.tcl

set db_file $::env(DIODE_DB)
if {![file exists $db_file]} { error "no database $db_file" }
read_db $db_file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set diode_master sky130_fd_sc_hd__diode_2

proc box_add {boxvar x y} {
    upvar $boxvar box
    if {![info exists box] || $box eq {}} { set box [list $x $y $x $y]; return }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
proc half_perimeter {box} {
    if {$box eq {}} { return 0 }
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

set nets 0
set diodes 0
set total_plain 0.0
set total_with 0.0
set histogram {}
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set count 0
    set plain {}
    set with {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        box_add with $x $y
        if {[[$inst getMaster] getName] eq $diode_master} {
            incr count
        } else {
            box_add plain $x $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            box_add with [$box xMin] [$box yMin]
            box_add plain [$box xMin] [$box yMin]
        }
    }
    if {$count == 0} continue
    incr nets
    incr diodes $count
    set p [expr {[half_perimeter $plain] / $unit}]
    set w [expr {[half_perimeter $with] / $unit}]
    set total_plain [expr {$total_plain + $p}]
    set total_with [expr {$total_with + $w}]
    set bin [expr {$count >= 20 ? "20+" : ($count >= 10 ? "10-19" : ($count >= 5 ? "5-9" : ($count >= 2 ? "2-4" : "1")))}]
    dict incr histogram $bin
    lappend rows [list [expr {$w - $p}] [$net getName] $count $p $w]
}
if {$nets == 0} { error "no net with diodes in $db_file" }
puts [format "nets with diodes %d, diodes %d" $nets $diodes]
puts [format "half-perimeter of their other pins %.0f um, with the diodes %.0f um (+%.0f um, +%.1f%%)" \
          $total_plain $total_with [expr {$total_with - $total_plain}] \
          [expr {100.0 * ($total_with - $total_plain) / max($total_plain, 1.0)}]]
set stretched 0
foreach row $rows { if {[lindex $row 0] > 50.0} { incr stretched } }
puts "nets stretched by more than 50 um: $stretched"
foreach bin {1 2-4 5-9 10-19 20+} {
    puts [format "diodes a net %-6s %6d nets" $bin [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]]
}
puts "most stretched nets (added um, net, diodes, other pins um, with diodes um):"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 14] {
    lassign $row added name count p w
    puts [format "  %8.0f  %-40s %3d %8.0f %8.0f" $added $name $count $p $w]
}
