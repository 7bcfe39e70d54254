.. ----------------------------------------------------------------------------
.. outline_bbox.rst    Outline inside the bounding box at RTL freeze
.. ----------------------------------------------------------------------------

=============================================
Outline inside the bounding box at RTL freeze
=============================================

1 Cause
=======

The specification's limits hold the die to a bounding box of at most
6,430,000 um2, the box of the L at RTL freeze (section 7.5). Run R6 routed on
an outline of 6,996,827 um2, whose strip (250.24 um) and east channel
(204.38 um) had been widened after the outline at freeze overflowed. That
outline's placement (run F5) had the free area in the wrong place: the hub
at 59% with the loop spilling into the strip's foot, and the north channels'
west halves and most of the east channel empty.

The cell area of R6's global placement was measured by unit (the first
level of each instance name). The hub's units hold 340,500 um2 (loop
221,500, canceller 67,800, tracker 16,200, input 9,400, look-ahead logic
7,700, ring node 7,300, configuration 4,600, cell outputs 6,000) and each
tile about 55,500 um2.

2 Arrangements weighed
======================

The box couples the regions. The hub is as wide as the north arm (an SRAM
and the strip) and as tall as the east arm (two SRAMs and the east
channel), so any area given to the hub by a wider strip or a taller east
channel goes mostly to the arms.

* Channels sized from the tiles' area, the saved area to the hub (L1). Each
  north channel carries the data pins of two SRAMs facing it, 140 nets, and
  was cut from 100.96 to 59.56 um. Within the box the hub then reaches
  about 630,000 um2 of free area, at 54% from its units, against 61% at
  freeze.
* Look-ahead SRAM out of the hub: not run. Every arm is exactly as wide as
  its SRAMs, so the SRAM (397.5 um tall, 413.5 um with its halo) would
  lengthen an arm. In the north arm that adds at least 413.5 x 2,228 um,
  0.92 mm2 of box, and no channel or strip is as wide as the SRAM.
* Units with registered boundaries in empty space (L2). The canceller
  (67,836 um2), whose ports to the loop and outputs are registered, was
  moved into a band along the middle of the east channel, where the
  enhanced-layer outputs and revision B's bus lie.
* A mapping with fewer cells (L3, L4). Synthesis mapped the multipliers'
  partial-product sums to two-input gates (15,174 NAND cells in the loop).
  With the kit's full and half adders (ORFS ``ADDER_MAP_FILE``) the netlist
  has 49,366 cells for 83,432 and 447,800 um2 for 518,700. Yosys's Booth
  pass (``synth -booth``) gave 81,139 cells and 513,200 um2, too little to
  run.

3 Runs
======

Each run went from synthesis to the global route in its own build folder,
at four threads, with the flow of this commit's parent (the 400 um wire
cap of the global-route repair and the SRAM output buffers included in L4
and later). The clock balance stage routes the whole block once before the
global-route stage routes it again. Setup is at ss with placement
estimates after placement repair and after the clock tree (ideal clocks,
then propagated), and at the global route before its repair. Overflow is
counted by ``runs/overflow_regions.tcl``, which sorts the router's markers
by floorplan region and fails on a report it cannot parse.

The outlines are listed below, with lengths in um.

=====  ===========  ============  =========  ==========  =========  ==========
Run    Synthesis    Bounding box  Strip      North       East       Margins
                                             channels    channel    x, y
=====  ===========  ============  =========  ==========  =========  ==========
R6     83,432       2,364.40 x    250.24     100.96      204.38     12.42,
       cells        2,959.24                                        19.04
L1     83,432       2,228.16 x    114.0      59.56       211.28     12.42,
                    2,883.34                                        19.04
L2     83,432       as L1         as L1      as L1       as L1      as L1
L3     49,366       as L1         as L1      as L1       as L1      as L1
L4     49,366       2,286.36 x    186.0      59.56       162.78     5.52,
                    2,807.64                                        5.44
L5     49,366       2,286.36 x    186.0      59.56       156.16     see below
                    2,807.36
L6     49,366       as L5         as L5      as L5       as L5      as L5
=====  ===========  ============  =========  ==========  =========  ==========

L5 has margins of 12.42 um (west), 12.06 um (north), 5.52 um (east) and
5.16 um (south), and an east gap of 33.12 um. L6 is L5 without the north
channels' soft blockages. Their results are given below. L2 added the
canceller band of 90 um.

