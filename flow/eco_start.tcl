# ------------------------------------------------------------------------------
# eco_start.tcl    Starting database of the repair stage
# ------------------------------------------------------------------------------
#
# Renames the clock tree's nets apart from their cells (flow/names.tcl) in a
# session of its own and writes the database that flow/eco.tcl reads, so
# that the repair session starts from a database as read from disk, as
# revision B does. The rename is not what made the first repair runs route
# the whole block again: with the nets renamed apart, the incremental global
# route still rewrote the guides of nets that kept their wires, which
# flow/eco.tcl now gives back (end_incremental_route).

source flow/settings.tcl
source flow/names.tcl

read_db $::env(ECO_FROM)
rename_nets_apart_from_cells
write_db $::env(ECO_TO)
