# ------------------------------------------------------------------------------
# names.tcl    Net names apart from cell names
# ------------------------------------------------------------------------------

# The clock tree names each leaf and branch net after its driver. A Verilog
# reader refuses a net that shares its name with a cell, and a SPEF reader
# takes such a net's nodes (NAME:79) for pins of the cell, so these nets take
# a suffix before any view or parasitics file is written.
proc rename_nets_apart_from_cells {} {
    set block [ord::get_db_block]
    set cell_names {}
    foreach inst [$block getInsts] { dict set cell_names [$inst getName] 1 }
    set renamed 0
    foreach net [$block getNets] {
        if {![dict exists $cell_names [$net getName]]} continue
        if {[$block findNet [$net getName]_net] ne "NULL"} { error "net [$net getName]_net exists" }
        $net rename [$net getName]_net
        incr renamed
    }
    puts "$renamed nets renamed apart from their cells"
}
