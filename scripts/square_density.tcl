# ------------------------------------------------------------------------------
# square_density.tcl    Cells, diodes and cell area in squares of the core
# ------------------------------------------------------------------------------

# A study script: DENSITY_DB names a database and DENSITY_SQUARES a list of
# squares {x0 y0 x1 y1} in um. Each cell counts in the square that holds its
# origin; taps, fill and macros are left out.
#
#   DENSITY_DB=build/pnr/groute.odb DENSITY_SQUARES='{800 600 1000 800}' \
#       openroad -no_init -exit scripts/square_density.tcl

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach square $::env(DENSITY_SQUARES) {
    if {[llength $square] != 4} { error "square $square is not x0 y0 x1 y1" }
    lassign $square x0 y0 x1 y1
    set area 0.0
    set cells 0
    set diodes 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} continue
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        if {[string match *__diode_* [$master getName]]} { incr diodes }
    }
    puts [format "square %s: %d cells, %d diodes, cell area %.0f um2 (%.1f%%)" \
        $square $cells $diodes $area [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}
