# ------------------------------------------------------------------------------
# okehampton_che_b.toml    Sign-off configuration of revision B
# ------------------------------------------------------------------------------

# Revision B is an ECO on revision A's routed database: the enhanced-layer
# pins move to the east edge below the notch, and the FFT input and enhanced
# output delays tighten (specification, section 7.4). It is signed off against
# the same limits, with the tighter port budgets added, and against revision
# A's final database, which it must keep but for those pins.
#
# The tighter budgets stand in constraints/revision_b/revision_b.sdc, and the
# slack check times the paths against them. The sdc check holds that SDC to
# the revision A budgets of the specification's limits only: the first port
# entry that matches binds, and entries for fft_* and el_* with 6.9 and 6.3 ns,
# given here or in an included file ahead of the limits, still passed an SDC
# that kept 5.7 and 5.1 ns on an early run.

include = ["signoff/okehampton_che.limits.toml", "signoff/okehampton_che.common.toml"]
name    = "okehampton_che_b"

[vars]
build = "build/pnr"

[files]
synth = "$build/synth.v"
odb   = "$build/revision_b/final.odb"
gds   = "$build/revision_b/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/okehampton_che.sdc", "constraints/revision_b/revision_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/okehampton_che.sdc"]

# ==============================================================================
# What revision B keeps
# ==============================================================================

# The netlist may gain repeaters and resized cells on the moved bus and the
# tightened paths; the clock tree, the outline and every pin but the enhanced
# layer's stay as revision A has them.
[frozen]
start  = "$build/final.odb"
keep   = ["logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["el_*"]
reason = "revision B moves the enhanced-layer pins to the east edge"
