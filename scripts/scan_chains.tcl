# ------------------------------------------------------------------------------
# scan_chains.tcl    Stitched chains and netlist of a placed database
# ------------------------------------------------------------------------------

source flow/settings.tcl

set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_OUT)
read_db $database
set block [ord::get_db_block]

# Next scan flops and scan ports along a chain, through buffers and inverters
# that repair may add, each with the parity of the inversions passed
proc chain_loads {net parity} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $parity]
            continue
        }
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$output getNet] [expr {$parity ^ [string match *inv $kind]}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $parity] }
    }
    return $found
}

# ==============================================================================
# Chains
# ==============================================================================

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}

# A bit taken at a rising edge moves on through a falling-edge flop within the
# same cycle, so the latency is counted in half cycles rather than in flops.
set table   [open $out_dir/chains.txt w]
set members [open $out_dir/members.txt w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set flops  {}
    set clocks {}
    set half   0
    set status ok
    while {1} {
        set next [chain_loads $net $parity]
        if {[llength $next] != 1} {
            set status "breaks_after_[llength $flops]"
            break
        }
        lassign [lindex $next 0] target parity
        if {[string match scan_out* $target]} {
            if {$target ne "scan_out\[$chain\]"} { set status "ends_on_$target" }
            break
        }
        if {[llength $flops] > $scan_flops} {
            set status loops
            break
        }
        lassign [register_clock $target] clock inverted
        lappend clocks $clock
        set half [expr {$inverted ? ($half + 1) | 1 : ($half + 2) & ~1}]
        lappend flops $target
        puts $members "$chain [$target getName]"
        set net [[$target findITerm Q] getNet]
    }
    set clocks  [lsort -unique $clocks]
    set latency [expr {(($half + 2) & ~1) / 2 - 1}]
    puts $table "$chain [join $clocks ,] [llength $flops] $latency $parity $status"
}
close $table
close $members
puts "$chain chains, $scan_flops scan flops"

# ==============================================================================
# Netlist
# ==============================================================================

write_verilog $out_dir/netlist.v
