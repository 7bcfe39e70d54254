# ------------------------------------------------------------------------------
# global_route.tcl    Whole global route of the block
# ------------------------------------------------------------------------------

# Read after stages.tcl, by the clock balance and global-route stages.
# Returns the number of overflowing edges, one marker each in the report.
proc route_globally {report} {
    # The placer keeps its own view of these adjustments, so they are set
    # here and not before placement.
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

    # Clock root rules
    # With overflow left, the router drops the tree's non-default rules one
    # net at a time and routes the whole block again after each, about 8
    # minutes a round here. The rules are taken off first.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }

    close [open $report w]
    pin_access
    global_route -allow_congestion -congestion_iterations 20 -verbose \
        -congestion_report_file $report
    set file [open $report]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "overflow $overflow"
    return $overflow
}
