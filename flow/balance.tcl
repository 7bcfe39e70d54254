# ------------------------------------------------------------------------------
# balance.tcl    Core clock balance on a first global route
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/clock_procs.tcl
source flow/clock_balance.tcl
source flow/global_route.tcl

read_db $build_dir/cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# The balance has a stage and a database of its own: edited in a session
# with an incremental global route, the tree stopped the repair that followed
# with EST-0104 (inconsistent parasitics state), even with the edits in a
# route of their own. The global-route stage routes the balanced tree afresh.
route_globally $report_dir/balance_congestion.rpt
estimate_parasitics -global_routing

set delay_master [[ord::get_db] findMaster $delay_buffer_cell]
set delays 0
balance_clock_tree [[ord::get_db_block] findNet clk_root] $clock_balance_step $clock_balance_add 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $report_dir/balance_check.rpt
global_connect
write_db $build_dir/balance.odb
