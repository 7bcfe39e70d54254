.. ----------------------------------------------------------------------------
.. revision_b.rst    Revision B on runs R1 and R3
.. ----------------------------------------------------------------------------

=============================
Revision B on runs R1 and R3
=============================

1 Change
========

Revision B moves the 30 enhanced-layer pins from the south edge to the east
edge below the notch and tightens the FFT input delay to 6.9 ns and the
enhanced output delay to 6.3 ns (specification, sections 7.4 and 8.3). It
is made by ``flow/revision_b.tcl`` on the final database of run R1
(``build/r1u``, revision A), with the budgets in
``constraints/revision_b/revision_b.sdc``. The script:

* reads revision A's parasitics from an extraction in a session of its own;
* removes the met3 blockage that revision A kept along the east channel
  (y from 523.60 to 550.80 um) and places one pin on each of its middle 30
  tracks at x = 2,364.40 um;
* marks every net but the 60 bus nets dont-touch (the port nets and the nets
  into their port buffers), the clock tree's among them, and unroutes the
  bus;
* repairs the bus on placement parasitics, legalizes with every unchanged
  cell locked, routes the changed nets, fills, and writes the changed
  instances to ``revision_b_changes.txt`` (committed here as
  ``runs/revision_b_changes.txt``, a generated file).

2 First attempt
===============

The first run let ``repair_design`` work alone. On placement parasitics the
bus needed only its 30 port buffers sized up (``buf_4`` to ``buf_12``), and
the detailed route ended clean after four iterations (310, 30, 20, 0). On
the extracted wires the enhanced outputs met their budget with 2.781 ns to
spare, but each pin saw 1.8 ns of slew, over the 0.75 ns limit::

     1    0.064    0.215    0.530    5.291 ^ wire1851/X (sky130_fd_sc_hd__buf_6)
     1    0.446    0.540    0.347    5.638 ^ output211/X (sky130_fd_sc_hd__buf_12)
                   1.794    0.923    6.561 ^ el_csi[0] (out)

Placement parasitics take the 1.4 mm bus as a light load. The script now
asks ``repair_design`` for a repeater at least every 350 um
(``-max_wire_length 350``). Only the bus nets can take them.

3 Second run
============

With the 350 um repeater distance, ``repair_design`` found the 30 long
wires and put 169 buffers on them (``buf_4`` and ``buf_8``) besides sizing
up the 30 port buffers. Legalization moved no locked cell, and the detailed
route of the changed nets ended clean after five iterations (696, 86, 61, 8,
0). The script reports:

=========================================  ============  ============
Figure                                     Revision A    Revision B
=========================================  ============  ============
Enhanced outputs, setup slack at ss, ns    +3.434        +1.087
FFT inputs, setup slack at ss, ns          +2.773        +2.773
Slew at the ``el_*`` pins, worst, ns       n/a           0.181
Instances changed (fill aside)             n/a           199 of 108,331 (0.18%)
Wire length, um                            3,125,431     3,206,051
Nets over the antenna rule                 805           806
=========================================  ============  ============

Both revision columns use revision B's budgets (6.9 and 6.3 ns): revision
A's enhanced outputs met them from the south edge with 3.434 ns to spare.
Of the 199 changed instances, 169 are new repeaters and 30 are port
buffers sized from ``buf_4`` to ``buf_12``. No clock cell, SRAM or other
pin changed, and no register left its leaf.

The whole ``signoff run signoff/okehampton_che_b.toml -D build=build/r1u``
ran on revision B's final database and GDS. The ``[frozen]`` comparison with
revision A passed all six items (logic, clock tree, outline, pins and pin
order but for the 30 ``el_*`` pins, which the configuration excepts)::

    PASS  frozen       6 of 6 items passed, 457 s
            note: pins: frozen.except allows 30 changes
            note: pin_order: frozen.except allows 30 changes

Equivalence, rtl, crossings, routing, LVS, grid, IR drop and power passed
as in revision A. The checks that fail are revision A's, with the bus's own
share where it has one:

===========  ==============================================================
Check        Revision B (B1)
===========  ==============================================================
antenna      806 nets over the rule (revision A 805)
electrical   6,354 pins over 0.75 ns of slew at ss (revision A 6,308); 12
             of them are pins of the new repeaters, at up to 0.831 ns
