# ------------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placed location
# ------------------------------------------------------------------------------

# Sourced by global.tcl after global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops by clock domain
set chain_count [dict create clk $core_chains ring_clk $ring_chains]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [register_clock $inst] source inverted($inst)
    if {![dict exists $chain_count $source]} { error "[$inst getName] is clocked by $source" }
    set domain($inst) $source
}

# Units in serpentine order over bands of the die, falling-edge flops last. A
# synchronizer's second stage follows its first, so that no chain ends on a first
# stage.
set band 50.0
foreach inst [array names domain] {
    set next [synchronizer_second_stage $inst]
    if {$next ne ""} { set follower($inst) $next; set led($next) 1 }
}
foreach source [dict keys $chain_count] { set units($source) {} }
foreach inst [array names domain] {
    if {[info exists led($inst)]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    set unit [list $inst]
    if {[info exists follower($inst)]} { lappend unit $follower($inst) }
    lappend units($domain($inst)) [list $inverted($inst) $row $key $unit]
}

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [array names domain] {
    [$inst findITerm SCE] connect $scan_enable
}

# Chains
set chain 0
dict for {source count} $chain_count {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $units($source)]]]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set part 0} {$part < $count} {incr part; incr chain} {
        set members [concat {*}[lmap unit [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
            lindex $unit 3
        }]]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$output getNet]
        }

        # The RTL ties scan_out low. The port joins the last Q, and a tie left
        # with no load goes.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
        puts "Chain $chain: [llength $members] flops in $source"
    }
}
