Global placement: timing-driven mode and the scan enable
========================================================

1. Run
------

Global placement of the full design (94,391 instances after synthesis, 7,338
flops replaced by scan flops) was started with ``-timing_driven`` at a target
density of 0.60, with every scan flop's SCE already joined to ``scan_en``.

2. Result
---------

The log stopped after the bin set-up and the process ran on one core. Its stack,
read twice ten minutes apart, stood in the same place::

    odb::dbNetITermItr::size(odb::dbObject*) const ()
    rsz::Rebuffer::fullyRebuffer(sta::Pin*) ()
    rsz::Resizer::findResizeSlacks(bool) ()
    gpl::TimingBase::executeTimingDriven(bool) ()

The timing-driven step rebuffers the design virtually, and ``scan_en`` then had
7,429 loads. With SCE left open until stitching the run stood at the same place
after 12 minutes, so the scan enable was not the only cost. Both runs were
stopped.

3. Decision
-----------

``flow/scan.tcl`` swaps the flops and leaves SCD and SCE open.
``flow/scan_stitch.tcl`` joins SCE to ``scan_en`` and stitches SCD after global
placement. Timing-driven placement is off (``place_timing_driven`` in
``flow/settings.tcl``), and timing is judged after repair at the placed stage.
Global placement then took about 1.5 minutes.

4. Not checked
--------------

Timing-driven placement with a smaller share of reweighted nets was not tried.
