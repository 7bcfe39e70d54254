.. ----------------------------------------------------------------------------
.. routed_r7.rst    Run R7, the outline inside the box at freeze
.. ----------------------------------------------------------------------------

==============================================
Run R7, the outline inside the box at freeze
==============================================

1 Run
=====

Run R7 is the default flow rebuilt by ``make final views BUILD=build/pnr
NUM_CORES=8 OVERFLOW_LIMIT=100`` from the flow files of commit 6f9c3ba.
It differs from run R6 in five ways:

* synthesis maps the adders to the kit's full and half adders (synth-6,
  49,366 cells for 83,432),
* outline L5, inside the specification's bounding box (6,418,636 um2,
  ``runs/outline_bbox.rst``),
* a buffer beside each SRAM read data output, held through the repairs,
* every correction-loop register and clock gate on hub leaves, and the
  delay buffers that all branches of an arm need shared ahead of its head
  (run C7, ``runs/clock_tree.rst``, section 8),
* a 400 um wire cap in the repair on the global route (study W1).

The stages to the clock balance ran at eight threads, and the detailed
route and antenna stage at fourteen.

2 Two stops at the global route
===============================

The first global-route stage stopped in its antenna round, because the
SRAM output nets were held (``set_dont_touch``) and a diode could not join
them::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_lookahead/read_word\[10\]

The buffers were then held as instances instead. The next stage stopped
in the repair, because the repair wanted a buffer ahead of a held load::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lookahead_u_ram_u_sram_dout1_5__buffer/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_lookahead/read_word\[5\]

The global-route stage now holds the SRAM output nets through its repair
and frees them for the antenna rounds. The first stop's repair, on a route
of 79 overflowing edges, ended at -0.510 ns of setup.

3 Placement, clock tree and global route
========================================

The figures of the stages are listed below, at ss for setup and ff for
hold.

=========================  =========  =========  ========  ==========  ========
Stage                      Setup, ns  TNS, ns    Hold, ns  Area, um2   Overflow
=========================  =========  =========  ========  ==========  ========
Placement repair           -0.088     -0.530     +0.054    525,748     n/a
Clock tree                 -0.031     n/a        +0.096    549,528     n/a
Balance route              n/a        n/a        n/a       n/a         75
Global route, before       -1.573     -127.402   +0.085    549,391     95
repair
Global route, repaired     -0.433     -17.871    +0.093    572,655     95
Global route, diodes       -0.433     -17.888    +0.093    579,357     95
=========================  =========  =========  ========  ==========  ========

Placement repair buffered all 288 SRAM read data outputs, the farthest
24.0 um from its pin. The clock tree put all 2,320 loop registers and 98
loop clock gates on hub leaves (``reports/cts_loop_arms.rpt``). The
antenna rounds on the global route placed 152 diodes (R6: 7,854) and left
10 nets over the rule on the route's estimate.

The repair on the global route stalled on loop and canceller paths
(``u_loop/combine_k``, ``u_loop/combine_a_i``, ``u_loop/commit_e_*``,
``u_cancel/regenerated_i``), whose adders are now chains of full adders.
