.. ----------------------------------------------------------------------------
.. routed_r2.rst    Clock balance, repair and antennas on the global route
.. ----------------------------------------------------------------------------

=========================================================
Clock balance, repair and antennas on the global route
=========================================================

1 Run
=====

Run R2 is the whole flow in ``build/pnr`` at eight threads from the clock
tree stage, whose script was only split (its procedures moved to
``flow/clock_procs.tcl``): the stage wrote a database equal byte for byte to
run R1's. Two things changed after it, both found on run R1
(``runs/routed_r1.rst``, sections 3 to 5):

* a clock balance stage on a first global route (``flow/balance.tcl``,
  ``flow/clock_balance.tcl``);
* the global-route stage repairs slew, capacitance, setup and hold on
  global-route wires and places antenna diodes before the detailed route
  (``flow/groute.tcl``, ``flow/antennas.tcl``), where R1 went from an
  overflowing global route straight to the detailed route.

2 Clock balance
===============

Diagnosis. Sign-off read R1's tree at 1.243 ns of skew at ss, against 0.283
ns on the placement estimates on which the tree stage had balanced it. The
late pins were the north tiles', whose arm driver is routed round the SRAMs
(2,520 um for a span of 587 um), and which the tree stage had given two
delay buffers a branch. Placement estimates follow the extracted arrivals
with a correlation of 0.22, global-route parasitics with 0.98
(``scripts/clock_compare.py``).

Fix. The balance stage routes the clock tree database globally, reads each
register and SRAM clock pin's arrival at ss on global-route parasitics, and
visits the tree from the root. Each cell that is not itself a delay buffer
has its pins' mean arrival brought toward a common target by taking out
delay buffers of the chain directly ahead of it or by adding up to two
``clkbuf_8`` ahead of it, each counted as 0.28 ns. The target is chosen
among candidates 10 ps apart for the least predicted spread. The stage then
legalizes and writes its own database; the global-route stage routes the
balanced tree afresh.

Result, at ss on global-route parasitics::

    clock balance: 6858 pins from 3.122 to 4.046 ns (spread 0.924), target 3.612,
      predicted spread 0.294 and latest 3.766, 32 delay buffers out, 78 in
    (global-route stage, balanced tree routed afresh)
    clock balance: 6858 pins from 3.398 to 3.811 ns (spread 0.413), ...  (not applied)

The spread fell from 0.924 to 0.413 ns, not to the predicted 0.294 ns: a
fresh global route does not route every clock net as before. A second round
was tried on a scratch copy with a third global route: it read 0.455 ns
before that round and 0.636 ns after it, so one round is kept.

The balance has a stage of its own because a session that had edited the
tree and then repaired timing in an incremental global route stopped with
EST-0104 (inconsistent parasitics state); section 3 gives the rule found.

3 Repair and antennas on the global route
=========================================

The global route of the balanced tree leaves 44 overflowing edges (limit
100). Each incremental route after it allows the overflow and makes three
extra iterations (``-allow_congestion -congestion_iterations 3``), where an
incremental route without them had not ended after 28 minutes.

Repair, in the first incremental route of the session (a repair started in
any later incremental route, after the antenna rounds' or after another,
stopped with EST-0104)::

    [INFO RSZ-0034] Found 1725 slew violations.
    [INFO RSZ-0036] Found 56 capacitance violations.
    [INFO RSZ-0039] Resized 1619 instances.
    [INFO RSZ-0038] Inserted 431 buffers in 933 nets.
    [INFO RSZ-0040] Inserted 4 buffers.            (setup, margin 0.25 ns)
    [INFO RSZ-0032] Inserted 10 hold buffers.      (hold, margin 0.10 ns)

Antennas, up to three rounds of ``repair_antennas -iterations 5
-ratio_margin 30``, with the SRAM input pins given an antenna gate area in
the run-time LEFs. The first round stopped at a diode that could not be
legalized within 500 sites (DPL-0036); its diodes were legalized within
1,000 um and their nets routed again, and the next rounds went on::

    [INFO GRT-0012] Found 1211 antenna violations.
    [INFO GRT-0302] Inserted 240 jumpers for 210 nets.
    antenna round 1: 128 nets over the rule
    antenna round 2: 2 nets over the rule
    antenna round 3: 0 nets over the rule

