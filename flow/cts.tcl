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

# Clock gates
# The wrapper's sdlclkp_1 drives each gated tree through a long first wire,
# which put gated registers 3 ns behind the rest. Each gate is sized up.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
}

# Root buffers at the clock pins
# The tree builder puts its root at the middle of the L, and the port's weak
# driver then took 1.7 ns to charge the wire to it. A buffer at each pin takes
# that wire, and the tree grows from its output.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster $tree_root_buffer]
foreach port {clk ring_clk} {
    set bterm  [$block findBTerm $port]
    set input  [$bterm getNet]
    set output [odb::dbNet_create $block ${port}_root]
    foreach term [$input getITerms] {
        $term disconnect
        $term connect $output
    }
    set buffer [odb::dbInst_create $block $root_master ${port}_root_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
}
detailed_placement

# The tree builder finds no layout for its dummy loads here (CTS-0118). It also
# took the SRAMs' insertion delay from their views and delayed every other sink
# to match, by up to 4 ns, so that delay is left out.

clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_diameter -obstruction_aware \
    -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_diameter \
    -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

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

# Setup is repaired in functional mode. The flow constraints leave test_mode
# and scan_en free and so time them at the core period, which no signed-off
# mode does.
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_case_analysis [get_ports {test_mode scan_en}]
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
