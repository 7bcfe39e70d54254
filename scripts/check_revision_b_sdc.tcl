# ------------------------------------------------------------------------------
# check_revision_b_sdc.tcl    Revision B port budgets as the timer applies them
# ------------------------------------------------------------------------------

source flow/settings.tcl

set netlist $build_dir/synth.v
set revision_b_sdc [expr {[info exists ::env(REVISION_B_SDC)] ? $::env(REVISION_B_SDC) : "constraints/revision_b/revision_b.sdc"}]
foreach file [list $netlist $revision_b_sdc] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        puts "0 passed, 1 failed"
        exit 1
    }
}

read_physical_views
read_timing_views
read_verilog $netlist
link_design okehampton_che

# Mode func, read in the order of the hand-off views. The clock tree is not
# built in this session, so no delay takes a reference pin and each path's
# arrival at an input port is the input delay itself.
set ::sdc_mode func
read_sdc constraints/func.sdc
read_sdc constraints/okehampton_che.sdc
read_sdc $revision_b_sdc

# ==============================================================================
# Port delays
# ==============================================================================

# The max delay on each port, read from its worst path, or "none" for a port
# that no constrained path reaches
proc port_delay {port direction} {
    set ends [find_timing_paths $direction $port -path_delay max -group_path_count 1 -corner slow]
    if {![llength $ends]} { return none }
    set end [lindex $ends 0]
    if {$direction eq "-from"} {
        set delay [[[$end path] start_path] arrival]
    } else {
        if {![$end is_output_delay]} { return none }
        set delay [$end margin]
    }
    return [format %.3f [sta::time_sta_ui $delay]]
}

proc judge_ports {label pattern direction budget} {
    set ports {}
    foreach port [get_ports $pattern] {
        if {[sta::port_direction $port] eq $direction} { lappend ports [get_full_name $port] }
    }
    set ports [lsort -dictionary $ports]
    set wrong {}
    set values {}
    foreach name $ports {
        set delay [port_delay [get_ports $name] [expr {$direction eq "input" ? "-from" : "-to"}]]
        dict incr values $delay
        if {$delay eq "none" || abs($delay - $budget) > 0.0005} { lappend wrong "$name $delay" }
    }
    set found [join [lmap {value count} $values { string cat "$count at $value" }] ", "]
    if {![llength $ports] || [llength $wrong]} {
        puts [format "FAIL   %-26s %d of %d ports at %.1f ns (%s)" $label \
                  [expr {[llength $ports] - [llength $wrong]}] [llength $ports] $budget $found]
        foreach line [lrange $wrong 0 4] { puts "         $line" }
        incr ::checks_failed
    } else {
        puts [format "PASS   %-26s %d of %d ports at %.1f ns" $label [llength $ports] [llength $ports] $budget]
        incr ::checks_passed
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

set checks_passed 0
set checks_failed 0
puts "revision B budgets from $revision_b_sdc on $netlist, mode func"
judge_ports "fft_* max input delay"  fft_* input  6.9
judge_ports "el_* max output delay"  el_*  output 6.3
puts "$checks_passed passed, $checks_failed failed"
if {$checks_failed} { exit 1 }