The rounds added 5,771 instances, nearly all diodes. Setup margin: a trial
on a scratch copy with the repair ahead of the antennas at a margin of
0.05 ns lost 0.24 ns of setup to the diodes, so the repair keeps 0.25 ns.

========================================  ==========  ==========  =========
Global-route parasitics                   Before      Repaired    Diodes in
========================================  ==========  ==========  =========
Setup WNS at ss, ns                       -0.532      +0.344      +0.038
Hold WNS at ff, ns                        +0.005      +0.102      +0.095
Cell area, um2                            625,674     636,591     651,032
Instances                                 108,377     108,838     114,609
========================================  ==========  ==========  =========

Clock figures on the stage's database (``make clock-figures`` with
``CLOCK_STAGES=groute``, global-route parasitics): at ss insertion 3.834 ns
(over the 3.5 ns target), skew 0.430 ns, port registers 0.180 ns from the
mean; at ff 1.635, 0.279 and 0.107 ns.

4 Detailed route
================

The detailed route of the stage's database (``flow/droute.tcl``, eight
threads) converged far more slowly than R1's. Violations after each
iteration, against R1's::

    R2: 54638 42616 40887 18660 8895 6236 4829 3991 3592 3173 2459 1825 1261
    R1: 45506 34198 32228 12602 4571 2398 1657 1272 1093  865  396  149  106
        (R1 went on: 87 87 48 28 28 10 7 3 3 0)

Iterations took 10 to 18 minutes each, against R1's 1 h 38 min for all 23.
The route was stopped in its fourteenth iteration, 3 h 38 min after it
started, so that the session's records could land; R2 has no detailed-route
database, and nothing after this stage was run on it.
After five iterations (``droute_drc.rpt-5.rpt``) the 6,236 violations were
4,140 shorts, 2,081 metal spacings and 15 cut spacings, 79% of them on met1
(the pin layer) and 20% on met2, and they crowded into the hub: 1,782 in the
200 um square at x 800 to 1,000 um and y 600 to 800 um, at the mouth of the
east channel, and 785 in the square below it.

Diagnosis. The antenna rounds put their diodes beside the gates of long
nets, and the nets that run from the hub to the arms end there. Cells in
four of the crowded squares, from the clock tree database to the stage's
(``scripts/square_density.tcl`` on ``cts.odb`` and ``groute.odb``):

=========================  ============  ===========  =======  ============
Square (um)                Cells before  Cells after  Diodes   Cell area
=========================  ============  ===========  =======  ============
x 800-1000, y 600-800      2,576         3,335        741      50.7 to 56.1%
x 800-1000, y 800-1000     1,654         2,225        589      37.1 to 40.7%
x 1600-1800, y 400-600     1,692         2,424        689      39.7 to 45.6%
x 800-1000, y 200-400      2,778         3,135        337      41.1 to 43.8%
=========================  ============  ===========  =======  ============

Each diode adds a pin to reach on met1 among cells that were already the
densest of the block, while its area is small. R1, with no diode and no
repair, routed the same placement in 23 iterations.

Study: repeaters every 500 um. A copy of the global-route stage on the
same balanced database, with ``repair_design -max_wire_length 500`` in the
repair (scratch folder, six threads), was run to see whether shorter nets
need fewer diodes:

==========================================  ============  ============
Global-route stage                          R2            500 um study
==========================================  ============  ============
Instances after repair                      108,838       109,704
Antenna violations before the rounds        1,211         1,188
Diode nets routed again in round 1          3,236         2,381
Instances after the antenna rounds          114,609       113,407
Diodes in the square x 800-1000, y 600-800  741           366
Cell area in that square                    56.1%         54.3%
Setup WNS at ss after the diodes, ns        +0.038        -0.873
Hold WNS at ff after the diodes, ns         +0.095        +0.076
==========================================  ============  ============

The repeaters halve the diodes in the crowded square but leave nearly as
many nets over the rule, since a 500 um segment on met3 still exceeds the
ratio at a small gate, and setup falls to -0.873 ns once the diodes are in,
which the repair, held to the session's first incremental route, cannot
answer. Its detailed route was not tried.

Next. Keep the diodes out of the hub's crowded squares (a placement padding
or a soft blockage there during the antenna rounds), and repair setup after
the antenna rounds in a session of its own (whose fresh global route must
then be checked for antennas again); judge the diode count, the
squares' density and setup at the global route before another detailed
route.
