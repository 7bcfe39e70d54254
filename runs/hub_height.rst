.. ----------------------------------------------------------------------------
.. hub_height.rst    Raised hub and the strip's foot
.. ----------------------------------------------------------------------------

===============================
Raised hub and the strip's foot
===============================

1 Cause
=======

Run H1 rebuilt run P6 (strip 250.24 um, ``runs/routing_outline.rst``) with
clock-gate copies of eight registers. Its global route, with the clock nets
and 20 extra iterations, ended with overflow on every layer::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            260403        126972           48.76%             6 /  2 / 3156
    met2            314038        181200           57.70%             1 /  9 / 7775
    met3            281562         98643           35.03%            10 /  1 / 1607
    met4            179846         66282           36.85%             1 /  4 / 744
    Error: groute.tcl, 62 global route leaves 8955 overflowing edges

The markers were drawn over the floorplan. Almost all lay where no track
exists: over antenna 0's lower SRAM (4,541), in the notch and over the west
half of antenna 2's upper SRAM (2,239), with the rest at the strip's foot.
Such wires are detours around a full region, and the full region was the
hub's north-east corner and the strip's foot.

The cell area by region after the clock tree showed why. The hub was full at
the placement density of 0.70, so 59,700 um2 of the correction loop lay in
the strip and 47,000 um2 of tile 2 in the hub. Placement repair and the tree
then added buffers among them, and the strip's foot went from 65% at global
placement to 96% after the tree (100 um bins).

===================  =============  =============  ==========
Unit, um2            Hub            Strip          East arm
===================  =============  =============  ==========
Correction loop      171,458        59,732         0
Canceller            67,161         2,439          0
Tile 2               47,543         1,161          9,921
Tile 3               19,113         1,235          38,585
===================  =============  =============  ==========

2 Runs
======

Each run below went from global placement to global route, the clock nets
included. H1 to H6 used synth-4 and H7 synth-5 (``runs/synthesis_size.rst``).

=====  ===================================================  ========  ==============
Run    Change from H1                                       Overflow  Where
=====  ===================================================  ========  ==============
H1     none (run P6's flow, gate copies of 8)               8,955     SRAMs, notch
H2     strip's foot held to 50% in global placement         4,502     SRAMs, notch
H3     east channel 114.5 to 200 um (hub 89.7 um taller)    157       hub's corner
H4     H3 with the foot held to 50%                         460       hub's centre
H5     H3 with the foot held to 65%                         88        hub, east mouth
H6     H5, met1 and met3 adjustments 0.38 and 0.05          60        hub
H7     H5 with synth-5                                      63        hub
H8     H7 at a placement density of 0.62                    49        hub
=====  ===================================================  ========  ==============

The partial blockage of H2 halved the overflow but moved the loop up the
strip. Its first attempt also showed that the detailed placer reads a
partial blockage as a hard one: every cell under it was moved out, and the
legalized wire length grew by 37% (``DPL-0004 Placed in rows check
failed``). The blockage is now removed after global placement.

Raising the hub (H3) did most of the work. Tile 3 then lay wholly in its
channel, the loop kept all but 17,100 um2 in the hub, and the overflow fell
to 157 edges at the hub's north-east corner. Holding the foot to 50% (H4)
pushed cells into the hub's centre, over the look-ahead SRAM, while 65% (H5)
left 88 edges of one or two tracks each. Giving the router more of met1 and
met3 (H6) removed a third of those, so the remaining overflow is local
density and not capacity. The layers' usage in H7 is 39%, 47%, 30% and 35%.

3 Routed layout (run Q1)
========================

Run Q1 is the whole flow from synthesis in ``build/pnr`` at eight threads,
with synth-5, the raised hub, the foot held to 65%, the north channels' west
ends open and the inverter clock tree of ``clock_tree.rst`` (section 7).
After the tree, setup is +0.846 ns, hold +0.100 ns and the cell area
625,041 um2. The clock figures on placement parasitics are 3.272, 0.283 and
0.108 ns at ss (insertion, skew, port registers) and 1.432, 0.220 and
0.051 ns at ff, all within their bars. Its global route left 43 overflowing
edges, along the look-ahead SRAM's top edge and at the strip's foot::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            294580        111047           37.70%             0 /  0 /  0
    met2            355992        165324           46.44%             0 /  2 / 37
    met3            319393         94402           29.56%             2 /  1 / 50
    met4            203909         69795           34.23%             1 /  1 / 31
    Total          1173874        440568           37.53%             3 /  4 / 118

The flow then stopped twice before the detailed route.

* Antenna repair found 1,163 violations, put in 239 jumpers and diodes for
  the rest, and its own legalization failed on two diodes
  (``DPL-0036 Detailed placement failed``, ``ANTENNA_1296`` and
  ``ANTENNA_888``). A diode beside an SRAM pin may have no free row within
  the placer's reach of 500 sites and 100 rows. ``flow/antennas.tcl`` now
  legalizes such diodes within 1,000 um, which placed both, 455 um from
  their pins at most.
* The incremental route of the diodes' nets then reran the congestion
  iterations of the whole block on one thread, and had not ended after
  28 minutes (``grt::GlobalRouter::endIncremental`` in ``mazeRouteMSMD``).
  A global route within the overflow limit now goes straight to the detailed
  route, and antenna and timing repair follow it. The global route of Q1
  was taken from the stage's overflow database, which the same commands had
  written before the stage was changed.

The detailed route started at 14:14 on eight threads and reached no
violation after 15 iterations, in 1 h 32 min (7 h 57 min of CPU), with
3,125 mm of wire and 648,270 vias. The first iterations left mostly met1
shorts in the hub's densest bins (over 70% after the tree), and the
iteration report after the fifth placed the remaining 2,398 there and at the
east channel's mouth.

=========  ==========  ============  ===============================
Iteration  Violations  Elapsed, min  Most common
=========  ==========  ============  ===============================
0          52,353      about 10      met1 shorts
1          34,198      10.9          21,170 met1 shorts, 6,719 met1
                                     spacing, 3,305 met2 shorts
2          32,228      9.5           20,046 met1 shorts, 6,238 met1
                                     spacing, 3,021 met2 shorts
3          12,602
4          4,571
5          2,398       4.5           1,313 met1 shorts, 633 met1
                                     spacing
8          1,093
11         149
14         0           1.9
=========  ==========  ============  ===============================

Antenna checking on the routed wires then found 805 nets and 943 pins over
the rule, none of them repaired before, since the overflow path skips the
global route's antenna repair. ``repair_antennas`` ran five iterations
although it warned against more than one on detailed routing::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0012] Found 1074 antenna violations.
    [INFO GRT-0015] Inserted 3667 diodes.
    [INFO GRT-0012] Found 131 antenna violations.
    [INFO GRT-0015] Inserted 825 diodes.
    [INFO GRT-0012] Found 258 antenna violations.
    [INFO GRT-0012] Found 91 antenna violations.

