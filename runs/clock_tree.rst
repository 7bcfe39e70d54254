.. ----------------------------------------------------------------------------
.. clock_tree.rst    First clock trees of the full block
.. ----------------------------------------------------------------------------

======================
First clock trees
======================

1 Set-up
========

``flow/cts.tcl`` builds the trees of ``clk`` and ``ring_clk`` on the
repaired placement (``resize.odb``) with ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``, sink clusters of up to 30 registers within 100 um, and then
reads the constraints again with the tree built, so that the port budgets
count from the mean register arrival. The tree builder splits ``clk`` into a
register tree (4,330 ungated flops) and a "macro" tree that carries the 18
SRAM clock pins and the clock gates, each gate with a tree of its own below.

The figures in this record are from trial sessions that stopped after the
tree, with placement parasitics at ss. Latency is the arrival of the rising
clock at a register clock pin, derates included.

2 Runs
======

Four trees were built in turn. Each change in the table below was kept for
the next run.

===  ======================================================  ===========  ===========  =============
Run  Change                                                  Min, ns      Max, ns      Flow WNS, ns
===  ======================================================  ===========  ===========  =============
1    stock options, clusters of 20 within 60 um              3.42 (gate)  7.19         -4.357
2    root buffer at each clock pin, clusters of 30 in 100 um 2.04 (gate)  8.43         -6.051
3    clock gates sized from ``sdlclkp_1`` to ``sdlclkp_4``   5.30         8.50 (SRAM)  -3.67
4    ``-no_insertion_delay``                                 3.47         6.84         -1.46
===  ======================================================  ===========  ===========  =============

Run 1. The clock pin's own net took 1.69 ns, because the tree's root stood at
the middle of the L and the port's ``buf_2`` driver charged the whole wire to
it. A ``clkbuf_16`` is now placed at each clock pin and the tree grows from
its output.

Run 2. The tree builder's latency balancing ("Balancing latency for clock
clk, inserted 240 delay buffers") put 19 ``clkbuf_16`` in a row ahead of the
register tree, 4.3 ns, to match the slowest gated branch. Neither
``-delay_buffer_derate`` 0, 0.01 nor 0.3 changed that count.

Run 3. The wrapper's ``sdlclkp_1`` drove each gated tree with a slew near
1 ns. Sized to ``sdlclkp_4``, the gated branches were 2 ns faster, but the
SRAM clock pins then came last, at 8.3 to 8.5 ns, behind 16 delay buffers
that the builder added for the insertion delay that it reads from the SRAM
views.

Run 4. With ``-no_insertion_delay`` the delay buffers are gone. The median
register latency is 4.14 ns, the earliest register and SRAM pins arrive at
3.47 ns and the latest at 6.84 ns, in the gated branch of
``u_tile1/u_entry_gate``. That gate sits at (708, 2413) um, and its output
drives 0.23 pF to the first buffer of its tree with a slew of 1.03 ns.

3 Worst path after repair
=========================

After setup and hold repair on this tree, the functional WNS at ss is
-0.995 ns (TNS -5.21 ns, 8 endpoints) and the hold WNS at ff +0.092 ns, with
1,758 hold buffers. The worst path shows the cost of the skew. Its capture
register sits behind ``u_tile1/u_entry_gate`` and is clocked 2.8 ns after the
launch register, so hold repair put six ``dlygate4sd3_1`` cells (1.2 to 1.5 ns
each) on a path that setup then misses. The lines below are from
``build/pnr/reports/cts_timing.rpt`` (ss, placement parasitics).

::

    3.962 ^ u_tile1/bus_start$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    4.687 ^ u_tile1/bus_start$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    5.899 ^ u_tile1/hold2635/X (sky130_fd_sc_hd__dlygate4sd3_1)
    7.610 v u_tile1/hold2636/X (sky130_fd_sc_hd__dlygate4sd3_1)
    12.210 ^ u_tile1/hold3870/X (sky130_fd_sc_hd__dlygate4sd3_1)
    15.991 ^ u_tile1/hold2625/X (sky130_fd_sc_hd__dlygate4sd3_1)
    17.452 v hold2626/X (sky130_fd_sc_hd__dlygate4sd3_1)
    19.107 v hold2627/X (sky130_fd_sc_hd__dlygate4sd3_1)
    19.108 v u_tile1/entry_age[1]$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_1)
    17.087 ^ u_tile1/u_entry_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)   capture clock
    18.743 ^ u_tile1/entry_age[1]$_SDFF_PP0_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    18.113   data required time
    -0.995   slack (VIOLATED)

4 Open
======

The tree misses the specification's insertion delay (3.5 ns) and skew
(0.6 ns) at ss, and the port registers are not yet held to the mean. The
gated branches need their gates placed at the centre of their registers, or
a trunk of their own, before the next run.
