# ------------------------------------------------------------------------------
# views_readback.tcl    One hand-off view read with the kit alone
# ------------------------------------------------------------------------------

# Sources no flow script, so that the views are read as chip integration reads
# them. scripts/views_readback runs one session a part, mode and corner.
set views_dir $::env(VIEWS_DIR)
set kit_dir   $::env(KIT_DIR)
set work_dir  $::env(READBACK_DIR)
set part      $::env(READBACK_PART)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
if {$part ni {layout model netlist}} {
    error "readback: unknown part $part"
}

array set cell_corner {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set block   okehampton_che

set sdc_name ${block}_$mode
if {$corner ne "slow"} {
    append sdc_name _$cell_corner($corner)
}

# Instances with a signal pin and no Liberty view, which a timer cannot time.
# Fill and tap cells have supply pins only.
proc unresolved_instances {} {
    set found {}
    set physical {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ni {"" NULL}} continue
        set cell [get_property $inst ref_name]
        if {![dict exists $physical $cell]} {
            set master [[ord::get_db] findMaster $cell]
            set signals 0
            if {$master ne "NULL"} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
            }
            dict set physical $cell [expr {$master ne "NULL" && !$signals}]
        }
        if {![dict get $physical $cell]} {
            lappend found [get_full_name $inst]
        }
    }
    return $found
}

# Worst slack of the paths from the inputs and to the outputs
proc port_slacks {} {
    set slacks {}
    foreach {label from_to} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
        foreach side {max min} {
            set ends [find_timing_paths {*}$from_to -path_delay $side -group_path_count 1]
            set slack none
            if {[llength $ends]} {
                set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
            }
            dict set slacks "$label $side" $slack
        }
    }
    return $slacks
}

# ==============================================================================
# Kit
# ==============================================================================

read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $kit_dir/$sram.lef
}

read_liberty $lib_dir/sky130_fd_sc_hd__$cell_corner($corner).lib
foreach sram $srams {
    read_liberty $kit_dir/$sram.lib
}

# ==============================================================================
# Abstract and netlist with supplies
# ==============================================================================