slack        setup -1.912 ns at ss (69 endpoints), hold -0.149 ns at ff,
             none on the bus
clocks       port register u_loop/combine_a_q[14] 0.568 ns from the mean at
             ss (limit 0.5), as in revision A
===========  ==============================================================

The bench took 41 s in this run, which shared the machine with another
sign-off run (30 s alone). The run was repeated with ``--record``.

4 Not checked
=============

* Twelve pins of the new repeaters exceed the slew limit by up to 81 ps at
  ss, because the repair ran on placement parasitics, 11% over the limit.
  ``flow/revision_b.tcl`` now repairs the bus with a slew and capacitance
  margin of 25%, first run in B2 (section 5).
* Revision B inherits revision A's misses (no repair after routing,
  antennas, clock skew), which stand in ``signoff/pending`` under
  ``okehampton_che_b``.
* Sign-off's ``sdc`` check holds revision B's SDC to the revision A port
  budgets only: the locked limits' entries for ``fft_*`` and ``el_*`` bind
  first, and tighter entries in the revision B configuration, placed there
  or in an included file ahead of the limits, still passed an SDC that kept
  5.7 and 5.1 ns on an early run. The tighter budgets are timed from the SDC
  by the ``slack`` check.
* The views of revision B (``make revision-b``) were not written in this
  run; its sign-off reads the database and GDS.

5 Run B2 on run R3
==================

``make revision-b`` ran the same script, with the 25% slew and capacitance
margin, on run R3's final database (``runs/routed_r3.rst``), eight threads::

    revision B changed 197 of 116650 instances (0.17%)

``repair_design`` found the 30 bus nets over its margins, sized the 30 port
buffers and put 167 repeaters on them; the detailed route of the changed
nets ended clean after four iterations (902, 113, 77, 0). The changed
instances are in ``runs/revision_b_changes.txt`` (generated by the script).

=========================================  ============  ============
Figure (revision B's budgets, ss)          Revision A    Revision B
=========================================  ============  ============
Enhanced outputs, setup slack, ns          +3.646        +0.829
FFT inputs, setup slack, ns                +2.059        +2.059
Instances changed (fill aside)             n/a           197 of 116,650 (0.17%)
=========================================  ============  ============

The whole ``signoff run signoff/okehampton_che_b.toml`` on revision B's
final database and GDS (twelve cores, recorded in ``runs/signoff.csv``)
ended in ``SIGNOFF OPEN okehampton_che_b (not signed off): 26 passed``:
the ``[frozen]`` comparison with revision A passed its six items, and
equivalence, routing, DRC and LVS passed as in revision A. The misses:

===========  ==============================================================
Check        Revision B (B2)
===========  ==============================================================
antenna      75 nets over the rule (revision A 68)
electrical   2,185 pins over 0.75 ns of slew at ss (revision A 2,087), the
             worst 4.266 ns (revision A 3.431 ns) on a rerouted net; 22 of
             them are pins of the new repeaters, at up to 0.954 ns
slack        setup -0.370 ns at ss (5 endpoints), revision A's, none on
             the bus; hold passes
clocks       45 register clock pins over 150 ps of slew at tt, as in
             revision A
===========  ==============================================================

The 25% margin did not keep the repeaters within the slew limit: 22 of
their pins exceed it on the extracted wires, against 12 in B1, since the
bus is repaired on placement parasitics before it is routed.

6 Study B3s: the bus repaired again on its own wires (run R4)
=============================================================

``flow/revision_b.tcl`` now extracts the routed database after the bus's
first detailed route, in a session of its own, and repairs the bus a
second time on its wires. Three study runs were made on a copy of run R4's
final database before any repair on extracted wires
(``runs/routed_r4.rst``), six threads each, with the script run from a
copy so that no edit could reach a running session.

The first study (B3s-1) ran ``repair_design -max_wire_length 350
-slew_margin 10 -cap_margin 10`` and the setup and hold repairs on the
extracted wires, with every other net held. It made things worse::

    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0037] Found 82 long wires.
    [INFO RSZ-0038] Inserted 112 buffers in 82 nets.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    revision B changed 313 of 115752 instances (0.27%)
    el_setup_slack_ns -6.27

