# ------------------------------------------------------------------------------
# antenna.tcl    Antenna repair on the routed wires
# ------------------------------------------------------------------------------
#
# Reads a routed database (ANTENNA_INPUT: eco, the repair stage on extracted
# wires, or droute), places diodes where the routed wires break the antenna
# rule, routes the diodes' nets again and writes ANTENNA_OUTPUT.odb
# (antenna.odb by default; eco_antenna.odb after the repair stage).
#
# The diodes of the global-route stage are placed on the global route, where
# no net is over the rule; the detailed route's wires differ, and 76 nets of
# run R4 break the rule on them. repair_antennas, run on the routed database
# read from disk in a session of its own, placed 339 diodes for them in 37 s
# (runs/routed_r4.rst, section 8). The same call in the repair stage's
# session, after its edits, stopped with a segmentation fault.

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl
source flow/names.tcl
source flow/eco_procs.tcl

set antenna_input [expr {[info exists ::env(ANTENNA_INPUT)] && $::env(ANTENNA_INPUT) ne "" ? $::env(ANTENNA_INPUT) : "eco"}]
set antenna_output [expr {[info exists ::env(ANTENNA_OUTPUT)] && $::env(ANTENNA_OUTPUT) ne "" ? $::env(ANTENNA_OUTPUT) : "antenna"}]
# Up to two rounds: one round on R4 left 5 nets over the rule (run A2), and a
# second placed 45 diodes and left none (run A4).
set antenna_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne "" ? $::env(ANTENNA_ROUNDS) : 2}]
read_db $build_dir/$antenna_input.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# ==============================================================================
# Rounds
# ==============================================================================

# Timing is read only after the route: the repair needs none.
remove_fillers
set drc_report $report_dir/${antenna_output}_drc.rpt
file delete -force $drc_report
set round 0
while {[set left [check_antennas]] > 0 && $round < $antenna_limit} {
    incr round
    puts "antenna round $round: $left nets over the rule"
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    repair_antenna_diodes 0
    set cells [changed_cells $before]
    lassign [unroute_changed $before $pins_before] changed touched
    puts "antenna round $round: $changed diodes placed, $touched nets unrouted"
    route_incremental $cells
    detailed_route -output_drc $drc_report -verbose 1
    reroute_violations $drc_report
}
puts "antenna rounds $round, [check_antennas -report_file $report_dir/${antenna_output}_antennas.rpt] nets over the rule"
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/${antenna_output}_check.rpt
write_db $build_dir/$antenna_output.odb
puts "drc_count [drc_count $drc_report]"

# ==============================================================================
# Reports
# ==============================================================================

# The database is written with the names it was read with. Run A2's reports
# were made without this rename, and the SPEF reader took the clock tree's
# nets for pins of their drivers (STA-1652) and read hold at -0.096 ns.
rename_nets_apart_from_cells
read_timing_views
set ::clock_tree_built 1
read_constraints
extract_corners ${antenna_output}_after
stage_summary $antenna_output
report_check_types -max_slew -max_capacitance -violators > $report_dir/${antenna_output}_electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/${antenna_output}_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $report_dir/${antenna_output}_timing.rpt
