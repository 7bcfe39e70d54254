# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, post-tree timing repair and legalization
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

read_stage resize
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/clock_procs.tcl

# Groups of points by distance, seeded along the longer side of their box.
# Returns the group of each point and the centre of each group.
proc group_points {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set total [llength $points]
    set order [lsort -integer -indices -index [expr {$width >= $height ? 0 : 1}] $points]
    set centers {}
    for {set group 0} {$group < $count} {incr group} {
        lappend centers [lindex $points [lindex $order [expr {int(($group + 0.5) * $total / $count)}]]]
    }
    for {set round 0} {$round < 8} {incr round} {
        set assignment {}
        foreach point $points {
            set nearest 0
            set nearest_distance inf
            for {set group 0} {$group < $count} {incr group} {
                lassign [lindex $centers $group] x y
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $group
                    set nearest_distance $distance
                }
            }
            lappend assignment $nearest
        }
        for {set group 0} {$group < $count} {incr group} {
            set members {}
            foreach point $points owner $assignment {
                if {$owner == $group} { lappend members $point }
            }
            if {[llength $members]} {
                lset centers $group [list \
                    [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}] \
                    [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]]
            }
        }
    }
    return [list $assignment $centers]
}

# Nearest point to x y inside the core, off the notch and the SRAM keep-outs
proc free_point {x y} {
    set core  [[ord::get_db_block] getCoreArea]
    set clear [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach sram [sram_instances] {
        set box [$sram getBBox]
        set x0 [expr {[$box xMin] - $clear}]
        set y0 [expr {[$box yMin] - $clear}]
        set x1 [expr {[$box xMax] + $clear}]
        set y1 [expr {[$box yMax] + $clear}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        set moves [lmap move $moves {
            lassign $move distance move_x move_y
            if {$move_x < [$core xMin] || $move_x > [$core xMax] ||
                $move_y < [$core yMin] || $move_y > [$core yMax]} continue
            set move
        }]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    if {$x > $::notch_x - $clear && $y > $::notch_y - $clear} {
        if {$x - $::notch_x < $y - $::notch_y} {
            set x [expr {$::notch_x - $clear}]
        } else {
            set y [expr {$::notch_y - $clear}]
        }
    }
    return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] \
                 [expr {min(max($y, [$core yMin]), [$core yMax])}]]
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

    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [llength $loads]
    set copies [expr {max(int(ceil($count / double($gate_fanout))), int(ceil($span / ($gate_span * $dbu))))}]
    set copies [expr {max(1, min($copies, $count))}]
    lassign [group_points $points $copies] assignment centers

    # k-means can leave a copy with registers far apart, which breaks the
    # clock-pin slew: such a copy is split in two.
    for {set copy 0} {$copy < $copies} {incr copy} {
        set members {}
        foreach point $points owner $assignment {
            if {$owner == $copy} { lappend members $point }
        }
        if {[llength $members] < 2} continue
        set xs [lmap point $members {lindex $point 0}]
        set ys [lmap point $members {lindex $point 1}]
        set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {$spread <= 2 * $gate_span * $dbu && [llength $members] <= $gate_fanout} continue
        lassign [group_points $members 2] halves halves_centers
        set index 0
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $assignment $i] != $copy} continue
            if {[lindex $halves $index]} { lset assignment $i $copies }
            incr index
        }
        lset centers $copy [lindex $halves_centers 0]
        lappend centers [lindex $halves_centers 1]
        incr copies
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
    lassign [$bterm getFirstPinLocation] found x y
    insert_clock_buffer ${port}_root_buffer $root_master \
        [expr {max($x, [[$block getCoreArea] xMin])}] $y $input $output
}

# Notch corner of the L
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

# SRAM and gate clock pins off the tree
# The tree builder reads an insertion delay from the SRAM views and delayed
# every other sink by up to 4 ns to match it, and it puts a gate one stage
# above the registers beside it. Both are taken off the core clock here and
# hung on the finished tree below.
set root_net [$block findNet clk_root]
set sram_pins {}
foreach sram [sram_instances] {
    foreach term [$sram getITerms] {
        if {[$term isClocked] && [$term getNet] ne "NULL"} {
            lappend sram_pins $term
            $term disconnect
        }
    }
}
set gate_pins {}
foreach term [$root_net getITerms] {
    if {[is_clock_gate [$term getInst]]} {
        lappend gate_pins $term
        $term disconnect
    }
}

# Arm of a point
proc arm {x y} {
    if {$y >= $::notch_y} { return north }
    if {$x >= $::notch_x} { return east }
    return hub
}

