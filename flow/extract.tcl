# ------------------------------------------------------------------------------
# extract.tcl    Parasitics of a routed database, slow and fast
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
