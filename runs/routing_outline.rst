.. ----------------------------------------------------------------------------
.. routing_outline.rst    Global routing of the routing outline
.. ----------------------------------------------------------------------------

=====================================
Global routing of the routing outline
=====================================

1 Runs
======

The routing outline (strip 250.24 um, ``north_tiles.rst``) was taken through
placement repair and the clock tree in ``build/pnr``. Each placement was also
routed on trial (``flow/congestion.tcl`` or a scratch copy of it, 5 extra
iterations, the clocks and nets over 200 pins left out), and the overflowing
edges were sorted by region: over an SRAM, where no track is free, or in the
hub, the strip, the east arm and the notch.

====  ==========================================  ========  =========  ===========
Run   Change from the run before                  Overflow  Over SRAM  Stage ended
====  ==========================================  ========  =========  ===========
P3    density 0.60, met2 adjustment 0.25          3,244     2,580      groute, stopped
P4    a 40 um routing channel west of the north   5,493     3,173      trial only
      SRAMs, strip 210.22 um
P5    no west channel, density 0.70, north SRAMs  2,539     1,671      groute, stopped
      mirrored about y
P6    soft blockages over the north channels'     1,548     968        see below
      west parts
====  ==========================================  ========  =========  ===========

2 Diagnosis
===========

In every run most of the overflow lay over the lower SRAM of antenna 0, on
wires that the router took straight across it between the hub and the
channel or strip above. In P3 these were repair and fan-out nets to the west
ends of antenna 0's channel, where the tile's address logic sat beside the
SRAMs' control pins. In P5 and P6 they were nets of the correction loop and
the broadcast nets to the north tiles (``pilot_e_i``, ``pilot_column``,
``la_i``). The loop does not fit the hub at the placement density: at 0.60
about a fifth of it lay outside, and at 0.70 (P5) it filled the north
channels that the mirrored SRAMs had emptied. A west routing channel (P4)
filled with logic as well and made the count worse.

The global route stage of P3 and P5 did not converge. After each round of 20
extra iterations the router dropped the non-default rule of one clock net
and routed the block again, about 8 minutes a round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_north
    [INFO GRT-0102] Start extra iteration 1/20

Both runs were stopped after two to three rounds. The stage now takes the
rules off before it routes.

3 Not checked
=============

No blockage over the strip's foot, no density above 0.70 in the hub alone,
and no other arrangement of the hub's SRAM were tried.

The strip's foot and a taller hub were tried afterwards, in
``hub_height.rst``.
