.. ----------------------------------------------------------------------------
.. routed_r3.rst    Diodes legalized without moving the hub's cells
.. ----------------------------------------------------------------------------

=================================================
Diodes legalized without moving the hub's cells
=================================================

1 Run
=====

Run R3 is the flow in ``build/pnr`` at eight threads from the global-route
stage, on run R2's clock balance database (``balance.odb``, unchanged). The
repair on the global route is R2's and gives the same figures (setup +0.344
ns, hold +0.102 ns, 431 buffers). Two things changed after it, in the
antenna rounds (``flow/antennas.tcl``, ``flow/diodes.tcl``,
``flow/groute.tcl``). A study copy, R3n, leaves the second out
(``DIODE_SPREAD=0``, seven threads, scratch folder).

2 Diagnosis of R2's detailed route
==================================

R2's detailed route stalled on met1 (``runs/routed_r2.rst``, section 4). Its
violation report after ten iterations was read against its global-route
database:

* 4% of the 6,236 violations after five iterations lie on a diode's net (262;
  diode nets are 1.3% of the nets), and 19% within 3 um of a diode.
* The cells at the violations' centres are nand2_1 (785 of 2,459 after ten
  iterations), nand3_1 (368), o22ai_1 (356), inv_1 (226) and xor2_1 (173),
  most of them in ``u_cancel`` and ``u_tracker``.
* In the 20 um squares with the most violations the cell area had risen from
  the clock tree database's 53-86% to 72-120%. In the square at x 860-880
  um, y 800-820 um (169 violations) there was no diode at all: its cells had
  grown from 52 to 71 (224 to 344 um2), by nand2_1 and nand3_1 cells moved in
  from beside it.
* From the balance database to R2's global-route database, 733 cells of the
  hub (x 840-940 um, y 600-880 um) moved 5 to 20 um and 150 moved 20 to 100
  um; over the whole block 1,955 and 185.

Cause. ``repair_antennas`` places each diode FIRM beside its gate and then
legalizes the placement, which holds a FIRM cell fixed and moves the other
cells out of its way. In the hub, where long nets end at small gates and one
net took up to 75 diodes, the legalization pushed the logic together and took
the free sites between cells that the router used to reach their pins. The
diodes' own count was a lesser part: R2's diagnosis (a crowd of diodes in a
200 um square) had measured the cells, not where they came from.

3 Fix
=====

* Every placed cell other than the diodes is locked while a round of
  ``repair_antennas`` legalizes. A diode with no free site within its reach
  stops the round (DPL-0036), and the round then legalizes the diodes alone
  within 1,000 um and routes their nets again, as before. Up to six rounds
  are made (R2: three).
* After the rounds, ``spread_diodes`` (``flow/diodes.tcl``) moves diodes out
  of each 20 um square whose cell area is over 65% of its rows: first to the
  square nearest the net's driver, else the nearest to the diode, whose area
  stays under 55%, within 120 um. A diode protects every gate of its net once
  the layer that joins them is made, so for the long nets that need many
  diodes it may stand at the driver's end. Nets that the move leaves over the
  rule get diodes beside their gates in up to three more rounds.

Result at the global-route stage (global-route parasitics)::

    antenna round 1 stopped at DPL-0036: diodes legalized within 1,000 um, 3236 diode nets routed again
    antenna round 1: 91 nets over the rule
    antenna round 2: 15 nets over the rule
    ...
    antenna round 6: 0 nets over the rule
    diode spread: 3922 diodes moved (3470 beside their driver) out of 467 squares over 65% of their rows,
      102 found no square under 55% within 120.0 um
    diode spread: 126 nets over the antenna rule
    antenna round 1: 1 nets over the rule
    antenna round 2: 0 nets over the rule

==========================================  ==========  ==========  ==========
Global-route stage                          R2          R3n         R3
==========================================  ==========  ==========  ==========
Cells locked while diodes legalize          no          yes         yes
Diodes moved out of crowded squares         no          no          yes
Hub cells moved 5-20 / 20-100 um            733 / 150   41 / 26     41 / 26
Instances                                   114,609     115,844     116,650
Nets over the antenna rule                  0           0           0
Setup WNS at ss, ns                         +0.038      +0.263      -0.044
Hold WNS at ff, ns                          +0.095      +0.073      +0.055
Cell area, um2                              651,032     654,122     656,139
==========================================  ==========  ==========  ==========

Cells, diodes and cell area in squares (``scripts/square_density.tcl``; each
cell counts in the square of its origin; R2's figures from
``runs/routed_r2.rst``):

