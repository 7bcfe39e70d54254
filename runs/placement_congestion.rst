Congestion of the placed frozen outline
=======================================

1. Run
------

``flow/congestion.tcl`` routed the repaired placement of the outline at RTL
freeze (``build/flow/resize.odb``, 99,714 instances) globally on met1 to met4,
with the flow's layer adjustments (met1 0.45, met2 0.35, met3 and met4 0.10),
pin access first and 5 extra iterations. The clock nets were left out, since
the tree replaces them. Two earlier trials, which routed ``clk`` as a signal net
of 4,440 pins and had no pin access, were stopped after 10 to 47 minutes in
their extra iterations, or ended in ``GRT-0229`` (an edge's usage counter at
65,535).

2. Result
---------

The router finished with overflow on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            201130        125961           62.63%             6 /  2 / 8943
    met2            202818        194612           95.95%             2 /  8 / 45930
    met3            217399        107582           49.49%             3 /  1 / 2839
    met4            136382         82123           60.22%             1 /  5 / 5942
    Total           757729        510278           67.34%            12 / 16 / 63654

Horizontal resources are half used, while the vertical layers are full. The
congestion report's edges are sorted by region in the table below.

==========================  ==================  ==================
Region                      Horizontal edges    Vertical edges
==========================  ==================  ==================
Strip along the notch       81                  838
North channels              60                  144
West margin of the north    22                  122
Hub                         118                 268
East arm                    295                 203
Over SRAMs (no capacity)    4,127               5,978
Notch (no capacity)         4,328               2,447
==========================  ==================  ==================

Over the SRAMs and in the notch the router had no capacity at all and put wires
there only because the legal regions beside them were full. Most of those wires
belong to the north arm.

3. Cause
--------

Every wire between the north arm and the hub runs north to south, and the SRAM
column (met1 to met4 obstructed) leaves it the 120 um strip and the 12 um west
margin. The strip offers about 280 vertical tracks after the adjustments (met2
and met4). The nets that cross a horizontal cut of the north arm were counted
on the placed database:

==========================  ============
Cut at y, um                Nets across
==========================  ============
966.8 (hub edge)            613
1100.0                      705
1500.0                      587
1900.0                      533
2300.0                      401
==========================  ============

The picture of the placement (``placed.png``) shows why so many. Each north
tile (grid tile, interpolator and pre-combiner) holds about 51,000 um2 of
cells after synthesis and more after scan and repair, against 58,000 um2 of
rows in its channel, and is drawn toward the hub. The tiles' cells therefore
fill the strip along its whole height, and their internal nets run along it
too.

4. Decision
-----------

Soft blockages at the channels' mouths would not help, because the overflow
lies along the whole strip and not at its foot. The north arm needs about twice
the strip's vertical capacity at its foot. The floorplan can give it in one of
two ways, both of which change the outline fixed at RTL freeze and are left to
the specification: a strip about 250 um wide, or a second routing channel of
about 130 um between the SRAM column and the west edge. Until then, detailed
routing will not be clean on met1 to met4.

5. Not checked
--------------

The route used 5 extra iterations, not the 20 of the flow's global route stage.
A wider strip was not placed or routed.
