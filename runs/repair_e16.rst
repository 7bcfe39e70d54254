.. ----------------------------------------------------------------------------
.. repair_e16.rst    Repair on R8's routed database, runs E14 to E16
.. ----------------------------------------------------------------------------

=========================================================
Repair on R8's routed database, runs E14 to E16
=========================================================

1 Runs
======

Run R8 with its repair stage E13 (``runs/repair_e13.rst``) met the ``clk``
skew and improved setup at ss from -0.296 to -0.179 ns, but three figures
read a little worse than R8 before the repair (10 capacitance pins against
9, clock-pin slew at tt 156.87 ps against 154.84 ps, ``clk`` insertion
delay at ss 3.650 ns against 3.649 ns), and setup, the clock-pin slew and
the antenna rule still failed. This record gives the causes, the changes to
the repair stage and three runs of it:

* E14, E15 and E16: the repair stage (``flow/eco.tcl`` with
  ``flow/eco_plan.tcl`` and ``flow/eco_edits.tcl``) on R8's antenna
  database, each from the same starting database as E9 to E13, at twelve
  threads; E14 and E15 ran with earlier states of the changes below, E16
  with the files of commit 99f783f;
* the second antenna stage (``make eco-antenna``, ``flow/antenna.tcl``)
  on E16's routed wires, at eight threads; the final stage takes its
  database (``FINAL_INPUT ?= eco_antenna``);
* B9: revision B built from that final database (``runs/revision_b.rst``,
  section 13).

2 What E13 left, and why
========================

All figures in this section were read on E13's final database with its
sign-off extraction, in sessions of their own.

* Clock-pin slew. Sign-off's 14 pins over 150 ps at tt are the registers of
  two clock-gate copies, ``u_loop/g_capture[0].u_gate/u_cell_1`` (six
  registers, 156.87 ps) and ``u_loop/g_capture[1].u_gate/u_cell_2`` (eight,
  151 ps). Both are ``sdlclkp_4``, the largest gate, so resizing cannot
  help; the placer had spread their registers (``g_capture[0].q[0]`` stands
  75 um west of its gate, and the six span 117 um). The gate's input slew
  was 0.115 ns.
* Insertion delay. The latest sinks are ``u_tile2/u_interp/accumulator``
  registers behind a gate copy on ``clk_branch_hub_20`` (3.6495 ns at ss).
  Their path runs through ``clk_hub_1_5``, a ``clkinv_8`` that drives
  0.243 pF of routed load with 0.445 ns of slew at ss.
* Capacitance. The tenth pin, ``u_loop/_22736_/X`` (``xor2_1``), drives the
  ``nand2_8`` that the repair's setup step had made of its load: 47.8 fF
  against 45.8 fF, and a slew of 1.5 ns at ss. The setup step sizes on the
  global route's estimate, where that load read under the limit.
* Setup. The 11 failing endpoints are loop registers at the end of five
  full adders in series (1.0 to 1.27 ns each at ss).

3 Changes to the repair stage
=============================

The clock step (``ECO_PLAN_STEP=clock``, on the extracted wires) now:

* splits each clock-gate copy whose registers read over 140 ps at tt on the
  routed wires: a copy of the gate, placed at the centre of the half of its
  registers away from it, drives that half (``repair_clock_slew`` of
  ``flow/clock_repair.tcl``); the plan writes the new cell, net and pins;
* sizes up, before the useful skew, the tree inverter or buffer nearest to
  the latest sink whose largest size moves the latest sink at least 3 ps
  earlier without widening the skew; at most two;
* then plans the useful-skew delay buffers within the narrower spread, and
  the hold buffers, as before.

A third planning session (``ECO_PLAN_STEP=extracted``) reads the extracted
wires again and makes every edit planned so far. It sizes up the driver of
each pin that the edits put over its slew or capacitance limit, or further
over it, and then sizes cells on the paths that still miss 0.08 ns of setup:
the cells of the path are tried at their next size, slowest stage first,
and a size is kept where the endpoint gains 2 ps or more, the block's worst
setup slack does not fall and hold keeps 0.09 ns. The resizer cannot run in
that session (it needs a global route open, study E8, and stops with
EST-0104 beside a SPEF), so the session sizes one cell at a time itself.

Legalization (``flow/eco.tcl``) locked every unchanged cell before; logic
cells within 20 um of a new or resized cell may now move too, while
registers and clock cells stay locked.

