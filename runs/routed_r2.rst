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
