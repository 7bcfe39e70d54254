# ------------------------------------------------------------------------------
# clock_figures.tcl    Clock insertion, skew and port register arrival
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

set stage  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
array set cell_corner {slow ss_100C_1v60 fast ff_n40C_1v95}
array set sram_view   [list slow {} fast _fast]

# Bars, which a test of this script may tighten
set insertion_max [expr {[info exists ::env(INSERTION_MAX)] ? $::env(INSERTION_MAX) : 3.5}]
set skew_max      [expr {[info exists ::env(SKEW_MAX)] ? $::env(SKEW_MAX) : 0.6}]
set offset_max    [expr {[info exists ::env(PORT_OFFSET_MAX)] ? $::env(PORT_OFFSET_MAX) : 0.3}]
set database      [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$build_dir/$stage.odb"}]

# ==============================================================================
# Design, one corner
# ==============================================================================

read_db $database
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$cell_corner($corner).lib
foreach master [list $grid_sram $lookahead_sram] {
    read_liberty $kit_dir/$master$sram_view($corner).lib
}
source $platform_dir/setRC.tcl
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/okehampton_che.sdc

# CLOCK_SPEF reads parasitics that another session extracted from the database
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} elseif {$stage eq "final"} {
    # Nets that share their driver's name are renamed first (flow/names.tcl),
    # and the timer reads the parasitics back from a SPEF: annotated in the
    # session that extracts them, the clock tree's wires read no capacitance
    # (run R1: 2.469 ns of insertion at ss, where the SPEF gives 4.238 ns).
    source flow/names.tcl
    rename_nets_apart_from_cells
    extract_parasitics -ext_model_file $rc_rules($corner)
    set spef $build_dir/clock_figures_$corner.spef
    write_spef $spef
    read_spef $spef
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ==============================================================================
# Clock arrivals
# ==============================================================================

# Arrival of the clock edge that a clock pin acts on, from the source edge. A
# falling-edge register (CLK_N) acts on the source's falling edge.
proc pin_arrival {pin period} {
    set vertex [lindex [$pin vertices] 0]
    set falling [string match */CLK_N [get_full_name $pin]]
    set path [sta::vertex_worst_arrival_path_rf $vertex [expr {$falling ? "fall" : "rise"}] max]
    if {$path eq "NULL"} { error "no clock reaches [get_full_name $pin]" }
    return [expr {[sta::time_sta_ui [$path arrival]] - ($falling ? $period / 2.0 : 0.0)}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

sta::worst_slack_cmd max

set checks_passed 0
set checks_failed 0
proc judge {name value bar} {
    set verdict [expr {$value <= $bar ? "PASS" : "FAIL"}]
    incr ::checks_[expr {$verdict eq "PASS" ? "passed" : "failed"}]
    puts [format "%-4s %-44s %7.3f ns  (at most %.3f)" $verdict $name $value $bar]
}

foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set registers($clock) {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        dict set registers($clock) [get_full_name [get_cells -of_objects $pin]] [pin_arrival $pin $period]
    }
    if {![dict size $registers($clock)]} { error "no register of $clock has a clock arrival" }
    set mean_arrival($clock) [mean [dict values $registers($clock)]]
}

# Sinks of each clock, with the SRAM clock pins on the core clock
set sinks(clk)      [dict values $registers(clk)]
set sinks(ring_clk) [dict values $registers(ring_clk)]
set clk_period [get_property [get_clocks clk] period]
foreach inst [sram_instances] {
    foreach name {clk0 clk1} {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {[llength $pin]} { lappend sinks(clk) [pin_arrival $pin $clk_period] }
    }
}

# Arrival of every pin, for a study, where CLOCK_DUMP names a file
if {[info exists ::env(CLOCK_DUMP)] && $::env(CLOCK_DUMP) ne ""} {
    set dump [open $::env(CLOCK_DUMP) w]
    foreach clock {clk ring_clk} {
        dict for {name arrival} $registers($clock) { puts $dump "$clock $name $arrival" }
    }
    foreach inst [sram_instances] {
        foreach name {clk0 clk1} {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {[llength $pin]} { puts $dump "sram [$inst getName]/$name [pin_arrival $pin $clk_period]" }
        }
    }
    close $dump
}

foreach clock {clk ring_clk} {
    set insertion($clock) [tcl::mathfunc::max {*}$sinks($clock)]
    set skew($clock)      [expr {$insertion($clock) - [tcl::mathfunc::min {*}$sinks($clock)]}]
}
puts [format "clk: %d register and SRAM clock pins, mean register arrival %.3f ns" \
    [llength $sinks(clk)] $mean_arrival(clk)]
puts [format "ring_clk: %d register clock pins, mean arrival %.3f ns" \
    [llength $sinks(ring_clk)] $mean_arrival(ring_clk)]

# ==============================================================================
# Port registers
# ==============================================================================

# Registers that start or end a path at a port of the interfaces
proc path_pins {args} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        lappend pins [[$path_end path] pins]
    }
    return $pins
}

# A path stops at registers, so a register among its pins is its start or end.
# The port itself is passed over: the cells of a port are those on its net,
# an antenna diode beside the port buffer among them.
set port_registers {}
foreach pins [concat [path_pins -from [get_ports {fft_* ring_in_*}]] [path_pins -to [get_ports {cl_* el_* ring_out_*}]]] {
    foreach pin $pins {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} { error "pin [get_full_name $pin] belongs to [llength $cell] cells" }
        lappend port_registers [get_full_name $cell]
    }
}

set worst_offset 0.0
set worst_register ""
set counted 0
foreach name [lsort -unique $port_registers] {
    foreach clock {clk ring_clk} {
        if {![dict exists $registers($clock) $name]} continue
        set offset [expr {abs([dict get $registers($clock) $name] - $mean_arrival($clock))}]
        incr counted
        if {$offset > $worst_offset} {
            set worst_offset $offset
            set worst_register $name
        }
    }
}
if {!$counted} { error "no port register found among [llength $port_registers] path ends, such as [lrange $port_registers 0 2]" }
puts [format "%d port registers, furthest from its mean: %s" $counted $worst_register]

# ==============================================================================
# Verdict
# ==============================================================================

puts "$stage at $cell_corner($corner)"
judge "clk insertion delay" $insertion(clk) $insertion_max
judge "clk skew over register and SRAM clock pins" $skew(clk) $skew_max
judge "ring_clk insertion delay" $insertion(ring_clk) $insertion_max
judge "ring_clk skew over register clock pins" $skew(ring_clk) $skew_max
judge "port register arrival from the mean" $worst_offset $offset_max
puts "$checks_passed passed, $checks_failed failed"
if {$checks_failed} { exit 1 }