# Arm of a register or gate
# The correction loop is clocked from the hub wherever it is placed, so that
# the skew between arms never falls on its paths. Placement spreads some loop
# registers up the strip's foot and into the east channel.
proc sink_arm {inst} {
    if {[string match $::loop_instances [$inst getName]]} { return hub }
    return [arm {*}[$inst getLocation]]
}

# Buffers for groups
# Nodes (register clock pins, or the input pins of cells) are grouped by
# distance, at most $fanout to a group, and each group gets a buffer at its
# centroid. A group that k-means leaves over a quarter larger is split.
proc buffer_groups {prefix nodes fanout master} {
    set points [lmap node $nodes {[$node getInst] getLocation}]
    lassign [group_points $points [expr {int(ceil([llength $nodes] / double($fanout)))}]] assignment centers
    set groups {}
    foreach center $centers { lappend groups {} }
    foreach node $nodes owner $assignment {
        lset groups $owner [concat [lindex $groups $owner] [list $node]]
    }
    set buffers {}
    foreach members $groups {
        if {![llength $members]} continue
        set parts [list $members]
        if {[llength $members] > 1.25 * $fanout} {
            set count [expr {int(ceil([llength $members] / double($fanout)))}]
            lassign [group_points [lmap node $members {[$node getInst] getLocation}] $count] owners
            set parts [lrepeat $count {}]
            foreach node $members owner $owners {
                lset parts $owner [concat [lindex $parts $owner] [list $node]]
            }
        }
        foreach part $parts {
            if {![llength $part]} continue
            set points [lmap node $part {[$node getInst] getLocation}]
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            set name ${prefix}_[llength $buffers]
            set net [odb::dbNet_create [ord::get_db_block] $name]
            set buffer [insert_clock_buffer $name $master {*}[free_point $x $y] $::root_net $net]
            foreach node $part {
                $node disconnect
                $node connect $net
            }
            lappend buffers $buffer
        }
    }
    return $buffers
}

# Leaf buffers
# The registers of each arm are grouped into leaves of at most $leaf_sinks.
array set arm_sinks {hub {} north {} east {}}
foreach term [$root_net getITerms] {
    if {[$term isOutputSignal]} continue
    lappend arm_sinks([sink_arm [$term getInst]]) $term
}
array set arm_leaves {hub {} north {} east {}}
foreach arm {hub north east} {
    if {![llength $arm_sinks($arm)]} continue
    set arm_leaves($arm) [buffer_groups clk_leaf_$arm $arm_sinks($arm) $leaf_sinks $root_master]
}
set leaf_buffers [concat $arm_leaves(hub) $arm_leaves(north) $arm_leaves(east)]

# SRAM drivers
# An SRAM clock pin can lie 650 um from the nearest register (clk1 of the
# north SRAMs, at the west edge). Each pin gets a buffer of its own, level
# with the leaves, at the nearest free place, so that the pin sees a sharp
# edge and the long wire lies on the branch net above it.
set sram_master [[ord::get_db] findMaster $sram_driver_cell]
set sram_drivers {}
foreach term $sram_pins {
    lassign [$term getAvgXY] found pin_x pin_y
    set name clk_sram_[llength $sram_drivers]
    set net [odb::dbNet_create $block $name]
    set driver [insert_clock_buffer $name $sram_master {*}[free_point $pin_x $pin_y] $root_net $net]
    $term connect $net
    lappend sram_drivers $driver
}

# Branches
# Leaves, gate copies and SRAM drivers all sit one stage above the registers,
# and are grouped within each arm, at most $branch_fanout to a branch inverter.
array set arm_cells {hub {} north {} east {}}
foreach arm {hub north east} {
    foreach leaf $arm_leaves($arm) { lappend arm_cells($arm) [$leaf findITerm A] }
}
foreach term $gate_pins {
    $term connect $root_net
    lappend arm_cells([sink_arm [$term getInst]]) $term
}
foreach driver $sram_drivers {
    lappend arm_cells([arm {*}[$driver getLocation]]) [$driver findITerm A]
}
set branch_master [[ord::get_db] findMaster $branch_inverter]
set trunk_master  [[ord::get_db] findMaster $trunk_inverter]
set branches {}
array set arm_levels {}
foreach arm {hub north east} {
    if {![llength $arm_cells($arm)]} continue
    set arm_branches($arm) [buffer_groups clk_branch_$arm $arm_cells($arm) $branch_fanout $branch_master]
    lappend branches {*}$arm_branches($arm)
}

