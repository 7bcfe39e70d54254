# ------------------------------------------------------------------------------
# resize.tcl    Placement repair with high-fanout nets pre-buffered
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

read_stage global
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells

# ==============================================================================
# High-fanout nets
# ==============================================================================

# repair_design estimates a net's Steiner parasitics again after every buffer
# that it adds, so scan_en (7,500 loads) and the core reset kept it busy for
# hours. Such nets are first split by location into clusters, each behind a
# buffer of its own, level by level until the driver sees few loads.
proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    return $loads
}

proc cluster_loads {net level} {
    set loads [net_loads $net]
    set groups [expr {int(ceil([llength $loads] / double($::fanout_cluster)))}]
    if {$groups < 2} { return 0 }

    # Columns by x, then runs by y within each column
    set placed {}
    foreach term $loads {
        lassign [[$term getInst] getLocation] x y
        lappend placed [list $term $x $y]
    }
    set columns  [expr {max(1, int(round(sqrt($groups))))}]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set placed [lsort -real -index 1 $placed]
    set clusters {}
    for {set c 0} {$c < $columns} {incr c} {
        set column [lsort -real -index 2 [lrange $placed [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
        for {set i 0} {$i < [llength $column]} {incr i $::fanout_cluster} {
            lappend clusters [lrange $column $i [expr {$i + $::fanout_cluster - 1}]]
        }
    }

    set master [[ord::get_db] findMaster $::fanout_buffer]
    set index 0
    foreach cluster $clusters {
        set name "[string map {/ _ [ _ ] _} [$net getName]]_fanout${level}_$index"
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $cluster {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        set count [llength $cluster]
        set buffer [odb::dbInst_create $::block $master $name]
        set output [odb::dbNet_create $::block ${name}_net]
        foreach entry $cluster {
            set term [lindex $entry 0]
            $term disconnect
            $term connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    return $index
}

set fanout_buffer  sky130_fd_sc_hd__buf_8
set fanout_cluster 40
set fanout_limit   200

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [net_loads $net]] <= $fanout_limit} continue
    if {[lsearch -regexp [lmap term [net_loads $net] {[$term getMTerm] getName}] {^(CLK|CLK_N|clk[01])$}] >= 0} continue
    set level 0
    while {[set added [cluster_loads $net $level]] > 0} {
        puts "[$net getName]: $added buffers at level $level"
        incr level
    }
}

# ==============================================================================
# SRAM outputs
# ==============================================================================

# An SRAM output pin may drive 27.56 fF, about 60 um of wire and one load, so
# every read data output gets a buffer just outside the halo, facing the pin.
# The buffer is held, so that no repair removes or resizes it. Its input net
# stays free, since the antenna rounds may need a diode on it.
set sram_buffer sky130_fd_sc_hd__buf_4
set sram_buffer_reach 40.0
set sram_buffers {}
foreach sram [sram_instances] {
    set box [$sram getBBox]
    foreach term [$sram getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        if {![llength [net_loads $net]]} continue
        lassign [$term getAvgXY] found x y
        if {!$found} { error "no shape for [$sram getName]/[[$term getMTerm] getName]" }
        set offset [expr {round(($sram_halo + 1.5) * $dbu)}]
        if {$y >= [$box yMax] - $dbu} {
            set y [expr {[$box yMax] + $offset}]
        } elseif {$y <= [$box yMin] + $dbu} {
            set y [expr {[$box yMin] - $offset}]
        } elseif {$x <= [$box xMin] + $dbu} {
            set x [expr {[$box xMin] - $offset}]
        } else {
            set x [expr {[$box xMax] + $offset}]
        }
        set name "[string map {/ _ [ _ ] _} [$sram getName]]_[string map {[ _ ] _} [[$term getMTerm] getName]]_buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] $name]
        set output [odb::dbNet_create $block ${name}_net]
        foreach load [net_loads $net] {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
            [$buffer findITerm $pin] connect [$block findNet $supply]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend sram_buffers $buffer
        $buffer setDoNotTouch 1
    }
}
puts "[llength $sram_buffers] SRAM output buffers"

# ==============================================================================
# Repair
# ==============================================================================

# Tie cells beside their loads
foreach tie $tie_cells {
    repair_tie_fanout -separation 5.0 $tie
}

# Port buffers and slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -verbose
global_connect

# ==============================================================================
# Detailed placement
# ==============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Second pass on the legal placement
# Legalization moved cells far enough to undo slew repair on long nets, which
# left the flow at -3.2 ns where a second pass met timing.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/resize_check.rpt

# SRAM output nets: one load each, at the macro's edge
set far 0
set longest 0.0
foreach buffer $sram_buffers {
    set term [$buffer findITerm A]
    set net  [$term getNet]
    lassign [$term getAvgXY] found bx by
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lassign [$driver getAvgXY] found dx dy }
    }
    set distance [expr {(abs($bx - $dx) + abs($by - $dy)) / double($dbu)}]
    set longest [expr {max($longest, $distance)}]
    if {[llength [net_loads $net]] != 1 || $distance > $sram_buffer_reach} { incr far }
}
puts [format "SRAM outputs: %d buffered, longest pin to buffer %.1f um, %d over %.0f um or shared" \
    [llength $sram_buffers] $longest $far $sram_buffer_reach]
if {$far} { error "$far SRAM output nets are longer than $sram_buffer_reach um or have other loads" }

write_db $build_dir/resize.odb

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/resize_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
    -format full_clock_expanded -digits 3 >> $report_dir/resize_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/resize_timing.rpt
stage_summary resize
