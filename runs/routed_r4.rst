.. ----------------------------------------------------------------------------
.. routed_r4.rst    The flow rebuilt from a clean checkout, and the repair on
..                  extracted wires
.. ----------------------------------------------------------------------------

=========================================================================
The flow rebuilt from a clean checkout, and the repair on extracted wires
=========================================================================

1 Run
=====

Run R4 is the whole flow rebuilt by ``make`` in ``build/pnr`` at eight
threads from a clean checkout of commit 0beb06c, on a machine of the same
kind as R3's but a new one, with no earlier database (``make droute
BUILD=build/pnr NUM_CORES=8 OVERFLOW_LIMIT=100``). Synthesis to the clock
tree took 13 minutes and the global-route stage ended 54 minutes after the
start.

2 Where R4 leaves R3
====================

Up to the clock tree R4 gives the figures of run Q1, whose tree R2 and R3
carry (setup +0.846 ns and hold +0.100 ns after the tree; cell area 625,043
um2 against Q1's recorded 625,041). The clock balance stage reads a
different first global route of the tree (39 overflowing edges, R2's 43)::

    R2/R3: clock balance: 6858 pins from 3.122 to 4.046 ns (spread 0.924), target 3.612,
             predicted spread 0.294 and latest 3.766, 32 delay buffers out, 78 in
    R4:    clock balance: 6858 pins from 3.130 to 3.995 ns (spread 0.865), target 3.620,
             predicted spread 0.305 and latest 3.786, 30 delay buffers out, 75 in

The scripts of the balance stage and of every stage before it are unchanged
since R2's commit (a10a966), and the stage repeats on this machine: run
again on a copy of R4's clock tree database it printed the same line. The
difference therefore lies in the machine or its tool build, not in the
project's files; it was not traced further. R3 itself was not a clean
rebuild either: it started from R2's balance database (``runs/routed_r3.rst``).

From there R4 is a run of its own. At the global-route stage
(global-route parasitics, ss for setup, ff for hold):

==========================================  ==========  ==========
Global-route stage                          R3          R4
==========================================  ==========  ==========
Overflowing edges, first route              44          47
Balanced tree spread on the fresh route     0.413 ns    0.684 ns
Setup WNS after the repair, ns              +0.344      -0.147
Setup WNS after the diodes, ns              -0.044      -0.319
Hold WNS at ff, ns                          +0.055      +0.062
Diodes moved out of crowded squares         3,922       3,175
Instances                                   116,650     115,752
Cell area, um2                              656,139     653,891
==========================================  ==========  ==========

The repair on global-route wires resized 1,600 cells and added 419 buffers
and 21 hold buffers, but stopped short of setup (RSZ-0062). The balanced
tree reads 0.684 ns of spread on the fresh route, against R3's 0.413 ns, so
R4's tree is the less balanced.

3 Why the repair on extracted wires routed the block again
==========================================================

The repair stage on extracted wires (``flow/eco.tcl``) had twice restarted
the detailed route from about 100,000 violations (R1's repair: 90,449; R3's:
100,199), a route of hours, although it changed under 1% of the cells.
Revision B, made the same way on a routed database, rerouted only its own
nets (902 violations in its first iteration). The cause was traced on a
study route: R4's global-route database routed for one iteration
(``DROUTE_END_ITER=0``, six threads, scratch folder; 59,485 violations),
repaired by the stage (964 cells new, resized or moved, 2,666 nets
unrouted).

* The stage repaired inside an incremental global route
  (``global_route -start_incremental`` ... ``-end_incremental``), as revision
  B does. Its end stripped the wires of 10,614 nets beyond the 2,666 that
  the stage had unrouted: the nets that keep their wires fell from 84,997 to
  74,383. Revision B holds every net but its bus do-not-touch during its
  repair; here the setup repair's trial moves touch nets all over the block.
* Every net had guides for the detailed route, also the nets that keep their
  wires, and the detailed route then assigned tracks to the whole block
  again (``DRT-0184``: 342,331 vertical wires, against 344,456 for the first
  route of the block) and took 12 min 42 s for 70% of its first iteration,
  as long as a first route. Giving the kept nets back the guides they had
  before the incremental route (an earlier version of the fix) did not
  change this.
* A probe on the same study route removed the guides of every net that
  keeps its wires and unrouted 175 nets: the track assignment took 597
  vertical wires and the first iteration 1 min 48 s, and it still repaired
  the kept nets (59,485 violations down to 50,262), since the router rips
  up and reroutes a net where it meets a violation whether or not it has
  guides.
* A whole global route of a routed database (``global_route``, no
  incremental mode) gives every net guides without touching any wire: 73 s,
  87,663 nets routed before and after.

Fix, first version: the repair runs with no global route open; the nets
of new, resized or moved cells lose their wires; a whole global route then
makes guides, and every net that keeps its wires loses them before the
detailed route. On the study route the stage then routed 2,791 nets from
89,581 guides (``guides: 84997 nets keep their wires and lose their
guides``) with 33,103 vertical wires of track assignment. How fast its route
converges could not be judged there, since the study route itself carried
59,485 violations.

A clean routed database of the block did not exist in this session, so the
way the guides are left was judged on the flow's small example design
(``gcd`` in sky130hd, routed clean by the flow's own scripts in a scratch
folder; ``probe`` lines of the scratch script): five cells sized up, their
15 nets unrouted, then four ways to the detailed route:

==========================================  ===========  ===========  ==========
Guides for the detailed route               Guides       Vertical TA  Route
==========================================  ===========  ===========  ==========
Incremental global route round the edits    3,717        1,846        0 after 4
Whole global route, kept nets without       253          123          13, stuck
Whole global route, all guides new          3,710        1,848        0 after 5
Whole global route, kept nets' own back     3,710        1,848        0 after 4
==========================================  ===========  ===========  ==========

Without guides the router could not reroute the kept nets it met (13
violations for five iterations and more, stopped). The stage therefore
keeps the last way: the repair with no global route open, a whole global
route for the nets routed again, and every net that keeps its wires given
back the guides it had, which its wires follow (``route_guides`` in
``flow/eco.tcl``; on ``gcd`` with 11 nets unrouted it ended clean after four
iterations). Placement estimates read ahead of the SPEF, so that the
repaired nets are timed by estimates and not by wire-load models, stopped
the repair with EST-0104 (inconsistent parasitics state), and are not used.

The stage also repairs clock-pin slew at tt (``flow/clock_slew.tcl``,
``flow/clock_repair.tcl``): on the study route 16 clock drivers had a sink
over 140 ps at tt; 7 diodes were removed from their nets, 6 tree inverters
were given the largest size and 10 drivers were split, the far half of
their sinks moved to a copy of the driver at their centre.
