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

4 Detailed route and final stage
================================

The detailed route took the global route's 95 overflowing edges and ended
with no violation after 25 optimization iterations, in 1 h 07 min at
fourteen threads (R6: 42 iterations, 1 h 38 min)::

    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 04:54:53, elapsed time = 01:07:42, memory = 5657.48 (MB), peak = 6436.54 (MB)

The antenna stage was started and then stopped, so that the sign-off runs
of both revisions would end within the session.

The first whole sign-off run failed the grid check and was stopped::

    fail pins: 1152 supply pins are on no net of their kind (global_connect ties cells that were added late): u_lookahead_u_ram_u_sram_dout1_0__buffer/VGND, ...

The 288 SRAM output buffers were created in the placement repair and held
(``dont_touch``), and ``global_connect`` leaves held cells alone. Their
rails abut the row rails, so the layout was joined, but the netlist was
not. The final stage now lifts the hold while it joins supplies (it
reported ``288 held cells joined to their supplies``), and the placement
repair joins each new buffer's supply pins as it creates it, for the next
run. The final stage took the
detailed route's database (``make final views FINAL_INPUT=droute``, with
the final stage of this record's commit), and
the views were written by the views stage of commit f241c8d, whose abstract
LEF covers the L alone.

5 Sign-off
==========

Sign-off's timing and electrical groups were run first on their own
(``--only slack,electrical,clocks,antenna``) to write the pending rows, and
the whole run followed with ``--record``. The figures against R6 with its
antenna stage A6 are given below.

=================================  ==================  ==================
Figure                             R6 with A6          R7
=================================  ==================  ==================
Setup at ss, worst                 -0.424 ns           -0.201 ns
Endpoints missing, TNS             2, -0.585 ns        57, -4.084 ns
Hold, worst                        +0.060 ns           +0.094 ns
Slew pins over 0.75 ns at ss       2,172               732
Capacitance pins over at ss        44                  10
Clock pins over 150 ps at tt       53 (303.42 ps)      33 (201.61 ps)
Antenna nets over the rule         4                   50 (no antenna
                                                       stage)
Bounding box                       6,996,827 um2       6,418,636 um2
=================================  ==================  ==================

The worst setup path, ``u_loop/square_c_q[4]`` to ``u_loop/combine_k[0]``,
passes five ``fa_2`` cells in series, each 1.0 to 1.25 ns at ss. On R7's
global route the same path read::

    u_loop/_29459_/SUM (sky130_fd_sc_hd__fa_2)   1.018   6.320 v
    u_loop/_30259_/SUM (sky130_fd_sc_hd__fa_2)   1.068   7.388 v
    u_loop/_30271_/SUM (sky130_fd_sc_hd__fa_2)   1.249   8.637 ^
    u_loop/_30585_/SUM (sky130_fd_sc_hd__fa_2)   0.997   9.634 v
    u_loop/_30647_/SUM (sky130_fd_sc_hd__fa_2)   1.203  10.837 ^

The SRAM output pins still exceed their capacitance limit. Each short net
to its buffer (24 um at most) carries antenna diodes, 17 on
``u_lookahead/read_word[2]``: the SRAM views give the output pins no
diffusion area, so the antenna check sees only the buffer's gate.

6 Own scripts
=============

On R7's final database ``make check-floorplan CHECK_STAGE=final`` passes
(44.7% of the free core with the final cells, hub 58.9%), the scan shift
simulation passes (9 chains, 0 wrong bits), and ``make clock-figures``
reads the figures below from the SPEF, as sign-off reads it.

=====================================  =========  =========  ========
Figure                                 ss         ff         Limit
=====================================  =========  =========  ========
Insertion delay                        4.115 ns   1.574 ns   3.5 ns
Skew over register and SRAM pins       0.554 ns   0.224 ns   0.6 ns
Port registers from the mean           0.101 ns   0.041 ns   0.3 ns
=====================================  =========  =========  ========

The skew now passes at ss (R6: 0.851 ns), since the loop sits on one
branch and the arms share their delay buffers. The insertion delay does
not.
