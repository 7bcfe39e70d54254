# ------------------------------------------------------------------------------
# eco_plan.tcl    Edits of the repair stage, planned on the routed database
# ------------------------------------------------------------------------------
#
# Run by flow/eco.tcl (ECO_SIZE_ONLY=1) twice, each time in a session of its
# own on the stage's starting database; each writes the edits it plans to
# ECO_PLAN_OUT, one a line, and no database:
#
#   delay  INSTANCE PIN    one delay buffer ahead of a core clock sink
#   size   INSTANCE MASTER the cell resized
#   remove INSTANCE        the cell taken out (a diode on a split clock net)
#   net, cell, pin         a new net, cell or connection (flow/eco_edits.tcl)
#
# ECO_PLAN_STEP=clock reads the extracted wires (ECO_PLAN_SPEF) and plans the
# clock edits and the hold buffers; ECO_PLAN_STEP=setup plans the resizing on
# the global route's estimate; ECO_PLAN_STEP=extracted reads the extracted
# wires again, makes the edits planned so far, sizes up each driver that
# they put over its slew or capacitance limit, and sizes cells on the paths
# that still miss setup there. Each needs a session of its own: with the
# SPEF read in the same session, the resizer stopped with EST-0104
# (inconsistent parasitics state).
#
# The resizer's setup repair stops with a segmentation fault at its first
# resize when no global route is open in the session (study E8: inside
# grt::GlobalRouter::addDirtyNet, called from dbInst::swapMaster). Here an
# incremental global route is opened first and never closed, so the repair
# runs; the stage itself swaps the masters with no route open, which needs no
# callback, and routes again only the nets of the cells it changed.
#
# The setup repair runs on the global route's estimate rather than on the
# extracted wires: there the resizer drops the parasitics of each net it
# changes and times it with no wire (EST-0027), and a first plan made so (run
# E9a) read +0.051 ns where the routed result read -0.294 ns, since the cells
# it had sized up loaded their drivers' long nets. On R8's routed database the
# global route's estimate reads the loop's worst endpoints 0.1 to 0.2 ns worse
# than extraction (-0.519 ns against -0.295 ns), so the repair sizes up
# somewhat more than extraction needs.

source flow/settings.tcl
source flow/stages.tcl
source flow/clock_procs.tcl
source flow/clock_repair.tcl
source flow/eco_edits.tcl

read_db $::env(ECO_PLAN_DB)
read_timing_views
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set step $::env(ECO_PLAN_STEP)
set plan [open $::env(ECO_PLAN_OUT) a]

