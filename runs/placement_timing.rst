.. ----------------------------------------------------------------------------
.. placement_timing.rst    Placed setup at the slow corner
.. ----------------------------------------------------------------------------

============================
Placed timing at 12.66 ns
============================

1 Run
=====

The placed database of the back end (``build/pnr/resize.odb``, 82,849 cells
after synthesis at ``INTERP_TAPS`` 4, 7,025 scan flops in nine chains, clock
gates, the constraints' 5% derates and 0.38 ns setup uncertainty, ideal clocks)
was timed at ss_100C_1v60 with placement parasitics. The script is
``runs/placement_timing.tcl``.

2 Result
========

Before the second repair pass the worst path ran from the loop's
``refine_w_q`` register into the canceller's combining register::

    u_cancel/_16756_/B                      0.75    2.64   -1.89 (VIOLATED)
    -1.176   slack (VIOLATED)

A ``nand2_1`` drove 0.166 pF across the hub with a slew of 2.6 ns. The
stage's ``repair_design`` had run before the placement was legalized, and 78
slew violations were left. A second ``repair_design`` on the legalized
placement resized 76 cells and added 5 buffers, after which
``repair_timing`` found nothing to do::

    [INFO RSZ-0034] Found 78 slew violations.
    [INFO RSZ-0039] Resized 76 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 76 nets.
    [INFO RSZ-0098] No setup violations found

======================  ==============  =============
Figure                  Before          After
======================  ==============  =============
Setup WNS at ss         -1.176 ns       +0.974 ns
Setup TNS at ss         -1.954 ns       0.000 ns
Hold WNS at ff (ideal)  +0.076 ns       +0.076 ns
======================  ==============  =============

The same pass was run on the placement of the outline at RTL freeze
(``PLACED_DB=build/flow/resize.odb``, east channel 114.68 um), where the slew
violations were worse::

    worst slack max -3.164
    [INFO RSZ-0034] Found 100 slew violations.
    [INFO RSZ-0039] Resized 86 instances.
    [INFO RSZ-0038] Inserted 24 buffers in 94 nets.
    [INFO RSZ-0098] No setup violations found
    worst slack max 0.587

======================  ==============  =============
Frozen outline          Before          After
======================  ==============  =============
Setup WNS at ss         -3.164 ns       +0.587 ns
Setup TNS at ss         -22.686 ns      0.000 ns
Hold WNS at ff (ideal)  +0.061 ns       +0.060 ns
======================  ==============  =============

The placed setup is therefore within 5% of the period with scan, clock gates,
OCV and uncertainty in, on both outlines. No RTL change was needed for it.
The placement stage itself does not yet run the second pass, so its own
report still shows the figures before it.

3 Not checked
=============

The clocks were ideal, so this says nothing of skew. The figures after the
clock tree are in the runs table.
