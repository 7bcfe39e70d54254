# ------------------------------------------------------------------------------
# clock_procs.tcl    Clock tree walks, arrivals and buffer insertion
# ------------------------------------------------------------------------------

# Read after stages.tcl, by the clock tree stage and by the balance on
# global-route wires (flow/clock_balance.tcl).

proc is_clock_gate {inst} {
    return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
    return [expr {[lsearch [concat $::tree_buffers $::tree_inverters] [[$inst getMaster] getName]] >= 0}]
}

# Output pin of a tree buffer or inverter
proc tree_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc is_register_clock {term} {
    set inst [$term getInst]
    return [expr {[$term isClocked] && [[$inst getMaster] isSequential] && ![is_clock_gate $inst]}]
}

proc centroid {terms} {
    set x 0
    set y 0
    foreach term $terms {
        lassign [[$term getInst] getLocation] term_x term_y
        incr x $term_x
        incr y $term_y
    }
    return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# Register clock pins below a clock net, through tree buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_tree_buffer $inst]} {
            lappend sinks {*}[clock_sinks [[tree_output $inst] getNet]]
        } elseif {[is_clock_gate $inst]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[is_register_clock $term]} {
            lappend sinks $term
        }
    }
    return $sinks
}

# Arm whose driver chain clocks a pin, or the first cell of its clock path
# where no arm driver lies on it (the ring clock's root buffer)
proc clock_arm {term} {
    set cell ""
    set net [$term getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set cell [[$net getFirstOutput] getInst]
        if {[regexp {^clk_(hub|north|east)_drive_[0-9]+$} [$cell getName] -> arm]} { return $arm }
        set input [$cell findITerm [expr {[is_clock_gate $cell] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [expr {$cell eq "" ? "none" : [$cell getName]}]
}

# Latest rising arrival at each pin, averaged, or "" where no clock reaches
proc mean_arrival {terms} {
    set values {}
    foreach term $terms {
        set vertex [lindex [[sta::find_pin [$term getName /]] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} { lappend values [sta::time_sta_ui [$path arrival]] }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Placed clock buffer from input net to output net
proc insert_clock_buffer {name master x y input output} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $input
    [tree_output $buffer] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Delay buffers in series ahead of an input pin, beside its cell, named
# PREFIX_N from the counter ::delays (the caller sets ::delay_master)
proc insert_delays {input count {prefix clk_delay}} {
    set added {}
    for {set i 0} {$i < $count} {incr i} {
        set name ${prefix}_$::delays
        set output [odb::dbNet_create [ord::get_db_block] $name]
        lappend added [insert_clock_buffer $name $::delay_master {*}[[$input getInst] getLocation] [$input getNet] $output]
        $input disconnect
        $input connect $output
        incr ::delays
    }
    return $added
}
