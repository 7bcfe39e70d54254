# ------------------------------------------------------------------------------
# droute.tcl    Detailed route, fill and supply connection
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl

# The global-route stage's database, or the repair's on a fresh global route
# (DROUTE_INPUT=grepair, flow/grepair.tcl)
set droute_input [expr {[info exists ::env(DROUTE_INPUT)] && $::env(DROUTE_INPUT) ne "" ? $::env(DROUTE_INPUT) : "groute"}]
read_db $build_dir/$droute_input.odb
read_timing_views
set ::clock_tree_built 1
read_constraints

# ==============================================================================
# Detailed route
# ==============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# A route that starts with overflow can be cut short for a study
# (DROUTE_END_ITER). Antenna rounds on the routed wires are left out unless
# ANTENNA_ROUNDS asks for them: the first round's 3,667 diodes on 1,074 nets
# restarted the route from 34,370 violations even with every other cell
# locked, about another hour of routing.
set end_iteration  [expr {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne "" ? $::env(DROUTE_END_ITER) : -1}]
set antenna_limit  [expr {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne "" ? $::env(ANTENNA_ROUNDS) : 0}]
set route_options  [expr {$end_iteration >= 0 ? [list -droute_end_iter $end_iteration] : {}}]

detailed_route {*}$route_options \
    -output_drc $report_dir/droute_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build_dir/droute_main.odb

# Antennas left on the routed wires
# Rerouted long nets can break the rule again, so repair and routing repeat.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/droute_antennas.rpt] > 0 && $antenna_rounds < $antenna_limit} {
    repair_antenna_diodes 0
    detailed_route {*}$route_options \
        -output_drc $report_dir/droute_drc.rpt -verbose 1
    incr antenna_rounds
}
puts "antenna_rounds $antenna_rounds"

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/droute_check.rpt

write_db $build_dir/droute.odb

# ==============================================================================
# Reports
# ==============================================================================

report_design_area
set drc_count 0
if {[file exists $report_dir/droute_drc.rpt]} {
    set file [open $report_dir/droute_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "drc_count $drc_count"
