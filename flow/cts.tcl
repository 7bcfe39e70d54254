# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, post-tree timing repair and legalization
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

read_stage resize
set_dont_use $dont_use_cells

# ==============================================================================
# Clock trees
# ==============================================================================

# conb_1 abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_routing_layers -signal $signal_layers -clock $clock_layers
repair_clock_inverters

# The tree builder finds no layout for its dummy loads here (CTS-0118), so
# balancing is left to the buffers.

clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_diameter -repair_clock_nets -dont_use_dummy_load

estimate_parasitics -placement
detailed_placement
report_clock_skew -setup -corner slow > $report_dir/cts_skew.rpt
report_clock_skew -hold -corner fast >> $report_dir/cts_skew.rpt

# ==============================================================================
# Port budgets
# ==============================================================================

# Port delays count from the mean register arrival once the tree exists, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
stage_summary cts_before_repair

# ==============================================================================
# Timing repair
# ==============================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_check.rpt
global_connect

write_db $build_dir/cts.odb

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
set timing $report_dir/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
stage_summary cts
