.. ----------------------------------------------------------------------------
.. routed_r5.rst    The flow rebuilt on a new machine, and a repair after the
..                  diodes
.. ----------------------------------------------------------------------------

===================================================================
The flow rebuilt on a new machine, and a repair after the diodes
===================================================================

1 Run
=====

The machine that held R4's databases was replaced, and with it the build
folder. Run R5 is the whole flow rebuilt by ``make`` in ``build/pnr`` from
a copy of the committed tree: the stages to the global route at commit
57b6a7a with eight threads (``make groute BUILD=build/pnr NUM_CORES=8
OVERFLOW_LIMIT=100``), the detailed route at commit 8720685, whose flow
files for the earlier stages are the same, at the fourteen threads that
the Makefile now pins for it (``DROUTE_THREADS``). Synthesis to the clock
tree took 9 minutes, the clock balance 18 (of which 13 for its reports
after the database), and the global-route stage 16.

2 Where R5 leaves R4
====================

Up to the clock tree R5 gives Q1's and R4's figures (setup +0.846 ns and
hold +0.100 ns after the tree, cell area 625,041 um2). The clock balance
reads a different first global route again, as R4 did against R3::

    R4: clock balance: 6858 pins from 3.130 to 3.995 ns (spread 0.865), target 3.620,
          predicted spread 0.305 and latest 3.786, 30 delay buffers out, 75 in
    R5: clock balance: 6858 pins from 3.116 to 4.022 ns (spread 0.906), target 3.606,
          predicted spread 0.315 and latest 3.781, 49 delay buffers out, 52 in

At the global-route stage (global-route parasitics, ss for setup, ff for
hold; ``reports/groute*_summary.txt``):

==========================================  ==========  ==========
Global-route stage                          R4          R5
==========================================  ==========  ==========
Overflowing edges, balance's first route    39          37
Overflowing edges, first route              47          52
Balanced tree spread on the fresh route     0.684 ns    0.781 ns
Setup WNS before the repair, ns             n/a         -0.739
Setup WNS after the repair, ns              -0.147      +0.234
Setup WNS after the diodes, ns              -0.319      -0.072 (TNS -0.174)
Hold WNS at ff, ns                          +0.062      +0.091
Diodes moved out of crowded squares         3,175       3,197
Instances                                   115,752     115,882
Cell area, um2                              653,891     653,765
==========================================  ==========  ==========

The repair resized 1,609 cells and added 443 buffers and 26 hold buffers.
The stage's own report (``reports/groute_timing.rpt``) lists 863 pins over
the slew limit at ss on the global route's wires after the diodes, most of
them diode pins on a few nets (the worst 2.34 ns), and 17 over their
capacitance limit, SRAM outputs first: the repair, which comes before the
antenna rounds, never sees the diodes.

3 A repair on a fresh global route after the diodes (study G1)
================================================================

``flow/grepair.tcl`` (``make grepair``, commit 8720685) opens a session of
its own on the global-route stage's database, routes the block globally
again, and repairs there (slew and capacitance margins 20%, setup margin
0.10 ns), so that its incremental route is the session's first and the
EST-0104 stop of a repair after the antenna rounds is avoided; diodes for
the nets it makes follow. On R5's global route (eight threads, 13
minutes)::

    overflow 61
    setup_wns_ns  -0.099            (the fresh route, before the repair)
    [INFO RSZ-0034] Found 1598 slew violations.
    [INFO RSZ-0035] Found 14 fanout violations.
    [INFO RSZ-0036] Found 95 capacitance violations.
    [INFO RSZ-0039] Resized 1495 instances.
    [INFO RSZ-0038] Inserted 374 buffers in 281 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    antenna round 6: 1 nets over the rule
    setup_wns_ns  -0.640
    setup_tns_ns  -0.677
    hold_wns_ns   0.048
    cell_area_um2 668348
    instances     118527

The pins over the slew limit on the global route's wires fell from 863 to
443, and those over their capacitance limit rose from 17 to 26. Setup,
which after the repair missed its 0.10 ns margin at one endpoint only,
ended at -0.640 ns with -0.677 ns in all, so on one or two endpoints; on
placement parasitics the same database reads +0.552 ns (the global-route
stage's: +0.611 ns), so the loss lies in the wires of the route that
follows the repair or in the six antenna rounds, of which the last five
each gave one diode to one net that stayed over the rule. Which endpoint
it was was not traced. A probe (one thread, scratch script) read the
stage's database, routed it globally once more as a whole (73 overflowing
edges) and read setup at ss in functional mode: -0.024 ns. The loss of
0.6 ns therefore lies in the wires of the stage's incremental routes, not
in its cells, and a whole global route at the stage's end is the next
step to try; how the antenna rule and the overflow stand on such a route
was not read. R5's detailed route had already started from the
global-route stage's database (``DROUTE_INPUT ?= groute``), and the stage
stays a study.

4 Detailed route
================

R5's detailed route (``flow/droute.tcl`` at 8720685, fourteen threads, on
the global-route stage's database) started at 13:45 and wrote its database
at 15:54: 2 h 08 min and 44 iterations (R4: 3 h 40 min and 29 iterations
at eight threads). Violations after each iteration::

    60082 41308 39309 16716 7344 3690 2411 1761 1374 1115 678 457 421 394
    307 294 250 331 191 137 93 46 39 39 39 59 22 22 5 5 5 5 2 2 2
    1 1 1 1 1 1 1 1 0

