.. ----------------------------------------------------------------------------
.. loop_adders.rst    Gate adders for the correction loop
.. ----------------------------------------------------------------------------

====================================
Gate adders for the correction loop
====================================

1 Cause
=======

Synthesis maps the adders to the kit's full and half adders (synth-6,
``ADDER_MAP_FILE``), which brought the netlist from 83,432 to 49,366 cells
and made the outline inside the bounding box routable (run R7). The
correction loop lost its margin with it. Its sums are compressor trees, and
``extract_fa`` turns each 3:2 stage into an ``fa`` cell whose SUM output
takes 1.0 to 1.3 ns at ss. The worst path of R7 after placement repair
passes five of them in series::

         5    0.031    0.256    0.806    0.806 ^ u_loop/square_c_i[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
         1    0.004    0.103    1.217    2.522 ^ u_loop/_29970_/SUM (sky130_fd_sc_hd__fa_1)
         1    0.012    0.155    1.156    3.805 ^ u_loop/_30244_/SUM (sky130_fd_sc_hd__fa_2)
         1    0.009    0.170    1.004    4.809 v u_loop/_30270_/SUM (sky130_fd_sc_hd__fa_2)
         1    0.006    0.185    1.119    5.928 v u_loop/_30584_/SUM (sky130_fd_sc_hd__fa_1)
         1    0.004    0.167    1.131    7.059 v u_loop/_30646_/SUM (sky130_fd_sc_hd__fa_1)
    ...
                       0.199    0.000   11.847 v u_loop/combine_k[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                        -0.088   slack (VIOLATED)

All 13 failing endpoints of R7 at that stage are in the loop (``combine_k``,
``commit_e_q``), and the canceller's ``regenerated_i`` and ``enhanced_i``
are within 0.11 ns. On the global route after repair, registers of the loop
and the canceller fail by up to 0.433 ns. With synth-5, whose sums were all
gates, the block met timing with 1.445 ns to spare after placement repair
(run L1).

2 Fix
=====

``LOOP_ADDERS=fast`` runs synthesis through ``flow/synth_adders.tcl``,
which leaves the modules ``correction_loop`` and ``canceller`` out of the
full-adder extraction, so ABC maps their sums to gates as in synth-5. Every
other module keeps the kit's adders. The script replaces the pass of that
name before it sources ORFS's synthesis script, and fails when a module
name matches nothing. The RTL is unchanged. The setting is off by default
and part of the synthesis stage's inputs, so a change reruns synthesis.

3 Runs
======

Four mappings were tried. M1 and M3 went from synthesis to placement repair
in their own build folders at three threads, on outline L5 and the flow
files of this commit:

* M1: the loop and the canceller without full-adder extraction
  (``LOOP_ADDERS=fast``), continued to the clock tree stage,
* M2: the loop alone, synthesis only,
* M3: only the input cones of the failing registers without extraction
  (``combine_k``, ``combine_a_i``, ``combine_a_q``, ``commit_e_i`` and
  ``commit_e_q`` of the loop, ``regenerated_i`` and ``regenerated_q`` of the
  canceller), each cone traced back through gates to the registers by a
  trial version of the script that is not kept,
* M4: the cones of M3 and those of the next registers within 0.5 ns in R7
  (``power``, ``scale_reciprocal``, ``core_z_i`` and ``core_z_q`` of the
  loop, and ``enhanced_i``, ``enhanced_q``, ``scale_reciprocal``,
  ``combine_a_i`` and ``combine_a_q`` of the canceller), synthesis only.

The synthesized netlists are compared below. Cells include the nine SRAMs,
and area is the standard-cell area from the ss library.

=====  =======  =========  ======  =========  =========  =========
Run    Cells    Area, um2  Loop    Loop       Canceller  Canceller
                           cells   area, um2  cells      area, um2
=====  =======  =========  ======  =========  =========  =========
L1     83,432   518,700    n/a     n/a        n/a        n/a
R7     49,366   447,831    17,631  169,190    5,707      52,635
M1     71,348   496,873    34,896  207,025    10,403     63,757
M2     66,662   485,448    34,896  207,025    5,717      52,333
M3     58,443   470,416    26,446  191,293    5,969      53,117
M4     64,830   486,306    29,675  199,070    9,127      61,231
=====  =======  =========  ======  =========  =========  =========

The other units differ from R7's by less than 100 cells in all. M1 keeps
35% of synth-6's saving in cells and 31% in area, M3 73% and 68%.

The placement figures are given below, setup at ss with ideal clocks on
placement estimates after placement repair, and the utilization of the free
core and of the hub from ``scripts/check_floorplan.tcl`` on the repaired
placement.

=====  =========  =======  ========  ==========  =========  =========  ======  ======
Run    Setup, ns  TNS, ns  Hold, ns  Area, um2   Loop       Canceller  Core    Hub
                                                 worst, ns  worst, ns
=====  =========  =======  ========  ==========  =========  =========  ======  ======
L1     +1.445     0.000    n/a       600,981     n/a        n/a        n/a     n/a
R7     -0.088     -0.530   +0.054    525,748     -0.090     +0.080     40.7%   54.5%
M1     +1.231     0.000    +0.052    578,058     +1.890     over +3    44.6%   57.4%
M3     +0.066     0.000    +0.054    550,118     +0.070     +0.080     n/a     n/a
=====  =========  =======  ========  ==========  =========  =========  ======  ======

The clock tree stage of M1 is compared with R7's below, with propagated
clocks on placement estimates.

=====  =========  =======  ========  ==========
Run    Setup, ns  TNS, ns  Hold, ns  Area, um2
=====  =========  =======  ========  ==========
R7     -0.031     -0.055   +0.096    549,528
M1     +0.814     0.000    +0.102    601,288
=====  =========  =======  ========  ==========

4 Diagnosis
===========

M1: the loop's worst endpoint moved from -0.090 to +1.890 ns
(``hold_v`` and ``combine_k``), and no canceller endpoint is within 3 ns.
The block's worst path is now in the pilot tracker, which keeps its full
adders::

         5    0.041    0.470    1.317    3.559 v u_tracker/_2124_/SUM (sky130_fd_sc_hd__fa_1)
         1    0.007    0.190    1.337    4.896 v u_tracker/_2221_/SUM (sky130_fd_sc_hd__fa_1)
         1    0.006    0.183    1.217    6.113 v u_tracker/_2187_/SUM (sky130_fd_sc_hd__fa_1)
         1    0.003    0.150    1.103    7.216 v u_tracker/_2110_/SUM (sky130_fd_sc_hd__fa_1)
    ...
                                         1.231   slack (MET)

The price is 52,310 um2 of placed cells (10%) and 22,187 instances, most
of them in the loop, whose placed area rose from 189,891 to 229,633 um2.
The hub stays below its 65% limit.

M3: the cones of the failing registers alone gain too little. The next
registers take their place at the same slack, ``power`` at +0.070 ns and
the canceller's ``enhanced_i`` at +0.080 ns, followed by ``core_z_i``,
``scale_reciprocal``, ``g_point`` and ``hold_power`` within 0.2 ns. R7 lost
0.345 ns between placement and the repaired global route, so M3 would fail
there as R7 did. M4 already costs 78% of M1's extra area, and the loop's
``g_point`` and ``hold_*`` registers, which stood at +0.13 to +0.24 ns in
M3, are not in its list, so it was not placed. The loop's near-critical
registers are spread over most of its pipeline, and only the whole module
regains a margin like synth-5's.

M1 is therefore the better mapping at placement, at the cost of about two
thirds of synth-6's saving. Section 5 shows that its margin does not
survive the global route.

5 Global route of M1
====================

M1 was made again on a new machine from commit 96bc5a5 (``make groute
LOOP_ADDERS=fast NUM_CORES=8`` in a scratch folder) and taken to the
global route. The balance route already overflowed on 6,259 edges (R7:
75), and the global-route stage stopped at its limit::

    overflow 6497
    setup_wns_ns  -2.192
    setup_tns_ns  -39.929
    Error: groute.tcl, 39 global route leaves 6497 overflowing edges

``runs/overflow_regions.tcl`` sorts the edges by region: 4,623 over an
SRAM, 1,285 in the hub, 532 in the strip, 33 in the north channels and
24 in the east arm. The loop and canceller sit in the hub, and the extra
22,000 gates spill their wires across the SRAMs beside it. The +0.814 ns
of the clock tree stage turns into -2.192 ns on the congested route, so
M1 is not taken. ``LOOP_ADDERS`` stays off by default.

6 Not checked
=============

M1 was not routed in detail. The trial
route of the placement (``flow/congestion.tcl``) was started on M1 and on
R7's placement and stopped in pin access for time, so it gave no figure.
Sign-off was not run, so its ``rtl`` and ``equiv`` checks have not seen
M1's netlist. M2 and M4 were not placed.