=====  =========  ==========  ===========  ===========  =========  ========
Run    Box, um2   Placed      Setup after  Setup after  Overflow,  Overflow,
                  area, um2   repair, ns   tree, ns     balance    global
                                                                   route
=====  =========  ==========  ===========  ===========  =========  ========
R6     6,996,827  598,630     +1.175       +0.846       34         42
L1     6,424,543  600,981     +1.445       +1.249       16,186     stopped
L2     6,424,543  failed      n/a          n/a          n/a        n/a
L3     6,424,543  524,745     +0.027       +0.008       1,038      1,155
L4     6,419,276  526,319     +0.001       -0.061       634        666
L5     6,418,636  525,748     -0.088       -0.031       52         see R7
L6     6,418,636  526,019     -0.055       +0.007       113        stopped
=====  =========  ==========  ===========  ===========  =========  ========

Setup on the global route before its repair was -1.271 ns in L3 and
-2.396 ns in L4, against -2.783 ns in R6.

The overflowing edges are sorted by region below.

=====  ======  ======  ========  =====  ===========
Run    Hub     Strip   North     East   Over an
                       channels  arm    SRAM
=====  ======  ======  ========  =====  ===========
L1     786     6,313   59        38     8,990
L3     12      214     1         1      927
L4     27      90      13        0      536
L5     0       3       1         0      48
L6     9       1       0         16     87
=====  ======  ======  ========  =====  ===========

L1's, L5's and L6's figures are those of the balance stage's route. L1's
and L6's global-route stages were stopped.

4 Diagnosis
===========

L1: the strip is too narrow for its tracks. At 114 um it carries the north
tiles' cells and the nets between the hub and the north arm, and the
router detoured over antenna 0's SRAMs. The placed density picture
(``runs/outline_l1_placed.png``) shows the strip full along its length and
the hub at the placement density. The hub's lower density did not help.

L2: detailed placement failed on 458 cells, 279 of tile 3, 114 of the
canceller and 35 of tile 2::

    [INFO DPL-0034] Detailed placement failed on the following 458 instances:
    [ERROR DPL-0036] Detailed placement failed.

The east channel cannot hold the canceller with both tiles. A placement
region would have kept the canceller in its band, but the placer counted
every macro of the core against the region's free area and diverged::

    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    [ERROR GPL-0307] RePlAce divergence detected: ...

The canceller's cells were therefore mapped into the band after global
placement, with their outside pins detached, and the rest placed again.

L3: with 41% fewer cells and 24% less wire (half-perimeter 1,857,025 um
after placement repair, against 2,454,751 um in L1), the overflow fell by
a factor of 14. It lay over antenna 0's lower SRAM and in the strip, on
wires between the hub and north channel 0, so the strip was still the
limit.

L4: the strip at 186 um, paid for by the core margins (12 sites and two
rows) and a lower east channel. Most of the 666 edges have no capacity at
all (``capacity:0``) and lie in the routing cells between the north SRAMs'
west and north edges and the die edge, where each SRAM's port 1 pins
(tied off, with the read clock) sit 5.52 um from the edge, and at the mouth
of north channel 0::

    violation type: Vertical congestion
        srcs: net:net33
        comment: capacity:0 usage:1 overflow:1

The west and north margins were therefore set back to a whole routing cell
(12.42 and 12.06 um), and the east channel and the east gap lowered by one
SRAM grid step each to keep the box.

L5: of the 52 edges, 48 have no capacity and lie along the data-pin edge
of antenna 0's lower SRAM, where each pin's wire enters the routing cell
that holds the SRAM's edge. R6's route had 30 such edges, which the
detailed route cleared. The outline of L5 is the flow's default and the
outline of run R7.

L6: with the north channels open, the placer filled them, and the overflow
doubled, in the east arm and over the SRAMs. The blockages stay.

5 Not checked
=============

No outline was tried with the look-ahead SRAM outside the hub (section 2).
L2 reached no global route. L1 and L6 were judged on the balance stage's
route, whose count ran within 10% of the global-route stage's in L3 and
L4. The pictures of L1, L3 and L4 (``runs/outline_l*_placed.png``,
``runs/outline_l*_congestion.png``) show the placement density after repair
and the congestion of a fresh global route of the balanced tree, made by
``flow/picture.tcl`` (``PICTURE_CONGESTION=1`` for the second) and reduced
with ``convert -resize 400x -colors 64``. The congestion colours are scaled
to each route's own range.