# Arm trunks
# Within each arm the branches are grouped again, at most $trunk_fanout to an
# inverter, until one remains at the head of the arm. The first level uses
# the branches' smaller inverter, whose input loads the level above half as
# much. A shorter arm gets inverters in series above its head, so that every
# register sits behind the same number of inversions.
foreach arm [array names arm_branches] {
    set nodes $arm_branches($arm)
    set level 1
    while {[llength $nodes] > 1} {
        set master [expr {$level == 1 ? $branch_master : $trunk_master}]
        set nodes [buffer_groups clk_${arm}_$level [lmap node $nodes {$node findITerm A}] $trunk_fanout $master]
        incr level
    }
    set arm_head($arm) [lindex $nodes 0]
    set arm_levels($arm) [expr {$level - 1}]
}
set levels [tcl::mathfunc::max {*}[lmap arm [array names arm_levels] {set arm_levels($arm)}]]
foreach arm [array names arm_head] {
    for {set level [expr {$arm_levels($arm) + 1}]} {$level <= $levels} {incr level} {
        set input [$arm_head($arm) findITerm A]
        set name clk_${arm}_$level
        set net [odb::dbNet_create $block $name]
        set arm_head($arm) [insert_clock_buffer $name $trunk_master {*}[$arm_head($arm) getLocation] [$input getNet] $net]
        $input disconnect
        $input connect $net
    }
}

# Arm drivers
# Each arm head is driven from the pin by a chain of its own that starts
# beside the root buffer, so that the long wire to each arm carries no
# branches. The first cell inverts when the count below it is even, so that
# the registers see the clock upright, and pairs of inverters split a long
# wire into stages of about $arm_stage um. The chain runs along the side of
# its L-shaped path that stays clear of the SRAMs.
set driver_master [expr {$levels % 2 ? $root_master : $trunk_master}]
lassign [[$block findInst clk_root_buffer] getLocation] root_x root_y
foreach arm [lsort [array names arm_head]] {
    lassign [$arm_head($arm) getLocation] head_x head_y
    set length [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
    set pairs  [expr {max(0, int(round(($length / ($arm_stage * $dbu) - 1) / 2.0)))}]
    set stages [expr {1 + 2 * $pairs}]
    set corner [list $head_x $root_y]
    if {[free_point {*}$corner] ne $corner} { set corner [list $root_x $head_y] }
    set input [$arm_head($arm) findITerm A]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        # Point at this share of the path, from the root
        set share [expr {($stage - 1) * $length / double($stages)}]
        lassign $corner corner_x corner_y
        set first [expr {abs($corner_x - $root_x) + abs($corner_y - $root_y)}]
        if {$share <= $first} {
            set f [expr {$first ? $share / $first : 0}]
            set x [expr {$root_x + $f * ($corner_x - $root_x)}]
            set y [expr {$root_y + $f * ($corner_y - $root_y)}]
        } else {
            set f [expr {($share - $first) / ($length - $first)}]
            set x [expr {$corner_x + $f * ($head_x - $corner_x)}]
            set y [expr {$corner_y + $f * ($head_y - $corner_y)}]
        }
        set name clk_${arm}_drive_$stage
        set net [odb::dbNet_create $block $name]
        set master [expr {$stage == 1 ? $driver_master : $trunk_master}]
        set cell [insert_clock_buffer $name $master {*}[free_point $x $y] $root_net $net]
        $input disconnect
        $input connect $net
        set input [$cell findITerm A]
    }
}
puts "[llength $leaf_buffers] leaves, [llength $branches] branches, $levels arm levels, drivers [$driver_master getName]"

detailed_placement

# The builder grows only the register ring's tree. The core clock's tree is
# complete, and the gates' nets are left alone.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -clk_nets ring_clk_root \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_diameter \
    -repair_clock_nets -dont_use_dummy_load

# Leaf nets of each tree, below the net that the root buffer drives
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[is_tree_buffer [$term getInst]]} {
            lappend leaves {*}[leaf_nets [[tree_output [$term getInst]] getNet]]
        } elseif {[is_register_clock $term]} {
            set registers 1
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

set delay_master [[ord::get_db] findMaster $delay_buffer_cell]
set delays 0

# Branch balance
# Branches near the pin arrive first. Each branch whose registers arrive early
# against the latest branch gets delay buffers ahead of it, sized by the delay
# that such buffers were seen to add. Counts lean toward fewer buffers,
# because a branch made late raises the insertion delay of the whole tree.
# The buffers that every branch of an arm needs go once ahead of its head,
# since the hub lies next to the pin and each of its branches needed three.
set delay_step 0.22
set latest     ""
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach branch $branches {
        lappend arrivals [mean_arrival [clock_sinks [[tree_output $branch] getNet]]]
    }
    if {$latest eq ""} { set latest [tcl::mathfunc::max {*}$arrivals] }
    set counts {}
    foreach branch $branches arrival $arrivals {
        dict set counts $branch [expr {int(($latest - $arrival) / $delay_step + 0.35)}]
    }
    set added {}
    foreach arm [lsort [array names arm_branches]] {
        set shared [tcl::mathfunc::min {*}[lmap branch $arm_branches($arm) {dict get $counts $branch}]]
        lappend added {*}[insert_delays [$arm_head($arm) findITerm A] $shared]
        foreach branch $arm_branches($arm) { dict incr counts $branch [expr {-$shared}] }
    }
    dict for {branch count} $counts {
        lappend added {*}[insert_delays [$branch findITerm A] $count]
    }
    puts [format "branch balance round %d: branches %.3f to %.3f ns, %d delay buffers" \
        $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $added]]
    if {![llength $added]} break

    # Delay of one buffer as seen in this round
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set delay_step [expr {([mean_arrival [lmap buffer $added {tree_output $buffer}]] -
                           [mean_arrival [lmap buffer $added {$buffer findITerm A}]])}]
}

