# ------------------------------------------------------------------------------
# pins.tcl    Port placement by interface and edge
# ------------------------------------------------------------------------------

# Positions come from floorplan.tcl. Pins on vertical edges are met3 and pins on
# horizontal edges met2, each centred on a routing track.

set pin_length 1.2

# Ports matching each pattern, buses in bit order
proc ports {args} {
    set found {}
    foreach pattern $args {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
        if {![llength $names]} { error "no port matches $pattern" }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

proc on_track {value offset pitch} {
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Pins along an edge facing west or east at x, from y0 upward at a pitch
proc place_column {names x y0 pitch side} {
    set y $y0
    foreach name $names {
        if {$name ne ""} {
            set x_centre [expr {$side eq "west" ? $x + $::pin_length / 2 : $x - $::pin_length / 2}]
            place_pin -pin_name $name -layer met3 -location [list $x_centre [on_track $y 0.34 0.68]] \
                -pin_size [list $::pin_length 0.30]
        }
        set y [expr {$y + $pitch}]
    }
}

# Pins along the south edge, from x0 westward at a pitch
proc place_row {names x0 pitch} {
    set x $x0
    foreach name $names {
        place_pin -pin_name $name -layer met2 -location [list [on_track $x 0.23 0.46] [expr {$::pin_length / 2}]] \
            -pin_size [list 0.28 $::pin_length]
        set x [expr {$x - $pitch}]
    }
}

# ==============================================================================
# FFT cells
# ==============================================================================

# The notch's west-facing edge, within its lowest fft_pin_span, where the strip
# carries the input registers
set fft_ports [ports fft_valid fft_sym_start fft_type* fft_i* fft_q*]
set fft_pitch [expr {($fft_pin_span - 10.0) / ([llength $fft_ports] - 1)}]
place_column $fft_ports $notch_x [expr {$notch_y + 5.0}] $fft_pitch east

# ==============================================================================
# West edge of the corner
# ==============================================================================

# Core-layer cells, clock and reset, register ring and test, in that order upward
# from above the look-ahead SRAM. An empty name leaves a gap between groups.
set west_ports [concat \
    [ports cl_valid cl_first cl_i* cl_q* cl_csi*] {{} {}} \
    [ports rst_n clk] {{} {}} \
    [ports ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*] {{} {}} \
    [ports test_mode scan_en scan_in* scan_out*]]
set west_y0    [expr {$lookahead_top + $west_pin_gap}]
set west_y1    [expr {$hub_y1 - $west_pin_gap}]
set west_pitch [expr {($west_y1 - $west_y0) / ([llength $west_ports] - 1)}]
place_column $west_ports 0.0 $west_y0 $west_pitch west

# ==============================================================================
# South edge of the corner
# ==============================================================================

# Enhanced-layer cells at the east end, beside the east channel's mouth and clear
# of antenna 2's lower SRAM
set el_ports [ports el_valid el_first el_i* el_q* el_csi*]
place_row [lreverse $el_ports] [expr {$hub_x1 - $sram_halo - 2.0}] $el_pin_pitch
