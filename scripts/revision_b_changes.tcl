# ------------------------------------------------------------------------------
# revision_b_changes.tcl    Instances revision B changed against revision A
# ------------------------------------------------------------------------------

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set revision_a_db [setting REVISION_A_DB build/pnr/final.odb]
set revision_b_db [setting REVISION_B_DB build/pnr/revision_b/final.odb]
set changes_file  [setting CHANGES_FILE build/pnr/revision_b/revision_b_changes.txt]

# Master, kind of cell, origin in um and orientation of every instance. Fill
# is placed again around every change under new names. It is left out of the
# comparison, as are decap and tap cells, and the 2% limit counts every
# instance but fill (specification, section 7.4).
proc instances {path} {
    if {![file exists $path]} { error "$path is missing" }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            set kind fill
        } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            set kind diode
        } elseif {[$master getType] eq "CORE_WELLTAP" || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
            set kind physical
        } else {
            set kind logic
        }
        lassign [$inst getLocation] x y
        dict set found [$inst getName] [list [$master getName] $kind \
            [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $database
    return $found
}

set before [instances $revision_a_db]
set after  [instances $revision_b_db]

# ==============================================================================
# Comparison
# ==============================================================================

set added {}
set resized {}
set moved {}
set removed {}
set added_diodes 0
dict for {name state} $after {
    lassign $state master kind place orient
    if {$kind in {fill physical}} continue
    if {![dict exists $before $name]} {
        if {$kind eq "diode"} { incr added_diodes }
        lappend added [format "added    %-24s %-26s %s %s" $name $master $place $orient]
        continue
    }
    lassign [dict get $before $name] old_master old_kind old_place old_orient
    if {$old_master ne $master} {
        lappend resized [format "resized  %-24s %-26s %s %s (was %s)" $name $master $place $orient $old_master]
    } elseif {$old_place ne $place || $old_orient ne $orient} {
        lappend moved [format "moved    %-24s %-26s %s %s (was %s %s)" $name $master $place $orient $old_place $old_orient]
    }
}
set start_count 0
dict for {name state} $before {
    lassign $state master kind place orient
    if {$kind ne "fill"} { incr start_count }
    if {$kind in {fill physical} || [dict exists $after $name]} continue
    lappend removed [format "removed  %-24s %-26s %s %s" $name $master $place $orient]
}

# ==============================================================================
# List
# ==============================================================================

set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set share [expr {100.0 * $changed / $start_count}]
set summary [format "%d of %d instances changed (%.2f%%; at most 2%% allowed): %d added, %d resized, %d moved, %d removed" \
                 $changed $start_count $share [llength $added] [llength $resized] [llength $moved] [llength $removed]]

file mkdir [file dirname $changes_file]
set file [open $changes_file w]
puts $file "# Instances that revision B added, resized, moved or removed against revision A"
puts $file "# (fill, decap and tap cells left out), written by scripts/revision_b_changes.tcl"
puts $file "# from $revision_a_db (revision A) and $revision_b_db (revision B)"
puts $file "# $summary"
puts $file "# $added_diodes of the added cells are antenna diodes"
puts $file "# kind     name                     cell                       x um y um orientation"
foreach group [list $added $resized $moved $removed] {
    foreach line [lsort -dictionary $group] { puts $file $line }
}
close $file

puts "revision B: $summary"
puts "$added_diodes of the added cells are antenna diodes"
puts "written to $changes_file"
if {$share > 2.0} { puts "revision B changed more than 2% of the instances" }
