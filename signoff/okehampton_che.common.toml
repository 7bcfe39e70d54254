# ------------------------------------------------------------------------------
# okehampton_che.common.toml    Sign-off settings shared by revisions A and B
# ------------------------------------------------------------------------------

design   = "design.json"
patience = 4

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains by location after placement"

# ==============================================================================
# Macro pins
# ==============================================================================

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets.
# The flow reads a copy without that limit, and the SDC holds them to 0.75 ns.
[[timing.macro_pin]]
name   = ["*/u_sram/addr0", "*/u_sram/addr1", "*/u_sram/wmask0"]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins is below what any cell drives"

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
reason = "the ring's apply request toggle, taken by a two-stage synchronizer in the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge"]
reason = "the core's acknowledge toggle, taken by a two-stage synchronizer in the ring clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.cfg_valid", "u_input.input_error", "u_input.phase_mismatch", "u_input.warm_up"]
reason = "status levels read by the ring, each through its own bit of a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ctrl_word", "u_ring.qpsk_word", "u_ring.noc_word", "u_ring.g_nuc[*].point_word", "u_ring.boost_word", "u_ring.gain_word"]
to     = ["u_config.front_cfg", "u_config.pattern_changed"]
reason = "configuration words are held while a request is pending, and the core copies them only after the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stages"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stages"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_config.core_ready", "u_ring.ring_ready"]
to     = ["u_ring.u_core_live.stages", "u_config.u_ring_live.stages"]
reason = "each side's ready flag clears the first stage of a two-stage synchronizer in the other clock at once; the second stage takes both the clear and the release at a clock edge and alone drives every user of the flag"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds both resets inactive through shift"
