# ------------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block by mode and corner
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

# With several corners loaded, a timing model takes the slow clock-to-output at
# the fast corner too, so each corner is written from a session of its own.
set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
array set cell_corner {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$cell_corner($corner).lib
foreach master [list $grid_sram $lookahead_sram] {
    read_liberty $kit_dir/$master.lib
}

# ==============================================================================
# Parasitics
# ==============================================================================

# The timer reads the parasitics back from the SPEF: annotated in the session
# that extracts them, the clock tree's wires read no capacitance (run R1:
# 2.469 ns of insertion at ss, where the SPEF gives 4.238 ns). The shift
# sessions read the SPEF that the functional session of the corner wrote.
set spef $view_dir/okehampton_che_$cell_corner($corner).spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $spef
}
read_spef $spef

# The constraints are read on the extracted wires, as sign-off reads them.
# Read before the SPEF, they took a register 0.08 ns before the mean clock
# arrival at ss as their reference.
set ::sdc_mode $mode
set ::clock_tree_built 1
set sdc_sources [list constraints/$mode.sdc constraints/okehampton_che.sdc]
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
    lappend sdc_sources constraints/revision_b/revision_b.sdc
}
foreach sdc $sdc_sources {
    read_sdc $sdc
}

# ==============================================================================
# Timing model
# ==============================================================================

if {$mode eq "func"} {
    write_timing_model -library_name okehampton_che_$cell_corner($corner) \
        $view_dir/okehampton_che_$cell_corner($corner).lib
}

# ==============================================================================
# Constraints
# ==============================================================================

# The port delays of the constraints count from a register clock pin near the
# mean arrival (-reference_pin), which only the block's own netlist has. Each
# is written here as a plain delay from the clock edge at the clock port, with
# that pin's arrival at this corner added, the late one to a -max delay and
# the early one to a -min delay, as the timer takes them.
set sdc_name okehampton_che_$mode
if {$corner ne "slow"} {
    append sdc_name _$cell_corner($corner)
}
set raw_sdc $report_dir/views_${mode}_$corner.sdc
write_sdc -digits 4 $raw_sdc

set stream [open $raw_sdc]
set raw_lines [split [read $stream] "\n"]
close $stream

set reference_pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set written {}
array set reference {}
foreach line $raw_lines {
    if {![regexp $reference_pattern $line -> command direction delay options pin_name ports]} {
        lappend written $line
        continue
    }
    if {[string match "*-clock_fall*" $options]} {
        error "views: falling-edge reference in '$line'"
    }
    set sides {min max}
    foreach side {min max} {
        if {[regsub -- " -$side\\M" $options "" options]} {
            set sides [list $side]
        }
    }
    regexp {get_clocks \{([^\}]+)\}} $options -> clock
    foreach side $sides {
        set arrival [get_property [get_pins $pin_name] arrival_${side}_rise]
        set reference($clock) $pin_name
        set reference($clock,$side) $arrival
        set plain [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        lappend written [format "%s %.4f %s -%s %s" $command $plain $options $side $ports]
    }
}

# Header
set header [list "# $sdc_name.sdc" \
    "# Written by flow/views.tcl from [join $sdc_sources {, }]," \
    "# at $cell_corner($corner) on the block's extracted parasitics, with the clock tree built." \
    "# Port delays count from the clock edge at the clock port. Each includes the" \
    "# clock arrival at the register clock pin that the constraints take as the mean:"]
foreach clock [lsort [array names reference -regexp {^[^,]+$}]] {
    lappend header [format "#   %-9s %s, %.4f ns early, %.4f ns late" $clock \
        $reference($clock) $reference($clock,min) $reference($clock,max)]
}
set stream [open $view_dir/$sdc_name.sdc w]
puts $stream [join [concat $header $written] "\n"]
close $stream

