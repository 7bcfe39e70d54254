# ------------------------------------------------------------------------------
# clock_repair.tcl    Clock-pin slew repair on a routed database
# ------------------------------------------------------------------------------
#
# Run R3's sign-off found 45 register clock pins over 150 ps of slew at tt.
# Their nets had two causes (runs/routed_r3.rst): clock inverters of the
# balanced tree loaded with 15 clock-gate copies, and clock-gate copies whose
# nets carried antenna diodes that the diode spread had moved up to 120 um
# away from any sink (capture_clk[0]_2: eight diodes, 0.128 pF of wire for 13
# registers). For each driver that clock_slew.tcl lists, the repair
#   - removes the antenna diodes on its net, which the antenna rounds on the
#     routed wires may place again, beside the gates;
#   - gives a tree inverter or buffer the largest size of its kind;
#   - splits the sinks of a driver that has no larger size (a clock gate or
#     the largest buffer) in two halves along the longer side of their box,
#     and drives the far half from a copy of the driver placed at its centre.
# The copy has the same inputs and the same cell, so its registers keep their
# latency to within the lighter load.

proc clock_net_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return NULL
}

proc largest_of_kind {master_name} {
    foreach kind {clkinv clkbuf clkinvlp} {
        if {[regexp "^sky130_fd_sc_hd__${kind}_(\[0-9\]+)\$" $master_name -> size]} {
            set largest [expr {$kind eq "clkinvlp" ? 4 : 16}]
            if {$size < $largest} { return sky130_fd_sc_hd__${kind}_$largest }
            return ""
        }
    }
    return ""
}

proc repair_clock_slew {list_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set removed 0
    set resized 0
    set split 0
    set file [open $list_file]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        lassign $line name slew count
        # Timing names are unescaped; the database keeps bus brackets escaped.
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
        if {$inst eq "NULL"} { error "clock repair: no instance $name" }
        set net [clock_net_of $inst]
        if {$net eq "NULL"} { error "clock repair: $name drives no net" }

        # Diodes on the clock net
        foreach term [$net getITerms] {
            set sink [$term getInst]
            if {[[$sink getMaster] getName] eq $::diode_cell} {
                odb::dbInst_destroy $sink
                incr removed
            }
        }

        # A larger cell of the same kind
        set larger [largest_of_kind [[$inst getMaster] getName]]
        if {$larger ne ""} {
            $inst swapMaster [$db findMaster $larger]
            incr resized
            puts "clock repair: $name ($slew ns at tt, $count sinks over) resized to $larger"
            continue
        }

        # Split the sinks in two halves
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            lassign [[$term getInst] getLocation] x y
            lappend sinks [list $term $x $y]
        }
        if {[llength $sinks] < 2} {
            puts "clock repair: $name ($slew ns at tt) has [llength $sinks] sink, diodes removed only"
            continue
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]
        # The half away from the driver goes to the copy
        lassign [$inst getLocation] dx dy
        set low  [lrange $sinks 0 [expr {$half - 1}]]
        set high [lrange $sinks $half end]
        set driver_at [expr {$axis == 1 ? $dx : $dy}]
        set low_mean  [expr {([tcl::mathfunc::min {*}[lmap s $low  {lindex $s $axis}]] + [tcl::mathfunc::max {*}[lmap s $low  {lindex $s $axis}]]) / 2}]
        set high_mean [expr {([tcl::mathfunc::min {*}[lmap s $high {lindex $s $axis}]] + [tcl::mathfunc::max {*}[lmap s $high {lindex $s $axis}]]) / 2}]
        set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]

        set copy_name [$inst getName]_split
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        foreach term [$inst getITerms] {
            set input_net [$term getNet]
            if {[$term isOutputSignal] || $input_net eq "NULL"} continue
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
            [$copy findITerm [[$term getMTerm] getName]] connect $input_net
        }
        set copy_net [odb::dbNet_create $block [$net getName]_split]
        $copy_net setSigType CLOCK
        foreach term [$copy getITerms] {
            if {[$term isOutputSignal]} { $term connect $copy_net }
        }
        set cx [expr {round(([tcl::mathfunc::min {*}[lmap s $far {lindex $s 1}]] + [tcl::mathfunc::max {*}[lmap s $far {lindex $s 1}]]) / 2.0)}]
        set cy [expr {round(([tcl::mathfunc::min {*}[lmap s $far {lindex $s 2}]] + [tcl::mathfunc::max {*}[lmap s $far {lindex $s 2}]]) / 2.0)}]
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        foreach sink $far {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $copy_net
        }
        incr split
        puts "clock repair: $name ($slew ns at tt, $count sinks over) split, [llength $far] of [llength $sinks] sinks to $copy_name at ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}])"
    }
    puts "clock repair: [llength $lines] drivers, $removed diodes removed, $resized resized, $split split"
    return [llength $lines]
}
