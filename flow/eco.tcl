# ------------------------------------------------------------------------------
# eco.tcl    Timing repair on extracted wires
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl
source flow/names.tcl
source flow/clock_procs.tcl
source flow/clock_repair.tcl
source flow/eco_procs.tcl
source flow/eco_edits.tcl

# The repair reads the antenna stage's database (ECO_INPUT=antenna, the
# default), so that it sees the diodes on the routed wires, or the detailed
# route's (ECO_INPUT=droute, as runs E1 to E6 did).
set eco_input [expr {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne "" ? $::env(ECO_INPUT) : "antenna"}]
exec env ECO_FROM=$build_dir/$eco_input.odb ECO_TO=$build_dir/eco_start.odb \
    openroad -no_init -exit -threads $::num_cores flow/eco_start.tcl >@ stdout 2>@ stderr
read_db $build_dir/eco_start.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# ==============================================================================
# Extracted wires
# ==============================================================================

# Nets that the repair changes lose their extracted parasitics, and the
# resizer times them by wire-load models (EST-0027). Placement estimates ahead
# of the SPEF stopped the repair (EST-0104, inconsistent parasitics state).
extract_apart $build_dir/eco_start.odb eco_before
stage_summary eco_before
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_before_electrical.rpt

# ==============================================================================
# Repair
# ==============================================================================

# Only new and resized cells and the logic cells near them may move, so the
# others are locked meanwhile.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

set eco_slew_margin 10
set eco_cap_margin  10
set eco_hold_margin 0.05

# Clock drivers over the clock-pin slew limit at tt, timed in a session of
# its own (flow/clock_slew.tcl) with a 10 ps margin below sign-off's 150 ps
exec env CLOCK_SLEW_DB=$build_dir/eco_start.odb CLOCK_SLEW_OUT=$report_dir/eco_clock_slew_before.txt \
    CLOCK_SLEW_LIMIT=0.140 \
    openroad -no_init -exit -threads $::num_cores flow/clock_slew.tcl >@ stdout 2>@ stderr

remove_fillers

# ECO_SIZE_ONLY=1 (the default) makes the edits planned on the extracted
# wires, a delay buffer ahead of each clock sink that arrives too early and
# cells resized for setup, so that only their nets are routed again.
set size_only [expr {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY) eq "1"}]
if {$size_only} {
    # The edits are planned in a session of their own (flow/eco_plan.tcl) and
    # made here: a delay buffer ahead of each clock sink that arrives too
    # early, and the setup repair's resized cells.
    set plan_file $report_dir/eco_plan.txt
    file delete -force $plan_file
    foreach plan_step {clock setup extracted} {
        exec env ECO_PLAN_DB=$build_dir/eco_start.odb ECO_PLAN_SPEF=$build_dir/eco_before ECO_PLAN_OUT=$plan_file \
            ECO_PLAN_SLEW=$report_dir/eco_clock_slew_before.txt ECO_PLAN_STEP=$plan_step \
            openroad -no_init -exit -threads $::num_cores flow/eco_plan.tcl >@ stdout 2>@ stderr
    }
    set delay_master [[ord::get_db] findMaster $delay_buffer_cell]
    set delays 0
    set counts [dict create delay 0 size 0 remove 0 net 0 cell 0 pin 0]
    foreach edit [read_plan $plan_file] {
        make_plan_edit $edit
        dict incr counts [lindex $edit 0]
    }
    puts "eco: [dict get $counts delay] delay buffers, [dict get $counts size] resizings, [dict get $counts cell] new cells\
        (gate copies and hold buffers) and [dict get $counts remove] cells removed from $plan_file"
} else {
    repair_clock_slew $report_dir/eco_clock_slew_before.txt
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    # Pin swaps and buffer removal rewire nets without moving a cell, so they
    # are left out, and every net whose pins changed is unrouted below.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_timing -hold -hold_margin $eco_hold_margin
}