# Content check
# Every clock, port delay, case setting and exception must be in the written
# file, since a timer that reads it alone sees nothing else.
set text [join $written "\n"]
set missing {}
if {[string match "*-reference_pin*" $text]} {
    lappend missing "a reference pin"
}
foreach clock {clk ring_clk} {
    if {![regexp "create_clock -name $clock " $text]} {
        lappend missing "clock $clock"
    }
}
set delays {}
foreach line $written {
    if {[regexp {^set_(input|output)_delay .* -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction side port]} {
        dict lappend delays $port $direction,$side
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk ring_clk} || $direction ni {input output}} continue
    foreach side {min max} {
        if {![dict exists $delays $name] || "$direction,$side" ni [dict get $delays $name]} {
            lappend missing "$direction delay -$side on $name"
        }
    }
}
set case_value [expr {$mode eq "shift" ? 1 : 0}]
foreach port {test_mode scan_en} {
    if {![regexp "set_case_analysis $case_value \\\[get_ports \\{$port\\}\\\]" $text]} {
        lappend missing "case analysis $case_value on $port"
    }
}
foreach command {set_max_delay set_false_path set_multicycle_path set_disable_timing} {
    set expected 0
    foreach sdc $sdc_sources {
        set stream [open $sdc]
        incr expected [regexp -all -line "^\\s*$command " [read $stream]]
        close $stream
    }
    set found [regexp -all -line "^$command" $text]
    if {$found != $expected} {
        lappend missing "$command: $found written, $expected in the constraints"
    }
}
if {[llength $missing]} {
    error "views: $sdc_name.sdc lacks [join $missing {; }]"
}
puts "views: $sdc_name.sdc written, [llength [regexp -all -inline -line {^set_(?:input|output)_delay} $text]] port delays"

# Port slacks
# The view readback times the written constraints on the netlist and SPEF
# again, and must find the same slack at every port. A port held by case
# analysis has no path, and only its value is kept.
set stream [open $report_dir/views_${mode}_${corner}_ports.txt w]
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    if {$value in {0 1}} {
        puts $stream "[get_full_name $port] constant $value"
    } else {
        puts $stream "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
}
close $stream

# ==============================================================================
# Netlist, abstract and layout
# ==============================================================================

if {$mode eq "func" && $corner eq "slow"} {
    write_verilog -include_pwr_gnd $view_dir/okehampton_che_pg.v
    write_abstract_lef -bloat_occupied_layers $view_dir/okehampton_che.lef

    # The bloated obstructions span the die's bounding box, notch included.
    # Each is cut to the rectangles of the die polygon, so that the FFT can
    # sit in the notch and the chip grid can run met5 over it.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set vertices {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend vertices [list [$point getX] [$point getY]]
    }

    # Die outline as rectangles, one band between adjacent vertex heights
    set heights [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
    set outline {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        foreach start $vertices end [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
            lassign $start x0 y0
            lassign $end x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
                lappend crossings $x0
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend outline [list $left $bottom $right $top]
        }
    }

    # Obstructions cut to the outline
    set stream [open $view_dir/okehampton_che.lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set written {}
    set section ""
    set pending ""
    set kept 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obstructions
        } elseif {$section eq "obstructions" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section eq "obstructions" && [regexp {^\s*LAYER \S+ ;\s*$} $line]} {
            set pending $line
            continue
        } elseif {$section eq "obstructions"} {
            if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
                error "views: obstruction not a rectangle: '$line'"
            }
            foreach rectangle $outline {
                lassign $rectangle left bottom right top
                set left   [expr {max(round($x0 * $dbu), $left)}]
                set bottom [expr {max(round($y0 * $dbu), $bottom)}]
                set right  [expr {min(round($x1 * $dbu), $right)}]
                set top    [expr {min(round($y1 * $dbu), $top)}]
                if {$left >= $right || $bottom >= $top} continue
                if {$pending ne ""} {
                    lappend written $pending
                    set pending ""
                }
                set microns [lmap value [list $left $bottom $right $top] {expr {$value / double($dbu)}}]
                lappend written "${indent}RECT  [join $microns] ;"
                incr kept
            }
            continue
        }
        lappend written $line
    }
    set stream [open $view_dir/okehampton_che.lef w]
    puts -nonewline $stream [join $written "\n"]
    close $stream
    puts "views: okehampton_che.lef obstructions cut to [llength $outline] rectangles of the die, $kept written"

    file copy -force $build_dir/final.gds $view_dir/okehampton_che.gds

    # Fill and tap cells have no timing view and no signal pin, and a timer
    # reads them as black boxes (178,754 of R6's 274,418 instances). The
    # netlist without supplies leaves them out, and this session ends here.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals && ![llength [get_lib_cells -quiet [$master getName]]]} {
                dict set physical_only [$master getName] 1
            }
        }
    }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $physical_only [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    write_verilog $view_dir/okehampton_che.v
    puts "views: okehampton_che.v written without $removed fill and tap cells"
}
