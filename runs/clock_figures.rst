.. ----------------------------------------------------------------------------
.. clock_figures.rst    Clock insertion, skew and port register runs
.. ----------------------------------------------------------------------------

=============================
Clock figures of the tree
=============================

1 Check
=======

``scripts/clock_figures.tcl`` reads one database at one corner in a session
of its own (``make clock-figures``, or ``CLOCK_STAGE`` and ``CLOCK_CORNER``
by hand). It reads the functional constraints with the tree built, placement
parasitics for ``cts`` and extracted ones (the kit's calibre rules) for
``final``. The arrival at a clock pin is that of the edge the pin acts on,
late, with the constraints' derates. The bars are listed below.

==================================================  =========  =================
Figure                                              Bar, ns    Over
==================================================  =========  =================
``clk`` insertion delay                             3.5        every register and SRAM clock pin
``clk`` skew                                        0.6        the same pins
Port register arrival from its clock's mean         0.3        registers on paths from or to ``fft_*``, ``cl_*``, ``el_*``, ``ring_in_*``, ``ring_out_*``
==================================================  =========  =================

The script prints one line a figure and ``N passed, N failed`` last, and
exits with 1 on a miss. A register without a clock arrival, or no port
register at all, stops it with an error.

2 Runs on the clock tree database
=================================

The figures below are from ``build/pnr/cts.odb`` after timing repair.

==============  ==========  ==========  =====================
Corner          Insertion   Skew        Port register offset
==============  ==========  ==========  =====================
ss_100C_1v60    6.804 FAIL  3.348 FAIL  0.638 FAIL
ff_n40C_1v95    2.769 pass  1.348 FAIL  0.229 pass
==============  ==========  ==========  =====================

The run at ss printed:

::

    clk: 6877 register and SRAM clock pins, mean register arrival 4.432 ns
    ring_clk: 175 registers, mean arrival 1.665 ns
    102 port registers, furthest from its mean: u_ring/in_data[0]$_DFF_PN0_
    cts at ss_100C_1v60
    FAIL clk insertion delay                              6.804 ns  (at most 3.500)
    FAIL clk skew over register and SRAM clock pins       3.348 ns  (at most 0.600)
    FAIL port register arrival from the mean              0.638 ns  (at most 0.300)
    0 passed, 3 failed

The tree misses all three at ss (see ``clock_tree.rst``). The furthest port
register is a ring input register, 0.64 ns from the mean of ``ring_clk``.

3 Pass and fail on changed bars
===============================

Because the real tree fails, the script was also run at ff with the skew bar
widened to 1.5 ns, where every figure is inside its bar, and once more with
the port register bar tightened from 0.3 ns to 0.2 ns as well:

::

    SKEW_MAX=1.5
    PASS clk insertion delay                              2.769 ns  (at most 3.500)
    PASS clk skew over register and SRAM clock pins       1.348 ns  (at most 1.500)
    PASS port register arrival from the mean              0.229 ns  (at most 0.300)
    3 passed, 0 failed                                    (exit 0)

    SKEW_MAX=1.5 PORT_OFFSET_MAX=0.2
    FAIL port register arrival from the mean              0.229 ns  (at most 0.200)
    2 passed, 1 failed                                    (exit 1)

4 Not run
=========

The path search takes one path for each endpoint, so an output port that two
registers reach through logic counts only the register on its worst path.

5 Both clocks on the study tree of run M1
=========================================

The script judges ``ring_clk`` as well as ``clk``: insertion delay and skew
over the 177 ``ring_clk`` register clock pins, at ss and ff, with the same
bars. On the clock tree database of study M1 (``runs/loop_adders.rst``,
made anew on this machine from commit 96bc5a5 with ``LOOP_ADDERS=fast``),
``make clock-figures CLOCK_STAGES=cts`` read the figures below. They are
placement estimates, and the SRAM views are typical only.

=======  =============  ========  ==================  =============  ==============
Corner   clk insertion  clk skew  ring_clk insertion  ring_clk skew  Port registers
=======  =============  ========  ==================  =============  ==============
ss       3.273 ns       0.298 ns  2.012 ns            0.239 ns       0.102 ns
ff       1.442 ns       0.259 ns  0.762 ns            0.075 ns       0.103 ns
=======  =============  ========  ==================  =============  ==============

To see the ``ring_clk`` lines fail, a scratch copy of that database had 20
``clkbuf_1`` cells put in series ahead of one ``ring_clk`` register's
clock pin (``u_ring/addressed$_DFFE_PN0P_/CLK``), and the script was
pointed at it with ``CLOCK_DATABASE``::

    cts, slow
    FAIL ring_clk insertion delay                       4.880 ns  (at most 3.500)
    FAIL ring_clk skew over register clock pins         3.107 ns  (at most 0.600)
    3 passed, 2 failed
    cts, fast
    FAIL ring_clk skew over register clock pins         1.091 ns  (at most 0.600)
    4 passed, 1 failed
    make: *** [Makefile:372: clock-figures] Error 1

The final-stage path extracts the routed wires first. On a database
without wires it stops at the extraction (RCX-0134) and exits non-zero,
which is a failure and not a pass. Its figures on routed wires are in the
record of the routed run.
