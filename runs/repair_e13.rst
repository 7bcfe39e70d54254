.. ----------------------------------------------------------------------------
.. repair_e13.rst    Repair on R8's routed database, and R8's diode count
.. ----------------------------------------------------------------------------

=========================================================
Repair on R8's routed database, and R8's diode count
=========================================================

1 Runs
======

Run R8 (``runs/routed_r8.rst``) missed setup at ss by 0.296 ns on 20
correction-loop endpoints, where R7 had missed by 0.201 ns, and its ``clk``
skew read 0.616 ns at ss against the 0.6 ns limit, where R7 had read
0.554 ns. This record gives the trace of R8's antenna diodes on the global
route and the repair on R8's routed wires that closes both figures:

* T2: the flow of commit 0448a44 to the global route in a scratch folder at
  four threads, with the SRAM run-time LEFs as before R8 (no diffusion area
  on the read outputs), started from R8's synthesized netlist;
* E9a, E9b, E9, E10, E11, E12 and E13: the repair stage (``flow/eco.tcl``
  with ``flow/eco_plan.tcl``) on R8's antenna database, each from the same
  starting database and at twelve threads; E9a, E9b, E10, E11 and E12 were
  made with earlier states of the plan, E9 at commit c1ca370 and E13 at
  commit 2cbbb58; E12 was stopped in
  its detailed route, and E13's database is taken by the final stage;
* B8: revision B built from that final database.

The stage was changed after E13; runs E14 to E16 and the final database
that followed are recorded in ``runs/repair_e16.rst``.

2 The diodes on R8's global route
=================================

R8's global-route stage placed 2,701 antenna diodes after its timing
repair, and setup fell from -0.284 ns to -0.519 ns on the route's estimate.
R7's record gives 152 diodes for the same stage files. The first antenna
check after the repair and the diodes placed are given below for the three
runs made on this machine.

======================================  =========  =========  =========
Global-route stage                      R8         T1         T2
======================================  =========  =========  =========
RTL                                     mended     before     mended
                                                   the mends
SRAM read outputs' diffusion area       0.429 um2  0.429 um2  none
Antenna violations, first check         763        767        770
Jumpers                                 171        184        167
Diodes placed                           2,701      2,676      2,426
Setup after the repair, ns              -0.284     -0.578     -0.220
Setup after the diodes, ns              -0.519     -0.578     -0.224
======================================  =========  =========  =========

Neither the mends nor the read outputs' diffusion area make the count:
each run finds about 770 nets over the rule after its repair and places
2,400 to 2,700 diodes. The stage's files have not changed since R7 (the
global-route stage's inputs differ only in the SRAM LEFs, which T2 takes
back). R7 ran on the machine that this one replaced, and its logs did not
survive; its record gives 10 nets left over the rule on the route's
estimate and 50 at sign-off, against 1 and 3 for R8, so its rounds
protected fewer nets. The cause of R7's low count was not found and cannot
be rerun here.

The cost of the diodes to setup is not the count's: T1 and T2 placed as
many and lost nothing. On R8 they fell on the loop's nets and SRAM inputs:
of R8's 2,694 diode pins (on 622 nets), 928 sit on 82 nets into SRAM
inputs, whose run-time gate area is 0.06 um2, and 18 nets carry 20 diodes
or more (824 in all, 15 of them into SRAM inputs; one SRAM address net has
61); 93 loop nets carry 242, among them ``u_loop/_01777_`` with 47 on a
net of 135 um. The global-route stage repairs before it places diodes,
because a repair after them in the same session stops (EST-0104), and
until now no repair ran after routing. That is where the loss arises, and
the repair stage below mends it on the routed wires.

The R8 record said that the SRAM read nets carry no diode. That holds for
``u_lookahead/read_word[2]``, which R7 had loaded with 17, but R8's final
database has 32 diodes on 23 SRAM read nets (7 on
``u_lookahead/read_word[21]``); T2 placed 22 on 20 such nets on its global
route without the diffusion areas.

3 The repair stage
==================

3.1 Plan
--------

The repair stage reads the antenna stage's database, renames the clock
nets apart from their cells, extracts both corners in a session of its own
and plans its edits in two more sessions (``flow/eco_plan.tcl``), each
writing lines of ``reports/eco_plan.txt``:

* on the extracted wires (``ECO_PLAN_STEP=clock``):

  - a delay buffer ahead of each core clock sink that arrives more than
    0.55 ns before the latest one;
  - a delay buffer ahead of each leaf or clock gate that clocks an endpoint
    with less than 0.05 ns of setup slack, kept only while the paths that
    its registers launch keep 0.10 ns and the hold paths into them
    0.05 ns, both read again with the buffer in, and while the latest of
    its sinks stays 0.085 ns inside the tree's latest sink and the
    earliest sink plus 0.55 ns; at most two a leaf;
  - hold buffers from the resizer's hold repair to 0.10 ns;

* on the global route's estimate with an incremental route open
  (``ECO_PLAN_STEP=setup``): setup repair by resizing alone, to 0.05 ns.

