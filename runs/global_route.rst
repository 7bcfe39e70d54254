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

.. The table and figures of the second run follow.

3 Decision
==========

Detailed routing was not started, because global routing still overflowed.
