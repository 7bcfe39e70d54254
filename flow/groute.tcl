# ------------------------------------------------------------------------------
# groute.tcl    Global route, antenna repair and routed timing
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl

read_db $build_dir/cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# ==============================================================================
# Global route
# ==============================================================================

# The placer keeps its own view of these adjustments, so they are set here and
# not before placement.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock root rules
# With overflow left, the router drops the tree's non-default rules one net
# at a time and routes the whole block again after each, about 8 minutes a
# round here. The rules are taken off first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

file delete -force {*}[glob -nocomplain $report_dir/groute_congestion*.rpt]
close [open $report_dir/groute_congestion.rpt w]
pin_access
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $report_dir/groute_congestion.rpt

# A route with overflow is also kept under another name for its pictures and
# reports. The congestion report holds one marker for each overflowing edge.
# Overflow within OVERFLOW_LIMIT goes straight on to detailed routing, which
# the records name. Every incremental route after it reran the congestion
# iterations on one thread, and one after antenna repair had not ended after
# 28 minutes, so antenna and timing repair then follow the detailed route.
set file [open $report_dir/groute_congestion.rpt]
set overflow [regexp -all -line {^violation type} [read $file]]
close $file
puts "overflow $overflow"
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] && $::env(OVERFLOW_LIMIT) ne "" ? $::env(OVERFLOW_LIMIT) : 0}]
if {$overflow > 0} {
    write_db $build_dir/groute_overflow.odb
    estimate_parasitics -global_routing
    stage_summary groute_overflow
    if {$overflow > $overflow_limit} {
        error "global route leaves $overflow overflowing edges"
    }
    puts "global route leaves $overflow overflowing edges, within the limit of $overflow_limit"
    file copy -force $build_dir/groute_overflow.odb $build_dir/groute.odb
    exit
}

# ==============================================================================
# Antennas
# ==============================================================================

repair_antenna_diodes 1
check_placement -verbose -report_file_name $report_dir/groute_check.rpt
check_antennas -report_file $report_dir/groute_antennas.rpt

# ==============================================================================
# Routed timing
# ==============================================================================

estimate_parasitics -global_routing
stage_summary groute_before_repair

# Repair on routed wires, then legalize and route the changed nets again
global_route -start_incremental
# Setup is repaired in functional mode. The flow constraints leave test_mode
# and scan_en free and so time them at the core period, which no signed-off
# mode does.
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair.rpt
global_connect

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
