L-shaped outline and global placement density
=============================================

1. Outline as a polygon
-----------------------

The floorplan passes the die and the core to ``initialize_floorplan`` as the six
corners of the L, with the FFT's notch at the north-east. OpenROAD took the
polygon and cut the rows to it::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 1053 polygon-aware rows for site unithd.
    [INFO IFP-0997] Completed polygon-aware row generation using 6 vertices
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2234.220 2904.040 ) um

Taps (14,905) and the power grid followed the rows and the core, and no strap
entered the notch in the picture of the grid. The bounding box with the notch
blocked on every layer was therefore not needed, and the outline stays a
polygon. The grid left 16 met4 to met5 vias out where a met5 strap only grazes
a cut met4 strap at an SRAM halo (PDN-0110), which the grid check of sign-off
will judge.

The outline that the floorplan derives from the SRAM columns is given in the
table below.

==========================  ===================
Dimension                   Value
==========================  ===================
Die bounding box            2234.22 x 2904.04 um
Notch corner                (828.00, 1020.34) um
Hub                         803.16 x 982.26 um
East channel                149.18 um
North channels              100.96 um each
Strip along the notch       120.06 um
==========================  ===================

2. Cells in the notch
---------------------

Global placement at a target density of 0.60, with ``INTERP_TAPS`` at 6, left
589 cells inside the notch, up to 260 um from its edges. The placer fills the
notch with dummy cells, but lets cells overlap them as far as its overflow
target allows, and the whole L was then 51.4% full. At a density of 0.70, 40
cells were left there, in two clumps. A placement blockage over the notch
changed nothing (40 cells again).

==========================  ============  ============
Figure                      Density 0.60  Density 0.70
==========================  ============  ============
Cells in the notch          589           40
Hub utilization, percent    55.0          58.1
==========================  ============  ============

Detailed placement moves them into rows, none of which lies in the notch or in
an SRAM halo. The density stays at 0.70, and ``scripts/check_floorplan.tcl``
judges the rows before legalization and the cells after it.