if {$step eq "clock"} {
    # ==========================================================================
    # Core clock sinks earlier than the skew allows
    # ==========================================================================

    # The tree is balanced on global-route estimates (flow/clock_balance.tcl).
    # The routed wires then add unevenly to the arrivals at the register and
    # SRAM clock pins: on run R8 from 0.04 to 0.63 ns over the clock tree
    # stage's figures, so that one SRAM read clock pin stood 0.07 ns ahead of
    # every other sink and set the skew at 0.616 ns at ss. Each sink that
    # arrives more than $eco_skew_goal ns before the latest gets one delay
    # buffer ahead of it, placed at its pin. The goal leaves 0.05 ns of the
    # 0.6 ns limit.
    set eco_skew_goal 0.55
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_PLAN_SPEF)_$corner.spef
    }

    # Clock-gate copies over the clock-pin slew limit. Sign-off holds each
    # register clock pin to 150 ps at tt; on R8 with its first repair (run
    # E13) 14 pins read up to 156.87 ps, behind two copies of sdlclkp_4, the
    # largest gate, whose registers the placer had spread over up to 117 um
    # (u_loop/g_capture[0].u_gate/u_cell_1: six registers, 0.157 ns). Each
    # gate copy whose registers read over $eco_gate_slew_goal ns at tt on the
    # routed wires (ECO_PLAN_SLEW, flow/clock_slew.tcl) is split: a copy of
    # the gate, placed at their centre, drives the half of its registers away
    # from it (repair_clock_slew, flow/clock_repair.tcl). Both halves then
    # carry a lighter load, so their registers are clocked a little earlier;
    # the steps below read the tree with the split made. With a goal of
    # 0.145 ns (run E14) a copy left at 0.145 ns read 0.152 ns after the
    # repair, with 6 ps more slew at its clock input; the goal leaves 10 ps.
    set eco_gate_slew_goal 0.140
    set gates {}
    set file [open $::env(ECO_PLAN_SLEW)]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line name slew count
        if {$name eq "" || $slew <= $eco_gate_slew_goal} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
        if {$inst eq "NULL"} { error "eco plan: no instance $name" }
        if {[is_clock_gate $inst]} { lappend gates $line }
    }
    close $file
    if {[llength $gates]} {
        set gate_file [file rootname $::env(ECO_PLAN_OUT)]_gates.txt
        set file [open $gate_file w]
        puts $file [join $gates \n]
        close $file
        # repair_clock_slew takes the diodes off each split net: the plan
        # names them, since added_edits lists only what was added.
        foreach line $gates {
            set name [lindex $line 0]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
            foreach term [[clock_net_of $inst] getITerms] {
                if {[[[$term getInst] getMaster] getName] eq $::diode_cell} {
                    puts $plan [list remove [[$term getInst] getName]]
                }
            }
        }
        set before_split [block_names]
        repair_clock_slew $gate_file
        foreach edit [added_edits $before_split] { puts $plan $edit }
    }

    proc sink_arrival {pin period} {
        set vertex [lindex [$pin vertices] 0]
        set falling [string match */CLK_N [get_full_name $pin]]
        set path [sta::vertex_worst_arrival_path_rf $vertex [expr {$falling ? "fall" : "rise"}] max]
        if {$path eq "NULL"} { return "" }
        return [expr {[sta::time_sta_ui [$path arrival]] - ($falling ? $period / 2.0 : 0.0)}]
    }

    sta::worst_slack_cmd max
    set period [get_property [get_clocks clk] period]
    set sinks {}
    foreach pin [get_pins -quiet [all_registers -clock clk -edge_triggered -clock_pins]] {
        set arrival [sink_arrival $pin $period]
        if {$arrival ne ""} { dict set sinks [get_full_name $pin] $arrival }
    }
    foreach inst [sram_instances] {
        foreach name {clk0 clk1} {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {[llength $pin]} { dict set sinks [get_full_name $pin] [sink_arrival $pin $period] }
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $sinks]]
    set earliest [tcl::mathfunc::min {*}[dict values $sinks]]
    puts [format "eco plan: %d core clock sinks from %.3f to %.3f ns (skew %.3f) at ss" \
        [dict size $sinks] $earliest $latest [expr {$latest - $earliest}]]
    set delayed 0
    set early {}
    set earliest_kept $latest
    dict for {name arrival} $sinks {
        if {$arrival >= $latest - $eco_skew_goal} {
            set earliest_kept [expr {min($earliest_kept, $arrival)}]
            continue
        }
        set pin [get_pins $name]
        set inst_name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        set pin_name [get_property $pin lib_pin_name]
        lappend early [list $inst_name $pin_name]
        puts $plan [list delay $inst_name $pin_name]
        puts [format "eco plan: delay ahead of %s (%.3f ns)" $name $arrival]
        incr delayed
    }

    set delay_master [[ord::get_db] findMaster $delay_buffer_cell]
    set delays 0
    foreach item $early { delay_sink {*}$item }

    # Latest sinks. The latest sinks (on R8, registers behind clock-gate
    # copies on clk_branch_hub_20) set the insertion delay. A tree inverter or
    # buffer on the path to the latest sink, nearest first and below the
    # delay buffers, takes the largest size of its kind while that moves the
    # latest sink at least $eco_latest_gain ns earlier and the skew grows no
    # larger; at most $eco_latest_sizings of them. This comes ahead of the
    # useful skew, which then keeps its leaves inside the narrower spread:
    # in run E14, sized after it, the latest sink read 3.578 ns here, but the
    # delayed leaves' registers, which this session reads without their
    # buffers' wires, read 3.658 ns on the extracted wires and set the
    # insertion delay.
    set eco_latest_gain    0.003
    set eco_latest_sizings 2
    proc sink_spread {period} {
        # Arrivals are read from the timing graph, which a resize leaves stale
        sta::worst_slack_cmd max
        set latest 0.0
        set latest_pin ""
        set earliest 1e9
        set pins [get_pins -quiet [all_registers -clock clk -edge_triggered -clock_pins]]
        foreach inst [sram_instances] {
            foreach name {clk0 clk1} { lappend pins {*}[get_pins -quiet [$inst getName]/$name] }
        }
        foreach pin $pins {
            set arrival [sink_arrival $pin $period]
            if {$arrival eq ""} continue
            if {$arrival > $latest} { set latest $arrival; set latest_pin $pin }
            set earliest [expr {min($earliest, $arrival)}]
        }
        return [list $earliest $latest $latest_pin]
    }
    lassign [sink_spread $period] earliest latest latest_pin
    puts [format "eco plan: sinks from %.3f to %.3f ns (skew %.3f) at ss, latest %s" \
        $earliest $latest [expr {$latest - $earliest}] [get_full_name $latest_pin]]
    set sized 0
    for {set round 1} {$round <= $eco_latest_sizings} {incr round} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $latest_pin]]
        set net [[$inst findITerm [get_property $latest_pin lib_pin_name]] getNet]
        set chain {}
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[is_clock_gate $inst]} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[is_tree_buffer $inst]} {
                if {[string match clk_delay_* [$inst getName]] || [string match clk_late_* [$inst getName]]} break
                lappend chain $inst
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        set kept 0
        foreach inst $chain {
            set master [[$inst getMaster] getName]
            set larger [largest_of_kind $master]
            if {$larger eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster $larger]
            lassign [sink_spread $period] earliest_after latest_after latest_pin_after
            if {$latest_after <= $latest - $eco_latest_gain
                && $latest_after - $earliest_after <= $latest - $earliest} {
                puts $plan [list size [$inst getName] $larger]
                puts [format "eco plan: %s to %s, latest sink %.4f to %.4f ns, skew %.4f to %.4f ns" \
                    [$inst getName] $larger $latest $latest_after [expr {$latest - $earliest}] \
                    [expr {$latest_after - $earliest_after}]]
                set earliest $earliest_after
                set latest $latest_after
                set latest_pin $latest_pin_after
                incr sized
                set kept 1
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts [format "eco plan: %s stays %s (latest sink %.4f ns with %s)" [$inst getName] $master $latest_after $larger]
        }
        if {!$kept} break
    }
    puts "eco plan: $sized tree cells sized up for the latest sinks"

    # Useful skew. The loop's failing endpoints are captured late in its
    # cycle by leaves of the hub's earlier branches: on R8 with the first
    # resizing (run E9b), every failing endpoint's leaf had 0.57 ns or more
    # of setup slack on the paths that its registers launch, and 0.12 ns or
    # more of hold slack into them. The leaf (or clock gate) that clocks a
    # failing endpoint gets a delay buffer ahead of it while the paths its
    # registers launch keep $eco_launch_keep ns and the hold paths into them
    # $eco_hold_keep ns, both read again after each buffer; at most
    # $eco_leaf_delays a leaf. A delayed leaf stays within the sinks' spread,
    # so neither the skew nor the insertion delay grows: a buffer is kept only
    # while the latest of the leaf's sinks stays $eco_spread_keep ns inside
    # the latest sink of the tree and the earliest sink plus the skew goal.
    # The buffer's own net has no wire here, and once placed and routed a
    # buffer delayed its sinks more than this session read: 0.024 to
    # 0.039 ns ahead of hub leaves and 0.037 to 0.081 ns ahead of clock
    # gates (run E11, where the latest sink read 3.609 ns here and 3.690 ns
    # on the extracted wires); the limit allows 0.085 ns. Without any limit
    # (run E10) the latest sink moved from 3.649 to 3.869 ns and the skew to
    # 0.761 ns.
    set eco_spread_keep 0.085
    set eco_setup_goal  0.05
    set eco_launch_keep 0.10
    set eco_hold_keep   0.05
    set eco_leaf_delays 2
    proc latest_sink {terms period} {
        set latest 0.0
        foreach term $terms {
            set arrival [sink_arrival [sta::find_pin [$term getName /]] $period]
            if {$arrival ne ""} { set latest [expr {max($latest, $arrival)}] }
        }
        return $latest
    }
    set spread_limit [expr {min($latest, $earliest_kept + $eco_skew_goal) - $eco_spread_keep}]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    proc worst_slack_of {paths} {
        set worst 1e9
        foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
        return $worst
    }
    set leaf_count {}
    for {set round 1} {$round <= $eco_leaf_delays} {incr round} {
        set leaves {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max $eco_setup_goal] {
            set ck [[sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]] findITerm CLK]
            if {$ck eq "NULL" || [$ck getNet] eq "NULL"} continue
            set leaf [[[$ck getNet] getFirstOutput] getInst]
            if {![is_tree_buffer $leaf] && ![is_clock_gate $leaf]} continue
            if {$leaf ni $leaves} { lappend leaves $leaf }
        }
        set added 0
        foreach leaf $leaves {
            if {[dict exists $leaf_count [$leaf getName]] && [dict get $leaf_count [$leaf getName]] >= $eco_leaf_delays} continue
            set terms [clock_sinks [[tree_output_or_gclk $leaf] getNet]]
            set cells [lmap term $terms { get_cells [[$term getInst] getName] }]
            if {![llength $cells]} continue
            set launch [worst_slack_of [find_timing_paths -from $cells -path_delay max]]
            set hold   [worst_slack_of [find_timing_paths -to $cells -path_delay min]]
            set input [expr {[is_clock_gate $leaf] ? "CLK" : "A"}]
            set buffer [delay_sink [$leaf getName] $input]
            set launch_after [worst_slack_of [find_timing_paths -from $cells -path_delay max]]
            set hold_after   [worst_slack_of [find_timing_paths -to $cells -path_delay min]]
            set sink_after [latest_sink $terms $period]
            if {$launch_after < $eco_launch_keep || $hold_after < $eco_hold_keep || $sink_after > $spread_limit} {
                # Taken out again: the leaf's own paths or the tree's spread have no room
                remove_delay_sink $leaf $input $buffer
                puts [format "eco plan: no delay ahead of %s (launch %.3f, hold %.3f ns, latest sink %.3f ns with it)" \
                    [$leaf getName] $launch_after $hold_after $sink_after]
                dict set leaf_count [$leaf getName] $eco_leaf_delays
                continue
            }
            puts $plan [list delay [$leaf getName] $input]
            dict incr leaf_count [$leaf getName]
            incr added
            incr delayed
            puts [format "eco plan: round %d, delay ahead of %s (%d sinks; launch %.3f to %.3f, hold %.3f to %.3f ns, latest sink %.3f ns)" \
                $round [$leaf getName] [llength $cells] $launch $launch_after $hold $hold_after $sink_after]
        }
        if {!$added} break
    }
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3

    # Hold. The delayed leaves take hold slack from the short paths into
    # their registers (run E9: +0.089 to +0.032 ns at ff). Hold buffers bring
    # it back to $eco_hold_goal ns on the extracted wires, which keeps the
    # +0.085 ns that R8 signed off with; their nets carry no wire here.
    set eco_hold_goal 0.10
    set before [block_names]
    repair_timing -hold -hold_margin $eco_hold_goal -verbose
    set hold_edits [added_edits $before]
    foreach edit $hold_edits { puts $plan $edit }
    puts "eco plan: [llength $hold_edits] edits of the hold repair"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
    close $plan
    puts "eco plan: $delayed delay buffers"
    exit 0
}

