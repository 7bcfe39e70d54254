# ------------------------------------------------------------------------------
# grepair.tcl    Repair on a fresh global route that carries the diodes
# ------------------------------------------------------------------------------

# The global-route stage repairs slew, capacitance and setup before its
# antenna rounds, since a repair after them in the same session stopped with
# EST-0104 (runs/routed_r2.rst). Its repair therefore never sees the diodes
# nor the branches that the diode spread moves away from the gates
# (runs/routed_r3.rst, section 5). This stage opens a session of its own on
# the global-route stage's database, routes it globally again, and repairs
# there, so that its incremental route is the session's first; diodes for the
# nets it makes follow, as in the global-route stage.

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl
source flow/global_route.tcl

read_db $build_dir/groute.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# Margins: slew and capacitance in percent, setup in ns. The slew margin is
# twice the global-route stage's, since the detailed route's wires read
# slower than the global route's estimate.
set grepair_slew_margin  20
set grepair_cap_margin   20
set grepair_setup_margin 0.10
set incremental_iterations 3
set antenna_rounds 6

# ==============================================================================
# Global route again
# ==============================================================================

set overflow [route_globally $report_dir/grepair_congestion.rpt]
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] && $::env(OVERFLOW_LIMIT) ne "" ? $::env(OVERFLOW_LIMIT) : 0}]
if {$overflow > $overflow_limit} {
    error "global route leaves $overflow overflowing edges"
}
estimate_parasitics -global_routing
stage_summary grepair_before_repair
report_check_types -max_slew -max_capacitance -violators > $report_dir/grepair_before_electrical.rpt

# ==============================================================================
# Repair with the diodes in place
# ==============================================================================

global_route -start_incremental -allow_congestion -congestion_iterations $incremental_iterations
repair_design -slew_margin $grepair_slew_margin -cap_margin $grepair_cap_margin -verbose
# Setup in functional mode (flow/groute.tcl)
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $grepair_setup_margin -repair_tns 100 -verbose
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations \
    -congestion_report_file $report_dir/grepair_repair_congestion.rpt
global_connect

# Diodes for the nets that the repair made or lengthened
repair_antenna_diodes 1
check_placement -verbose -report_file_name $report_dir/grepair_check.rpt
check_antennas -report_file $report_dir/grepair_antennas.rpt

# ==============================================================================
# Database
# ==============================================================================

estimate_parasitics -global_routing
stage_summary grepair
write_db $build_dir/grepair.odb

set timing $report_dir/grepair_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
