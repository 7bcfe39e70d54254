# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, post-tree timing repair and legalization
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

read_stage resize
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_clock_gate {inst} {
    return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
    return [expr {[lsearch $::tree_buffers [[$inst getMaster] getName]] >= 0}]
}

proc is_register_clock {term} {
    set inst [$term getInst]
    return [expr {[$term isClocked] && [[$inst getMaster] isSequential] && ![is_clock_gate $inst]}]
}

proc centroid {terms} {
    set x 0
    set y 0
    foreach term $terms {
        lassign [[$term getInst] getLocation] term_x term_y
        incr x $term_x
        incr y $term_y
    }
    return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# Register clock pins below a clock net, through tree buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_tree_buffer $inst]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
        } elseif {[is_clock_gate $inst]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[is_register_clock $term]} {
            lappend sinks $term
        }
    }
    return $sinks
}

# Latest rising arrival at each pin, averaged, or "" where no clock reaches
proc mean_arrival {terms} {
    set values {}
    foreach term $terms {
        set vertex [lindex [[sta::find_pin [$term getName /]] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} { lappend values [sta::time_sta_ui [$path arrival]] }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ==============================================================================
# Clock gates
# ==============================================================================

# conb_1 abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_routing_layers -signal $signal_layers -clock $clock_layers
repair_clock_inverters

# Gate size
# The wrapper's sdlclkp_1 drove each gated tree with a slew near 1 ns.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}

# Gate copies
# Synthesis gives each enable one gate, whose registers can lie 2 mm apart. The
# tree builder then built a deep subtree below such a gate and delayed the rest
# of the tree to match it. Each gate is copied instead, so that every copy
# drives at most $gate_fanout registers within about $gate_span um directly, and
# is placed at their centroid. The copies stay out of the tree builder.
set gated_nets {}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    set points {}
    foreach term [$output getITerms] {
        if {[$term isOutputSignal]} continue
        lappend loads $term
        lappend points [[$term getInst] getLocation]
    }
    if {![llength $loads]} continue

    # Copies by distance, seeded along the longer side of the registers' box
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $loads]
    set copies [expr {max(int(ceil($count / double($gate_fanout))), int(ceil(max($width, $height) / ($gate_span * $dbu))))}]
    set copies [expr {max(1, min($copies, $count))}]
    set order [lsort -integer -indices -index [expr {$width >= $height ? 0 : 1}] $points]
    set centers {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        lappend centers [lindex $points [lindex $order [expr {int(($copy + 0.5) * $count / $copies)}]]]
    }
    for {set round 0} {$round < 8} {incr round} {
        set assignment {}
        foreach point $points {
            set nearest 0
            set nearest_distance inf
            for {set copy 0} {$copy < $copies} {incr copy} {
                lassign [lindex $centers $copy] x y
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $copy
                    set nearest_distance $distance
                }
            }
            lappend assignment $nearest
        }
        for {set copy 0} {$copy < $copies} {incr copy} {
            set members {}
            foreach point $points owner $assignment {
                if {$owner == $copy} { lappend members $point }
            }
            if {[llength $members]} {
                lset centers $copy [list \
                    [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}] \
                    [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]]
            }
        }
    }

    for {set copy 0} {$copy < $copies} {incr copy} {
        if {$copy == 0} {
            set cell $gate
            set net  $output
        } else {
            set cell [odb::dbInst_create $block $gate_master [$gate getName]_$copy]
            foreach pin {CLK GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_$copy]
            [$cell findITerm GCLK] connect $net
            foreach term $loads owner $assignment {
                if {$owner == $copy} {
                    $term disconnect
                    $term connect $net
                }
            }
        }
        $cell setLocation {*}[lindex $centers $copy]
        $cell setPlacementStatus PLACED
        lappend gated_nets [$net getName]
    }
}
puts "[llength $gated_nets] clock gates for [llength $gates] enables"

# ==============================================================================
# Clock trees
# ==============================================================================

# Root buffers at the clock pins
# The tree builder puts its root at the middle of the L, and the port's weak
# driver then took 1.7 ns to charge the wire to it. A buffer at each pin takes
# that wire, and the tree grows from its output.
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

