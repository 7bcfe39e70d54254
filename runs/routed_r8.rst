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
same rounds, on the same flow files apart from the SRAM views, whose
output diffusion area reaches only the 64 SRAM output nets; the cause of
the difference was not traced. The same flow on the RTL before the mends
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
