# ------------------------------------------------------------------------------
# revision_b.tcl    Revision B: the enhanced-layer bus to the east edge
# ------------------------------------------------------------------------------

# An ECO on revision A's final database (specification, section 7.4). The 30
# enhanced-layer pins move from the south edge to the east edge below the
# notch, at the end of the east channel, where revision A kept a band of met3
# tracks free; the FFT input and enhanced output delays tighten
# (constraints/revision_b/revision_b.sdc). Only the bus nets may be buffered
# and only the cells on them resized; the clock tree, the SRAMs, the outline
# and every other pin stay as they are. The stage writes the list of changed
# instances beside its database.

source flow/settings.tcl
source flow/stages.tcl
source flow/antennas.tcl

set revision_a $::env(REVISION_A)
read_db $revision_a/final.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
read_sdc constraints/revision_b/revision_b.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Revision A as it stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==============================================================================
# Timing before the change
# ==============================================================================

# Revision A's own extraction, one SPEF for each corner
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

proc port_slack {tag} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set lines {}
    foreach {name direction ports} [list fft -from [get_ports fft_*] el -to [get_ports el_*]] {
        set paths [find_timing_paths $direction $ports -path_delay max -group_path_count 1 -corner slow]
        set slack [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
        lappend lines [format "%s_setup_slack_ns %s" $name $slack]
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    set file [open $::report_dir/${tag}_ports.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

extract_apart $revision_a/final.odb revision_b_before
port_slack revision_b_before

# The global route records from here on which nets the change touches.
# Without -allow_congestion the incremental route repeats its congestion
# iterations on one thread while any edge of the block overflows, and on
# run R7 it had not ended after 20 minutes.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion -congestion_iterations 3

# ==============================================================================
# Pins
# ==============================================================================

# The enhanced-layer ports in bus order, and the nets between each port and
# the register behind it
set el_ports {}
foreach pattern {el_valid el_first el_i* el_q* el_csi*} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lappend el_ports {*}[lsort -dictionary $names]
}
if {[llength $el_ports] != 30} { error "[llength $el_ports] enhanced-layer ports, not 30" }

# The free band of met3 tracks along the east channel, whose blockage
# revision A kept. It lies within the channel and reaches the die's east edge;
# the router's own obstructions are left alone.
set met3 [[ord::get_db_tech] findLayer met3]
set channel_y0 [expr {[[odb::dbDoubleProperty_find $block east_channel_y0] getValue] * $dbu}]
set channel_y1 [expr {[[odb::dbDoubleProperty_find $block east_channel_y1] getValue] * $dbu}]
set band {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction isSystemReserved] || [$box getTechLayer] ne $met3} continue
    if {[$box xMax] != [[$block getDieArea] xMax] || [$box yMin] < $channel_y0 || [$box yMax] > $channel_y1} continue
    if {[llength $band]} { error "two met3 bands along the east channel" }
    set band [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
if {![llength $band]} { error "no met3 band along the east channel" }
lassign $band band_y0 band_y1
puts [format "bus band from y = %.2f to %.2f um" [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}]]

# One pin on each met3 track, centred in the band, lowest bit at the bottom
set die_x1     [expr {[[$block getDieArea] xMax] / double($dbu)}]
set track      0.68
set band_mid   [expr {($band_y0 + $band_y1) / 2.0 / $dbu}]
set first_y    [expr {round(($band_mid - ([llength $el_ports] - 1) * $track / 2.0 - 0.34) / $track) * $track + 0.34}]
set bus_nets {}
set y $first_y
foreach name $el_ports {
    place_pin -pin_name $name -layer met3 -location [list [expr {$die_x1 - 0.6}] $y] -pin_size {1.2 0.30}
    set net [[$block findBTerm $name] getNet]
    lappend bus_nets $net
    set y [expr {$y + $track}]
}

# The port nets and, where a buffer drives the port, the net into that buffer
# carry the bus.
foreach net $bus_nets {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] || ![string match *__buf_* [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend bus_nets [$input getNet]
            }
        }
    }
}
set bus {}
foreach net $bus_nets { dict set bus [$net getName] $net }
set bus_names [dict keys $bus]
puts "[llength $bus_names] bus nets"

