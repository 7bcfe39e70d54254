# ------------------------------------------------------------------------------
# clock_balance.tcl    Core clock balance on global-route wires
# ------------------------------------------------------------------------------

# Read after stages.tcl and clock_procs.tcl, in the global-route stage.
#
# The clock tree stage balances the core clock on placement estimates. On the
# routed tree of run R1 those estimates read the arrivals at the register and
# SRAM clock pins poorly (correlation 0.22 with the extracted arrivals at ss),
# because long tree nets are routed round the SRAMs: the net from
# clk_north_drive_2 was routed over 2,520 um for a span of 587 um. The tree
# then met its 0.6 ns skew on the estimates and missed it by far on extracted
# wires (1.243 ns, insertion 4.238 ns). Global-route parasitics read the same
# arrivals with a correlation of 0.98. Here the delay buffers that the tree
# stage placed ahead of its cells are taken out where the routed tree is late
# and added where it is early.

# Delay of one clkbuf_8 delay buffer at ss on global-route wires (0.26 to
# 0.32 ns in run R1), and the most added ahead of one cell
set clock_balance_step 0.28
set clock_balance_add  2

# ==============================================================================
# Tree walk
# ==============================================================================

proc is_delay_buffer {inst} {
    return [regexp {^clk_(delay|balance)_[0-9]+$} [$inst getName]]
}

# Clock input of a tree cell
proc clock_input {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

# Output net of a tree cell
proc clock_output_net {inst} {
    if {[is_clock_gate $inst]} { return [[$inst findITerm GCLK] getNet] }
    return [[tree_output $inst] getNet]
}

# Tree cells below a net in walk order, each with its parent ("" at the top)
proc tree_cells {net parent} {
    set cells {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![is_tree_buffer $inst] && ![is_clock_gate $inst]} continue
        lappend cells [list $inst $parent]
        lappend cells {*}[tree_cells [clock_output_net $inst] $inst]
    }
    return $cells
}

# Register and SRAM clock pins driven directly by a net
proc direct_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_tree_buffer $inst] || [is_clock_gate $inst]} continue
        if {[is_register_clock $term] || [[$inst getMaster] isBlock]} { lappend sinks $term }
    }
    return $sinks
}

# Delay buffers in series directly ahead of a cell, nearest first
proc delay_chain {inst} {
    set chain {}
    set net [[clock_input $inst] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![is_delay_buffer $cell] || [llength [$net getITerms]] != 2} break
        lappend chain $cell
        set net [[$cell findITerm A] getNet]
    }
    return $chain
}

# Takes out the delay buffer nearest ahead of a cell
proc remove_delay {inst} {
    set input  [clock_input $inst]
    set buffer [lindex [delay_chain $inst] 0]
    set inner  [$input getNet]
    set outer  [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    $input connect $outer
}

# Latest rising arrival at a pin, or "" where no clock reaches it (a
# register whose gate the constraints hold closed)
proc rise_arrival {term} {
    set vertex [lindex [[sta::find_pin [$term getName /]] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

# ==============================================================================
# Balance
# ==============================================================================

# One round on the tree below root_net, with parasitics already estimated.
# Each cell that is not itself a delay buffer is visited from the root down.
# The mean arrival of the pins below it, moved by the changes made above it,
# is brought toward the target by taking out buffers of its own chain or by
# adding up to max_add buffers ahead of it, each worth step ns. The target is
# the one of the candidates from the earliest to the latest pin, 10 ps apart,
# whose predicted spread is least; the earlier one wins a tie, since every
# added buffer lengthens the insertion delay. Returns the predicted spread.
# With apply 0 the tree is left unchanged.
proc balance_clock_tree {root_net step max_add apply} {
    # Arrivals are read from the timer's last search
    sta::worst_slack_cmd max
    set cells [tree_cells $root_net ""]
    # Pins below each cell, each pin's arrival, and the lowest cell above it
    set arrival {}
    set below {}
    set lowest {}
    foreach entry [lreverse $cells] {
        lassign $entry inst parent
        set pins {}
        foreach term [direct_sinks [clock_output_net $inst]] {
            set name [$term getName /]
            set value [rise_arrival $term]
            if {$value eq ""} continue
            dict set arrival $name $value
            dict set lowest $name $inst
            lappend pins $name
        }
        if {[dict exists $below $inst]} { lappend pins {*}[dict get $below $inst] }
        dict set below $inst $pins
        if {$parent ne ""} { dict lappend below $parent {*}$pins }
    }
    set values [dict values $arrival]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest   [tcl::mathfunc::max {*}$values]
    # Mean arrival below each cell and the length of its chain
    set mean  {}
    set chain {}
    foreach entry $cells {
        set inst [lindex $entry 0]
        set pins [dict get $below $inst]
        if {[is_delay_buffer $inst] || ![llength $pins]} continue
        dict set mean $inst [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrival $pin}]] / double([llength $pins])}]
        dict set chain $inst [llength [delay_chain $inst]]
    }

    set best_spread inf
    for {set target $earliest} {$target <= $latest + 1e-9} {set target [expr {$target + 0.01}]} {
        # Moves for this target, as a dict of cell to count (negative takes out)
        set shift {}
        set moves {}
        foreach entry $cells {
            lassign $entry inst parent
            set moved [expr {$parent ne "" ? [dict get $shift $parent] : 0.0}]
            if {[dict exists $mean $inst]} {
                set count [expr {int(round(($target - [dict get $mean $inst] - $moved) / $step))}]
                set count [expr {max(-[dict get $chain $inst], min($max_add, $count))}]
                if {$count} {
                    dict set moves $inst $count
                    set moved [expr {$moved + $count * $step}]
                }
            }
            dict set shift $inst $moved
        }
        set predicted [lmap {pin inst} $lowest {expr {[dict get $arrival $pin] + [dict get $shift $inst]}}]
        set spread [expr {[tcl::mathfunc::max {*}$predicted] - [tcl::mathfunc::min {*}$predicted]}]
        if {$spread < $best_spread - 1e-9} {
            set best_spread $spread
            set best_target $target
            set best_moves $moves
            set best_latest [tcl::mathfunc::max {*}$predicted]
        }
    }
    set added 0
    set removed 0
    dict for {inst count} $best_moves {
        if {$count > 0} { incr added $count } else { incr removed [expr {-$count}] }
    }
    puts [format "clock balance: %d pins from %.3f to %.3f ns (spread %.3f), target %.3f, predicted spread %.3f and latest %.3f, %d delay buffers out, %d in%s" \
        [dict size $arrival] $earliest $latest [expr {$latest - $earliest}] $best_target $best_spread $best_latest \
        $removed $added [expr {$apply ? "" : " (not applied)"}]]
    if {$apply} {
        dict for {inst count} $best_moves {
            if {$count > 0} {
                insert_delays [clock_input $inst] $count clk_balance
            } else {
                for {set i 0} {$i < -$count} {incr i} { remove_delay $inst }
            }
        }
    }
    return $best_spread
}
