.. ----------------------------------------------------------------------------
.. placement_repair.rst    Electrical repair after placement at full size
.. ----------------------------------------------------------------------------

==========================================
Electrical repair after global placement
==========================================

1 Symptom
=========

The placement stage (``flow/place.tcl``) ran ``repair_design`` on the
globally placed block for over 35 minutes without a line in its log. The
block held 82,849 cells after synthesis at ``INTERP_TAPS`` 4, with 7,025 scan
flip-flops stitched into nine chains.

The same step was run again with ``-verbose`` and written to a log of its
own. The progress table reached 47,000 of about 93,000 drivers within a
minute and then stopped advancing. A stack trace of the running process
showed where the time went:

::

    rsz::RepairDesign::repairNet(...)
    est::EstimateParasitics::updateParasitics()
    est::EstimateParasitics::estimateWireParasiticSteiner(...)
    sta::reduceToPiElmore(...)
    sta::ReduceToPi::reducePiDfs(...)        (over 300 levels deep)

2 Cause
=======

The nets with the most loads at that point are listed below.

==============  =======  ==============================================
Net             Loads    Note
==============  =======  ==============================================
``scan_en``     7,529    joined to every SCE pin by the scan stitching
``clk``         4,627    clock, left to the tree builder
``rst_core_n``  1,181    core reset after its synchronizer
==============  =======  ==============================================

``repair_design`` estimates the Steiner parasitics of the whole net again
after each buffer that it adds. On a net of 7,500 loads spread over the L,
that is a few hundred buffers times a tree of 7,500 pins, so the step took
hours on ``scan_en`` alone. The log file was also block-buffered, which
hid the progress table.

3 Fix
=====

``flow/resize.tcl`` takes the place of the placement stage for the back end.
Before ``repair_design``, every non-clock net with more than 200 loads is
split by location into clusters of 40 loads, each behind a ``buf_8`` at the
cluster's centre, and again one level up until the driver sees few loads.
The stage then inserts tie cells, port buffers (``buf_4`` in place of the
delay cell that ``buffer_ports`` chose by default) and runs ``repair_design``
and detailed placement as before. It printed:

::

    rst_core_n: 30 buffers at level 0
    scan_en: 182 buffers at level 0
    scan_en: 6 buffers at level 1
    [INFO RSZ-0034] Found 3118 slew violations.
    [INFO RSZ-0036] Found 129 capacitance violations.
    [INFO RSZ-0039] Resized 3094 instances.
    [INFO RSZ-0038] Inserted 2311 buffers in 2998 nets.

4 Results
=========

The table compares the three ways of running the repair on the same placed
block.

======================================  ===========  =========  ==========
Run                                     Time         Buffers    Area added
======================================  ===========  =========  ==========
``place.tcl``, plain ``repair_design``  over 35 min  (stopped)  (stopped)
plain, with ``-buffer_gain 4.0``        5 min        5,369      5.4%
``resize.tcl``, clustered trees first   10 min       2,311      1.4%
======================================  ===========  =========  ==========

``-buffer_gain`` is reported as deprecated by this OpenROAD (RSZ-0149) and
buffers 40,000 nets, so the clustered trees were kept. After ``resize.tcl``
the block had a setup WNS of -1.176 ns and a TNS of -1.954 ns at ss (one
path from ``u_loop/refine_w_q`` into the canceller), hold WNS +0.076 ns at
ff, and 609,822 um2 of cells besides taps. Detailed placement moved one cell
by up to 480.6 um, which is a cluster buffer whose centre fell on an SRAM.
