.. ----------------------------------------------------------------------------
.. routed_study.rst    First detailed route of the full block
.. ----------------------------------------------------------------------------

======================================
First detailed route of the full block
======================================

1 Run
=====

Run P6 (``build/pnrb``, commit 62a2145 for placement and the tree, b0d887b
for the global route and 1d13b0f with the layer fix of the next commit for
detailed routing) was taken to GDS although its global route overflowed, so
that the whole sign-off run could judge a routed layout. The global route
stage kept the route as it stood (``OVERFLOW_LIMIT``), without antenna and
timing repair, and the detailed route stopped after its third optimization
iteration (``DROUTE_END_ITER=3``), with no antenna rounds
(``ANTENNA_ROUNDS=0``). The settings are those of the ``signoff`` target of
the Makefile until routing closes.

2 Result
========

The global route ended with 5,976 overflowing edges::

    met1            261012        123397           47.28%             6 /  1 / 1899
    met2            314038        175275           55.81%             1 / 10 / 4723
    met3            281562         91245           32.41%             9 /  1 / 730
    met4            179846         64022           35.60%             1 /  5 / 620
    Total          1036458        453939           43.80%            17 / 17 / 7972

The detailed router's violations fell with each iteration, as the table
below gives, on 14 threads.

=========  ==========  ============
Iteration  Violations  Elapsed, min
=========  ==========  ============
0          69,580      15.9
1          49,900      16.8
2          45,850      17.8
3          23,527      25.4
=========  ==========  ============

Its report holds 15,864 markers, of which 10,000 are shorts and 5,794
metal spacing, with 697 nets over the antenna rule. The whole stage took
76 minutes with pin access. Sign-off's figures of this layout are in
``runs/signoff_routed.rst``.

3 Cause and next step
=====================

The markers follow the global route's overflow: the strip's foot and the
hub's north-east corner, where the correction loop's cells and the nets
between the hub and the north arm meet, and the wires over antenna 0's lower
SRAM, which no track can carry. The routing outline needs a placement that
keeps the loop inside the hub and frees the strip's foot for the crossing
nets before a clean route can be expected. Detailed routing was not run to
its end, and no antenna repair was made.
