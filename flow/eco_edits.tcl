# ------------------------------------------------------------------------------
# eco_edits.tcl    Procedures of the repair stage's planned edits
# ------------------------------------------------------------------------------
#
# Read by flow/eco.tcl and flow/eco_plan.tcl after clock_procs.tcl.

# One delay buffer ahead of a clock sink pin, placed at the pin (the caller
# sets ::delay_master and ::delays; the names are clk_late_N)
proc delay_sink {inst_name pin_name} {
    set term [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    set buffer [lindex [insert_delays $term 1 clk_late] 0]
    set box [$term getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    return $buffer
}

# Output term of a clock tree cell or clock gate
proc tree_output_or_gclk {inst} {
    if {[is_clock_gate $inst]} { return [$inst findITerm GCLK] }
    return [tree_output $inst]
}

# Takes out a delay buffer that delay_sink put ahead of a pin
proc remove_delay_sink {inst pin_name buffer} {
    set term [$inst findITerm $pin_name]
    set inner [$term getNet]
    set outer [[$buffer findITerm A] getNet]
    $term disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    $term connect $outer
}

# Names of every instance and net, to find what a repair added
proc block_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names inst:[$inst getName] 1 }
    foreach net [[ord::get_db_block] getNets] { dict set names net:[$net getName] 1 }
    return $names
}

# Edits that make the cells and nets added since block_names gave before:
#   net  NAME TYPE            a new net and its signal type
#   cell NAME MASTER X Y      a new cell at its location
#   pin  INSTANCE PIN NET     a pin of a new cell, or one moved to a new net
proc added_edits {before} {
    set block [ord::get_db_block]
    set edits {}
    set new_nets {}
    foreach net [$block getNets] {
        if {[dict exists $before net:[$net getName]]} continue
        lappend edits [list net [$net getName] [$net getSigType]]
        lappend new_nets $net
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {[dict exists $before inst:[$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend edits [list cell [$inst getName] [[$inst getMaster] getName] $x $y]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            lappend pins [list pin [$inst getName] [[$term getMTerm] getName] [$net getName]]
        }
    }
    foreach net $new_nets {
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![dict exists $before inst:[$inst getName]]} continue
            lappend pins [list pin [$inst getName] [[$term getMTerm] getName] [$net getName]]
        }
    }
    return [concat $edits $pins]
}

# Makes one edit of added_edits
proc make_added_edit {edit} {
    set block [ord::get_db_block]
    switch -- [lindex $edit 0] {
        net {
            set net [odb::dbNet_create $block [lindex $edit 1]]
            if {[llength $edit] > 2} { $net setSigType [lindex $edit 2] }
        }
        cell {
            lassign $edit - name master x y
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        pin {
            lassign $edit - name pin net_name
            set term [[$block findInst $name] findITerm $pin]
            if {[$term getNet] ne "NULL"} { $term disconnect }
            $term connect [$block findNet $net_name]
        }
    }
}

# Makes one edit of a plan that flow/eco_plan.tcl wrote (the caller sets
# ::delay_master and ::delays for the delay buffers):
#   delay  INSTANCE PIN     one delay buffer ahead of a clock pin
#   size   INSTANCE MASTER  the cell resized
#   remove INSTANCE         the cell taken out (a diode on a clock net)
#   net, cell, pin          as added_edits writes them
proc make_plan_edit {edit} {
    set block [ord::get_db_block]
    lassign $edit kind name value
    switch -- $kind {
        delay  { delay_sink $name $value }
        size   { [$block findInst $name] swapMaster [[ord::get_db] findMaster $value] }
        remove { odb::dbInst_destroy [$block findInst $name] }
        net - cell - pin { make_added_edit $edit }
        default { error "eco: unknown edit '$edit'" }
    }
}

# The plan's edits, one a line
proc read_plan {file_name} {
    set file [open $file_name]
    set edits [split [string trim [read $file]] \n]
    close $file
    return $edits
}
