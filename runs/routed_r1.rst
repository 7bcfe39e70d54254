.. ----------------------------------------------------------------------------
.. routed_r1.rst    First routed layout of the raised hub
.. ----------------------------------------------------------------------------

=====================================
First routed layout of the raised hub
=====================================

1 Run
=====

Run R1 is the whole flow of the raised-hub outline in ``build/pnr``, at
eight threads, from the clock tree database of run Q1 (the same scripts up
to the clock tree). It repeats Q1's global route (43 overflowing edges,
within ``OVERFLOW_LIMIT`` 100) and detailed route, then tries the antenna
and repair stages that Q1 never reached. Its final database is the detailed
route with fill and no repair after routing (``FINAL_INPUT=droute`` in a
folder of its own, ``build/r1u``), because both later stages restarted the
detailed route from tens of thousands of violations and were stopped. That
database is revision A of this record, signed off in section 6, and revision
B is made from it (``runs/revision_b.rst``).

2 Detailed route
================

The route repeated Q1's to the violation: the counts after each iteration
were equal, so the flow repeats exactly at eight threads. It ended clean
after 22 iterations in 1 h 38 min::

    45506 34198 32228 12602 4571 2398 1657 1272 1093 865 396 149
    106 87 87 48 28 28 10 7 3 3 0
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 3125431 um.
    Total number of vias = 648270.

The stage now writes ``droute_main.odb`` at this point. The final database
of the stage (``droute.odb``) is that database with fill, written by the
stage's own closing steps from ``droute_main.odb`` after the antenna round
below was stopped. The stage's antenna rounds are now left out by default
(``ANTENNA_ROUNDS`` 0), and with that setting the stage makes exactly this
database.

3 Antennas
==========

``check_antennas`` found 805 nets and 943 pins over the rule. One round of
``repair_antennas`` was made with every placed cell locked, so that only the
diodes would move (Q1's unlocked rounds had legalized the whole block)::

    antenna repair: 86838 placed cells locked
    [INFO GRT-0012] Found 1074 antenna violations.
    [INFO GRT-0015] Inserted 3667 diodes.

The diodes were placed with no failure, but the detailed route that
followed restarted from 34,370 violations, about as many as Q1's 31,416
without the locks. The cause is the rerouting of the 1,074 long nets
through a full routed block, not the legalization. The round was stopped.
The 805 nets stand as a miss. A repair at the global route, before the
detailed route, is the fix, and needs a global route without overflow or a
repair stage there that does not route incrementally (section 7).

4 Repair on extracted wires
===========================

The repair stage (``flow/eco.tcl``) extracted the routed database in a
session of its own, which cured the bent wires of the study route
(``runs/hub_height.rst``, section 3). Its SPEF first lost the 775 clock nets
that share their driver's name::

    [WARNING STA-1652] build/pnr/eco_before_slow.spef line 411348, pin clk_branch_north_18:79 not found.

The SPEF reader took the net's nodes for pins of the cell. The stage now
renames those nets before it extracts (``flow/names.tcl``), as the final
stage did already. With the names apart, timing on extracted wires before
repair read:

==============================  ===========
Figure                          R1, routed
==============================  ===========
Setup WNS at ss, ns             -1.906
Setup TNS at ss, ns             -29.520
Hold WNS at ff, ns              -0.120
Slew violations                 2,021
Capacitance violations          53
==============================  ===========

``repair_design`` resized 1,880 cells and added 89 buffers, after which
only 4 endpoints missed setup and one resize met them (+0.089 ns); 22 hold
buffers met hold. The stage then unrouted the 5,330 nets of the 1,992
changed cells, and the detailed route restarted from 90,449 violations in
its first iteration. It was stopped. The slew misses come from the long
routed nets, so the repair belongs before the detailed route, on
global-route parasitics, where the flow now skips it because the route has
overflow.

5 Clock figures on the routed wires
===================================

The first figures in this section were wrong. ``scripts/clock_figures.tcl``
then annotated the extraction in the session that made it, and in that
session the clock tree's nets read no wire capacitance (``report_net`` on
``clk_branch_north_1``: wire capacitance 0.0000), which gave an insertion
delay of 2.469 ns and a skew of 0.863 ns at ss. The script now writes the
SPEF and reads it back, as sign-off does; the same database then gives:

==========================================  ===========  ===========  =======
Figure                                      ss           ff           Target
==========================================  ===========  ===========  =======
Insertion delay, ns                         4.238        1.629        3.5
Skew over register and SRAM clock pins, ns  1.243        0.495        0.6
Port registers from the mean, ns            0.559        0.249        0.3
==========================================  ===========  ===========  =======

(ss from the script on ``droute_main.odb``; ff from the same script reading
``eco_before_fast.spef``, the SPEF that the repair stage extracted from the
same wires.) Sign-off read a mean latency of 3.39 ns and a port register
0.573 ns from the mean at ss (section 6), in line with these.

At ss the late pins are the north tiles' (antennas 0 and 1: means of 4.03
and 4.10 ns) and the early ones those of antenna 3 at the east end of the
south arm (2.995 ns and up). The north arm's driver chain is routed round
the SRAMs: the net from ``clk_north_drive_2`` runs 2,520 um for a span of
587 um (``report_wire_length``), and the tree stage had given the north
branches two delay buffers each, balancing on placement estimates. Those
estimates follow the extracted arrivals poorly (correlation 0.22 over the
6,867 pins); global-route parasitics follow them closely (correlation 0.98,
standard deviation of the difference 0.065 ns). Both figures are from
``scripts/clock_compare.py`` on the pin dumps (``CLOCK_DUMP``) of the
clock-tree database with placement parasitics, of R1's global route, and of
the extracted wires above. The tree is therefore
balanced again on the global route (``flow/clock_balance.tcl``, run R2).

6 Sign-off
==========

The whole ``signoff run signoff/okehampton_che.toml -D build=build/r1u``
ran on the final database and GDS of run R1 in both modes. The routing, DRC
and LVS checks, whose pending rows still described the P6 study, passed and
failed only on those rows, which are now removed::

    FAIL  routing      6 of 7 items passed, 989 s
            fail pending/*: nothing fails under the pending row okehampton_che:routing: remove the row
    FAIL  lvs          11 of 12 items passed, 1126 s
            fail pending/*: nothing fails under the pending row okehampton_che:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1723 s
            fail pending/*: nothing fails under the pending row okehampton_che:drc: remove the row

The checks that fail on the design are listed in ``signoff/pending`` with
these figures:

===========  ==============================================================
Check        Run R1, revision A
===========  ==============================================================
antenna      805 nets over the rule (worst ratio 8,558, limit 400)
electrical   6,308 pins over 0.75 ns of slew at ss (worst 4.7 ns), 71 over
             their capacitance limit
slack        setup -1.913 ns at ss (69 endpoints), hold -0.149 ns at ff and
             -0.122 ns at tt (5 endpoints)
clocks       a port register 0.573 ns from the mean at ss (limit 0.5), 19
             of 100 over; clock-pin slew at tt passed
record       no row in ``runs/signoff.csv`` before this run
===========  ==============================================================

Every other check passed: lock, design, size, structure, placement, equiv,
crossings, grid, parasitics, corners, exceptions, constrained, sdc, bench,
power, ir, macros, coverage, gatesim, mutants, rtl and goals. The run's
figures::

    synth_cells=83423 die_area_um2=6.9968e+06 cell_area_um2=6.2504e+05
    wire_length_um=3.1254e+06 power_mw=141.75 setup_slack_ns=-1.9127
    hold_slack_ns=-0.14871

Power (141.75 mW at tt) and IR drop rest on the SRAMs' typical-only views
and the 5 mW each that the limits give them, so they are estimates. The run
was repeated with ``--record`` to write ``runs/signoff.csv``, and once more
with the pending rows rewritten, which ended::

    SIGNOFF OPEN okehampton_che (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

7 Not checked, and next
=======================

* The repair stage and the antenna round were stopped, so no repaired
  routed database exists. Next: repair on global-route parasitics with a
  second, whole global route after it (not an incremental one), and antenna
  repair at the same point.
* The clock skew at ss was measured, not corrected.
* The remaining 43 global-route overflow edges were not worked on.