# Trunk taps
# The tree builder roots a tree at the centre of its sinks' box, which for the
# L lies in the notch, 1.5 mm from the clock pin. The core clock's sinks are
# split at the notch's inner corner into the hub, the north arm and the east
# arm, each on a tap buffer beside the root buffer, so that each arm gets a
# tree of its own, rooted in the arm, and the builder balances the three.
set outline [die_outline]
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
foreach {x y} $outline {
    if {$x > [tcl::mathfunc::min {*}$xs] && $x < [tcl::mathfunc::max {*}$xs] &&
        $y > [tcl::mathfunc::min {*}$ys] && $y < [tcl::mathfunc::max {*}$ys]} {
        set notch_x $x
        set notch_y $y
    }
}
set root_net    [$block findNet clk_root]
set root_buffer [$block findInst clk_root_buffer]
array set arm_sinks {hub {} north {} east {}}
foreach term [$root_net getITerms] {
    if {[$term getInst] eq $root_buffer} continue
    lassign [[$term getInst] getLocation] x y
    if {$y >= $notch_y} {
        lappend arm_sinks(north) $term
    } elseif {$x >= $notch_x} {
        lappend arm_sinks(east) $term
    } else {
        lappend arm_sinks(hub) $term
    }
}
foreach arm {hub north east} {
    if {![llength $arm_sinks($arm)]} continue
    set net [odb::dbNet_create $block clk_$arm]
    set tap [odb::dbInst_create $block $root_master clk_${arm}_tap]
    [$tap findITerm A] connect $root_net
    [$tap findITerm X] connect $net
    foreach term $arm_sinks($arm) {
        $term disconnect
        $term connect $net
    }
    $tap setLocation {*}[$root_buffer getLocation]
    $tap setPlacementStatus PLACED
    puts "clk_$arm: [llength $arm_sinks($arm)] sinks"
}

detailed_placement

# SRAM clock pins off the tree
# The tree builder reads an insertion delay from the SRAM views and delayed
# every other sink by up to 4 ns to match it. The SRAM clock pins are taken off
# the clock before the tree and put on its leaves after it.
set sram_pins {}
foreach sram [sram_instances] {
    foreach term [$sram getITerms] {
        if {[$term isClocked] && [$term getNet] ne "NULL"} {
            lappend sram_pins [list $term [$term getNet]]
            $term disconnect
        }
    }
}

# The tree builder finds no layout for its dummy loads here (CTS-0118). The
# root net is skipped too, because the builder otherwise puts three stages
# (0.7 ns at ss) between the root buffer and the taps beside it.
set_cts_config -skip_nets [concat $gated_nets clk_root]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_diameter -obstruction_aware \
    -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_diameter \
    -repair_clock_nets -dont_use_dummy_load

