.. ----------------------------------------------------------------------------
.. routed_r8.rst    Run R8, the mended RTL laid out again
.. ----------------------------------------------------------------------------

=====================================
Run R8, the mended RTL laid out again
=====================================

1 Run
=====

Run R8 is the default flow rebuilt by ``make final views BUILD=build/pnr
OVERFLOW_LIMIT=100`` at commit 81e0b35, on a new machine whose build
folder started empty. It differs from run R7 in two ways:

* the RTL carries the four mends of design review findings R20 to R23
  (pilot reference sign, ``NOC`` as a warm-up cause, zero weight for a
  symbol cut before carrier 64, ready flags read from one clocked flop),
* each SRAM read output has inv_1's diffusion area (0.429 um2) in the
  run-time copy of the SRAM's LEF, since the pin is the drain of the sense
  amplifier's output inverter (pfet 1.26 um, nfet 0.65 um in the kit's
  netlist), wider than inv_1's.

The stages to the global route ran at eight threads, and the detailed
route and the antenna stage at fourteen.

2 Placement, clock tree and global route
========================================

The figures of the stages are listed below, at ss for setup and ff for
hold, against R7's.

=========================  ==================  ==================
Stage                      R7                  R8
=========================  ==================  ==================
Placement repair           -0.088 ns           -0.080 ns
Clock tree                 -0.031 ns           +0.017 ns
Balance route overflow     75                  91
Global route, before       -1.573 ns           -1.752 ns
repair
Global route, repaired     -0.433 ns           -0.284 ns
Global route, diodes       -0.433 ns           -0.519 ns
Global route overflow      95                  94
Diodes, global route       152                 2,701
Hold after the diodes      +0.093 ns           +0.096 ns
Cell area after diodes     579,357 um2         577,631 um2
=========================  ==================  ==================

Placement repair buffered all 288 SRAM read outputs, the farthest 26.1 um
from its pin. The first antenna check on the repaired global route found
763 nets over the rule, most of them long nets that the repair had
buffered at its 400 um wire cap. The rounds left one net over the rule
on the route's estimate, and the diode spread moved 1,073 diodes out of
crowded squares. The diodes cost 0.235 ns of setup at the global route,
because the repair runs before them. R7's record gives 152 diodes for the
same rounds, on the same flow files apart from the SRAM views; run T2
shows that neither those views nor the RTL mends make the count
(``runs/repair_e13.rst``, section 2). The same flow on the RTL before the mends
(a trial in a scratch folder, stopped after its global route) placed
2,676.

3 Detailed route
================

The detailed route took the global route's 94 overflowing edges and
ended with no violation after 18 optimization iterations, in 1 h 06 min at
fourteen threads (R7: 25 iterations, 1 h 07 min)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 05:07:30, elapsed time = 01:06:16, memory = 4744.78 (MB), peak = 5784.03 (MB)

On the detailed route's extracted wires (the repair stage's own
extraction, ``eco_before``) setup reads -0.301 ns at ss, -1.620 ns in all,
and hold +0.089 ns.

4 Repair on the extracted wires (study E8)
==========================================

Study E8 ran the repair stage on a copy of R8's detailed route with the
new setting that only resizes cells (``make build/pnr/eco.odb
ECO_INPUT=droute ECO_SIZE_ONLY=1 NUM_CORES=6``, commit 0e524a2), so that
only the resized cells' nets would be routed again. The repair stopped
with a segmentation fault at its first resize, inside the global router's
callback on the database::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

It wrote no database, so no repair follows R8's routing. The setting stays
in the stage, off by default, and was not run again.

5 Antenna stage, final stage and sign-off
=========================================

The antenna stage (``flow/antenna.tcl``, two rounds at fourteen threads)
found 41 nets over the rule on the detailed route, placed 166 diodes in
its first round and 40 in its second, and routed both clean. Its own check
left 3 nets over the rule. The final stage took its database, and the
views stage wrote the hand-off views.

Sign-off's timing, electrical, clock, antenna and goal groups were run
first on their own (``--only slack,electrical,clocks,antenna,goals``) to
write the pending rows, and the whole run followed with ``--record``::

    SIGNOFF OPEN okehampton_che (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures against R7 are given below.

=================================  ==================  ==================
Figure                             R7                  R8
=================================  ==================  ==================
Setup at ss, worst                 -0.201 ns           -0.296 ns
Endpoints missing, TNS             57, -4.084 ns       20, -1.645 ns
Hold, worst                        +0.094 ns           +0.085 ns
Slew pins over 0.75 ns at ss       732                 702
Capacitance pins over at ss        10                  9
Clock pins over 150 ps at tt       33 (201.61 ps)      14 (154.84 ps)
Antenna nets over the rule         50 (no antenna      3
                                   stage)
Power at tt (an estimate)          135.04 mW           133.69 mW
Synthesized cells                  49,357              49,345
Coverage, lines and branches       95.3%, 95.1%        95.3%, 95.1%
Mutants, all and control           100%, 85%           100%, 90%
=================================  ==================  ==================

DRC, LVS, routing, equivalence, the RTL and gate-level benches, crossings,
the grid, IR drop, power, the die-area goal and the cell-rate goal pass.
The worst setup path runs from ``u_loop/g_point[0].distance_sum[4]`` to
``u_loop/hold_v[6]`` in the correction loop. The worst slew pins sit on
``u_input`` nets, and the worst capacitance pin is
``u_config/front_cfg[102]`` (383 fF against 206.9 fF), on a net without
diodes, whose loads gained the ``NOC`` comparison. ``u_lookahead/read_word[2]``
carries no diode (R7: 17), but 23 SRAM read nets carry 32 in all
(``runs/repair_e13.rst``, section 2), and
``u_tile0/u_grid_even/u_sram/dout0[16]`` reads 123.6 fF against its
27.56 fF on a one-load net, whose route was not traced. The three antenna
nets are an SRAM address net and an SRAM clock net on met4 and a reset
net on met1 (``net1865`` at ``u_tile3/stage[12]``, ratio 644.96 against
400).

6 Own scripts
=============

On R8's final database, ``make check-floorplan CHECK_STAGE=final`` passes
(44.6% of the free core with the final cells, hub 58.9%), the scan shift
simulation passes (9 chains, 0 wrong bits), ``make views-readback``
passes (11 passed, 0 failed), the four-state simulation of the netlist
passes (6 passed), and ``make clock-figures`` reads the figures below,
both clocks now judged.

=====================================  =========  =========  ========
Figure on the final database           ss         ff         Limit
=====================================  =========  =========  ========
clk insertion delay                    3.649 ns   1.356 ns   3.5 ns
clk skew over register and SRAM pins   0.616 ns   0.187 ns   0.6 ns
ring_clk insertion delay               2.084 ns   0.727 ns   3.5 ns
ring_clk skew over register pins       0.284 ns   0.074 ns   0.6 ns
Port registers from the mean           0.147 ns   0.061 ns   0.3 ns
=====================================  =========  =========  ========

The clock tree database reads 3.175 ns and 0.314 ns for ``clk`` at ss,
so the routed wires add 0.47 ns of insertion delay and 0.30 ns of skew.
The ``clk`` insertion delay misses by 0.149 ns (R7: 0.615 ns) and the
skew by 0.016 ns (R7 passed at 0.554 ns). ``ring_clk`` passes at both
corners.
