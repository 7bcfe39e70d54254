# ------------------------------------------------------------------------------
# clock_slew.tcl    Clock drivers whose sinks see too much slew at tt
# ------------------------------------------------------------------------------
#
# Sign-off holds every register clock pin to 150 ps of slew at tt, a corner
# that the flow does not time. This session reads a routed database
# (CLOCK_SLEW_DB), extracts it with the typical rules, times it at tt and
# writes one line for each clock driver with a sink over CLOCK_SLEW_LIMIT (ns):
#   driver_instance worst_sink_slew_ns sinks_over
# to CLOCK_SLEW_OUT. Extraction reorders a database's wires, so it runs in a
# session of its own, apart from any routing.

source flow/settings.tcl
source flow/stages.tcl

read_db $::env(CLOCK_SLEW_DB)
define_corners typical
read_liberty -corner typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master [list $grid_sram $lookahead_sram] {
    read_liberty -corner typical $kit_dir/$master.lib
}
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules(typical)
# Timing reads extracted wires only through a parasitics file.
set spef [file rootname $::env(CLOCK_SLEW_OUT)]_typical.spef
write_spef $spef
read_spef $spef

set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.130}]
set worst {}
set over {}
set pins 0
foreach pin [get_pins -hierarchical {*/CLK */CLK_N}] {
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_net -of_objects $pin]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
    dict incr over $driver
    if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} { dict set worst $driver $slew }
}
set file [open $::env(CLOCK_SLEW_OUT) w]
dict for {driver slew} $worst {
    puts $file [format "%s %.3f %d" $driver $slew [dict get $over $driver]]
}
close $file
puts "clock_slew: [dict size $worst] drivers with sinks over [format %.3f $limit] ns at tt, of $pins clock pins"
