.. ----------------------------------------------------------------------------
.. signoff_routed.rst    Whole sign-off run on the study route
.. ----------------------------------------------------------------------------

=====================================
Whole sign-off run on the study route
=====================================

1 Run
=====

``signoff run signoff/okehampton_che.toml -D build=build/pnrb -j 12`` judged
the study route of run P6 (``routed_study.rst``) in both modes, ``func`` and
``shift``, at ss, tt and ff, with parasitics extracted from the routed layout.
It ran at commit c3457f3 with the pending list of commit 2808215, whose rows
still described the unrouted database. The own scripts ran beside it on the
same database (``make clock-figures``, ``make scan-sim``, ``make fourstate``).

2 Result
========

The checks are listed below with their result on this run.

=============  =======  ==================================================
Check          Result   Figure or first miss
=============  =======  ==================================================
lock, design   pass     14 of 14 design items
size           pass     83,330 cells against the locked bar
structure      pass     6 of 6, with the 193 clock-gate copies
equiv          pass     6 of 6, final netlist against the synthesized one
rtl            open     533 registers' next states, through 183 renamed
                        or merged registers (row kept from before)
crossings      pass     10 of 10
placement      pass     4 of 4
macros, grid   pass     11 of 11 and 7 of 7
bench          pass     16 of 16
coverage       pass     3 of 3
mutants        pass     2 of 2
gatesim        pass     24 of 24
corners        pass     all corners as they claim
parasitics     pass     every loaded net annotated
sdc            pass     23 of 23
constrained    pass     19 of 19
exceptions     pass     3 of 3
power          pass     an estimate, the SRAMs by their views and 5 mW each
ir             pass     0.05% on VDD, fed over all 104 met5 straps
routing        fail     metal and cut spacing, cut shorts, min hole
                        (3,825 met1 spacing markers)
antenna        fail     697 nets, worst ratio 827 against 400
slack          fail     setup -6.64 ns at ss (65 endpoints, u_loop),
                        hold -0.027 ns at ff (7 endpoints, u_tile3)
clocks         fail     clock-pin slew 458 ps at tt (2,089 of 7,016 pins
                        over 150 ps), u_cancel/sum_i[0] 0.83 ns from the
                        mean at ss
electrical     fail     7,178 pins over 0.75 ns of slew at ss, worst 9.1 ns
drc            fail     7,768 markers on 12 rules (4,622 m1.2, 1,885 m2.2)
lvs            fail     886 shorts, VDD and VSS joined among them, and
                        11,800 wires touching the grid SRAMs' inner met1
=============  =======  ==================================================

The verdict was SIGNOFF FAIL, because seven checks (corners, parasitics,
sdc, constrained, exceptions, power, ir) passed but kept pending rows,
written before routing, that then covered nothing. Those rows are removed, and every check that misses has a
row with its figure in ``signoff/pending``.

The own scripts gave the following on the same database. The clock figures
at ss are 2.732 ns of insertion (pass), 1.087 ns of skew (fail) and 0.353 ns
for the worst port register (fail), and at ff 1.020, 0.406 and 0.121 ns
(pass). The scan shift simulation failed 6 of 9 chains at zero delay,
because registers on deep branches of the routed tree took the new value of
registers on shallow ones in the same time step. With 0.1 ns on each
register's Q it shifts all nine chains. The four-state simulation of the
synthesized netlist passed.

The run's figures include 145.9 mW of power at tt (83.1 mW of it the SRAMs'
5 mW each and their views, so an estimate), 0.047% of static drop on VDD,
3,177,563 um of signal wire, 22,854 router markers and a mean clock latency
of 3.57 ns with 1.47 ns of skew at ss. The whole run took 37 minutes on 12
cores, of which DRC took 37 and LVS 26, side by side.

3 Cause
=======

Every layout and timing miss follows from the study route: wires detoured
around the overflow, shorts and spacing markers that the detailed router did
not finish, and no repair after routing. The clock-pin slew at tt is a tree
fault of its own: each clock-gate copy drives up to 24 registers directly,
and on the routed wires that is too much for ``sdlclkp_4``.

4 Not checked
=============

The power sources are the met5 straps, not the chip's bumps, so the IR drop
is an estimate. Revision B was not run.
