# ------------------------------------------------------------------------------
# eco.tcl    Timing and slew repair on extracted wires
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl
source flow/names.tcl

read_db $build_dir/droute.odb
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

# Each corner is extracted with its own rules and read back as its own SPEF.
define_process_corner -ext_model_index 0 X
proc extract_corners {tag} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::rc_rules($corner)
        write_spef $::build_dir/${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/${tag}_$corner.spef
    }
}

# Extraction reorders every net's wires in place, and a detailed route of the
# same session then stops on the reordered paths (DRT-1010, non-orthogonal
# wire). Before routing, the database on disk is extracted in a session of its
# own.
proc extract_apart {database tag} {
    exec env EXTRACT_DB=$database EXTRACT_PREFIX=$::build_dir/$tag \
        openroad -no_init -exit -threads $::num_cores flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/${tag}_$corner.spef
    }
}

rename_nets_apart_from_cells
write_db $build_dir/eco_start.odb
extract_apart $build_dir/eco_start.odb eco_before
stage_summary eco_before
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_before_electrical.rpt

# ==============================================================================
# Repair
# ==============================================================================

# Only new and resized cells may move, so the others are locked meanwhile.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap term [$net getITerms] {
        string cat [[$term getInst] getName] / [[$term getMTerm] getName]
    }]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

set eco_slew_margin 10
set eco_cap_margin  10
set eco_hold_margin 0.05

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Pin swaps and buffer removal rewire nets without moving a cell, so they are
# left out, and every net whose pins changed is unrouted below.
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $eco_hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires and are routed again.
set changed 0
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
puts "eco: $changed cells new, resized or moved, $touched nets unrouted"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ==============================================================================
# Route
# ==============================================================================

# A detailed route of the whole block takes over ten minutes however small the
# change, so a clean database skips it.
if {$changed} {
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    # Antenna rounds as in the detailed-route stage (ANTENNA_ROUNDS)
    set antenna_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne "" ? $::env(ANTENNA_ROUNDS) : 0}]
    set antenna_rounds 0
    while {[check_antennas -report_file $report_dir/eco_antennas.rpt] > 0 && $antenna_rounds < $antenna_limit} {
        repair_antenna_diodes 0
        detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
        incr antenna_rounds
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_check.rpt
write_db $build_dir/eco.odb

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