# ==============================================================================
# Repair of the bus
# ==============================================================================

# Every net but the bus's is left as it is, the clock tree's among them.
set untouched {}
foreach net [$block getNets] {
    if {[dict exists $bus [$net getName]]} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    $net setDoNotTouch 1
    lappend untouched $net
}
# Cells with no pin on the bus are held as well: held nets alone still let
# the setup repair resize cells between them, and on run R4, whose revision A
# misses setup in the loop, a repair on the extracted wires resized four
# cells of the loop.
proc hold_off_bus {bus} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} continue
        set on_bus 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [dict exists $bus [$net getName]]} { set on_bus 1; break }
        }
        if {!$on_bus} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}
set held [hold_off_bus $bus]
dict for {name net} $bus {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Placement parasitics take the bus's 1.4 mm as a light load: with only its
# port buffers sized up, the extracted wires gave 1.8 ns of slew at the pins.
# Repeaters therefore go in at least every 350 um. With no slew margin, 12
# repeater pins read up to 0.831 ns of slew at ss on the extracted wires, 11%
# over the 0.75 ns limit, so the repair keeps a margin of 25%.
remove_fillers
estimate_parasitics -placement
repair_design -max_wire_length 350 -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning

# Only new and resized cells move.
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

# Nets of new, resized or moved cells lose their wires and are routed again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
# No -congestion_report_file here: with -end_incremental the router wrote
# its report under a garbled name in the working folder.
global_route -end_incremental -allow_congestion -congestion_iterations 3
foreach net $untouched { $net setDoNotTouch 0 }
foreach inst $held { $inst setDoNotTouch 0 }

# ==============================================================================
# Route
# ==============================================================================

detailed_route -output_drc $report_dir/revision_b_drc.rpt -verbose 1

# ==============================================================================
# Bus repair on the extracted wires
# ==============================================================================

# Placement parasitics still under-read the routed bus: with the 25% margin,
# run B2 left 22 repeater pins over the slew limit at ss, at up to 0.954 ns.
# The routed database is therefore extracted (in a session of its own, as
# revision A's repair stage does), and the bus's repeaters and port buffers
# whose pins read over 90% of the limit on their own wires are sized up,
# every other cell and net untouched; the nets of the resized cells are
# routed again. A first study of this step ran repair_design on the
# extracted wires instead: the buffers it added had no wires to be timed by
# (wire-load models, EST-0027), were placed up to 300 um from their loads,
# and left nets of up to 0.96 pF with 6.5 ns of slew and the enhanced
# outputs 6.27 ns short. Resizing keeps every wire's length.
proc net_pins {net} {
    return [lsort [lmap term [$net getITerms] {
        string cat [[$term getInst] getName] / [[$term getMTerm] getName]
    }]]
}
write_db $build_dir/revision_b_routed.odb
extract_apart $build_dir/revision_b_routed.odb revision_b_routed
report_check_types -max_slew -max_capacitance -violators > $report_dir/revision_b_routed_electrical.rpt

# The bus's drivers: every cell that the first repair added or resized.
set routed {}
set drivers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set routed $name [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend drivers $inst
    }
}
set pins_routed {}
foreach net [$block getNets] {
    dict set pins_routed [$net getName] [net_pins $net]
}

