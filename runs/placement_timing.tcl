# ------------------------------------------------------------------------------
# placement_timing.tcl    Second repair pass and placed timing at ss
# ------------------------------------------------------------------------------

source flow/settings.tcl
read_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/pnr/resize.odb"}]
read_timing_views
read_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
write_db [expr {[info exists ::env(REPAIRED_DB)] ? $::env(REPAIRED_DB) : "build/me/place_repaired.odb"}]