if {$part eq "layout"} {
    read_lef $views_dir/$block.lef
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
        error "readback: $block.lef defines no macro $block"
    }
    set width  [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    puts "readback: macro $block, class [$master getType], $width by $height um"

    set pins {}
    set pin_layers {}
    foreach mterm [$master getMTerms] {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    puts "readback: [dict size $pins] pins on [join [dict keys $pin_layers] {, }]"

    # Obstructions, grouped by extent
    set obstructions {}
    foreach box [$master getObstructions] {
        set extent [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
        dict lappend obstructions $extent [[$box getTechLayer] getName]
    }
    dict for {extent layers} $obstructions {
        lassign $extent x0 y0 x1 y1
        set share [expr {100.0 * ($x1 - $x0) * ($y1 - $y0) / ($width * $height)}]
        puts [format "readback: obstructions on %s from (%s, %s) to (%s, %s) um, %.1f%% of the box" \
            [join $layers {, }] $x0 $y0 $x1 $y1 $share]
    }

    read_verilog $views_dir/${block}_pg.v
    link_design $block
    set unresolved [unresolved_instances]
    puts "readback: ${block}_pg.v, [llength [get_cells *]] instances, [llength $unresolved] with a signal pin and no Liberty cell"

    # Ports of the netlist against the abstract's pins
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    set mismatched {}
    foreach name [lsort -unique [concat [dict keys $pins] [dict keys $ports]]] {
        set lef_direction [expr {[dict exists $pins $name] ? [dict get $pins $name] : "none"}]
        set port_direction [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]
        if {$port_direction in {power ground bidirect}} {
            set port_direction inout
        }
        if {$lef_direction ne $port_direction} {
            lappend mismatched "$name (LEF $lef_direction, netlist $port_direction)"
        }
    }
    puts "readback: [dict size $ports] netlist ports, [llength $mismatched] differ from the LEF"
    if {[llength $unresolved] || [llength $mismatched]} {
        error "readback: [join [concat [lrange $unresolved 0 9] [lrange $mismatched 0 9]] {; }]"
    }
}

# ==============================================================================
# Timing model in a top level
# ==============================================================================

if {$part eq "model"} {
    read_lef $views_dir/$block.lef
    read_liberty $views_dir/${block}_$cell_corner($corner).lib
    set master [[ord::get_db] findMaster $block]

    # Top level
    # Its ports carry the block's pin names, so that the block's constraints
    # apply to it unchanged.
    set directions {}
    set indices {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set index ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        dict lappend indices $name $index
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[lindex [dict get $indices $name] 0] ne ""} {
            set bits [lsort -integer [dict get $indices $name]]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        lappend declarations "    $direction $range$name;"
        lappend connections "        .$name\($name\)"
    }
    file mkdir $work_dir
    set top_file $work_dir/${block}_top.v
    set stream [open $top_file w]
    puts $stream "// Written by scripts/views_readback.tcl from the pins of $views_dir/$block.lef"
    puts $stream "module ${block}_top ([join [dict keys $directions] {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "    $block u_block (\n[join $connections ",\n"]\n    );"
    puts $stream "endmodule"
    close $stream

    read_verilog $top_file
    link_design ${block}_top
    set unresolved [unresolved_instances]
    if {[llength $unresolved]} {
        error "readback: $unresolved has no Liberty cell"
    }

    set cell [get_lib_cells ${block}_$cell_corner($corner)/$block]
    set roles {}
    set arc_count 0
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        incr arc_count [llength [$arc_set timing_arcs]]
    }
    puts "readback: ${block}_top, [dict size $directions] ports of [llength [get_ports *]] bits"
    puts "readback: [llength [$cell timing_arc_sets]] arc sets, $arc_count arcs"
    dict for {role count} $roles {
        puts [format "readback:   %-22s %4d" $role $count]
    }

    read_sdc $views_dir/$sdc_name.sdc
    report_checks -path_delay max -group_path_count 1 -digits 3
    report_checks -path_delay min -group_path_count 1 -digits 3
    dict for {label slack} [port_slacks] {
        puts "readback: worst $label slack $slack"
    }
}

# ==============================================================================
# Netlist, parasitics and constraints
# ==============================================================================

if {$part eq "netlist"} {
    read_verilog $views_dir/$block.v
    link_design $block
    set unresolved [unresolved_instances]
    puts "readback: $block.v, [llength [get_cells *]] instances, [llength $unresolved] with a signal pin and no Liberty cell"
    if {[llength $unresolved]} {
        error "readback: [lrange $unresolved 0 9]"
    }

    read_spef $views_dir/${block}_$cell_corner($corner).spef
    read_sdc $views_dir/$sdc_name.sdc
    puts "readback: clocks [lmap clock [all_clocks] {get_full_name $clock}]"

    # The SRAMs' views are typical only. A port path through one would give
    # the timing model an arc that rests on them.
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *]]
    set through_inputs  [find_timing_paths -from [all_inputs -no_clocks] -through $sram_pins -group_path_count 1]
    set through_outputs [find_timing_paths -through $sram_pins -to [all_outputs] -group_path_count 1]
    puts "readback: port paths through an SRAM, [llength $through_inputs] from inputs, [llength $through_outputs] to outputs"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3

    dict for {label slack} [port_slacks] {
        puts "readback: worst $label slack $slack"
    }

    # The written constraints must time every port exactly as the constraints
    # with reference pins timed it in the views session.
    set stream [open $::env(READBACK_REFERENCE)]
    set reference [split [string trim [read $stream]] "\n"]
    close $stream
    set differences {}
    set largest 0.0
    foreach line $reference {
        lassign $line name expected_max expected_min
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            lappend differences "$name missing"
            continue
        }
        if {$expected_max eq "constant"} {
            set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
            if {$value ne $expected_min} {
                lappend differences "$name at $value, views session $expected_min"
            }
            continue
        }
        foreach side {max min} expected [list $expected_max $expected_min] {
            set slack [get_property $port slack_$side]
            if {$slack eq $expected} {
                set same 1
            } elseif {"INF" in [list $slack $expected] || "-INF" in [list $slack $expected]} {
                set same 0
            } else {
                set difference [expr {abs($slack - $expected)}]
                set largest [expr {max($largest, $difference)}]
                set same [expr {$difference <= 0.001}]
            }
            if {!$same} {
                lappend differences "$name $side $slack, views session $expected"
            }
        }
    }
    puts [format "readback: %d ports against the views session, largest difference %.3f ps" [llength $reference] [expr {1000 * $largest}]]
    if {![llength $reference] || [llength $differences]} {
        error "readback: port slacks differ from the views session: [join [lrange $differences 0 9] {; }]"
    }
}
