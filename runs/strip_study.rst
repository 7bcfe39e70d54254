Wider strip along the notch
===========================

1. Run
------

The trial route of the outline at RTL freeze overflowed mostly on vertical
edges of the 120 um strip and, beyond it, over the SRAM column and in the notch
(``placement_congestion.rst``). To measure what a wider strip buys, the same
netlist was placed, repaired and routed on trial with the strip at 250.24 um
(``make place BUILD=build/flow/strip250 STRIP_WIDTH=250.24``), all else as in
the frozen outline. The hub widens with the strip, since both share the west
column.

2. Result
---------

The table below compares the two placements and their trial routes (5 extra
iterations, clock nets left out).

==============================  ===================  ===================
Figure                          Strip 120.06 um      Strip 250.24 um
==============================  ===================  ===================
Die bounding box, um            2234.22 x 2869.54    2364.40 x 2869.54
Free core, um2                  1,139,855            1,508,108
Utilization at global, percent  50.7                 38.7
Hub at global, percent          59.0                 50.0
Setup WNS at ss after repair    -3.164 ns            +0.770 ns
Setup TNS at ss after repair    -22.686 ns           0.000 ns
Cell area after repair, um2     614,187              603,112
met2 usage in the trial route   95.95%               55.75%
Total overflow                  63,654               12,775
Strip, vertical edges over      838                  1,163
Hub, vertical edges over        268                  547
Notch, edges over               6,775                1,288
==============================  ===================  ===================

The router's summary for the wider strip was::

    met1            261162        104636           40.07%             6 /  1 / 1278
    met2            265296        147893           55.75%             1 /  8 / 8986
    met3            281554         92346           32.80%             3 /  1 / 502
    met4            179840         75367           41.91%             1 /  4 / 2009
    Total           987852        420242           42.54%            11 / 14 / 12775

The whole run took 22 minutes, of which the trial route with its pin access
took about 15.

3. Conclusion
-------------

A wider strip cuts the overflow by a factor of five and gives back the setup
that the crowded strip and hub had lost, but it costs 368,000 um2 of free core
(the frozen cells then fill 34% of it), and the strip and the hub still
overflow. The vertical wires that the congestion report puts over the SRAMs
(4,765 edges) come largely from the SRAM pins themselves, which sit in grid
cells that the macro blocks.

The outline fixed at RTL freeze stays in the flow. Whether to change it, and by
how much, is for the specification. The study setting ``STRIP_WIDTH`` is left in
the flow for that purpose, and an empty value keeps the frozen outline.

4. Not checked
--------------

No strip width between the two was tried, nor a routing channel west of the
SRAM column, nor the flow's full global route stage on the wider strip.
