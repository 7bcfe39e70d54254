.. ----------------------------------------------------------------------------
.. global_route.rst    First global routes of the full block
.. ----------------------------------------------------------------------------

======================
First global routes
======================

1 Set-up
========

``flow/groute.tcl`` routes ``build/pnr/cts.odb`` (103,228 instances) on met1
to met4, with the clock on met3 and met4 and the layer adjustments of the
flow's settings (met1 0.45, met2 0.35, met3 and met4 0.10). Pin access runs
first, on 8 threads. The router reported the resources below.

::

    Layer     Direction    Resources     Resources    Reduction (%)
    met1       Horizontal     415256        213503          48.59%
    met2       Vertical       351595        215776          38.63%
    met3       Horizontal     261165        231508          11.36%
    met4       Vertical       171612        145203          15.39%

2 Runs
======

The first route, with up to 100 extra iterations, was started on an earlier
clock tree database and stopped at its 50th extra iteration, after 35
minutes, when that tree was replaced. The second, on the final tree, allows
20 extra iterations. Pin access took 10 min 47 s in each (cpu 1 h 23 min).
Each extra iteration took about a minute.

The second route had not finished its 20 extra iterations 55 minutes after
it started, so no overflow count, congestion map or routed timing exists yet.
The placement of the clock tree database is shown in ``cts_placement.png``
(written from ``build/pnr/cts.def`` by ``scripts/layout_picture.py``).

3 Decision
==========

Detailed routing was not started. The router needed extra iterations to
remove overflow on both trees, and with about 105,000 instances at an overall
placement density of 58% (taps included) the block is denser than the 45%
that the floorplan was sized for. The next run should lower the cell count or
widen the channels before routing is tried again, and should judge the
congestion map at global route first.
