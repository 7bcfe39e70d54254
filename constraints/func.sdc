# ------------------------------------------------------------------------------
# func.sdc    Functional mode settings
# ------------------------------------------------------------------------------

set ::sdc_mode func

# Test inputs
# The chip holds both low in mission mode, which bypasses no synchronizer and selects
# every scan flop's functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