The stage then makes the edits with no global route open, legalizes the
new and resized cells with every other cell locked, takes the wires off
their nets, routes them in the guides they had where those still cover
their pins, routes the block in detail, checks antennas, places fill and
extracts again.

The resizer's setup repair crashes where no global route is open (study
E8), and the edits are therefore planned apart. The setup step reads no
SPEF: in a session that had read one, the resizer stopped with EST-0104
(inconsistent parasitics state), and a global-route estimate started after
a delay buffer was put in stopped with EST-0005.

3.2 Runs
--------

E9a planned its resizing on the extracted wires, in one session with the
clock step. The resizer drops the parasitics of each net it changes and
times it with no wire (EST-0027), so its 39 resizes read +0.051 ns in the
plan and -0.294 ns once routed and extracted: the worst path became
``u_loop/square_c_q[2]`` to ``u_loop/combine_k[9]``, on which the resized
loads had loaded ``clone1686``'s net from 0.057 to 0.100 pF.

E9b planned its 27 resizes on the global route's estimate, which reads
R8's database at -0.519 ns against extraction's -0.295 ns, and ended at
-0.255 ns. Its failing endpoints were ``combine_k`` and ``g_correction``
registers captured by hub leaves of an early branch. A probe on E9b's
database (one session, its extraction) read, for each leaf that clocks a
failing endpoint, at least 0.57 ns of setup slack on the paths that its
registers launch and at least 0.12 ns of hold slack into them. The launch
of the worst path comes through ``clk_hub_1_5`` at 3.410 ns and its
capture through ``clk_hub_1_8`` at 3.046 ns.

E9 added the delay buffers of useful skew ahead of those leaves: 16 on
leaves and clock gates and 1 on an SRAM read clock pin. Setup ended at
-0.131 ns on one endpoint, but hold fell from +0.089 to +0.032 ns, on
short paths into the delayed leaves' registers (``u_loop/lane_w_*``, scan
inputs of ``g_point`` registers).

E10 added the hold buffers to E9's plan: 47 ``dlygate4sd3_1`` from the
resizer's hold repair to 0.10 ns on the extracted wires. Setup read
-0.127 ns on one endpoint and hold +0.084 ns, but the core clock's latest
sink moved from 3.649 to 3.869 ns and its skew to 0.761 ns: the useful
skew had no limit on the delayed leaves' own arrivals, and two of them
(``clk_leaf_hub_134`` and ``clk_leaf_hub_116``, each with two buffers)
clock registers near the tree's latest.

E11 kept a leaf's buffer only while the latest of its sinks, read in the
planning session, stayed 0.04 ns inside both the tree's latest sink and the
earliest sink plus 0.55 ns; 7 delay buffers and 16 hold buffers remained.
Its skew read 0.582 ns at ss, but its latest sink 3.690 ns: the buffer
ahead of ``u_loop/g_correction[3].u_power_gate/u_cell_1`` had read 3.609 ns
in the plan, where its net has no wire and the buffer stands at the gate's
pin, and 0.08 ns later once placed and routed. Sign-off's own groups on
E11 read setup -0.188 ns on 11 endpoints (-0.681 ns in all), hold
+0.0995 ns, 671 slew pins and 10 capacitance pins at ss (the tenth,
``u_loop/_22736_/X`` at 48.2 fF against 45.8 fF, drives a load that the
repair had sized up to ``nand2_8``), clock-pin slew 155.22 ps at tt and 2
antenna nets.

E12 allowed 0.12 ns for the buffers' placed delay; its plan kept one leaf
buffer, and it was stopped in its detailed route, since that gave up the
useful skew that E11 had needed. In E11's database the buffers had delayed
their sinks 0.024 to 0.039 ns more than the plan read ahead of hub leaves
and 0.037 to 0.081 ns more ahead of clock gates, so E13, the stage as
committed, allows 0.085 ns: it keeps the buffers ahead of
``clk_leaf_hub_107``, ``clk_leaf_hub_116``, ``clk_leaf_hub_115`` and
``clk_leaf_hub_159`` and drops those ahead of the two clock gates.

=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Repair stage                   E9a         E9b         E9          E10         E11         E13         R8
=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Delay buffers                  1           1           17          17          7           5           n/a
Resized cells                  39          27          27          27          27          27          n/a
Hold buffers                   0           0           0           47          16          16          n/a
Nets routed again              104         71          81          128         91          90          n/a
Detailed-route iterations      8           6           9           8           7           7           n/a
Setup at ss, worst             -0.294 ns   -0.255 ns   -0.131 ns   -0.127 ns   -0.188 ns   -0.179 ns   -0.295 ns
Setup, all endpoints           -1.904 ns   -1.375 ns   -0.131 ns   -0.127 ns   -0.700 ns   -0.704 ns   -1.614 ns
Hold at ff                     +0.089 ns   +0.089 ns   +0.032 ns   +0.084 ns   +0.100 ns   +0.100 ns   +0.089 ns
Nets over the antenna rule     3           2           2           2           2           2           3
=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The figures are the stage's own, on its extraction after routing (setup in
functional mode); R8's column is the same extraction of the antenna
database. E9a's first attempt stopped at the placement check after fill:
the tie cells' padding, set for the legalization, was still set when fill
was placed (DPL-0033); the stage now clears it first, as revision B does.
E13's detailed route took 6 minutes at twelve threads; the whole stage,
with its extractions and planning sessions, about 30 minutes.

