# ------------------------------------------------------------------------------
# okehampton_che.toml    Sign-off configuration of the block
# ------------------------------------------------------------------------------

include  = "signoff/okehampton_che.limits.toml"
design   = "design.json"
patience = 4

# ==============================================================================
# Built views
# ==============================================================================

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/okehampton_che.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/okehampton_che.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