The buffers that the repair added had no wires to be timed by (wire-load
models, EST-0027) and were placed up to 300 um from their loads; one of
them (``wire2686``, ``buf_6``) drove 0.964 pF with 1.97 ns of slew, and
the next repeater's input read 6.45 ns. The setup repair also resized four
cells of the loop (``u_loop/_33631_`` and three others), outside the bus,
to mend revision A's own setup misses: held nets alone do not stop a cell
between them from being resized.

The script now:

* holds every cell with no pin on the bus (``setDoNotTouch``) in both
  repairs, fill cells aside (a held fill cell stopped the second study at
  ``remove_fillers``, ODB-0362);
* in the second repair only sizes up the bus's repeaters and port buffers
  (``buf`` and ``clkbuf`` ladders) whose output net reads over 90% of the
  0.75 ns limit at ss on its extracted wires, in up to four rounds, so
  that no wire changes length; the nets of the resized cells are routed
  again;
* writes no congestion report at ``global_route -end_incremental``: the
  router wrote it under a garbled name in the working folder.

The third study (B3s-3, the script as committed but for the congestion
report option) on the same database::

    bus resize round 1: 18 drivers over 0.675 ns, 18 sized up
    bus resize round 2: 4 drivers over 0.675 ns, 4 sized up
    bus resize round 3: 3 drivers over 0.675 ns, 0 sized up
    bus repair on the extracted wires: 18 cells resized or moved, 36 nets unrouted
    revision B changed 197 of 115752 instances (0.17%)