4 Final database and sign-off
=============================

The final stage took E13's database (``make final views BUILD=build/pnr``,
``FINAL_INPUT ?= eco``). Sign-off's timing, electrical, clock, antenna and
goal groups were run first on their own to write the pending rows, and the
whole run followed with ``--record``::

    SIGNOFF OPEN okehampton_che (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================
Figure                             R8                  R8 with E13
=================================  ==================  ==================
Setup at ss, worst                 -0.296 ns           -0.179 ns
Endpoints missing, TNS             20, -1.645 ns       11, -0.685 ns
Hold, worst                        +0.085 ns           +0.099 ns
Slew pins over 0.75 ns at ss       702                 682
Capacitance pins over at ss        9                   10
Clock pins over 150 ps at tt       14 (154.84 ps)      14 (156.87 ps)
Antenna nets over the rule         3                   2
Power at tt (an estimate)          133.69 mW           133.74 mW
=================================  ==================  ==================

DRC, LVS, routing, equivalence, the RTL and gate-level benches, coverage
(95.3% and 95.1%), mutants (100% and 90%), crossings, the grid, IR drop
(0.046%, an estimate), power, hold and both goals pass.

The worst setup path runs from ``u_loop/square_c_i[4]`` to
``u_loop/combine_k[0]``: five full adders in series (1.0 to 1.27 ns each
at ss) launched from a hub leaf that the routed wires made late and
captured by one they made early. Its capture leaf cannot take a second
delay buffer: with it, the hold paths into its registers kept 0.035 ns and
its latest sink would pass the tree's latest. The tenth capacitance pin,
``u_loop/_22736_/X`` at 47.8 fF against 45.8 fF, drives a cell that the
repair sized up to ``nand2_8``; the planning session reads it under its
limit on the global route's estimate. The worst clock pin is still
``u_loop/g_capture[0].q[0]/CLK``, behind a clock-gate copy that the stage
does not touch; it reads 2.0 ps more than on R8 with the same 14 pins over.

5 Clock figures
===============

``make clock-figures`` on the final database, against R8's:

=====================================  ======================  ======================  ========
Figure on the final database           R8, ss / ff             R8 with E13, ss / ff    Limit
=====================================  ======================  ======================  ========
clk insertion delay                    3.649 / 1.356 ns        3.650 / 1.356 ns        3.5 ns
clk skew over register and SRAM pins   0.616 / 0.187 ns        0.542 / 0.186 ns        0.6 ns
ring_clk insertion delay               2.084 / 0.727 ns        2.085 / 0.728 ns        3.5 ns
ring_clk skew over register pins       0.284 / 0.074 ns        0.284 / 0.074 ns        0.6 ns
Port registers from the mean           0.147 / 0.061 ns        0.144 / 0.060 ns        0.3 ns
=====================================  ======================  ======================  ========

The skew now passes at both corners: the SRAM read clock pin that set it
(``u_tile3/u_grid_even/u_sram/clk1``, 3.033 ns) is delayed, and the
earliest sinks are now ``u_tile3`` registers at 3.108 ns. The latest sinks
are still ``u_tile2/u_interp/accumulator`` registers, which the stage does
not touch; they read 3.6495 ns against 3.6494 ns on R8, so the insertion
delay at ss rounds 1 ps higher and still misses its limit by 0.150 ns.

6 Own scripts and revision B
============================

On the final database of R8 with E13, ``make check-floorplan
CHECK_STAGE=final`` passes (44.7% of the free core with the final cells,
hub 58.9%), ``make views-readback`` passes (11 passed, 0 failed), the scan
shift simulation passes (9 chains, 0 wrong bits) and the four-state
simulation of the netlist passes (6 passed).

Revision B built from this final database, run B8, is recorded in
``runs/revision_b.rst``, section 12.

7 Not done
==========

* The insertion delay of ``clk`` at ss (3.650 ns) is not reduced: the
  stage only delays sinks. The late branch under ``clk_hub_1_5`` (0.243 pF
  of routed load, 0.445 ns of slew at ss) was not resized.
* The clock nets' non-default rule stays off (R16).
* Setup at ss stays 0.179 ns short on 11 loop endpoints. Buffering in the
  repair, a second pass of the stage on its own database, and a repair
  before the diodes that allows for their load were not tried.
* The capacitance check of the planning session reads the global route's
  estimate and let one driver over its limit; sizing it up was not tried.
* The cause of R7's low diode count was not found (section 2).
