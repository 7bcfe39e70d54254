.. ----------------------------------------------------------------------------
.. mutant_survivors.rst    Survivors of the mutants check
.. ----------------------------------------------------------------------------

==================
Mutant survivors
==================

1 Cause
=======

The mutants check passed in ``signoff run signoff/okehampton_che.toml
--only mutants -j 4`` with 29 of 30 mutants caught over all modules and 17
of 20 in control logic. It printed the four survivors below.

::

    PASS  mutants      2 of 2 items passed, 324 s
            note: survivor 6 (all): rtl/ring_node.sv:394: 'release_count != 3'd0' stuck at 1 in 'ring_ready || (release_count != 3'd0)', in the logic of u_ring.apply_open
            note: survivor 90 (control): rtl/grid_tile.sv:122: u_tile1.kill stuck at 0
            note: survivor 92 (control): rtl/che_input.sv:192: u_input.s1_error_from_start stuck at 1
            note: survivor 104 (control): rtl/lookahead_buffer.sv:56: u_lookahead.post_from_start stuck at 1

Each survivor was followed through the RTL to the ports. Survivor 6 loses an
acknowledged apply, which no case provoked, and is now caught. The other
three change only cells that already have zero weight under the design
specification, so no input within the interface specification can show
them. The RTL is unchanged.

2 APPLY in the first cycle of a core release
============================================

After a ring reset the ring node holds ``ring_ready`` at 0 and counts
``release_count`` from the first ring cycle in which the core is live.
``apply_open`` refuses ``APPLY`` in that first cycle, because byte 3 of such
a frame arrives with ``release_count`` at 2, in the cycle of the last reload
of the request toggle. The mutant takes the write there. The acknowledge is
set, the reload overwrites the toggle, and the apply is never pending or
copied, while ``APPLY_FAILED`` stays 0.

That cycle exists only when the core leaves reset after the ring has left
its own. A core reset alone leaves ``ring_ready`` at 1, and after a ring
reset alone the count leaves 0 before byte 1 of a frame can arrive, so no
case reached it. The interface specification, section 5.2, also leaves
``APPLY`` at ring edges 3 to 6 after ``rst_n`` rises to either outcome, and
the generator placed no checked ``APPLY`` there.

The first_cycle case now ends with eight core resets of 24 cycles, each
holding a ring reset that ends three ring edges before ``rst_n`` rises. Each
is followed by an ``APPLY`` with byte 1 at ring edge 3, 4, 5 or 6, every edge
once with ``rst_n`` rising within 5 ns before a ``ring_clk`` edge and once
within 5 ns after one, and by a STATUS read ten ring edges after byte 3. The
files leave the acknowledge of these applies and the STATUS values
unchecked. The testbench gained the apply outcome check, which follows from
sections 4.2 and 4.3 of the interface specification. A STATUS read taken 8
or more ring cycles after an ``APPLY`` frame, with no reset since, must show
``CORE_RESET``, ``APPLY_PENDING``, ``CONFIG_VALID`` or ``APPLY_FAILED``. The
ring model leaves such an ``APPLY`` open instead of stopping, and judges each
STATUS read against the ring reset before it, not the last one of the case.

The results below were read from a copy of the testbench, outside the
repository, that printed every frame of the node. Byte 1 is 8a for a
refused write and ca for a taken one.

==========  =======  ============  ==========  ============  ==========
Byte 1 at   rst_n    RTL,          RTL,        Mutant,       Mutant,
ring edge   rises    byte 1        STATUS      byte 1        STATUS
==========  =======  ============  ==========  ============  ==========
3           late     8a            0040        8a            0040
3           early    8a            0040        8a            0040
4           late     8a            0040        8a            0040
4           early    8a            0040        ca            0000
5           late     8a            0040        ca            0000
5           early    ca            0020        ca            0020
6           late     ca            0020        ca            0020
6           early    ca            0020        ca            0020
==========  =======  ============  ==========  ============  ==========

In the mutants check the first_cycle run now fails on this mutant with the
line below.

::

    MISMATCH case first_cycle: ring cycle 3941: STATUS reads 0000, so the APPLY of ring cycle 3928 is neither pending, copied nor refused

3 Kill of a cut carrier in tile 1
=================================

A start word carries kill bits only when a symbol is cut short by an early
start (design specification, section 2.11). Tile 1's bit is set when
antenna 1's cell of the cut carrier had arrived, which pattern_8_4 and
input_error already do with cuts at antenna 2. With the mutant that cell
goes on through tile 1, with the effects below.

* The cell leaves tile 1 alone. The correction loop marks a carrier valid
  only with its antenna 3 cell and clears its sums at the next antenna 0
  cell, so the lone cell reaches no output and updates no correction.
* Its window read shifts the interpolator window once. The first carriers
  of the new symbol write taps ``B`` to ``B + A`` in place, and the taps
  below ``B`` are used only from column ``B`` on, after ``B`` shifts have
  replaced them.
* Its multiply steps overlap those of the next tile 1 cell, antenna 1 of
  carrier 0 of the new symbol, two or three cycles later, so that cell's
  estimate is wrong. Later cells come four cycles apart and are not
  affected.

The new symbol follows an input error and is therefore a warm-up symbol
(section 2.10). The pre-combiner gives every warm-up cell zero values, and
the loop resets the corrections on warm-up carriers, so the wrong estimate
reaches no output and no state that outlasts the warm-up. No test can show
this mutant, and none was added.

4 Merge of zero-weight spans
============================

The look-ahead buffer keeps the zero-weight spans of input errors and phase
mismatches in a queue of three. A new span whose first word is its symbol's
first cell is merged into the span still waiting, and any other is
appended. Both mutants make every span count as starting at its symbol's
first cell. ``s1_error_from_start`` is the only source of a 0 in
``post_from_start``, and that register is read only by the merge, so the two
mutants act alike. A span of an input error from column 4 on is merged into a
waiting span, which gives zero weight to the words between the two.

Those words already have zero weight whenever a span is waiting, for the
reasons below.

* A symbol posts at most one span. A mismatch or an error sets the symbol's
  zero flag or stands in its remaining cells, which blocks a second span,
  and every later cell of that symbol has zero weight.
* Every span comes with a warm-up of ``Dy`` symbols of zero weight (design
  specification, sections 2.9 and 2.10). A warm-up symbol that ends early
  has an input error of its own and starts a new span and warm-up. Before
  the first cell of full weight after a span there are therefore at least
  two whole symbols of at least 1,540 words, since ``NOC`` is at least 385
  (interface specification, section 4.2).
* A span waits only until the read side reaches its last word, 255 cycles
  after that word was written.

A span posted in a symbol of full weight therefore meets an empty queue,
and both designs append it. A span posted in a warm-up symbol merges only
warm-up cells, stood-in cells and idle words. A warm-up carrier that is also
marked zero still leaves with zero values, and the loop still resets its
corrections, because the reset follows the warm-up flag whatever the zero
flag. A visible difference would need symbols of fewer than about 32
carriers, which the interface does not allow, so no test was added for
either mutant.

5 Results
=========

The figures below compare the sources before and after the change. Bench
simulation is sign-off's sum of the runs' Verilator wall times in
``signoff run --only bench -j 4``, on a host shared with other jobs. The
serial row gives the sum when the twelve runs of both builds were run one at
a time, alternating between the builds, in two passes of opposite order.
Coverage before is taken from the record of the bench run time, which ran on
the same RTL, testbench and cases. The after figures of coverage and mutants
come from ``signoff run --only bench,coverage,mutants -j 4``.

===============================  ===================  ===================
Figure                           Before               After
===============================  ===================  ===================
first_cycle cycles               12,312               13,829
first_cycle checked ring words   64                   104
Bench cycles, twelve runs        285,903              287,420
Bench simulation, sign-off       28.8 s, 26.0 s       31.6 s, 36.8 s,
                                                      39.0 s
Bench simulation, serial         27.2 s, 28.7 s       29.5 s, 27.2 s
Lines                            95.11% (1613/1696)   95.28% (1616/1696)
Branches                         94.91% (503/530)     95.09% (504/530)
Mutants, all                     29 of 30             30 of 30
Mutants, control                 17 of 20             17 of 20
Mutants check                    324 s                366 s
===============================  ===================  ===================

The change adds 1,517 cycles to first_cycle, about 0.3 s of simulation. The
sign-off figures scatter with the load of the host, and the same workload
build took 6.9 s and 8.9 s in two runs one after the other. The last
sign-off figure of 39.0 s lies within 1 s of the 40 s limit. The three
survivors left are those of sections 3 and 4.

::

    PASS  bench        16 of 16 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 366 s
            note: survivor 90 (control): rtl/grid_tile.sv:122: u_tile1.kill stuck at 0
            note: survivor 92 (control): rtl/che_input.sv:192: u_input.s1_error_from_start stuck at 1
            note: survivor 104 (control): rtl/lookahead_buffer.sv:56: u_lookahead.post_from_start stuck at 1

6 Survivors on the mended RTL
=============================

The whole sign-off run of R8 (``runs/routed_r8.rst``), on the RTL with
design review findings R20 to R23 mended, printed two survivors, with
mutants at 100% and control mutants at 90%::

    PASS  mutants      2 of 2 items passed, 388 s
            note: survivor 90 (control): rtl/grid_tile.sv:122: u_tile1.kill stuck at 0
            note: survivor 92 (control): rtl/che_input.sv:199: u_input.s1_error_from_start stuck at 1

Survivor 90 is that of section 3. The look-ahead buffer now takes its
spans a cycle earlier and has no ``post_from_start`` register, so survivor
104 is gone. Survivor 92 reaches the buffer as ``zero_from_start``, which
is still read only by the merge of section 4 (``post_merge``), so the
reasoning there holds for it. The cut rule of 64 carriers makes
``error_from_start`` true for more cuts, and every such cut gives its whole
symbol zero weight, so the mutant's merge still covers only words of zero
weight.

7 Not checked
=============

Gate simulation was not run on the new first_cycle case. The equivalence of
survivors 90 and 92 rests on the reasoning above and on the interface's
limits, and no formal proof under those limits was run. Sign-off still
counts them as survivors. The apply outcome check assumes that
``CONFIG_VALID`` is set no later than ``APPLY_PENDING`` clears. In the RTL
both pass through two-stage synchronizers from the same ``clk`` edge, but
the interface specification gives their lags separately. The four-state
simulation reads the first 7,000 cycles of first_cycle, which are
unchanged, and was not run again.
