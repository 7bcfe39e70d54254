Enhanced-layer port registers: fence against placement after it
================================================================

1. Run
------

The 30 registers behind the ``el_*`` pins were put in an exclusive placement
region, a box of 59.8 x 49.0 um cut to whole rows and sites at the south-east of
the hub, just below the mouth of the east channel. Global placement was then run
on the scan stage of the full design at a target density of 0.70.

2. Result
---------

The placer gave up on the region before its first step::

    [INFO GPL-0033] ---- Initialize Nesterov Region: el_port_registers
    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The region held 30 flops of about 28 um2 each in 2,930 um2 of rows, so the area
was not short. The placer computed a uniform density of zero for the region on
the L-shaped core.

3. Decision
-----------

The fence was dropped. ``flow/global.tcl`` now moves the registers into the same
box after global placement, on every other row from its north-east corner, and
detailed placement legalizes them with the rest. The floorplan keeps the box as
properties of the block (``el_box_*``), and the registers are found by tracing
each ``el_*`` pin back to its register, so no name is written in the scripts.

4. Not checked
--------------

Other region types and sizes, and a fence on a rectangular core, were not tried
on this design.
