# ------------------------------------------------------------------------------
# stages.tcl    Settings from placement repair to hand-off views
# ------------------------------------------------------------------------------

# Read after settings.tcl.

set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# ==============================================================================
# Cells
# ==============================================================================

# Probe cells carry metal on every layer, and the lpflow cells belong to other
# supplies.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

set port_buffer   sky130_fd_sc_hd__buf_4
set tie_cells     {sky130_fd_sc_hd__conb_1/LO sky130_fd_sc_hd__conb_1/HI}
set diode_cell    sky130_fd_sc_hd__diode_2
set fill_cells    {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells   {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                   sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# ==============================================================================
# Clock tree
# ==============================================================================

set tree_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_root_buffer  sky130_fd_sc_hd__clkbuf_16
set sink_cluster_size 30
set sink_diameter     100
set clock_gate_cell   sky130_fd_sc_hd__sdlclkp_4
set sram_driver_cell  sky130_fd_sc_hd__clkbuf_16
set delay_buffer_cell sky130_fd_sc_hd__clkbuf_8
set branch_inverter   sky130_fd_sc_hd__clkinv_8
set trunk_inverter    sky130_fd_sc_hd__clkinv_16
set tree_inverters    [list $branch_inverter $trunk_inverter]

# Tree shape
set leaf_sinks        24
set branch_fanout     10
set trunk_fanout      5
set arm_stage         700

# Correction loop, clocked from the hub wherever it is placed
set loop_instances    u_loop/*

# Gate copies
# Sign-off holds clock-pin slew to 150 ps at tt. A copy of sdlclkp_4 reaches
# that near 45 fF: eight registers within 50 um load it with about 35 fF,
# where 24 within 150 um gave up to 458 ps (run P6).
set gate_fanout       8
set gate_span         50

# ==============================================================================
# Timing repair
# ==============================================================================

# Hold is repaired with margin at the fast corner, because the final figures come
# from extracted wires that are shorter than the estimates.
set setup_margin 0.05
set hold_margin  0.10

# ==============================================================================
# Routing
# ==============================================================================

set antenna_iterations   5
set antenna_ratio_margin 30
set route_threads        $num_cores

# ==============================================================================
# Extraction
# ==============================================================================

set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set rc_rules [list \
    slow    $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
    typical $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
    fast    $rc_rules_dir/rules.openrcx.sky130A.min.calibre]

# ==============================================================================
# Stage summary
# ==============================================================================

# Slack at ss and ff and cell area, written to reports/STAGE_summary.txt
proc stage_summary {stage} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    # Setup in functional mode, hold with the test inputs free
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
    unset_case_analysis [get_ports {test_mode scan_en}]
    set lines [list \
        [format "setup_wns_ns  %.3f" $setup_wns] \
        [format "setup_tns_ns  %.3f" $setup_tns] \
        [format "hold_wns_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
        [format "hold_tns_ns   %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
        [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]] \
        [format "instances     %d" [llength [$block getInsts]]]]
    set summary [open $::report_dir/${stage}_summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}
