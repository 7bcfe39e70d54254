.. ----------------------------------------------------------------------------
.. runs.rst    Table of physical flow runs
.. ----------------------------------------------------------------------------

==========
Flow runs
==========

1 Runs
======

Each row below is one run of the physical flow in ``build/pnr`` at
``INTERP_TAPS`` 4. Setup figures are at ss_100C_1v60 and hold figures at
ff_n40C_1v95, with the constraints' derates and uncertainty, on the
parasitics that the stage had (placement estimates, global-route estimates or
extracted wires). Setup is taken with ``test_mode`` and ``scan_en`` held low,
except in run 2, where they were free. Area is standard-cell area without
taps and fill. Run 2 stopped before repair, with the first of the four trees
in the clock tree record.

=========  ================  ========  =========  ========  ==========  =====  ==========  ======================
Run        Stage reached     WNS, ns   TNS, ns    Hold, ns  Overflow    DRC    Area, um2   Record
=========  ================  ========  =========  ========  ==========  =====  ==========  ======================
1          resize            -1.176    -1.954     +0.076    n/a         n/a    609,822     placement_repair.rst
2          cts (first tree)  -4.357    -1105.6    -0.842    n/a         n/a    633,971     clock_tree.rst
3          cts, repaired     -0.995    -5.210     +0.092    n/a         n/a    648,008     clock_tree.rst
4          groute (first)    n/a       n/a        n/a       yes         n/a    682,804     global_route.rst
5          groute (second)   n/a       n/a        n/a       unfinished  n/a    648,008     global_route.rst
=========  ================  ========  =========  ========  ==========  =====  ==========  ======================