# Leaf balance
# Within a branch a gate copy takes about 0.2 ns longer than a leaf buffer at
# ss. Each cell one stage above the registers whose pins arrive half a delay
# or more before the branches' target gets delay buffers ahead of it.
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_cells [concat $leaf_buffers $sram_drivers [lmap term $gate_pins {$term getInst}]]
set added {}
foreach cell $leaf_cells {
    set loads [lmap term [[[tree_output $cell] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set term
    }]
    set arrival [mean_arrival $loads]
    if {$arrival eq ""} continue
    set count [expr {int(($latest - $arrival) / $delay_step + 0.5)}]
    set input [$cell findITerm [expr {[is_clock_gate $cell] ? "CLK" : "A"}]]
    lappend added {*}[insert_delays $input $count]
}
puts "leaf balance: [llength $added] delay buffers"

# Ring balance
# Most ring registers sit behind gates, so the ring's ungated leaves, which
# hold its port registers, arrived 0.23 ns before the ring's mean at ss. Each
# early leaf gets delay buffers ahead of its buffer.
set ring_root [$block findNet ring_clk_root]
set ring_mean [mean_arrival [clock_sinks $ring_root]]
set added {}
foreach net [leaf_nets $ring_root] {
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq [$block findInst ring_clk_root_buffer]} continue
    set loads [lmap term [$net getITerms] {
        if {![is_register_clock $term]} continue
        set term
    }]
    set count [expr {int(($ring_mean - [mean_arrival $loads]) / $delay_step + 0.5)}]
    lappend added {*}[insert_delays [$driver findITerm A] $count]
}
puts "ring balance: [llength $added] delay buffers"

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

# Correction loop by arm
# A loop register or gate clocked from another arm stops the stage once the
# report is written.
sta::worst_slack_cmd max
set loop_pins {}
foreach inst [$block getInsts] {
    if {![string match $loop_instances [$inst getName]]} continue
    if {[is_clock_gate $inst]} {
        lappend loop_pins [list [$inst findITerm CLK] gates]
        continue
    }
    foreach term [$inst getITerms] {
        if {[is_register_clock $term]} { lappend loop_pins [list $term registers] }
    }
}
if {![llength $loop_pins]} { error "no clock pin of $loop_instances found" }
set loop_pins [lmap pin $loop_pins {linsert $pin end [clock_arm [lindex $pin 0]]}]

set lines [list "Clock pins of $loop_instances by arm, placement parasitics at ss" \
    [format "%-22s %10s %6s %14s" arm registers gates "arm mean, ns"]]
set arms {hub north east}
foreach pin $loop_pins {
    if {[lindex $pin 2] ni $arms} { lappend arms [lindex $pin 2] }
}
foreach arm $arms {
    set registers 0
    set gates 0
    foreach pin $loop_pins {
        lassign $pin term kind pin_arm
        if {$pin_arm eq $arm} { incr $kind }
    }
    set driver [$block findInst clk_${arm}_drive_1]
    set mean -
    if {$driver ne "NULL"} {
        set mean [format %.3f [mean_arrival [clock_sinks [[tree_output $driver] getNet]]]]
    }
    lappend lines [format "%-22s %10d %6d %14s" $arm $registers $gates $mean]
}
set off_hub 0
foreach pin $loop_pins {
    lassign $pin term kind pin_arm
    if {$pin_arm eq "hub"} continue
    lappend lines "OFF HUB [$term getName /] $pin_arm"
    incr off_hub
}
set report [open $report_dir/cts_loop_arms.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$off_hub} { error "$off_hub clock pins of $loop_instances are clocked off the hub arm" }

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

# Enable and test-enable nets
# Each gate copy adds a load to its gate's enable and to scan_en, and an
# enable that reached one gate can now reach twenty, with slews near 3 ns.
# The slew, capacitance and fanout repair of placement is run again on them.
repair_design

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