# With every other cell locked, the legalizer put resized cells up to 79 um
# from their places in the crowded loop (run E15: 42 cells, 920 um in all;
# u_loop/_22672_, nand2_4 to nand2_8, 79 um), and their routed nets read
# 0.35 ns slower than the plan had read with the cells in place. Logic cells
# within $eco_legal_window um of a new or resized cell may therefore move
# too; registers and clock cells stay locked. On E15's plan this kept every
# changed cell within 15 um of its place (130 um in all) and moved about 230
# other cells, none more than 26 um.
set eco_legal_window 20
set bin [expr {round($eco_legal_window * [$block getDbUnitsPerMicron])}]
set near {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    lassign [$inst getLocation] x y
    dict lappend near [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
}
# Whether a cell lies within the window of a changed cell, in x and in y
proc near_changed {near bin x y} {
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bx + $dx}],[expr {$by + $dy}]
            if {![dict exists $near $key]} continue
            foreach point [dict get $near $key] {
                if {abs($x - [lindex $point 0]) < $bin && abs($y - [lindex $point 1]) < $bin} { return 1 }
            }
        }
    }
    return 0
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {[near_changed $near $bin $x $y] && ![[$inst getMaster] isSequential]
        && ![is_tree_buffer $inst] && ![is_clock_gate $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires and get their guides
# (flow/eco_procs.tcl).
set cells [changed_cells $before]
lassign [unroute_changed $before $pins_before] changed touched
puts "eco: $changed cells new, resized or moved, $touched nets unrouted"
route_incremental $cells

# ==============================================================================
# Route
# ==============================================================================

# A detailed route of the whole block takes over ten minutes however small the
# change, so a clean database skips it.
#
# Run E6's detailed route reached 97 violations after 32 iterations and then
# stopped with a segmentation fault in its first guides-tiles iteration,
# writing nothing. The route therefore ends after eco_first_iterations
# iterations and writes its database (eco_routed_part.odb), and a second
# detailed route, which keeps the wires and starts from the violations left,
# goes on from there.
set eco_first_iterations 30
if {$changed} {
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_first_iterations
    write_db $build_dir/eco_routed_part.odb
    puts "eco: [drc_count $report_dir/eco_drc.rpt] violations after $eco_first_iterations iterations"
    if {[drc_count $report_dir/eco_drc.rpt] > 0} {
        detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    }
    # The routed database is kept before the steps that follow it.
    write_db $build_dir/eco_routed.odb
    reroute_violations $report_dir/eco_drc.rpt
    # Antennas are repaired by a stage of their own (flow/antenna.tcl): on
    # run R4 an antenna round in this session, after the repair had removed
    # seven diodes from clock nets, stopped with a segmentation fault inside
    # repair_antennas (in RepairAntennas::setDiodeLoc, at dbInst::getBBox),
    # where a round on the detailed route's database read from disk ran.
    puts "eco: [check_antennas -report_file $report_dir/eco_antennas.rpt] nets over the antenna rule"
}
# The tie cells' padding serves the legalization above. With it still set,
# fill placed beside a tie cell failed the padding check (DPL-0011, DPL-0033),
# as in revision B (flow/revision_b.tcl).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_check.rpt
write_db $build_dir/eco.odb
set drc_count [drc_count $report_dir/eco_drc.rpt]
puts "drc_count $drc_count"

# ==============================================================================
# Reports
# ==============================================================================

extract_corners eco_after
stage_summary eco
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
set timing $report_dir/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $timing

# Clock-pin slew at tt after the repair, in a session of its own
exec env CLOCK_SLEW_DB=$build_dir/eco.odb CLOCK_SLEW_OUT=$report_dir/eco_clock_slew_after.txt \
    CLOCK_SLEW_LIMIT=0.150 \
    openroad -no_init -exit -threads $::num_cores flow/clock_slew.tcl >@ stdout 2>@ stderr