=========================================  ============  ============
Figure (B3s-3, revision B's budgets, ss)   First repair  Final
=========================================  ============  ============
Bus pins over 0.75 ns of slew              23            3
Worst bus pin slew, ns                     1.17          1.07
Enhanced outputs, setup slack, ns          n/a           +0.863
FFT inputs, setup slack, ns                n/a           +2.327
Instances changed (fill aside)             197 (0.17%)   197 (0.17%)
=========================================  ============  ============

"First repair" is the routed bus after the first repair, read from the
extraction of the second step; "Final" is the last extraction. Revision A
read +3.052 and +2.327 ns at revision B's budgets. The
detailed routes ended clean (1,189 violations to 0 in six iterations; after
the resizing 539 to 0 in four). Three repeater inputs stay over the limit, ``wire2549/A``
(1.07 ns), ``wire2507/A`` (1.01 ns) and ``wire2573/A`` (0.84 ns, 1.17
before); in the third round three drivers were still over 90% of the limit
and already the largest of their ladder, and the first two pins read more
after their nets were routed again than before (which drivers the three
were was not traced). No sign-off run was made
on the study; 93 nets break the antenna rule in it (revision A before any
repair: 76).

7 Run B3 on run R4
==================

``make revision-b`` (six threads) at commit 91e5803 on run R4's final
database, taken from the detailed route (``FINAL_INPUT=droute``), then
``signoff run signoff/okehampton_che_b.toml --record -j 7``. The stage
repeated study B3s-3 to the figure: 197 of 115,752 instances changed
(0.17%; 167 repeaters added, 30 port buffers resized, all on the bus), the
same resizing rounds, detailed routes ending clean, enhanced outputs
+0.863 ns and FFT inputs +2.327 ns at ss at revision B's budgets.

The sign-off run ended in ``SIGNOFF OPEN okehampton_che_b (not signed
off): 26 passed; open: antenna, slack, clocks, electrical``; the
``[frozen]`` comparison with revision A passed its six items, and DRC,
LVS, routing, equivalence and crossings passed. Its figures are now the
recorded revision B row of ``runs/signoff.csv`` (B2's, from R3, before).

===========  ==============================================================
Check        Revision B (B3)
===========  ==============================================================
antenna      93 nets over the rule (revision A, R4: 76)
electrical   2,085 pins over 0.75 ns of slew at ss (revision A: 2,072),
             the worst revision A's (3.505 ns); three of them are pins of
             the bus repeaters (``wire2549/A`` 1.074 ns, ``wire2507/A``
             1.013 ns, ``wire2573/A`` 0.843 ns; B2: 22 at up to 0.954 ns);
             38 pins over their capacitance limit, as in revision A
slack        setup -0.681 ns at ss (56 endpoints), revision A's, none on
             the bus; hold +0.083 ns
clocks       49 register clock pins over 150 ps of slew at tt (280.27 ps),
             as in revision A, whose tree revision B keeps
===========  ==============================================================

The bench took 23.1 s of simulation in this run, sharing the machine with
run E3 of the repair stage (eight threads).

``make check-floorplan-b`` on B3 first failed::

    FAIL utilization is listed as a miss in scripts/floorplan_pending but is met
    check_floorplan: 1 failures on build/pnr/revision_b/final.odb

since its recipe left ``CHECK_STAGE`` at its default (``global``), under
which the utilization miss is listed, while the database is revision B's
final one (39.8% of the free core with every final cell). The recipe now
sets the final stage, and the check passes on B3 (utilization 39.8%, hub
53.1%, 7,017 scan flops in nine chains).

8 Run B4 on R4 with the antenna stage
======================================

Revision A's final database is now R4's detailed route with one antenna
round on its routed wires (run A2, ``runs/routed_r4.rst``, section 8), and
revision B takes the same antenna stage on its own routed database before
its final stage (``flow/antenna.tcl`` with ``ANTENNA_INPUT=revision_b``,
commit e211175). B4 is ``make revision-b`` (the ECO at six threads, the
rest at eight) on A2's final database, then ``signoff run
signoff/okehampton_che_b.toml --record -j 7``.

The ECO repeated B3's: 197 of 116,091 instances changed (0.17%; 167
repeaters added, 30 port buffers resized), detailed routes 1143 130 100 9
0 and 396 17 19 0, enhanced outputs +0.945 ns and FFT inputs +2.312 ns at
ss at revision B's budgets (B3: +0.863 and +2.327 ns). The antenna stage
then found 23 nets over the rule (revision A's 5 and those of the rerouted
bus), and in 11 minutes::

    antenna round 1: 23 nets over the rule
    [INFO GRT-0012] Found 34 antenna violations.
    [INFO GRT-0015] Inserted 64 diodes.
    guides: 34 nets to route: 27 in their guides from before the repair, 5 in the incremental route's, 2 in the boxes round their pins; 10642 nets with wires given their own guides back
    antenna rounds 1, 0 nets over the rule
    drc_count 0

with its detailed route at 1143 161 150 63 0. Its own extraction read
setup -0.676 ns at ss and hold +0.082 ns at ff.

The first sign-off run failed ``antenna`` on its pending row alone
(``nothing fails under the pending row okehampton_che_b:antenna: remove
the row``), since no net of B4 breaks the rule; the row was removed and
the run made again whole. It ended in ``SIGNOFF OPEN okehampton_che_b (not
signed off): 27 passed; open: slack, clocks, electrical``; ``antenna``,
``[frozen]`` (six items), DRC, LVS, routing, equivalence and crossings
passed. Its figures are now the recorded revision B row of
``runs/signoff.csv`` (B3's before).

===========  ==============================================================
Check        Revision B (B4)
===========  ==============================================================
antenna      passes: no net over the rule (B3: 93; revision A with A2: 5)
electrical   2,018 pins over 0.75 ns of slew at ss (revision A with A2:
             2,025), the worst on revision A's worst net
             (``u_loop/g_capture[1].q[5]/D``, 3.782 ns; revision A
             3.431 ns); four of them are pins of the bus repeaters
             (``wire2513/A`` 1.026 ns, ``wire2507/A`` 0.997 ns,
             ``wire2561/A`` 0.944 ns, ``wire2543/A`` 0.807 ns; B3: three);
             37 pins over their capacitance limit, as in revision A
slack        setup -0.678 ns at ss (56 endpoints), revision A's, none on
             the bus; hold +0.082 ns
clocks       49 register clock pins over 150 ps of slew at tt (285.28 ps),
             as in revision A, whose tree revision B keeps
===========  ==============================================================

The bench took 25.0 s of simulation in this run (revision A's run with A2:
26.0 s). ``make check-floorplan-b`` passes on B4 (utilization 39.9% of the
free core, hub 53.2%, 7,017 scan flops in nine chains).

9 Run B5 on R6 with its antenna stage A6
=========================================

B5 is ``make revision-b`` (eight threads) on the final database of R6
with A6 (``runs/routed_r6.rst``), then ``signoff run
signoff/okehampton_che_b.toml --record -j 7 --out build/signoff_b5``.

The first try stopped at the end of the ECO, when the placement check
after fill failed on the tie cells' padding::

    [WARNING DPL-0011] Padding check failed (2).
     u_tile2/u_grid_even/u_sram_117
     u_tile2/u_grid_even/u_sram_118
    [ERROR DPL-0033] detailed placement checks failed.

The two are ``conb_1`` tie cells of revision A, 0.92 um apart with fill
between them. Revision A's own final database fails the same check once
the padding that the ECO sets for its legalization is set (a session on
R6's ``final.odb``: padded, DPL-0033; padding cleared, pass): revision
A's stages check placement with no padding set, and the padding is a
legalization aid, not a layout rule. ``flow/revision_b.tcl`` now clears
the tie cells' padding before fill (commit 38b3621), and the second try
ran through.

The ECO: 197 of 117,148 instances changed (0.17%; 167 repeaters added, 30
port buffers resized), detailed routes 1125 110 53 1 1 0 and 538 39 10 0,
the bus repaired on its extracted wires in three rounds (15 drivers
sized up, then 1, then none), and enhanced outputs +1.001 ns and FFT
inputs +1.920 ns at ss at revision B's budgets (B4: +0.945 and +2.312 ns).
``runs/revision_b_changes.txt`` now lists B5's changes. The antenna
stage found 21 nets over the rule (revision A's 4 and those of the
rerouted bus)::

    antenna round 1: 21 nets over the rule
    antenna round 1: 58 diodes placed, 0 nets unrouted
    guides: 27 nets to route: 23 in their guides from before the repair, 3 in the
            incremental route's, 1 in the boxes round their pins
    violations: 707 128 97 5 5 0
    antenna rounds 1, 0 nets over the rule
    drc_count 0

Its own extraction read setup -0.431 ns at ss and hold +0.056 ns at ff.
The ECO, the antenna stage, the final stage and the views took 34
minutes in all.

The whole sign-off run (01:05 to 01:26) ended in ``SIGNOFF OPEN
okehampton_che_b (not signed off): 27 passed; open: slack, clocks,
electrical``; ``antenna``, ``[frozen]`` (six items), DRC, LVS, routing,
equivalence and crossings passed. Its figures are now the recorded
revision B row of ``runs/signoff.csv`` (B4's before).

===========  ==============================================================
Check        Revision B (B5)
===========  ==============================================================
antenna      passes: no net over the rule (revision A with A6: 4)
electrical   2,218 pins over 0.75 ns of slew at ss (revision A with A6:
             2,172), the worst on revision A's worst net
             (``u_loop/g_capture[1].w_i[0]/D``, 3.623 ns; revision A
             3.207 ns); one of them is a pin of the bus repeaters
             (``wire2597/A``, 0.886 ns; B4: four); the other 46 more than
             in revision A's run were not traced; 45 pins over their
             capacitance limit (revision A: 44)
slack        setup -0.421 ns at ss (2 endpoints), revision A's path, none
             on the bus; hold +0.058 ns
clocks       53 register clock pins over 150 ps of slew at tt (303.42 ps),
             as in revision A, whose tree revision B keeps
===========  ==============================================================

``make check-floorplan-b`` passes on B5 (utilization 40.0% of the free
core, hub 53.1%, 7,017 scan flops in nine chains).

10 Run B6 on R7
===============

B6 is ``make revision-b BUILD=build/pnr NUM_CORES=8 FINAL_INPUT=droute``
on the final database of run R7 (``runs/routed_r7.rst``), whose outline
has an east channel of 156.16 um (R6: 204.38 um).

The first try was stopped after 20 minutes in the ECO's incremental
global route, which ran on one thread with no output after the
legalization of the bus's repeaters. The incremental route repeats its
congestion iterations while any edge of the block overflows, and R7's
first global route had left 95. With ``-allow_congestion`` on the start of
the route alone, its end stopped at once::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: revision_b.tcl, 238 GRT-0232

Both incremental routes of ``flow/revision_b.tcl`` now allow the
leftover overflow with three congestion iterations at start and end, as
the global-route stage's incremental routes do. The third try placed 173
repeaters on 46 nets and resized 30 port buffers, as on R6, and reached
the detailed route of the changed nets, which converged slowly::

    Number of violations: 2928 1378 1194 864 756 689 646 614 601 592
                          578 554 491 473 473 399 399 639 495 332

It was stopped after 20 iterations (B5 on R6: 1,125 to 0 in six), so
that the session could end, and revision B has no final database on R7.
The bus of 30 nets crosses the east channel, which is 156.16 um tall on
R7 against 204.38 um on R6, with tile 3's logic in it; where the
violations lay was not read, since the router writes its report only at
the end. Revision B's sign-off on R7 was not run, and B5 on R6 (section
9) remains its last whole sign-off.

11 Run B7 on R8
===============

B7 is ``make revision-b BUILD=build/pnr NUM_CORES=10`` on the final
database of run R8 (``runs/routed_r8.rst``), the first revision A with
the mended RTL and an antenna stage on the new outline. The ECO freed the
met3 band of the east channel (y = 485.52 to 512.72 um), placed the 30
enhanced-layer pins on it, resized 30 port buffers and placed 180
repeaters on 53 of the 60 bus nets. Its first detailed route of the
changed nets went from 3,048 violations to 10 in 33 iterations and
stopped there; the bus repair on the extracted wires then resized or
moved 14 cells and unrouted 28 nets, and the second detailed route ended
after 16 iterations with 24 shorts on met1, south of the band (x = 1,483
to 1,532 um, y = 313 to 421 um). The stage took 53 minutes (B6 on R7 was
stopped at 332 violations after 20 iterations). At the end of the ECO the
ports read, on its own extraction at ss::

    fft_setup_slack_ns 2.975
    el_setup_slack_ns 0.942

The antenna stage on revision B's database found 26 nets over the rule,
placed 76 diodes in its first round and routed them and every short away
(0 violations), and placed 15 diodes in its second round, which left 2
nets over the rule. ``scripts/revision_b_changes.tcl`` reads the two final
databases::

    # 301 of 73244 instances changed (0.41%; at most 2% allowed): 271 added, 30 resized, 0 moved, 0 removed
    # 91 of the added cells are antenna diodes

Revision B's sign-off groups for timing, electrical, clocks, antennas and
``[frozen]`` were run first on their own to write the pending rows, and
the whole run followed with ``--record``::

    SIGNOFF OPEN okehampton_che_b (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

``[frozen]``, DRC, LVS, routing, equivalence, the benches and both goals
pass. The open checks are revision A's misses carried into B: setup
-0.296 ns at ss on the loop (none on the moved bus), 716 slew pins at ss
(revision A: 702) and 9 capacitance pins, 14 clock pins at 154.84 ps at
tt, and 2 antenna nets, an SRAM clock net and a reset net that revision
A's check also lists. ``make views-readback-b`` passes (11 passed, 0
failed) and ``make check-floorplan-b`` passes (44.9% of the free core,
hub 59.1%). The ports' slack on sign-off's own extraction was not read
out separately; the ECO's extraction gives +2.975 ns at the FFT inputs
and +0.942 ns at the enhanced-layer outputs against revision B's budgets.

12 Run B8 on R8 with its repair stage E13
=========================================

B8 is ``make revision-b BUILD=build/pnr NUM_CORES=10`` on the final
database of run R8 with its repair stage E13 (``runs/repair_e13.rst``),
at commit 2cbbb58. The ECO freed the met3 band of the east channel
(y = 485.52 to 512.72 um), placed the 30 enhanced-layer pins on it,
resized 30 port buffers and placed 180 repeaters on 53 of the 60 bus nets,
as B7 did. Its first detailed route of the changed nets went from 2,522
violations to 16; the bus repair on the extracted wires then sized 14
drivers up in three rounds, resized or moved 12 cells and unrouted 24
nets, and the second detailed route ended with 28 violations. At the end
of the ECO the ports read, on its own extraction at ss::

    fft_setup_slack_ns 2.964
    el_setup_slack_ns 0.873

The antenna stage on revision B's database found 21 nets over the rule,
placed 61 diodes in its first round and 4 in its second, routed them and
the ECO's violations away, and left 1 net over the rule on its own check.
``scripts/revision_b_changes.tcl`` reads the two final databases::

    revision B: 275 of 73265 instances changed (0.38%; at most 2% allowed): 245 added, 30 resized, 0 moved, 0 removed
    65 of the added cells are antenna diodes

The stages took from 02:17 to 03:38 at ten threads, beside sign-off runs
of revision A. Revision B's sign-off groups for timing, electrical,
clocks, antennas and ``[frozen]`` were run first on their own to write the
pending rows, and the whole run followed with ``--record``::

    SIGNOFF OPEN okehampton_che_b (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

``[frozen]``, DRC, LVS, routing, equivalence, the benches and both goals
pass.

The open checks are revision A's misses carried into B: setup -0.180 ns
at ss on 11 loop endpoints (none on the moved bus), 684 slew pins at ss
(revision A: 682) and 10 capacitance pins, 14 clock pins at 156.42 ps at
tt, and 1 antenna net, the reset net ``net1865`` that revision A's check
also lists. ``make views-readback-b`` passes (11 passed, 0 failed) and
``make check-floorplan-b`` passes (44.9% of the free core, hub 59.1%).
Against B7 the ports read 0.011 ns less at the FFT inputs and 0.069 ns
less at the enhanced-layer outputs on the ECO's extraction, both still
well inside revision B's budgets.

13 Run B9 on R8 with its repair stage E16
=========================================

B9 is ``make revision-b BUILD=build/pnr NUM_CORES=10`` on the final
database of run R8 with its repair stage E16 and the second antenna stage
(``runs/repair_e16.rst``), at commit 99f783f. The ECO placed the 30
enhanced-layer pins on the freed met3 band of the east channel, resized 30
port buffers and placed 180 repeaters on 53 of the 60 bus nets, as B8 did.
Its first detailed route of the changed nets went from 2,623 violations to
32; the bus repair on the extracted wires sized 14 drivers up in two
rounds, resized or moved 14 cells and unrouted 28 nets, and the second
detailed route ended with 34 violations (B8: 16 and 28). The ECO took
from 06:22 to 07:28. At the end of the ECO the ports read, on its own
extraction at ss::

    fft_setup_slack_ns 2.977
    el_setup_slack_ns 1.084

The antenna stage on revision B's database found 24 nets over the rule,
placed 34 diodes in its first round and 1 in its second, routed them and
the ECO's violations away, and left 1 net over the rule on its own check.
``scripts/revision_b_changes.tcl`` reads the two final databases
(``runs/revision_b_changes.txt``)::

    revision B: 245 of 73303 instances changed (0.33%; at most 2% allowed): 215 added, 30 resized, 0 moved, 0 removed
    35 of the added cells are antenna diodes

The stages took from 06:22 to 07:45 at ten threads, beside sign-off runs
of revision A. Revision B's sign-off groups for timing, electrical,
clocks, antennas and ``[frozen]`` were run first on their own to write the
pending rows, and the whole run followed with ``--record``::

    SIGNOFF OPEN okehampton_che_b (not signed off): 28 passed; open: antenna, electrical; not applicable: rebuilt, levels, faults, record

Setup (+0.012 ns at ss), hold (+0.088 ns), the clocks (clock-pin slew,
port registers), ``[frozen]``, DRC, LVS, routing, equivalence, the benches
and both goals pass. Open are ``electrical``, revision A's misses carried
into B (670 slew pins at ss against revision A's 664, and 9 capacitance
pins), and ``antenna``: 1 net, the reset net ``net1865`` on met1 at
``u_tile3/stage[12]`` (ratio 641.12), which revision A's second antenna
stage had cleared and revision B's detailed routes took again. ``make
views-readback-b`` passes (11 passed, 0 failed) and ``make
check-floorplan-b`` passes (44.9% of the free core, hub 59.2%). Against
B8 the ports read 0.013 ns more at the FFT inputs and 0.211 ns more at the
enhanced-layer outputs on the ECO's extraction.
