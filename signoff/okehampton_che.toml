# ------------------------------------------------------------------------------
# okehampton_che.toml    Sign-off configuration of the block
# ------------------------------------------------------------------------------

include = ["signoff/okehampton_che.limits.toml", "signoff/okehampton_che.common.toml"]

# ==============================================================================
# Built views
# ==============================================================================

# The database of a stage before routing can be judged with -D stage=NAME,
# and a study's folder with -D build=FOLDER.
[vars]
stage = "final"
build = "build/pnr"

[files]
synth = "$build/synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/okehampton_che.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/okehampton_che.sdc"]