=========================  ===========  ===================  ===================  ===================
Square (um)                Clock tree   R2                   R3n                  R3
=========================  ===========  ===================  ===================  ===================
x 800-1000, y 600-800      50.7%        741 diodes, 56.1%    1,302 diodes, 59.4%  293 diodes, 53.1%
x 800-1000, y 800-1000     37.1%        589 diodes, 40.7%    894 diodes, 42.9%    439 diodes, 40.0%
x 1600-1800, y 400-600     39.7%        689 diodes, 45.6%    703 diodes, 45.7%    465 diodes, 44.2%
x 800-1000, y 200-400      41.1%        337 diodes, 43.8%    341 diodes, 43.5%    289 diodes, 43.2%
x 860-880, y 360-400       58.3%        n/a                  4 diodes, 65.5%      6 diodes, 66.2%
x 860-900, y 620-680       68.0%        n/a                  134 diodes, 83.4%    9 diodes, 70.3%
x 860-900, y 740-860       75.2%        n/a                  406 diodes, 96.4%    83 diodes, 79.6%
=========================  ===========  ===================  ===================  ===================

Locking the cells stopped the push (67 hub cells moved 5 um or more, against
883), but without the move R3n's diodes filled the free sites of the crowded
squares instead (96.4% in the last). With the move, those squares stand
within 5 points of the clock tree database. The move costs diodes (806 more
than R3n, for the 126 nets it left over the rule) and 0.3 ns of setup on
global-route parasitics (R3n +0.263 ns, R3 -0.044 ns); where that loss lies
was not traced.

4 Detailed route
================

The detailed route of R3's global-route database (``flow/droute.tcl``, eight
threads) ended with no violation after 35 iterations, in 3 h 10 min of
routing (``DRT-0267``: elapsed 03:09:44, peak 7.4 GB). R3n's copy, routed
beside it at seven threads, was stopped after five iterations, since it
trailed R2. Violations after each iteration::

    R3:  60926 40242 39334 16641 7401 3905 2386 1840 1407 1095
           741   447   324   193  177  171  170  170   77   39
            34    33    33    33   33   33   33   15   11   11
            11    11     8     8    0
    R3n: 61112 41486 39071 17740 7890   (stopped)
    R2:  54638 42616 40887 18660 8895 6236 4829 3991 3592 3173 2459 1825 1261   (stopped)
    R1:  45506 34198 32228 12602 4571 2398 1657 1272 1093  865  396  149  106
            87    87    48    28   28   10    7    3    3    0

After fifteen iterations 171 violations were left, 135 of them on met1 and
more than 100 in the 40 by 80 um at x 800-840, y 780-860 um (``u_cancel``);
the last 33, from the twenty-first to the twenty-sixth iteration, were 20
there and pin-to-rail shorts on met1 elsewhere, and the stubborn-tile
iterations cleared them. R3 routed about twice as long as R1, whose
placement had no repair and no diode.

Wire: 3,256,625 um (met1 926,186, met2 1,170,935, met3 664,446, met4
495,058). The router's own antenna check on the routed wires finds 68 nets
(74 pins) over the rule, which no round on the routed wires repairs
(``ANTENNA_ROUNDS`` 0): each such round restarts the detailed route
(runs/routed_r1.rst).

5 Sign-off of revision A
========================

``make final views`` on R3's detailed-route database, then the whole
``signoff run signoff/okehampton_che.toml`` (seven cores, recorded in
``runs/signoff.csv``)::

    SIGNOFF OPEN okehampton_che (not signed off): 25 passed; open: antenna, slack, clocks, electrical

DRC, LVS, routing, equivalence, rtl, structure, crossings, grid, IR drop
(0.047%, an estimate), power (143.40 mW at tt, an estimate), the function
checks and the port-register skew pass. The misses, each in
``signoff/pending``, against run R1's:

==========================================  ==================  ==================
Sign-off figure                             R1                  R3
==========================================  ==================  ==================
Setup WNS at ss, ns                         -1.913 (69 ends)    -0.370 (5 ends)
Hold WNS, ns                                -0.149              +0.047 (pass)
Pins over the slew limit at ss              6,308               2,087
Pins over their capacitance limit at ss     71                  40
Nets over the antenna rule                  805                 68
Port register from the mean at ss, ns       0.573 (fail)        0.200 (pass)
Clock pins over 150 ps of slew at tt        0                   45
Wire, um                                    3,125,430           3,256,630
==========================================  ==================  ==================

