# ------------------------------------------------------------------------------
# shift.sdc    Scan shift mode settings
# ------------------------------------------------------------------------------

set ::sdc_mode shift

# Test inputs
# The tester holds both high through shift, which selects every scan flop's scan input
# and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