The last violation, from iteration 36 to 43, was one short on met1
between ``u_tracker/_2029_`` and VSS at (899.92, 388.72) um
(``reports/droute_drc.rpt-40.rpt``); the router cleared it in iteration
44. The route ends with 3,261,310 um of wire and 677,053 vias, and 76
nets over the antenna rule on its wires (``ANT-0002``; R4: 76), which the
antenna stage takes::

    [INFO ANT-0002] Found 76 net violations.
    [INFO ANT-0001] Found 86 pin violations.
    drc_count 0

5 Antenna stage (A5), lost
==========================

A5 is the antenna stage as committed (``flow/antenna.tcl``, two rounds,
fourteen threads) on R5's detailed route, from 15:54 to 17:34. Its lines::

    antenna round 1: 76 nets over the rule
    antenna round 1: 315 diodes placed, 0 nets unrouted
    guides: 157 nets to route: 127 in their guides from before the repair, 12 in the
            incremental route's, 18 in the boxes round their pins
    violations: 3226 717 514 265 195 161 149 110 100 63 63 1 1 0       (21 min)
    antenna round 2: 9 nets over the rule
    antenna round 2: 79 diodes placed, 0 nets unrouted
    guides: 188 nets to route: 152 in their guides from before the repair, 35 in the
            incremental route's, 1 in the boxes round their pins
    violations: 1319 298 198 43 43 10 10 ... 2 2 2 0                   (about 1 h 15 min)
    antenna rounds 2, 1 nets over the rule

The second round's detailed route spent most of its time in single tiles
on one thread ("stubborn tiles" iterations of 6 to 16 minutes each), where
the first round's took 21 minutes in all. One net stayed over the rule
after two rounds (R4's A4 left none).

While the stage wrote its database, its process was stopped by a command
meant for a second, scratch run of the stage (one round at twelve
threads, started as a stand-in while the second round lingered), since
both matched the same process pattern. No database was written, and the
waiting chain's ``make final`` started the stage again, which overwrote its
log before it too was stopped; the lines above were read from the log
before that. Rerun, the stage takes 1 h 40 min, which did not fit the
time left, so R5 has no antenna database and no final database from it.

6 Sign-off of R5's detailed route
=================================

With A5 lost, R5's final database was made from its detailed route
(``make final views FINAL_INPUT=droute``, eight threads, 4 minutes), which
the committed flow allows but does not take by default, and ``signoff run
signoff/okehampton_che.toml`` ran whole on it (twelve jobs, 20 minutes)::

    FAIL  antenna      0 of 1 items passed
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        44 of 45 items passed
    OPEN  clocks       14 of 16 items passed

and every other group, DRC, LVS, routing, equivalence, crossings, grid,
IR drop (0.05%, an estimate), power (142.98 mW at tt, an estimate) and
the function checks among them, passed; its ``record`` group failed,
since setup and the excepted endpoints (3,066, recorded 3,088) had moved
from the figures recorded for R4 with A2. The run was therefore made again
with ``--record`` (fourteen jobs, 21 minutes), with the antenna row back
in ``signoff/pending``::

    SIGNOFF OPEN okehampton_che (not signed off): 25 passed; open: antenna, slack,
      clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

and its figures replace R4 with A2's in ``runs/signoff.csv``. Against
the run recorded before:

==========================================  ==================  ==================
Sign-off figure                             R4 with A2          R5, no antenna stage
==========================================  ==================  ==================
Setup WNS at ss, ns                         -0.678 (56 ends)    -0.334 (8 ends)
Setup TNS at ss, ns                         -16.48              -0.947
Hold                                        pass                pass
Pins over the slew limit at ss              2,025               1,835
Pins over their capacitance limit at ss     37                  44
Nets over the antenna rule                  5                   76
Clock-pin slew at tt                        285.47 ps, 49 pins  218.15 ps, 32 pins
==========================================  ==================  ==================

Setup. The worst path runs from ``u_loop/g_point[3].distance_sum[7]`` to
``u_loop/hold_u[6]`` (``runs/routed_r5_paths.txt``); its last stage, a
``nand2_2`` driving 19 pins and 214.8 fF with a slew of 1.707 ns, takes
1.32 ns, most of the miss, as on R3's worst path: the last net carries
diodes that the repair on the global route did not see. The worst slew
pins at ss are ``u_loop/_37283_/A1`` and ``u_loop/_37261_/Y`` (2.533 ns);
the worst capacitance pins are ``u_ring/noc_word[8]/Q`` (294.6 fF, at
most 194.1) and the SRAM outputs (``u_tile1/u_grid_even/u_sram/dout0[2]``,
122.9 fF, at most 27.56). The antenna check lists 76 nets, as the router's
own check did; the antenna stage exists for them.

Own scripts on the same final database (two threads each, from the
copy of commit 8720685):

* ``make check-floorplan CHECK_STAGE=final``: passes, 39.6% of the free
  core, hub 52.8%, 7,017 scan flops in chains of 852, 870, 854, 858, 852,
  852, 852, 850 and 177.
* ``make scan-sim SCAN_DB=build/pnr/final.odb``: 9 passed, 0 failed (128
  bits a chain, none wrong; 72 s of simulation).
* ``make clock-figures`` (``CLOCK_STAGES`` cts and final)::

      cts, slow      PASS insertion 3.272 ns, PASS skew 0.283 ns, PASS ports 0.108 ns
      cts, fast      PASS insertion 1.432 ns, PASS skew 0.220 ns, PASS ports 0.051 ns
      final, slow    FAIL insertion 4.168 ns, FAIL skew 0.702 ns, PASS ports 0.289 ns
      final, fast    PASS insertion 1.589 ns, PASS skew 0.308 ns, PASS ports 0.114 ns

Revision B was not built on R5: it takes revision A's final database, and
R5's lacks the antenna stage.
