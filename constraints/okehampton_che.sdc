# ------------------------------------------------------------------------------
# okehampton_che.sdc    Clocks, interfaces and crossings of the block
# ------------------------------------------------------------------------------

# Read after func.sdc, shift.sdc or flow.sdc, which set ::sdc_mode.
set shift_mode [expr {$::sdc_mode eq "shift"}]

# ==============================================================================
# Clocks
# ==============================================================================

# Core clock
set core_period [expr {$shift_mode ? 40.0 : 12.66}]
create_clock -name clk -period $core_period [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Margins
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry twice the cells' margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Slew
# The SRAM address and mask pins carry a 0.04 ns limit in their views that no cell
# meets. They are held to this limit instead, with the rest of the design.
set_max_transition 0.75 [current_design]

# ==============================================================================
# Port environment
# ==============================================================================

set core_inputs  [get_ports {fft_* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {cl_* el_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs  [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

if {$shift_mode} {
    set_load 0.020 [all_outputs]
} else {
    set_load 0.010 $core_outputs
    set_load 0.020 [get_ports ring_out_*]
    set_load 0.010 [get_ports scan_out[8]]
}

# Budgets count from the mean register clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ==============================================================================
# Interfaces, core clock
# ==============================================================================

# FFT cells, test controls and scan inputs
set input_max [expr {$shift_mode ? 16.0 : 5.7}]
set_input_delay {*}$core_clock -max $input_max $core_inputs
set_input_delay {*}$core_clock -min 0.0        $core_inputs

# Core-layer and enhanced-layer cells, scan outputs
set output_max [expr {$shift_mode ? 16.0 : 5.1}]
set_output_delay {*}$core_clock -max $output_max $core_outputs
set_output_delay {*}$core_clock -min 0.0         $core_outputs

# ==============================================================================
# Interfaces, register ring clock
# ==============================================================================

# Ring frames and the ring's scan chain
set_input_delay  {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs

set ring_output_max [expr {$shift_mode ? 16.0 : 5.1}]
set_output_delay {*}$ring_clock -max 16.0             [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0              [get_ports ring_out_*]
set_output_delay {*}$ring_clock -max $ring_output_max [get_ports scan_out[8]]
set_output_delay {*}$ring_clock -min 0.0              [get_ports scan_out[8]]

# scan_en also reaches the ring's scan flops.
set_input_delay {*}$ring_clock -max $input_max -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0.0        -add_delay [get_ports scan_en]

# ==============================================================================
# Resets
# ==============================================================================

# rst_n and ring_rst_n are asserted asynchronously and released through each domain's
# own two-stage synchronizer (bypassed in test mode). Each is bound to one core period
# from its pin to every reset pin it reaches, and hold has no meaning for an
# asynchronous input. The zero input delay only ties the pin to its domain's clock.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
set_max_delay 12.66 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ==============================================================================
# Crossings between clk and ring_clk
# ==============================================================================

# The clocks are asynchronous. Configuration crosses as held data behind a toggle
# through a two-stage synchronizer, and status alike in the other direction. One
# core period bounds each crossing's wire, and hold between unrelated clocks has no
# meaning.
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
