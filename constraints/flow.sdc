# ------------------------------------------------------------------------------
# flow.sdc    Implementation settings, both modes timed together
# ------------------------------------------------------------------------------

# test_mode and scan_en stay free here, so that placement, the clock tree and
# repair see functional and shift paths at once.
set ::sdc_mode flow
