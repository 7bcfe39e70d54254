.. ----------------------------------------------------------------------------
.. routed_r6.rst    The default flow rebuilt on a new machine, and diodes
..                  against buffers on long wires
.. ----------------------------------------------------------------------------

==========================================================================
The default flow rebuilt on a new machine, and buffers on long wires
==========================================================================

1 Run
=====

The machine that held R5's databases was replaced, and with it the build
folder. Run R6 is the default flow of commit 3c7da42 (whose flow files are
those of R5's commit 8720685) rebuilt by ``make final views BUILD=build/pnr
OVERFLOW_LIMIT=100`` from a copy of the committed tree, with the Makefile's
thread counts: eight for the stages to the global route, fourteen for the
detailed route and the antenna stage. Unlike R5, whose final database was
its detailed route, R6's final stage takes the antenna stage's database
(``FINAL_INPUT ?= antenna``), as ``make signoff`` does.

Synthesis to the clock tree took 9 minutes (20:42 to 20:51), the clock
balance 6 and the global-route stage 19.

2 Where R6 leaves R5
====================

The clock tree stage gives the same timing as R4 and R5 (setup +0.846 ns,
hold +0.100 ns on placement parasitics) with 625,046 um2 of cells (R5:
625,041; R4: 625,043), so it is not the same tree to the cell. The clock
balance reads a different first global route again::

    R5: clock balance: 6858 pins from 3.116 to 4.022 ns (spread 0.906), target 3.606,
          predicted spread 0.315 and latest 3.781, 49 delay buffers out, 52 in
    R6: clock balance: 6858 pins from 3.116 to 4.051 ns (spread 0.935), target 3.656,
          predicted spread 0.319 and latest 3.835, 60 delay buffers out, 56 in

At the global-route stage (global-route parasitics, ss for setup, ff for
hold; ``reports/groute*_summary.txt`` and ``reports/groute_timing.rpt``):

==========================================  ==========  ==========
Global-route stage                          R5          R6
==========================================  ==========  ==========
Overflowing edges, balance's first route    37          34
Overflowing edges, first route              52          46
Balanced tree spread on the fresh route     0.781 ns    0.460 ns
Setup WNS before the repair, ns             -0.739      -2.783
Setup WNS after the repair, ns              +0.234      +0.300
Setup WNS after the diodes, ns              -0.072      +0.057
Hold WNS at ff, ns                          +0.091      +0.086
Pins over the slew limit after the diodes   863         1,140
Pins over their capacitance limit           17          48
Diodes moved out of crowded squares         3,197       4,016
Instances                                   115,882     116,728
Cell area, um2                              653,765     656,244
==========================================  ==========  ==========

The repair resized 1,608 cells and added 481 buffers (934 nets) and 25
hold buffers.

3 Diodes on slow nets, and study W1
===================================

3.1 Where the slew misses are
-----------------------------

Of R6's 1,140 pins over the slew limit at ss on the global route after
the diodes, 721 are the diodes' own pins and 419 are other cells' pins
(``reports/groute_timing.rpt``). ``runs/diode_reach.tcl`` (a record's
tool: for every net with diodes it compares the half-perimeter of the
net's other pins with that of all its pins) reads on R6's global-route
database::

    nets with diodes 1010, diodes 7854
    half-perimeter of their other pins 428444 um, with the diodes 459858 um (+31415 um, +7.3%)
    nets stretched by more than 50 um: 239
    diodes a net 1         448 nets
    diodes a net 2-4       229 nets
    diodes a net 5-9        81 nets
    diodes a net 10-19     111 nets
    diodes a net 20+       141 nets
    most stretched nets (added um, net, diodes, other pins um, with diodes um):
           327  u_tile2/u_precomb/step\[3\]               66      323      650
           287  net1278                                   32      595      882
           269  net1205                                   26      600      869

So 252 nets carry ten diodes or more (one carries 66), and their diodes,
at about 1 fF each and moved up to 120 um away (``flow/diodes.tcl``),
load nets that the repair, which runs before the antenna rounds, has
already sized. The script stops on a database without diodes (seen on
R6's clock balance database: ``no net with diodes``).

The number of diodes a gate needs grows with the wire on the layer that
breaks the rule, and the repair on the global route has no limit on the
wire a driver reaches. A cap on it makes the repair buffer the long nets
before the antenna rounds: each buffer both drives a shorter wire and ends
the wire a gate sees.

3.2 Study W1: a 400 um wire cap in the repair on the global route
-----------------------------------------------------------------

W1 is the global-route stage on R6's clock balance database with
``repair_design -max_wire_length 400`` (the option ``GROUTE_MAX_WIRE``,
off by default; 400 um is revision B's cap for its bus repeaters), run
outside ``make`` in a scratch folder at two threads, while R6's detailed
route ran. Its repair found 943 long wires and added 1,773 buffers (R6:
481). On the global route:

==========================================  ==========  ==========
Global-route stage                          R6          W1
==========================================  ==========  ==========
Antenna violations on the first route       1,167       1,177
Nets left over the rule after round 1       77          29
Diode nets routed again after round 1       3,285       2,080
Diodes moved out of crowded squares         4,016       1,235
Nets with diodes                            1,010       968
Diodes                                      7,854       3,302
Nets with 20 diodes or more                 141         25
Pins over the slew limit after the diodes   1,140       383
  of them diode pins                        721         140
Pins over their capacitance limit           48          52
Setup WNS after the diodes, ns              +0.057      -0.110 (TNS -0.110)
Hold WNS at ff, ns                          +0.086      +0.094
Nets over the antenna rule at the end       0           1
Instances                                   116,728     113,457
Cell area, um2                              656,244     662,203
==========================================  ==========  ==========

The cap takes the diodes from 7,854 to 3,302 and the slew pins on the
global route from 1,140 to 383, for 5,959 um2 more cell area and one
setup endpoint 0.110 ns short. The first route's antenna count does not
fall: the cap shortens the wire each gate sees, so each violating gate
needs fewer diodes, rather than fewer gates violating.

A 500 um cap was studied once before, on R2's global route
(``runs/routed_r2.rst``, section 4, the study of repeaters every 500 um):
it halved the diodes in the most crowded square, but setup fell to
-0.873 ns after the diodes, and its detailed route was not tried. The
stage has changed since (diodes legalized with the other cells locked and
moved out of crowded squares), and W1's setup after the diodes is
-0.110 ns.

4 Detailed route
================

R6's detailed route (``flow/droute.tcl``, fourteen threads, on the
global-route stage's database) ran from 21:16 to 22:56, 1 h 38 min and
42 iterations (R5: 2 h 08 min and 44), with study W1's route beside it at
the lowest priority from 22:07. Violations after each iteration::

    60202 40656 38757 16729 7404 4315 2625 1905 1445 1077 580 303 209 171
    112 60 29 29 13 12 8 7 7 7 7 7 7 4 4 2 2 2 1 1 1 1 1 1 1 1 1 0

The route ends with 3,272,765 um of wire (R5: 3,261,310) and 679,308
vias (R5: 677,053), and 90 nets over the antenna rule on its wires (R5:
76), which the antenna stage takes::

    [INFO ANT-0002] Found 90 net violations.
    [INFO ANT-0001] Found 97 pin violations.
    drc_count 0

5 Antenna stage (A6)
====================

A6 is the antenna stage as committed (``flow/antenna.tcl``, up to two
rounds, fourteen threads) on R6's detailed route, from 22:56 to 00:04
(1 h 08 min; A5 on R5 took 1 h 40 min)::

    antenna round 1: 90 nets over the rule
    antenna round 1: 351 diodes placed, 0 nets unrouted
    guides: 170 nets to route: 142 in their guides from before the repair, 18 in the
            incremental route's, 10 in the boxes round their pins
    violations: 3184 643 584 202 149 149 139 120 89 64 64 15 15 2 2 2
                1 1 1 1 1 1 1 1 1 1 0                                   (about 57 min)
    antenna round 2: 7 nets over the rule
    antenna round 2: 69 diodes placed, 0 nets unrouted
    guides: 114 nets to route: 101 in their guides from before the repair, 11 in the
            incremental route's, 2 in the boxes round their pins
    violations: 982 291 200 89 6 6 0                                    (5 min)
    antenna rounds 2, 4 nets over the rule
    drc_count 0

Here the first round took the long tail (ten iterations with one
violation left, on one thread) and the second was short; on R5 (A5) it
was the other way round. Four nets stay over the rule
(``reports/antenna_antennas.rpt``): ``u_loop/square_c_q[0]``,
``u_tile0/u_grid_even/net1537``, ``net1909`` and ``net1915``, three of
them on the met1 side-area ratio (404.81 and 522.09 against 400) and one
on a cumulative ratio (8,185 against 6,960). The stage's own extraction
reads setup -0.434 ns at ss (TNS -0.593 ns) and hold +0.057 ns at ff,
with 657,295 um2 of cells. The final stage and the three corner views
took 6 minutes (eight threads).

6 Sign-off of R6 with A6
========================

``signoff run signoff/okehampton_che.toml --record -j 7 --out
build/signoff_r6a`` ran whole on R6's final database (the antenna stage's
database with fill, flow files of commit 3c7da42) from 00:10 to 00:30,
beside revision B's first try::

    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        44 of 45 items passed
    OPEN  clocks       14 of 16 items passed
    SIGNOFF OPEN okehampton_che (not signed off): 25 passed; open: antenna, slack,
      clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: DRC, LVS, routing, equivalence, crossings,
grid, IR drop (0.05%, an estimate), power (142.94 mW at tt, an estimate),
hold and the function checks among them. Its figures replace R5's in
``runs/signoff.csv``. Against the run recorded before:

==========================================  ====================  ====================
Sign-off figure                             R5, no antenna stage  R6 with A6
==========================================  ====================  ====================
Setup WNS at ss, ns                         -0.334 (8 ends)       -0.424 (2 ends)
Setup TNS at ss, ns                         -0.947                -0.585
Hold WNS, ns                                +0.093                +0.060
Pins over the slew limit at ss              1,835                 2,172
Pins over their capacitance limit at ss     44                    44
Nets over the antenna rule                  76                    4
Clock-pin slew at tt                        218.15 ps, 32 pins    303.42 ps, 53 pins
Clock skew (sign-off's figure), ns          n/a                   0.804
Cell area, um2                              653,765               657,295
Wire, um                                    3,261,310             3,264,225
==========================================  ====================  ====================

Setup. The worst path runs from ``u_loop/capture_valid[2]`` to
``u_loop/combine_a_i[10]`` (``runs/routed_r6_paths.txt``): a ``buf_4``
driving 19 pins and 276.3 fF takes 1.125 ns with a slew of 1.180 ns, a
``buf_2`` driving 10 pins and 102.3 fF takes 0.832 ns, and the last
``nand2_1`` drives 49.7 fF at a slew of 0.798 ns, which raises the
register's setup time to 0.723 ns. The misses are slew misses on the path,
which no repair after routing has taken. Slew. The worst pin is
``u_loop/g_capture[1].w_i[0]/D`` (3.207 ns at ss), with its net's diode
``ANTENNA_7557`` (3.054 ns). Of the 2,253 pins that sign-off's slew report
(``timing/func/ss_100C_1v60/max_slew.rpt``) lists over the limit at ss,
886 are diode pins (the check counts 2,172 pins). Capacitance. The worst pin is
``u_tile2/u_precomb/step[3]/Q`` (329.6 fF, at most 206.9): the net that
``runs/diode_reach.tcl`` found with 66 diodes and 327 um of wire added
by them on the global route (section 3.1); then ``u_input/_1122_/Y``
(269.1 fF) and the SRAM outputs (``u_tile2/u_grid_even/u_sram/dout0[14]``,
129 fF at tt, at most 27.56). Antenna: the four nets of section 5.

7 Own scripts on R6's final database
====================================

From the copy of the committed tree, two threads each, beside revision
B's run:

* ``make check-floorplan CHECK_STAGE=final``: passes, 39.8% of the free
  core, hub 53.0%, 7,017 scan flops in chains of 852, 870, 854, 858, 852,
  852, 852, 850 and 177.
* ``make scan-sim SCAN_DB=build/pnr/final.odb``: 9 passed, 0 failed (128
  bits a chain, none wrong; 51 s of simulation).
* ``make clock-figures`` (``CLOCK_STAGES`` cts and final)::

      cts, slow      PASS insertion 3.272 ns, PASS skew 0.283 ns, PASS ports 0.108 ns
      cts, fast      PASS insertion 1.432 ns, PASS skew 0.220 ns, PASS ports 0.051 ns
      final, slow    FAIL insertion 4.167 ns, FAIL skew 0.851 ns, PASS ports 0.290 ns
      final, fast    PASS insertion 1.513 ns, PASS skew 0.263 ns, PASS ports 0.089 ns

The balance stage's spread on R6's fresh global route (0.460 ns) was the
best of R3 to R6, yet the skew on the extracted wires is the worst (R5:
0.702 ns). The balance predicts on global-route wires, and the repair,
the diodes, the detailed route and the antenna stage come after it; which
of them moved the skew was not traced.

``runs/routed.png`` is now R6's final layout, drawn by
``scripts/layout_picture.py`` from the final DEF with the run-time layer
file of ``flow/final.tcl``.

8 Study W1's detailed route
===========================

W1's global-route database was routed in detail (``flow/droute.tcl``,
fourteen threads, at the lowest scheduling priority) from 22:07, beside
R6's detailed route, antenna stage, sign-off runs and revision B, so its
times say little. Violations after each iteration::

    60454 39863 39406 16605 7203 3885 2522 1954 1672 1569 798 636 522 449
    351 297 292 787 154 136 89 57 39 39 35 35 34 34 26 26 26 21 21 21 20
    20 9 9 9 7 7 7 7 6 6 1 1

It follows R6's route to the eighth iteration (R6: 1,905), then ends its
tail more slowly (R6 reached 7 at its 22nd iteration, W1 at its 40th).

The route ended clean after 48 iterations (22:07 to 01:30), with
3,257,949 um of wire (R6: 3,272,765), 677,497 vias and 90 nets over the
antenna rule on its wires (R6's detailed route: 90). Its final stage
was run on the detailed route (``FINAL_INPUT=droute``, eight threads, in
the scratch folder, with no antenna stage), and sign-off's electrical,
timing and antenna groups were run on it (``signoff run
signoff/okehampton_che.toml --only slack,electrical,clocks,antenna -D
build=FOLDER -j 14``, a partial run, so no sign-off and no record)::

    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        44 of 45 items passed
    OPEN  clocks       14 of 16 items passed
    SIGNOFF PARTIAL okehampton_che (not signed off): 0 passed; open: antenna, slack,
      clocks, electrical

==========================================  ====================  ====================
Sign-off figure                             R6 with A6 (whole)    W1, detailed route
==========================================  ====================  ====================
Setup WNS at ss, ns                         -0.424 (2 ends)       -0.104 (2 ends)
Setup TNS at ss, ns                         -0.585                -0.173
Hold WNS, ns                                +0.060                +0.087
Pins over the slew limit at ss              2,172                 1,173
  diode pins in the slew report             886 of 2,253          197 of 1,267
Worst slew pin at ss, ns                    3.207                 2.206
Pins over their capacitance limit at ss     44                    45
Clock-pin slew at tt                        303.42 ps, 53 pins    189.36 ps, 21 pins
Clock skew (sign-off's figure), ns          0.804                 0.638
Nets over the antenna rule                  4 (after A6)          90 (no antenna stage)
==========================================  ====================  ====================

The wire cap halves the slew misses after routing and takes setup to
within 0.104 ns, on the same clock tree; its antenna stage, which adds
diodes and moves routes, has not been run, so the comparison is of W1's
detailed route against R6's database after its antenna stage. W1's
worst path ends on the same register as R6's
(``u_loop/capture_valid[0]`` to ``u_loop/combine_a_i[10]``); its worst
slew pin is ``u_config/front_cfg[108]/D`` (2.206 ns) with its diode
``ANTENNA_25``, and its capacitance misses are SRAM outputs
(``u_tile2/u_grid_even/u_sram/dout0[12]``, 167.5 fF, at most 27.56).
The next run is W1's setting as the default, through the antenna stage,
the whole sign-off and revision B.
