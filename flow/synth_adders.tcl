# ------------------------------------------------------------------------------
# synth_adders.tcl    Synthesis with gate adders in chosen modules
# ------------------------------------------------------------------------------

# ORFS's script maps every full adder that extract_fa finds to the kit's fa
# cells, whose SUM output costs 1.0 to 1.3 ns at ss. The modules named in
# FAST_ADDER_MODULES are left out of the extraction, so ABC maps their sums
# to gates. yosys -import keeps a procedure of the same name, so this one
# replaces the pass when ORFS's script calls it.
proc extract_fa {args} {
    set excluded {}
    foreach module $::env(FAST_ADDER_MODULES) {
        yosys select -assert-min 1 "$module\$*"
        lappend excluded "$module\$*"
        if {[llength $excluded] > 1} {
            lappend excluded %u
        }
    }
    yosys extract_fa {*}$args {*}$excluded %n
}

source $::env(SCRIPTS_DIR)/synth.tcl
