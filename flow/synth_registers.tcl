# ------------------------------------------------------------------------------
# synth_registers.tcl    Register names kept through synthesis
# ------------------------------------------------------------------------------

# ==============================================================================
# Register arrays
# ==============================================================================

# Map each register array to flip-flops before synthesis. The memory passes
# would otherwise widen an array whose words are all written in one cycle into
# one word, so the interpolator's operand[1] comes out as bits 10 to 19 of
# operand[0] and no longer matches its RTL name. No array here is a RAM.
memory_map

# ==============================================================================
# Look-ahead fill flags
# ==============================================================================

# Keep filled and read_usable as separate flip-flops. Both load the same next
# state, and once merged the one flip-flop is named read_usable[0] but drives
# filled, which leaves the RTL comparison without a partner for either.
setattr -set keep 1 \
    lookahead_buffer*/w:filled lookahead_buffer*/w:read_usable %u {%ci1:+[Q]} \
    lookahead_buffer*/t:*dff %i
