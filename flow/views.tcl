# ------------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block, one corner a session
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

# With several corners loaded, a timing model takes the slow clock-to-output at
# the fast corner too, so each corner is written from a session of its own.
set corner $::env(VIEW_CORNER)
array set cell_corner {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$cell_corner($corner).lib
foreach master [list $grid_sram $lookahead_sram] {
    read_liberty $kit_dir/$master.lib
}

set ::sdc_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/okehampton_che.sdc
set revision_b [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"}]
if {$revision_b} {
    read_sdc constraints/revision_b/revision_b.sdc
}

# ==============================================================================
# Parasitics
# ==============================================================================

# The timer reads the parasitics back from the SPEF: annotated in the session
# that extracts them, the clock tree's wires read no capacitance (run R1:
# 2.469 ns of insertion at ss, where the SPEF gives 4.238 ns).
extract_parasitics -ext_model_file $rc_rules($corner)
write_spef $view_dir/okehampton_che_$cell_corner($corner).spef
read_spef $view_dir/okehampton_che_$cell_corner($corner).spef

# ==============================================================================
# Timing model
# ==============================================================================

write_timing_model -library_name okehampton_che_$cell_corner($corner) \
    $view_dir/okehampton_che_$cell_corner($corner).lib

# ==============================================================================
# Netlist, abstract and constraints
# ==============================================================================

if {$corner eq "slow"} {
    write_verilog $view_dir/okehampton_che.v
    write_verilog -include_pwr_gnd $view_dir/okehampton_che_pg.v
    write_abstract_lef -bloat_occupied_layers $view_dir/okehampton_che.lef
    foreach sdc {func.sdc shift.sdc okehampton_che.sdc} {
        file copy -force constraints/$sdc $view_dir/$sdc
    }
    if {$revision_b} {
        file copy -force constraints/revision_b/revision_b.sdc $view_dir/revision_b.sdc
    }
    file copy -force $build_dir/final.gds $view_dir/okehampton_che.gds
}
