# ------------------------------------------------------------------------------
# place.tcl    Electrical repair, detailed placement and placed timing
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_stage global
set block [ord::get_db_block]

# ==============================================================================
# Repair
# ==============================================================================

# Tie cells beside their loads
repair_tie_fanout -separation 5.0 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5.0 sky130_fd_sc_hd__conb_1/HI

# Port buffers and slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
global_connect

# ==============================================================================
# Detailed placement
# ==============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/place_check.rpt

write_db $build_dir/place.odb

# ==============================================================================
# Reports
# ==============================================================================

# Timing at ss, with the constraints' 5% derates and 0.38 ns setup uncertainty
estimate_parasitics -placement
set timing $report_dir/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $summary [format "hold_wns_ns  %.3f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
set dbu [$block getDbUnitsPerMicron]
puts $summary [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
close $summary
