.. ----------------------------------------------------------------------------
.. north_tiles.rst    North tiles gathered and the strip widened
.. ----------------------------------------------------------------------------

=====================================
North tiles gathered, strip widened
=====================================

1 Cause
=======

The trial route of the outline at RTL freeze overflowed on 63,654 edges,
mostly on met2 in the strip along the notch (``placement_congestion.rst``).
Counting the nets that cross horizontal cuts of the north arm on the placed
database, and sorting them by the units that they join, showed two sources.

* Each north tile's logic was spread along the whole strip. A tile has about
  115 ports to the hub, all register to register with a full cycle, but these
  nets drew the tile's logic toward the hub, so its own nets ran up and down
  the strip. Between the two north tiles 504 nets crossed, where the tile's
  ports alone account for about 120.
* The correction loop did not fit the hub at the placement density of 0.70.
  About 61,000 um2 of it, a quarter, lay in the strip, and 297 of its own nets
  crossed the cut at y = 1,300 um.

The strip offers about 300 vertical tracks on met2 and met4 after the routing
adjustments, so the north arm can route only if its crossings stay well below
that.

2 Runs
======

All runs start from the scan stage in ``build/flow`` or a copy of it, and end
with a trial global route (5 extra iterations, nets over 200 pins and the
clocks left out) on the legalized global placement. The scripts were scratch
copies of ``flow/global.tcl`` and ``flow/congestion.tcl``.

A placement region for each north tile, of the tile's channel and its part of
the strip, was tried first. The placer counted every macro of the die as fixed
area inside each region and stopped after 840 iterations with the regions'
overflow unchanged::

    [INFO GPL-0015] Region area:                614947.320 um^2
    [INFO GPL-0017] Fixed instances area:       2596928.160 um^2
    [INFO GPL-0019] Utilization:                    -3.200 %

The fence of the enhanced-layer registers had failed the same way
(``fence_el_registers.rst``). The tiles' nets to the rest of the block were
instead detached while the placer ran and joined again afterwards, so that
each tile gathers at its SRAM pair and only its ports cross the strip.

==========================================  =========  ====  ======  =========  ========
Run                                         Strip, um  Tile  Met2    Nets at    Overflow
                                                       nets  adj.    y = 1,900
==========================================  =========  ====  ======  =========  ========
F6, outline at RTL freeze (repaired)        120.06     kept  0.35    504        63,654
E2, north tiles detached                    120.06     0, 1  0.35    274        23,812
E5, all four tiles detached                 120.06     all   n/a     188        not run
F8, wider strip (repaired)                  250.24     kept  0.35    n/a        12,775
E4, wider strip, north tiles detached       250.24     0, 1  0.35    116        3,078
E4b, as E4                                  250.24     0, 1  0.25    116        672
==========================================  =========  ====  ======  =========  ========

Detaching the north tiles cut the crossings between them by half and the
overflow by almost two thirds, but the frozen outline still overflowed,
because the loop kept spilling into the strip. Detaching the east tiles too
(E5) sent them into the foot of the strip, since the east channel is full, so
that was dropped. The wider strip gives the hub 123,000 um2 more, which holds
the loop, and the strip the tracks for the tiles' ports. Of the 672 edges left
in E4b, 435 lie over SRAMs, either on pin cells at a macro's edge or on
broadcast nets (``pilot_e_q``, ``pilot_column``, ``la_phase``) taken straight
over the lower SRAM of antenna 0.

The router's summary for E4b was::

    met1            261598         95278           36.42%             1 /  1 / 53
    met2            314038        144981           46.17%             1 /  2 / 385
    met3            281554         73950           26.26%             1 /  1 / 17
    met4            179840         64550           35.89%             0 /  2 / 217
    Total          1037030        378759           36.52%             3 /  6 / 672

3 Decision
==========

The flow now detaches the north tiles' nets during global placement, places
at a density of 0.60 (the platform's value, against 0.70 before), routes met2
with an adjustment of 0.25, and draws the strip 250.24 um wide. The outline
fixed at RTL freeze therefore changes, because it cannot be routed on met1 to
met4. The new outline is given in the specification, section 7.6.

4 Not checked
=============

No strip between 120 and 250 um was routed, and E4 and E4b placed at a
density of 0.70. The trial routes ran on placements without electrical repair
and without the clock tree.
