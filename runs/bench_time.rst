.. ----------------------------------------------------------------------------
.. bench_time.rst    Run time of the testbench's twelve runs
.. ----------------------------------------------------------------------------

=====================
Testbench run time
=====================

1 Cause
=======

The twelve runs of the testbench took 51.2 s of simulation in
``signoff run --only bench -j 4``, over the 40 s that sign-off asks for,
because gate simulation and the mutant runs repeat them. Sign-off printed
the line below.

::

    PASS  bench        16 of 16 items passed, 64 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

A profile of the pattern_16_2 run (``perf``) spread the time over the
model's evaluation functions, with under 1% in reading the case files and
under 1% in the testbench's timed processes. Moving the input words to the falling edge or stopping ``ring_clk``
changed the run time by less than the scatter between repeated runs, and no
define of the bench changes the RTL. The run time is therefore set by the
number of simulated ``clk`` cycles, which came almost entirely from the cases'
symbols. About 2% of the input words were idle.

Most of those cycles added no behaviour. The workload sent three identical
full-weight 8K symbols after its warm-up, and the reset, ring, pattern change
and input error cases used ``NOC`` values of 577 to 1153, although what they
test does not depend on the symbol length. Each run also waited 2,000 quiet
cycles after its last output, while the last cell leaves about 300 cycles
after the last input word.

2 Fix
=====

The quiet wait at the end of a run is 1,000 cycles, and the case generator
was changed as listed below. Every case keeps its events, checks and
scenario, and was written again with ``python3 model/gen_cases.py``.

================  ======================================================
Case              Change
================  ======================================================
workload          three 8K symbols, two of them in warm-up, instead of
                  five
pattern_8_4       ``NOC`` 577 instead of 1153 before the change to 385
pattern_16_2      ``NOC`` 385 instead of 1153, with the retagged pilots
                  on carriers 80, 208 and 336
pattern_change    ``NOC`` 385 instead of 577
config_change     ``NOC`` 385 instead of 1153, and 1,100 idle cycles
                  before the core reset instead of 1,500
core_reset_*      ``NOC`` 385 instead of 769, with the reset 1,200 cycles
                  into the symbol
ring_reset_*      ``NOC`` 385 instead of 769, with the STATUS read 1,100
                  cycles into the symbol
input_error       ``NOC`` 385 instead of 577
================  ======================================================

The generator's own checks passed on every case, among them the saturated
loud cells of pattern_16_2 and the warm-up after the cut symbol of
pattern_8_4. first_cycle and ring_access were already at ``NOC`` 385 and are
unchanged.

3 Results
=========

The run times below are each run's Verilator wall time in
``signoff run --only bench -j 4``, before and after the change, on a host
shared with other jobs.

================  ==========  ======  ==========  ======
Run               Cycles      s       Cycles      s
                  before              after
================  ==========  ======  ==========  ======
workload          140,767     16.06   84,463      9.38
pattern_8_4       68,085      8.60    48,653      4.96
pattern_16_2      30,194      3.02    10,762      1.18
pattern_change    34,897      4.26    23,145      2.39
config_change     36,855      3.81    20,080      2.47
core_reset_one    30,252      2.81    15,430      1.71
core_reset_two    33,330      3.11    16,969      1.54
ring_reset_one    17,887      2.49    9,207       0.92
ring_reset_two    20,963      1.86    10,747      1.15
first_cycle       13,312      1.18    12,312      1.36
input_error       33,966      2.96    22,982      2.11
ring_access       12,153      1.06    11,153      1.28
Total             472,661     51.2    285,903     30.3
================  ==========  ======  ==========  ======

Coverage and mutants were run again with
``signoff run --only bench,coverage,mutants -j 4``. The table below compares
them with the same run on the unchanged sources (``-j 3``).

===============================  ===================  ===================
Figure                           Before               After
===============================  ===================  ===================
Bench simulation                 47.4 s               27.9 s
Lines                            95.11% (1613/1696)   95.11% (1613/1696)
Branches                         94.91% (503/530)     94.91% (503/530)
Mutants, all                     29 of 30             29 of 30
Mutants, control                 17 of 20             17 of 20
Coverage check                   211 s                172 s
Mutants check                    476 s                354 s
===============================  ===================  ===================

The uncovered lines and the verdict of every mutant are the same as before.
The four survivors are those of the earlier runs.

::

    PASS  mutants      2 of 2 items passed, 354 s
            note: survivor 6 (all): rtl/ring_node.sv:394: 'release_count != 3'd0' stuck at 1 ...
            note: survivor 90 (control): rtl/grid_tile.sv:122: u_tile1.kill stuck at 0
            note: survivor 92 (control): rtl/che_input.sv:192: u_input.s1_error_from_start stuck at 1
            note: survivor 104 (control): rtl/lookahead_buffer.sv:56: u_lookahead.post_from_start stuck at 1

4 Not checked
=============

Gate simulation and the power and IR checks were not run on the new cases.
The workload now holds one full-weight symbol among three, against three
among five before, so the activity that power and IR drop take from it
includes a larger share of warm-up, whose data cells leave with zero weight.
The CI host's time for the new runs is not yet known. It measured 61 s for
the old runs, against 51 s here.