The final stage takes a second antenna stage on the repair's wires
(``FINAL_INPUT ?= eco_antenna``).

4 Runs E14 to E16
=================

E14 split the gate copies over 145 ps (five) and sized the latest sinks'
inverters after the useful skew; it had no setup sizing on the extracted
wires. Its plan read the latest sink at 3.578 ns, but once routed the
registers of the leaves delayed for useful skew read 3.658 ns and set the
insertion delay: the planning session reads the delay buffers' new nets with
no wire, and those buffers delay their sinks up to 0.08 ns more than it
reads (run E11). One gate copy left at 145 ps, ``g_capture[1].u_cell_1``,
read 152 ps after the repair, with 6 ps more slew at its clock input.

E15 sized the latest sinks' inverters ahead of the useful skew, split the
copies over 140 ps (seven) and sized for setup on the extracted wires. The
plan read +0.095 ns; routed, setup read -0.253 ns on 12 loop endpoints.
With every other cell locked, the legalizer had put resized cells up to
79 um from their places (42 cells, 920 um in all; ``u_loop/_22672_``,
``nand2_4`` to ``nand2_8``, 79 um), and on the worst path
``clone1686``'s net grew from 91.7 fF in the plan to 134.4 fF routed. A
trial legalization of E15's plan with logic cells within 20 um free to
move (registers and clock cells locked) kept every changed cell within
15 um of its place (130 um in all) and moved about 230 other cells, none
more than 26 um.

E16 is E15 with that legalization. It changed or moved 316 cells and
routed 687 nets again (13 iterations, 15.5 minutes at twelve threads; about
25 minutes for the stage); its plan::

    eco: 5 delay buffers, 48 resizings, 19 new cells (gate copies and hold buffers) and 0 cells removed from build/pnr/reports/eco_plan.txt
    eco: 316 cells new, resized or moved, 687 nets unrouted
    eco: 0 violations after 30 iterations
    eco: 7 nets over the antenna rule

The 48 resizings are 2 tree inverters (``clk_hub_1_5`` and
``clk_branch_hub_7`` to ``clkinv_16``, the latest sink from 3.6495 to
3.5777 ns in the plan), 27 cells of the setup step, 3 drivers put over
their slew limit by it (``xor2_1`` to ``xor2_2``) and 16 full adders
(``fa_1`` to ``fa_2``) on the extracted wires. The 19 new cells are 7 gate
copies and 12 hold buffers. Its rerouted nets left 7 over the antenna rule
(loop nets on met3, such as ``u_loop/slice_u[7]`` at a ratio of 1,106),
which the second antenna stage cleared with 35 diodes in one round (its
detailed route clean after 7 minutes at eight threads)::

    antenna round 1: 7 nets over the rule
    antenna round 1: 35 diodes placed, 0 nets unrouted
    antenna rounds 1, 0 nets over the rule

Sign-off's slack, electrical, clock and antenna groups on each final
database (one run each with ``--only``):

=================================  =========  =========  =========  =========  =========
Figure                             E13        E14        E15        E16        E16, 2nd
                                                                               antenna
=================================  =========  =========  =========  =========  =========
Setup at ss, worst, ns             -0.179     -0.041     -0.253     +0.012     +0.012
Endpoints missing                  11         4          12         0          0
Hold, worst, ns                    +0.099     +0.089     +0.090     +0.088     +0.088
Slew pins over at ss               682        685        686        662        664
Capacitance pins over at ss        10         9          9          9          9
Clock pins over 150 ps at tt       14         5          0          0          0
Worst clock-pin slew at tt, ps     156.87     152.22     140.97     141.10     141.00
Antenna nets over the rule         2          2          2          7          0
clk insertion at ss / ff, ns       3.650      3.658      3.610      3.601      3.601
                                   / 1.356    / 1.379    / 1.356    / 1.355    / 1.355
clk skew at ss / ff, ns            0.542      0.549      0.501      0.495      0.494
                                   / 0.186    / 0.209    / 0.186    / 0.186    / 0.186
=================================  =========  =========  =========  =========  =========

The clock figures are ``scripts/clock_figures.tcl`` on each final database.

5 Final database and sign-off
=============================