# The worst slew at ss on a driver's output net: its output pin and every
# input pin on the net
proc net_slew {inst} {
    set worst 0.0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {![llength $pin]} { error "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]" }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
proc stronger {master} {
    if {![regexp {^(sky130_fd_sc_hd__(?:clk)?buf)_([0-9]+)$} [$master getName] -> base size]} { return NULL }
    foreach next {2 4 6 8 12 16} {
        if {$next <= $size} continue
        set cell [[ord::get_db] findMaster ${base}_$next]
        if {$cell ne "NULL"} { return $cell }
    }
    return NULL
}
set slew_target [expr {0.75 * 0.9}]
global_route -start_incremental -allow_congestion -congestion_iterations 3
for {set round 1} {$round <= 4} {incr round} {
    set upsized 0
    set over 0
    foreach inst $drivers {
        if {[net_slew $inst] <= $slew_target} continue
        incr over
        set master [stronger [$inst getMaster]]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr upsized
    }
    puts "bus resize round $round: $over drivers over [format %.3f $slew_target] ns, $upsized sized up"
    if {!$upsized} break
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set changed_again 0
set unrouted_again 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed_again
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unrouted_again }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_routed $name] && [dict get $pins_routed $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unrouted_again }
}
puts "bus repair on the extracted wires: $changed_again cells resized or moved, $unrouted_again nets unrouted"
global_route -end_incremental -allow_congestion -congestion_iterations 3
if {$changed_again} {
    detailed_route -output_drc $report_dir/revision_b_drc.rpt -verbose 1
}

# Antenna rounds as in revision A's detailed-route stage (ANTENNA_ROUNDS)
set antenna_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne "" ? $::env(ANTENNA_ROUNDS) : 0}]
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/revision_b_antennas.rpt] > 0 && $antenna_rounds < $antenna_limit} {
    repair_antenna_diodes 0
    detailed_route -output_drc $report_dir/revision_b_drc.rpt -verbose 1
    incr antenna_rounds
}
# The tie cells' padding serves the legalization above. Revision A's stages
# place fill and check placement with no padding set; with it set here, two
# tie cells beside the fill failed the padding check (DPL-0011, DPL-0033) in
# run B5, on R6.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/revision_b_check.rpt
write_db $build_dir/revision_b.odb

# ==============================================================================
# Changed instances
# ==============================================================================

# Fill cells are left out: they are removed and placed again around any change.
set added {}
set resized {}
set moved {}
set kept 0
set after {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set after $name 1
    if {![dict exists $before $name]} {
        lappend added "added    $name [lindex $now 0] [lindex $now 1]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
        lappend resized "resized  $name [lindex [dict get $before $name] 0] -> [lindex $now 0]"
    } elseif {[lindex [dict get $before $name] 1] ne [lindex $now 1]} {
        lappend moved "moved    $name [lindex [dict get $before $name] 1] -> [lindex $now 1]"
    } else {
        incr kept
    }
}
set removed {}
set start_count 0
dict for {name state} $before {
    if {[string match sky130_fd_sc_hd__fill_* [lindex $state 0]]} continue
    incr start_count
    if {![dict exists $after $name]} { lappend removed "removed  $name [lindex $state 0]" }
}
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set share [expr {100.0 * $changed / $start_count}]
set file [open $report_dir/revision_b_changes.txt w]
puts $file "# Instances that revision B added, resized, moved or removed against revision A"
puts $file "# (fill cells left out), written by flow/revision_b.tcl"
puts $file [format "# %d of %d instances changed (%.2f%%; at most 2%% allowed): %d added, %d resized, %d moved, %d removed" \
                $changed $start_count $share [llength $added] [llength $resized] [llength $moved] [llength $removed]]
foreach line [concat $added $resized $moved $removed] { puts $file $line }
close $file
puts [format "revision B changed %d of %d instances (%.2f%%)" $changed $start_count $share]
if {$share > 2.0} { puts "revision B changed more than 2% of the instances" }

# ==============================================================================
# Timing after the change
# ==============================================================================

extract_corners revision_b_after
port_slack revision_b_after
stage_summary revision_b
set timing $report_dir/revision_b_timing.rpt
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_checks -path_delay max -corner slow -to [get_ports el_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay max -corner slow -from [get_ports fft_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $timing
unset_case_analysis [get_ports {test_mode scan_en}]
report_checks -path_delay min -corner fast -to [get_ports el_*] -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing
