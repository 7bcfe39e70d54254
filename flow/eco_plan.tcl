# ------------------------------------------------------------------------------
# eco_plan.tcl    Edits of the repair stage, planned on the routed database
# ------------------------------------------------------------------------------
#
# Run by flow/eco.tcl (ECO_SIZE_ONLY=1) twice, each time in a session of its
# own on the stage's starting database; each writes the edits it plans to
# ECO_PLAN_OUT, one a line, and no database:
#
#   delay INSTANCE PIN    one delay buffer ahead of a core clock sink
#   size  INSTANCE MASTER the cell resized
#
# ECO_PLAN_STEP=clock reads the extracted wires (ECO_PLAN_SPEF) and plans the
# delay buffers; ECO_PLAN_STEP=setup plans the resizing on the global route's
# estimate. The two need sessions of their own: with the SPEF read in the
# same session, the resizer stopped with EST-0104 (inconsistent parasitics
# state).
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
    set delay_master [[ord::get_db] findMaster $delay_buffer_cell]
    set delays 0
    foreach item $early { delay_sink {*}$item }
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

if {$step ne "setup"} { error "eco plan: ECO_PLAN_STEP must be clock or setup, not $step" }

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
