# ------------------------------------------------------------------------------
# groute.tcl    Global route, antenna repair and routed timing
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl
source flow/diodes.tcl
source flow/clock_procs.tcl
source flow/clock_balance.tcl
source flow/global_route.tcl

read_db $build_dir/balance.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# ==============================================================================
# Global route
# ==============================================================================

file delete -force {*}[glob -nocomplain $report_dir/groute*_congestion*.rpt]
set overflow [route_globally $report_dir/groute_congestion.rpt]

# A route with overflow is also kept under another name for its pictures and
# reports. The congestion report holds one marker for each overflowing edge.
# Overflow within OVERFLOW_LIMIT goes on to repair and detailed routing, which
# the records name.
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] && $::env(OVERFLOW_LIMIT) ne "" ? $::env(OVERFLOW_LIMIT) : 0}]
if {$overflow > 0} {
    write_db $build_dir/groute_overflow.odb
    estimate_parasitics -global_routing
    stage_summary groute_overflow
    if {$overflow > $overflow_limit} {
        error "global route leaves $overflow overflowing edges"
    }
    puts "global route leaves $overflow overflowing edges, within the limit of $overflow_limit"
}

# ==============================================================================
# Settings of the stages on the global route
# ==============================================================================

# Incremental routes
# An incremental route reruns the congestion iterations over the whole block
# on one thread while any overflow is left (about a minute each here), and
# without -allow_congestion it never stops on the first route's edges. Each
# incremental route below therefore allows the overflow and makes
# $incremental_iterations extra iterations.
set incremental_iterations 3

# Margins of the repair on global-route wires: slew and capacitance in
# percent, setup in ns (see the repair below)
set groute_slew_margin  10
set groute_cap_margin   10
set groute_setup_margin 0.25

# Antenna rounds: with the other cells locked, a round whose diodes find no
# free site near their gates ends after one iteration, so more rounds are
# allowed than run R2's three.
set antenna_rounds 6
set spread_rounds  3

# ==============================================================================
# Antennas and repair on global-route wires
# ==============================================================================

estimate_parasitics -global_routing
stage_summary groute_before_repair

set clock_root [[ord::get_db_block] findNet clk_root]
balance_clock_tree $clock_root $clock_balance_step $clock_balance_add 0

# Without the repair the routed block read 2,021 slew and 53 capacitance
# misses and -1.906 ns of setup at ss on extracted wires (run R1). The margins
# cover the difference between the route's estimate and extraction.
proc repair_on_global_route {stage} {
    global_route -start_incremental -allow_congestion -congestion_iterations $::incremental_iterations
    # Long nets are buffered here, ahead of the antenna rounds, so that they
    # need fewer diodes afterwards (GROUTE_MAX_WIRE in um, 0 for no cap).
    set max_wire 400
    if {[info exists ::env(GROUTE_MAX_WIRE)] && $::env(GROUTE_MAX_WIRE) ne ""} {
        set max_wire $::env(GROUTE_MAX_WIRE)
    }
    set wire_options [expr {$max_wire > 0 ? [list -max_wire_length $max_wire] : {}}]
    repair_design {*}$wire_options -slew_margin $::groute_slew_margin -cap_margin $::groute_cap_margin -verbose
    # Setup is repaired in functional mode. The flow constraints leave
    # test_mode and scan_en free and so time them at the core period, which
    # no signed-off mode does.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_timing -setup -setup_margin $::groute_setup_margin -repair_tns 100 -verbose
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_timing -hold -hold_margin $::hold_margin -verbose
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $::incremental_iterations \
        -congestion_report_file $::report_dir/${stage}_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    stage_summary $stage
    balance_clock_tree $::clock_root $::clock_balance_step $::clock_balance_add 0
}

# The repair comes first, since it works only in the session's first
# incremental route: started after the antenna rounds' routes, or after any
# other, it stopped with EST-0104 (inconsistent parasitics state). Its setup
# margin covers the diodes' load, which cost 0.24 ns of setup at ss on a trial
# route with the repair ahead of the antennas and a margin of 0.05 ns.
# The SRAM output buffers are held, and repair_design stops (RSZ-3006) when it
# wants a buffer ahead of one, so their input nets are held through the repair
# and freed for the antenna rounds, which may need a diode on them.
set sram_output_nets {}
foreach sram [sram_instances] {
    foreach term [$sram getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend sram_output_nets [$term getNet] }
    }
}
foreach net $sram_output_nets { $net setDoNotTouch 1 }
repair_on_global_route groute_repair
foreach net $sram_output_nets { $net setDoNotTouch 0 }

# Diodes are placed on the global route, before the detailed route: each round
# on the routed wires restarts the detailed route (run R1).
repair_antenna_diodes 1

# Diodes out of the crowded squares (flow/diodes.tcl); nets that their move
# leaves over the rule get diodes beside their gates again.
# A study may leave the move out (DIODE_SPREAD=0).
set spread [expr {![info exists ::env(DIODE_SPREAD)] || $::env(DIODE_SPREAD) ne "0"}]
if {$spread && [spread_diodes $report_dir/groute_spread_congestion.rpt]} {
    set antenna_rounds $spread_rounds
    repair_antenna_diodes 1
}
check_placement -verbose -report_file_name $report_dir/groute_check.rpt
check_antennas -report_file $report_dir/groute_antennas.rpt

# ==============================================================================
# Database
# ==============================================================================

estimate_parasitics -global_routing
stage_summary groute
write_db $build_dir/groute.odb

set timing $report_dir/groute_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