The final stage took the second antenna stage's database (``make final
views BUILD=build/pnr``, ``FINAL_INPUT ?= eco_antenna``). Sign-off's
timing, electrical, clock, antenna and goal groups were run first on their
own, and the whole run followed with ``--record`` at commit 42228c6::

    SIGNOFF OPEN okehampton_che (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================  ==================
Figure                             R8                  R8 with E13         R8 with E16
=================================  ==================  ==================  ==================
Setup at ss, worst                 -0.296 ns           -0.179 ns           +0.012 ns
Endpoints missing, TNS             20, -1.645 ns       11, -0.685 ns       0, 0
Hold, worst                        +0.085 ns           +0.099 ns           +0.088 ns
Slew pins over 0.75 ns at ss       702                 682                 664
Capacitance pins over at ss        9                   10                  9
Clock pins over 150 ps at tt       14 (154.84 ps)      14 (156.87 ps)      0 (141.00 ps)
Antenna nets over the rule         3                   2                   0
Power at tt (an estimate)          133.69 mW           133.74 mW           133.81 mW
Static IR drop (an estimate)       0.046%              0.046%              0.046%
Cell area                          578,147 um2         578,505 um2         578,800 um2
=================================  ==================  ==================  ==================

Slack, clocks and antenna now pass, with DRC, LVS, routing, equivalence,
the RTL and gate-level benches, coverage (95.3% and 95.1%), mutants
(100% and 90%), crossings, the grid, IR drop, power and both goals. The
one open check is ``electrical``: 664 slew pins over 0.75 ns at ss (worst
``u_input/_0835_/A``, 2.929 ns) and 9 capacitance pins (``u_config/
front_cfg[102]`` at 383 fF against 206.9 fF, and SRAM read outputs up to
123.6 fF against 27.56 fF), none of them on a net that the stage changed.
The worst setup path at ss runs from ``u_loop/capture_valid[0]`` to
``u_loop/combine_a_i[12]`` through five full adders, three of them still
of size 1 (+0.012 ns; ``runs/routed_e16_paths.txt``).

6 Clock figures
===============

``make clock-figures`` on the final database, against R8's and E13's:

=====================================  ================  ================  ================  ========
Figure on the final database           R8, ss / ff       E13, ss / ff      E16, ss / ff      Limit
=====================================  ================  ================  ================  ========
clk insertion delay                    3.649 / 1.356 ns  3.650 / 1.356 ns  3.601 / 1.355 ns  3.5 ns
clk skew over register and SRAM pins   0.616 / 0.187 ns  0.542 / 0.186 ns  0.494 / 0.186 ns  0.6 ns
ring_clk insertion delay               2.084 / 0.727 ns  2.085 / 0.728 ns  2.080 / 0.726 ns  3.5 ns
ring_clk skew over register pins       0.284 / 0.074 ns  0.284 / 0.074 ns  0.282 / 0.073 ns  0.6 ns
Port registers from the mean           0.147 / 0.061 ns  0.144 / 0.060 ns  0.115 / 0.049 ns  0.3 ns
=====================================  ================  ================  ================  ========

The latest sinks are now ``u_tile2/entry_q`` and ``u_loop/g_capture[2]``
registers at 3.6007 ns, the earliest ``u_tile3/slope_i`` at 3.1068 ns. The
insertion delay at ss still misses its limit by 0.101 ns. The stage sizes
at most two cells on the latest sink's branch; the depth of the tree, with
the delay buffers of the hub branch, was not changed, and why those two
branches now set the latest sinks was not traced.

7 Own scripts
=============

On the final database, ``make check-floorplan CHECK_STAGE=final`` passes
(44.7% of the free core with the final cells, hub 59.0%), ``make
views-readback`` passes (11 passed, 0 failed), the scan shift simulation
passes (9 chains, 0 wrong bits) and the four-state simulation of the
netlist passes (6 passed, 0 failed).

8 Not done
==========

* Slew (664 pins at ss) and capacitance (9 pins): the stage repairs only
  what its own edits break. ``u_config/front_cfg[102]`` (383 fF) and the
  SRAM read outputs (up to 123.6 fF) were not buffered.
* The ``clk`` insertion delay at ss (3.601 ns) stays over 3.5 ns.
* The clock nets' non-default rule stays off (R16).
* The stage's plan reads new nets with no wire and cells where they were;
  setup at ss keeps 0.012 ns, against the 0.095 ns the plan read.
