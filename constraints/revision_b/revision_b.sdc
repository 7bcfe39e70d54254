# ------------------------------------------------------------------------------
# revision_b.sdc    Port budgets of revision B
# ------------------------------------------------------------------------------

# Read after okehampton_che.sdc, whose clocks and port environment stand. In
# revision B the FFT input delay tightens from 5.7 to 6.9 ns and the enhanced
# output delay from 5.1 to 6.3 ns (specification, section 8.3). Each delay
# below replaces the one okehampton_che.sdc set on the same ports. Scan shift
# keeps its 16 ns budgets.
if {!$shift_mode} {
    set_input_delay  {*}$core_clock -max 6.9 [get_ports fft_*]
    set_input_delay  {*}$core_clock -min 0.0 [get_ports fft_*]
    set_output_delay {*}$core_clock -max 6.3 [get_ports el_*]
    set_output_delay {*}$core_clock -min 0.0 [get_ports el_*]
}