if {$step eq "extracted"} {
    # ==========================================================================
    # Drivers that the edits put over their slew or capacitance limit
    # ==========================================================================

    # The setup step sizes cells up on the global route's estimate, where
    # their drivers' loads read under the limits. On the extracted wires of
    # run E13 one of them did not: u_loop/_22736_ (xor2_1) drove the nand2_8
    # that the repair had made of its load with 47.8 fF, over its 45.8 fF
    # limit, and a slew of 1.5 ns at ss. Here every edit planned so far is
    # made on the extracted wires (new nets carry no wire), the slew and
    # capacitance violators are read before and after, and the driver of each
    # pin that the edits put over a limit, or further over it, takes the next
    # size of its kind; up to $eco_electrical_rounds rounds.
    set eco_electrical_rounds 3
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_PLAN_SPEF)_$corner.spef
    }
    proc electrical_violators {} {
        set file_name [file rootname $::env(ECO_PLAN_OUT)]_electrical.rpt
        report_check_types -max_slew -max_capacitance -violators -digits 4 > $file_name
        set file [open $file_name]
        set violators {}
        set kind ""
        foreach line [split [read $file] \n] {
            if {[string match "max slew*" $line]} { set kind slew }
            if {[string match "max capacitance*" $line]} { set kind cap }
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
                if {$kind eq ""} { error "eco plan: violator before any section: $line" }
                dict set violators $kind:$pin $slack
            }
        }
        close $file
        return $violators
    }
    proc next_size {master_name} {
        if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $master_name -> base size]} { return "" }
        foreach larger {1 2 3 4 6 8 12 16} {
            if {$larger <= $size} continue
            if {[[ord::get_db] findMaster ${base}_$larger] ne "NULL"} { return ${base}_$larger }
        }
        return ""
    }
    set before [electrical_violators]
    puts "eco plan: [dict size $before] slew and capacitance violators before the edits"
    set ::delay_master [[ord::get_db] findMaster $delay_buffer_cell]
    set ::delays 0
    foreach edit [read_plan $::env(ECO_PLAN_OUT)] { make_plan_edit $edit }
    set sized 0
    for {set round 1} {$round <= $eco_electrical_rounds} {incr round} {
        set after [electrical_violators]
        set drivers {}
        dict for {key slack} $after {
            if {[dict exists $before $key] && $slack >= [dict get $before $key] - 0.0005} continue
            set pin [get_pins [lindex [split $key :] 1]]
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            }
            if {![llength $pin]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} continue
            puts [format "eco plan: %s at %.4f after the edits (%s before)" $key $slack \
                [expr {[dict exists $before $key] ? [dict get $before $key] : "none"}]]
            if {$inst ni $drivers} { lappend drivers $inst }
        }
        if {![llength $drivers]} break
        foreach inst $drivers {
            set larger [next_size [[$inst getMaster] getName]]
            if {$larger eq ""} {
                puts "eco plan: [$inst getName] ([[$inst getMaster] getName]) has no larger size"
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $larger]
            puts $plan [list size [$inst getName] $larger]
            puts "eco plan: round $round, [$inst getName] to $larger"
            incr sized
        }
    }
    set left 0
    dict for {key slack} [electrical_violators] {
        if {![dict exists $before $key] || $slack < [dict get $before $key] - 0.0005} { incr left }
    }
    puts "eco plan: $sized drivers sized up, $left pins left over a limit by the edits"

    # ==========================================================================
    # Setup on the extracted wires
    # ==========================================================================

    # The setup step sizes on the global route's estimate of the starting
    # database, before the clock edits; on run E14's extracted wires 4 loop
    # endpoints still missed by up to 0.041 ns (u_loop/points_refresh[6] to
    # u_loop/g_point[2].distance_sum[11], through a register of size 1 and a
    # buf_2 that drive ten loads each). The resizer cannot run in this
    # session (it needs a global route open, and stops with EST-0104 beside
    # the SPEF), so the cells are sized here one at a time: on each path
    # that misses $eco_extracted_goal ns, the cells of its data path are
    # tried at their next size, the slowest stage first, and a size is kept
    # when the endpoint gains at least 2 ps, the worst setup slack of the
    # block does not fall and the worst hold slack stays at
    # $eco_extracted_hold ns or more; one size an endpoint a round. The goal
    # allows for what this session does not see: the new nets carry no wire,
    # and legalization moves the resized cells and their neighbours.
    set eco_extracted_goal   0.08
    set eco_extracted_hold   0.09
    set eco_extracted_rounds 8
    set eco_extracted_tries  300
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    proc worst_of {min_max} {
        return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    }
    proc endpoint_slack {pin} {
        return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    }
    proc path_stages {path_end} {
        # Cells of the data path with their stage delays, slowest first
        set stages {}
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {![[$inst getMaster] isBlock]} {
                    lappend stages [list $inst [expr {$arrival - $previous}]]
                }
            }
            set previous $arrival
        }
        return [lsort -real -decreasing -index 1 $stages]
    }
    set wns [worst_of max]
    set hold [worst_of min]
    puts [format "eco plan: setup %.4f ns and hold %.4f ns on the extracted wires with the edits" $wns $hold]
    set tries 0
    set setup_sized 0
    for {set round 1} {$round <= $eco_extracted_rounds && $tries < $eco_extracted_tries} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $eco_extracted_goal]
        if {![llength $ends]} break
        # A search frees the path ends of the one before, so only the
        # endpoints are kept.
        set endpoints [lmap path_end $ends { get_property $path_end endpoint }]
        set kept 0
        foreach endpoint $endpoints {
            set path_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
            set slack [get_property $path_end slack]
            if {$slack >= $eco_extracted_goal} continue
            foreach stage [path_stages $path_end] {
                lassign $stage inst delay
                if {[is_tree_buffer $inst] || [is_clock_gate $inst]} continue
                set master [[$inst getMaster] getName]
                set larger [next_size $master]
                if {$larger eq "" || $tries >= $eco_extracted_tries} continue
                incr tries
                $inst swapMaster [[ord::get_db] findMaster $larger]
                set slack_after [endpoint_slack $endpoint]
                set wns_after [worst_of max]
                set hold_after [worst_of min]
                if {$slack_after >= $slack + 0.002 && $wns_after >= $wns - 0.0005 && $hold_after >= min($hold, $eco_extracted_hold)} {
                    puts $plan [list size [$inst getName] $larger]
                    puts [format "eco plan: round %d, %s to %s (stage %.3f ns): %s %.4f to %.4f ns, worst %.4f to %.4f ns, hold %.4f ns" \
                        $round [$inst getName] $larger $delay [get_full_name $endpoint] $slack $slack_after $wns $wns_after $hold_after]
                    set wns $wns_after
                    set hold $hold_after
                    incr setup_sized
                    incr kept
                    break
                }
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        if {!$kept} break
    }
    set wns [worst_of max]
    puts [format "eco plan: %d cells sized for setup in %d tries; setup %.4f ns, hold %.4f ns on the extracted wires" \
        $setup_sized $tries $wns [worst_of min]]
    report_tns -digits 3
    close $plan
    exit 0
}

if {$step ne "setup"} { error "eco plan: ECO_PLAN_STEP must be clock, setup or extracted, not $step" }

# ==============================================================================
# Setup, by resizing alone
# ==============================================================================

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
# Functional mode, as in flow/groute.tcl
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -verbose
report_worst_slack -max -digits 3
report_tns -digits 3

unset_case_analysis [get_ports {test_mode scan_en}]
report_worst_slack -min -digits 3

set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
        puts $plan [list size $name $master]
        incr resized
    }
}
close $plan
puts "eco plan: $resized cells resized"
