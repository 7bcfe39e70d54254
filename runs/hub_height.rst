.. ----------------------------------------------------------------------------
.. hub_height.rst    Raised hub and the strip's foot
.. ----------------------------------------------------------------------------

==============================
Raised hub and the strip's foot
==============================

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

3 Not checked
=============

A placement density of 0.62 (H8) left 49 edges, but setup after the tree fell
from +1.042 to +0.123 ns, so the routed layout keeps 0.70. No other
arrangement of the hub was tried.
