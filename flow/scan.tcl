# ------------------------------------------------------------------------------
# scan.tcl    Replacement of every flip-flop by its scan equivalent
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/grid.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Mux-D flops only. The kit's scan flop of each kind keeps the plain flop's pin
# names and adds SCD and SCE, so every connection carries over. odb cannot swap
# masters whose pins differ, so each flop is rebuilt under its own name. SCD and
# SCE are joined after global placement, because timing-driven placement would
# rebuffer the scan enable's thousands of loads at every step.
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} $master_name -> kind]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
        error "no scan equivalent of $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    incr replaced
}
puts "Replaced $replaced flip-flops by scan flip-flops"

global_connect
write_db $build_dir/scan.odb