# Leaf nets of each tree, below the net that the root buffer drives
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[is_tree_buffer [$term getInst]]} {
            lappend leaves {*}[leaf_nets [[[$term getInst] findITerm X] getNet]]
        } elseif {[is_register_clock $term]} {
            set registers 1
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

# SRAM clock pins on the nearest leaf
foreach entry $sram_pins {
    lassign $entry term root
    lassign [$term getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance inf
    foreach net [leaf_nets $root] {
        foreach load [$net getITerms] {
            if {![is_register_clock $load]} continue
            lassign [[$load getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
    }
    $term connect $nearest
}

# Gate balance
# The builder balances the gates' clock pins against the registers, so a gated
# register arrives one gate delay late. Each gate whose registers arrive over
# $gate_deadband ns from the mean of the ungated registers is moved up the tree,
# to the net whose driver's arrival brings them nearest that mean.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gated_pins {}
    foreach net $gated_nets {
        lappend gated_pins {*}[clock_sinks [$block findNet $net]]
    }
    array unset gated
    foreach term $gated_pins { set gated($term) 1 }
    array unset ungated_mean
    foreach root {clk_root ring_clk_root} {
        set ungated {}
        foreach term [clock_sinks [$block findNet $root]] {
            if {![info exists gated($term)]} { lappend ungated $term }
        }
        set ungated_mean($root) [mean_arrival $ungated]
    }

    set moved 0
    foreach net $gated_nets {
        set output [$block findNet $net]
        set gate   [[$output getFirstOutput] getInst]
        set input  [$gate findITerm CLK]
        set arrival [mean_arrival [clock_sinks $output]]
        if {$arrival eq ""} continue

        # Nets up to the root, each with its driver's arrival
        set chain {}
        set walk [$input getNet]
        set root ""
        while {[set driver [$walk getFirstOutput]] ne "NULL"} {
            lappend chain [list $walk [mean_arrival [list $driver]]]
            set cell [$driver getInst]
            if {![is_tree_buffer $cell] || [string match *_root_buffer [$cell getName]]} {
                set root [$walk getName]
                break
            }
            set walk [[$cell findITerm A] getNet]
        }
        if {![info exists ungated_mean($root)]} continue
        set error [expr {$arrival - $ungated_mean($root)}]
        if {abs($error) < $gate_deadband} continue

        set current [lindex $chain 0 1]
        set best ""
        set best_error [expr {abs($error) - 0.02}]
        foreach link $chain {
            lassign $link candidate driver_arrival
            set predicted [expr {abs($error - ($current - $driver_arrival))}]
            if {$predicted < $best_error} {
                set best $candidate
                set best_error $predicted
            }
        }
        if {$best ne "" && $best ne [$input getNet]} {
            $input disconnect
            $input connect $best
            incr moved
        }
    }
    puts "gate balance round $round: $moved gates moved"
}

# ==============================================================================
# Port registers
# ==============================================================================

# Port paths are timed against the mean register arrival, so each ungated port
# register more than $port_window ns from its clock's mean is moved to the leaf
# net within $port_reach um whose registers arrive nearest that mean.
set port_window 0.12
set port_reach  250
estimate_parasitics -placement
sta::worst_slack_cmd max
# A path stops at registers, so a cell among its pins is its start or end.
proc path_cells {args} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell]} { lappend cells [sta::sta_to_db_inst $cell] }
        }
    }
    return $cells
}
set port_registers [lsort -unique [concat \
    [path_cells -from [get_ports {fft_* ring_in_*}]] [path_cells -to [get_ports {cl_* el_* ring_out_*}]]]]

for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    set missed {}
    foreach root {clk_root ring_clk_root} {
        set sinks [clock_sinks [$block findNet $root]]
        set mean [mean_arrival $sinks]
        array unset member
        foreach term $sinks { set member($term) 1 }
        set leaves {}
        foreach net [leaf_nets [$block findNet $root]] {
            set loads [lmap term [$net getITerms] {
                if {![is_register_clock $term]} continue
                set term
            }]
            lappend leaves [list $net [mean_arrival $loads] {*}[centroid $loads]]
        }
        foreach inst $port_registers {
            set name [$inst getName]
            set term [$inst findITerm CLK]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            set arrival [mean_arrival [list $term]]
            if {$arrival eq "" || ![info exists member($term)]} continue
            if {abs($arrival - $mean) <= $port_window} continue
            if {![is_tree_buffer [[$net getFirstOutput] getInst]]} {
                lappend missed [format "%s %+.3f (gated)" $name [expr {$arrival - $mean}]]
                continue
            }
            lassign [$inst getLocation] x y
            set best ""
            set best_error [expr {abs($arrival - $mean) - 0.03}]
            foreach leaf $leaves {
                lassign $leaf candidate leaf_arrival leaf_x leaf_y
                if {$leaf_arrival eq "" || abs($leaf_x - $x) + abs($leaf_y - $y) > $port_reach * $dbu} continue
                if {abs($leaf_arrival - $mean) < $best_error} {
                    set best $candidate
                    set best_error [expr {abs($leaf_arrival - $mean)}]
                }
            }
            if {$best eq "" || $best eq $net} {
                lappend missed [format "%s %+.3f" $name [expr {$arrival - $mean}]]
                continue
            }
            $term disconnect
            $term connect $best
            incr moved
        }
    }
    puts "port registers round $round: [llength $port_registers] registers, $moved moved, [llength $missed] left"
}
foreach line $missed { puts "port register left: $line" }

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
