# ------------------------------------------------------------------------------
# overflow_regions.tcl    Global-route overflow sorted by floorplan region
# ------------------------------------------------------------------------------

# OVERFLOW_DB names a routed or placed database, OVERFLOW_REPORT the router's
# congestion report of it.

read_db $::env(OVERFLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach name {hub_x1 hub_y1} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} { error "$::env(OVERFLOW_DB) has no floorplan property $name" }
    set $name [$property getValue]
}

# SRAM footprints in um
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
# The strip starts at the north arm's SRAM column.
set strip_x0 0.0
foreach sram $srams {
    if {[lindex $sram 1] >= $hub_y1} { set strip_x0 [expr {max($strip_x0, [lindex $sram 2])}] }
}

proc region_of {x0 y0 x1 y1} {
    foreach sram $::srams {
        lassign $sram sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} { return "over an SRAM" }
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$y < $::hub_y1 && $x < $::hub_x1} { return "hub" }
    if {$y < $::hub_y1} { return "east arm" }
    if {$x >= $::strip_x0} { return "strip" }
    return "north channels"
}

# One marker per overflowing edge
set file [open $::env(OVERFLOW_REPORT)]
set text [read $file]
close $file
set markers [regexp -all -line {^violation type} $text]
set counted 0
array set count {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set region [region_of $x0 $y0 $x1 $y1]
    if {![info exists count($region)]} { set count($region) 0 }
    incr count($region)
    incr counted
}
if {$counted != $markers} { error "parsed $counted boxes of $markers markers in $::env(OVERFLOW_REPORT)" }
puts "overflowing edges $markers"
foreach region {hub strip "north channels" "east arm" "over an SRAM"} {
    puts [format "  %-16s %d" $region [expr {[info exists count($region)] ? $count($region) : 0}]]
}