The first iteration legalized 951 cells, but each later one legalized all
90,443 again, and the detailed route that followed restarted from 31,416
violations. It was stopped after ten minutes, because it could not end
before this state was committed, and with it the routed database: the stage
wrote nothing until its antenna rounds ended. The stage now writes
``droute_main.odb`` after the main route, and repair on detailed routing
makes one iteration. Neither change has run yet.

A study of the density: the placement of H8 (0.62) was routed for three
iterations in the same way and left 46,478, 25,798 and 23,930 violations,
against 52,353, 34,198 and 32,228 here.

The repair stage on extracted wires (``flow/eco.tcl``) was tried on that
three-iteration study route. Repair resized 1,740 cells, added 135 slew
buffers and 25 hold buffers, and unrouted the 4,876 nets of changed cells,
but the detailed route then read bent wires on 36 nets that it had not
unrouted (``DRT-1010 Unsupported non-orthogonal wire``). The stage was
then changed to leave out pin swaps and buffer removal, which rewire nets
without moving a cell, and to unroute every net whose pins changed. Run
again on the same study route, it unrouted 4,879 nets and the detailed route
still read bent wires on 39 nets (``net169`` at the west edge among them),
so the cause was not in the repair. Both runs list the same first wire, on
``net169`` from (27.37, 779.79) to (19.09, 780.13) um. Eight of the 39 lie
at the west edge, 15 in the hub and 16 in the north arm.

The cause is the extraction at the start of the stage. ``extract_parasitics``
orders each net's wires into one path from its driver, in the database of
the session. The DEF of the study route written before and after it held the
same nets, but its NETS section fell from 1.37 to 0.39 million lines, and
``net169`` became one path through the segments that the router had written
apart. The detailed route of the same session then read those paths. The
stage now extracts the database on disk in a session of its own
(``flow/extract.tcl``) and reads back the SPEF. Run so on the same study
route, the revision B stage (which extracts, changes the bus and routes
again) passed its first detailed-route iteration with no ``DRT-1010``.

4 Not checked
=============

A placement density of 0.62 (H8) left 49 edges, but setup after the tree fell
from +1.042 to +0.123 ns, so the routed layout keeps 0.70. No other
arrangement of the hub was tried.