Setup. The worst path runs from ``u_loop/g_point[1].distance_sum[11]`` to
``u_loop/hold_v[5]``; 5 of 15,410 endpoints miss, by 1.146 ns in all. On
global-route parasitics the stage read -0.044 ns.

Slew and capacitance. The worst slew pin is
``u_loop/g_capture[0].w_q[0]/D`` (3.431 ns at ss), a capture register of the
loop at the end of a long net from a tile, and the worst capacitance an SRAM
output, ``u_tile2/u_grid_even/u_sram/dout0[23]`` (121 fF, at most 27.56).
The repair on global-route parasitics ran before the antenna rounds (a
repair after them stopped with EST-0104, ``runs/routed_r2.rst``), so it saw
none of the diodes, nor the branches to the diodes that the spread moved
away from their gates. The worst slew net, ``net1288`` (a ``buf_12``
driving that one register), carries 46 diodes and 4,044 um of wire; the last
net of the worst setup path, ``u_loop/slice_v[5]`` (a ``nand2_1`` driving
one register), carries 24 diodes, 465 um of wire and 128 fF, and its 1.66 ns
stage is most of the miss (``runs/routed_r3_paths.txt``). Of the 297 nets
whose pins exceed the slew limit at ss, 99 carry diodes, 33 of them ten or
more; the other 198 carry none, and their cause was not traced.

Clock-pin slew. 45 register clock pins exceed 150 ps at tt, the worst
426.76 ps at ``u_loop/g_capture[0].q[3]/CLK``. Its clock gate copy
``u_loop/g_capture[0].u_gate/u_cell_2`` (``sdlclkp_4``) drives 13 registers
and an antenna diode over 195 by 193 um, with 607 um of wire, where the tree
stage meant a copy for at most eight registers within 50 um. How the copy's
registers came to be spread so far was not traced in this run.

Clock figures (``make clock-figures``, ``scripts/clock_figures.tcl``, which
reads the SPEF back as sign-off does):

==========================================  ===========  ===========  =======
Figure                                      ss           ff           Target
==========================================  ===========  ===========  =======
Insertion delay, ns                         4.084        1.492        3.5
Skew over register and SRAM clock pins, ns  0.763        0.243        0.6
Port registers from the mean, ns            0.207        0.073        0.3
==========================================  ===========  ===========  =======

R1's were 4.238, 1.243 and 0.559 ns at ss. The balance on the global route
read a skew of 0.430 ns there; the detailed route's wires differ from the
global route's, and the north arm's driver chain is still routed round the
SRAMs.

6 Repair on extracted wires, stopped
====================================

The repair stage (``flow/eco.tcl``, ``make eco``) ran on R3's detailed-route
database once both sign-off runs had been started. On its extracted wires
it read setup -0.368 ns at ss and hold +0.046 ns at ff, as sign-off did::

    [INFO RSZ-0034] Found 882 slew violations.
    [INFO RSZ-0036] Found 58 capacitance violations.
    [INFO RSZ-0039] Resized 781 instances.
    [INFO RSZ-0038] Inserted 139 buffers in 415 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 921 cells new, resized or moved, 2542 nets unrouted

The detailed route of the unrouted nets started from 100,199 violations in
its first iteration (R1's repair: 90,449 after 1,992 changed cells), a
route of hours, and was stopped. The repair therefore still belongs before
the detailed route, after the diodes: on the global route that needs a
session whose first incremental route follows the antenna rounds, or a
repair that does not use the incremental route.

7 Own scripts on the final database
===================================

* ``make scan-sim SCAN_DB=build/pnr/final.odb``: all nine chains shift 128
  bits with none wrong (8 in ``clk`` of 850 to 870 flops, 1 in ``ring_clk``
  of 177), 79 s of simulation.
* ``make fourstate``: no control output unknown after reset (6 passed).
* ``make check-floorplan CHECK_STAGE=final`` and ``make check-floorplan-b``
  fail, each on one item::

      utilization_pct              39.8
      hub_utilization_pct          52.9
      FAIL utilization is listed as a miss in scripts/floorplan_pending but is met

  The script measures the cells of the stage it reads. With R3's repair
  buffers, delay buffers and diodes they fill 39.8% of the free core, within
  its 10-point window round 45%, so the listed miss, written for the
  synthesized (30.2%) and placed (34.3%) figures, reads as stale. The
  outline still follows from the synthesized area at 30.2%; the pending
  entry is not stage-aware, which is left open.
