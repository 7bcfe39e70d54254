# ------------------------------------------------------------------------------
# check_flow.tcl    Constraint, macro and supply checks on a placed stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global"}]
set mode  [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]
set failures {}

read_db $build_dir/$stage.odb
read_timing_views
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Constraints
# ==============================================================================

# Every message while reading fails, since each names an object that matches
# nothing or a command that did not take.
sta::redirect_string_begin
read_sdc constraints/$mode.sdc
read_sdc constraints/okehampton_che.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend failures "constraints ($mode): $line" }
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $problem 1 end]
    lappend failures "timing ($mode): [lindex $problem 0] [lrange $objects 0 9]"
}

# ==============================================================================
# Macros
# ==============================================================================

set outline [die_outline]
set macros [sram_instances]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {![box_inside $outline $box]} {
        lappend failures "macro $name reaches outside the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
if {[llength $macros] != 9} {
    lappend failures "found [llength $macros] SRAMs, expected 9"
}

# ==============================================================================
# Supplies
# ==============================================================================

set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures on $stage ($mode)"
    exit 1
}
puts "check_flow: $stage ($mode) passed"
