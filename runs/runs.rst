.. ----------------------------------------------------------------------------
.. runs.rst    Table of physical flow runs
.. ----------------------------------------------------------------------------

==========
Flow runs
==========

1 Runs
======

Each row below is one run of the physical flow in ``build/pnr`` at
``INTERP_TAPS`` 4. Setup figures are at ss_100C_1v60 and hold figures at
ff_n40C_1v95, with the constraints' derates and uncertainty, on the
parasitics that the stage had (placement estimates, global-route estimates or
extracted wires). Setup is taken with ``test_mode`` and ``scan_en`` held low,
except in run 2, where they were free. Area is standard-cell area without
taps and fill. Run 2 stopped before repair, with the first of the four trees
in the clock tree record.

Runs F1 to F8 are the floorplan and placement runs in ``build/flow``. F1 to
F3 ran at ``INTERP_TAPS`` 6 and the others at 4. F1 to F4 use the first
outline, F5 and F6 the outline at RTL freeze, and F7 and F8 that outline with
a strip of 250.24 um. F6 and F8 are trial global routes of F5 and F7 with 5
extra iterations and the clock nets left out.

Runs E2 to E4b are trial routes of global placements with the north tiles'
nets detached during placement, and P3 to P6 are runs of the routing outline
in ``build/pnr`` (P6 in ``build/pnrb``), whose overflow is that of a trial
route of the placement (P3 after repair, the others before it). The last
rows of P6 give the kept global route and the detailed route of the study,
whose timing is sign-off's on extracted wires and whose area is the
standard-cell area with taps and diodes (the design area less the SRAMs).

Run Q1 is the whole flow of the raised hub in ``build/pnr``, with the
inverter clock tree; its detailed route reached no violation before antenna
repair, and was then stopped and not kept. Runs H1 to H8 are global routes of the raised-hub study, each with the clock
nets and 20 extra iterations. Their timing and area are those of the clock
tree stage before it.

Run R1 repeats Q1 to the detailed route, whose final database (with fill
and no repair after routing) is signed off whole; its setup and hold
figures are sign-off's on extracted wires. Its repair stage met timing on
extracted wires, but the detailed route after it started from 90,449
violations and was stopped. Run B1 is revision B made from R1.

Run R2 starts from a clock tree database equal to R1's. Its balance stage
balances the clock tree on a first global route (overflow and area of that
route), and its global-route stage repairs timing and places antenna diodes
on the global route of the balanced tree; its figures there are on
global-route parasitics (``runs/routed_r2.rst``). Its detailed route was
stopped after 13 iterations with 1,261 violations left.

Run R3 starts from R2's balance database. Its global-route stage locks the
other cells while antenna diodes legalize and moves diodes out of crowded
squares; R3n is the same stage without the move (scratch folder, seven
threads), whose detailed route was stopped after five iterations. R3's
detailed route ended with no violation; its final database is signed off
whole, and its droute row gives sign-off's figures on extracted wires
(``runs/routed_r3.rst``). Run B2 is revision B made from R3.

Run R4 is the whole flow rebuilt by ``make`` from a clean checkout on a new
machine; it repeats Q1's clock tree but reads a different first global route
in the balance stage, and is a run of its own from there
(``runs/routed_r4.rst``).
Runs E1 to E3 are the repair stage on extracted wires (``make eco``) on
R4's detailed-route database: E1 crashed in its antenna round, E2 gave its
rerouted nets guides from a whole global route, E3 boxes round their pins
and was stopped (``runs/routed_r4.rst``, section 7). Run B3 is revision B
made from R4 (``runs/revision_b.rst``, section 7). Runs E5 and E6 are the
repair stage with an incremental global route opened after the repair: E5
was stopped at its guides, and E6's detailed route crashed in its 32nd
iteration with 97 violations. Run A2 is the antenna stage on R4's detailed route
(``make antenna ANTENNA_INPUT=droute``), whose database the final stage
takes, and B4 is revision B made from R4 with A2, with an antenna stage of
its own (``runs/routed_r4.rst``, section 8; ``runs/revision_b.rst``,
section 8).

Run R5 is the whole flow rebuilt by ``make`` on another new machine; G1
is a study of a repair on a fresh global route after the diodes, A5 its
antenna stage, whose database was lost, and R5's final row is its detailed
route taken as the final database (``runs/routed_r5.rst``). Run R6 is the
default flow rebuilt on a third machine, with its antenna stage A6 taken
by the final stage; W1 is a study of its global-route stage with a 400 um
wire cap in the repair, run on R6's balance database in a scratch folder,
and B5 is revision B made from R6 with A6 (``runs/routed_r6.rst``,
``runs/revision_b.rst``, section 9).

``runs/signoff.csv`` holds the main figures of the recorded sign-off runs,
written by ``signoff run --record`` on runs R6 with A6 (revision A, over
R5's row, which had replaced R4 with A2's) and B5 (revision B, made from
R6 with A6, over B4's row); the ``record`` check compares later runs with
it.

Run C is the clock tree stage alone with the inverter tree of section 7 of
``clock_tree.rst``, on the repaired placement of run P6.

Runs P1 and P2 are a second electrical repair and timing repair on the
legalized placements of run 1 (first outline) and run F5 (outline at RTL
freeze), made by ``runs/placement_timing.tcl``.

Runs L1 to L6 are outlines inside the bounding box at RTL freeze, each
from synthesis to the global route in a scratch folder at four threads
(``runs/outline_bbox.rst``). L1 and L2 use synth-5, and L3 to L6 the
netlist whose adders are mapped to the kit's full and half adders (synth-6,
49,366 cells). Their overflow is that of the balance stage's route or of the
global-route stage before its repair, where the stage stopped on it. L5's
outline is the flow's default from commit f8191e9, and L5 continues as
run R7 in ``build/pnr`` (flow files of commit 6f9c3ba), whose final
database is its detailed route, and whose final row gives sign-off's
figures on extracted wires. Its area there is the standard-cell area of
the floorplan check, diodes included.

Runs M1 and M3 map the correction loop's sums to gates instead of the kit's
full adders, M1 in the whole loop and canceller and M3 in the input cones of
R7's failing registers. Each went from synthesis to placement repair in a
scratch folder at three threads, and M1 on to the clock tree stage
(``runs/loop_adders.rst``). M1 was later taken to the global route.

Run R8 is the default flow at commit 81e0b35, with the RTL of design
review findings R20 to R23 mended, in ``build/pnr`` on a new machine. T1
is the same flow on the RTL before the mends, stopped after its global
route, B7 revision B built from R8's final database, and E8 the repair stage's resizing alone on a copy of R8's
detailed route (``runs/routed_r8.rst``). R8's detailed-route row gives the
repair stage's extraction of those wires.

Run T2 is the flow of commit 0448a44 to the global route in a scratch folder
at four threads, from R8's synthesized netlist, with the SRAM run-time LEFs
as before R8. E9a, E9b, E9, E10, E11 and E13 are the repair stage on R8's
antenna database at twelve threads, each from the same database, with the
states of its plan that ``runs/repair_e13.rst`` gives (E12 was stopped in
its detailed route); their rows are the stage's own extraction after
routing. B8 is revision B built from E13's final database. E14, E15 and
E16 are the changed repair stage on the same database (``runs/repair_e16.rst``);
R8's final database is now that of the second antenna stage on E16's
wires, whose row gives sign-off's figures, and B9 is revision B built from
it.

=========  ================  ========  =========  ========  ==========  ======  ==========  ======================
Run        Stage reached     WNS, ns   TNS, ns    Hold, ns  Overflow    DRC     Area, um2   Record
=========  ================  ========  =========  ========  ==========  ======  ==========  ======================
1          resize            -1.176    -1.954     +0.076    n/a         n/a     609,822     placement_repair.rst
2          cts (first tree)  -4.357    -1105.6    -0.842    n/a         n/a     633,971     clock_tree.rst
3          cts, repaired     -0.995    -5.210     +0.092    n/a         n/a     648,008     clock_tree.rst
4          groute (first)    n/a       n/a        n/a       yes         n/a     682,804     global_route.rst
5          groute (second)   n/a       n/a        n/a       unfinished  n/a     648,008     global_route.rst
F1         global            n/a       n/a        n/a       n/a         n/a     607,449     l_outline.rst
F2         global, stopped   n/a       n/a        n/a       n/a         n/a     n/a         timing_driven_placement.rst
F3         global, failed    n/a       n/a        n/a       n/a         n/a     n/a         fence_el_registers.rst
F4         resize            -1.176    -1.954     +0.076    n/a         n/a     609,826     frozen_outline.rst
F5         resize            -3.164    -22.686    +0.061    n/a         n/a     614,187     frozen_outline.rst
F6         trial groute      n/a       n/a        n/a       63,654      n/a     614,187     placement_congestion.rst
F7         resize            +0.770    0.000      +0.065    n/a         n/a     603,112     strip_study.rst
F8         trial groute      n/a       n/a        n/a       12,775      n/a     603,112     strip_study.rst
P1         resize, repaired  +0.974    0.000      +0.076    n/a         n/a     n/a         placement_timing.rst
P2         resize, repaired  +0.587    0.000      +0.060    n/a         n/a     n/a         placement_timing.rst
E2         trial groute      n/a       n/a        n/a       23,812      n/a     n/a         north_tiles.rst
E4         trial groute      n/a       n/a        n/a       3,078       n/a     n/a         north_tiles.rst
E4b        trial groute      n/a       n/a        n/a       672         n/a     n/a         north_tiles.rst
P3         cts               +1.076    0.000      +0.089    3,244       n/a     631,793     routing_outline.rst
P4         trial groute      n/a       n/a        n/a       5,493       n/a     n/a         routing_outline.rst
P5         trial groute      n/a       n/a        n/a       2,539       n/a     n/a         routing_outline.rst
P6         trial groute      n/a       n/a        n/a       1,548       n/a     n/a         routing_outline.rst
P6         cts               +1.497    0.000      +0.085    n/a         n/a     620,921     clock_tree.rst
P6         groute, kept      n/a       n/a        n/a       5,976       n/a     620,921     routed_study.rst
P6         droute, 3 iter.   -6.644    -180.5     -0.027    5,976       23,527  644,325     routed_study.rst
C          cts (inverter)    +1.674    0.000      +0.097    n/a         n/a     623,649     clock_tree.rst
H1         groute, 20 iter.  +1.111    0.000      +0.090    8,955       n/a     632,683     hub_height.rst
H2         groute, 20 iter.  +0.807    0.000      +0.089    4,502       n/a     635,567     hub_height.rst
H3         groute, 20 iter.  +1.039    0.000      +0.089    157         n/a     626,729     hub_height.rst
H4         groute, 20 iter.  +0.590    0.000      +0.090    460         n/a     n/a         hub_height.rst
H5         groute, 20 iter.  +0.981    0.000      +0.085    88          n/a     627,659     hub_height.rst
H6         groute, 20 iter.  +0.981    0.000      +0.085    60          n/a     627,659     hub_height.rst
H7         groute, 20 iter.  +1.042    0.000      +0.091    63          n/a     n/a         hub_height.rst
H8         groute, 20 iter.  +0.123    0.000      +0.092    49          n/a     642,156     hub_height.rst
Q1         cts               +0.846    0.000      +0.100    n/a         n/a     625,041     hub_height.rst
Q1         groute, 20 iter.  n/a       n/a        n/a       43          n/a     625,041     hub_height.rst
Q1         droute, 15 iter.  n/a       n/a        n/a       43          0       n/a         hub_height.rst
R1         droute, 22 iter.  -1.913    -31.5      -0.149    43          0       625,041     routed_r1.rst
R1         eco, stopped      +0.089    0.000      +0.063    43          90,449  n/a         routed_r1.rst
B1         revision B        -1.913    n/a        -0.149    n/a         0       n/a         revision_b.rst
R2         balance           n/a       n/a        n/a       43          n/a     625,041     routed_r2.rst
R2         groute, balanced  -0.532    -5.066     +0.005    44          n/a     625,674     routed_r2.rst
R2         groute, repaired  +0.038    0.000      +0.095    44          n/a     651,032     routed_r2.rst
R2         droute, stopped   n/a       n/a        n/a       44          1,261   n/a         routed_r2.rst
R3n        groute, locked    +0.263    0.000      +0.073    44          n/a     654,122     routed_r3.rst
R3n        droute, stopped   n/a       n/a        n/a       44          7,890   n/a         routed_r3.rst
R3         groute, spread    -0.044    -0.044     +0.055    44          n/a     656,139     routed_r3.rst
R3         droute, 35 iter.  -0.370    -1.146     +0.047    44          0       656,139     routed_r3.rst
B2         revision B        -0.370    -1.146     +0.047    n/a         0       659,067     revision_b.rst
R4         cts               +0.846    0.000      +0.100    n/a         n/a     625,043     routed_r4.rst
R4         balance           n/a       n/a        n/a       39          n/a     n/a         routed_r4.rst
R4         groute, spread    -0.319    -3.574     +0.062    47          n/a     653,891     routed_r4.rst
R4         droute, 29 iter.  -0.681    -16.47     +0.083    47          0       653,891     routed_r4.rst
E1         eco, crashed      n/a       n/a        n/a       n/a         6       n/a         routed_r4.rst
E2         eco               -3.863    -190.4     +0.067    n/a         6       657,795     routed_r4.rst
E3         eco, stopped      n/a       n/a        n/a       n/a         2,422   n/a         routed_r4.rst
B3         revision B        -0.681    -16.47     +0.083    n/a         0       656,939     revision_b.rst
E5         eco, stopped      n/a       n/a        n/a       n/a         n/a     n/a         routed_r4.rst
E6         eco, crashed      n/a       n/a        n/a       n/a         97      n/a         routed_r4.rst
A2         antenna           -0.678    -16.48     +0.083    n/a         0       654,739     routed_r4.rst
B4         revision B        -0.678    -16.47     +0.082    n/a         0       657,955     revision_b.rst
A4         antenna 2 rounds  -0.677    -16.45     +0.084    n/a         0       n/a         routed_r4.rst
E7         eco, stopped      n/a       n/a        n/a       n/a         838     n/a         routed_r4.rst
R5         cts               +0.846    0.000      +0.100    n/a         n/a     625,041     routed_r5.rst
R5         balance           n/a       n/a        n/a       37          n/a     n/a         routed_r5.rst
R5         groute, spread    -0.072    -0.174     +0.091    52          n/a     653,765     routed_r5.rst
G1         grepair, study    -0.640    -0.677     +0.048    61          n/a     668,348     routed_r5.rst
R5         droute, 44 iter.  n/a       n/a        n/a       52          0       n/a         routed_r5.rst
A5         antenna, lost     n/a       n/a        n/a       n/a         0       n/a         routed_r5.rst
R5         final, droute     -0.334    -0.947     +0.093    n/a         0       653,765     routed_r5.rst
R6         cts               +0.846    0.000      +0.100    n/a         n/a     625,046     routed_r6.rst
R6         balance           n/a       n/a        n/a       34          n/a     n/a         routed_r6.rst
R6         groute, spread    +0.057    0.000      +0.086    46          n/a     656,244     routed_r6.rst
W1         groute, wire cap  -0.110    -0.110     +0.094    46          n/a     662,203     routed_r6.rst
R6         droute, 42 iter.  n/a       n/a        n/a       46          0       n/a         routed_r6.rst
A6         antenna 2 rounds  -0.434    -0.593     +0.057    n/a         0       657,295     routed_r6.rst
R6         final, antenna    -0.424    -0.585     +0.060    n/a         0       657,295     routed_r6.rst
B5         revision B        -0.421    -0.582     +0.058    n/a         0       660,451     revision_b.rst
W1         droute, 48 iter.  -0.104    -0.173     +0.087    46          0       n/a         routed_r6.rst
L1         cts               +1.249    0.000      +0.094    n/a         n/a     625,700     outline_bbox.rst
L1         balance           n/a       n/a        n/a       16,186      n/a     n/a         outline_bbox.rst
L2         resize, failed    n/a       n/a        n/a       n/a         n/a     n/a         outline_bbox.rst
L3         cts               +0.008    0.000      +0.095    n/a         n/a     550,737     outline_bbox.rst
L3         groute, stopped   -1.271    -121.2     +0.066    1,155       n/a     550,654     outline_bbox.rst
L4         cts               -0.061    -0.171     +0.100    n/a         n/a     550,529     outline_bbox.rst
L4         groute, stopped   -2.396    -118.9     -0.164    666         n/a     551,548     outline_bbox.rst
L5         cts               -0.031    n/a        n/a       n/a         n/a     549,528     outline_bbox.rst
L5         balance           n/a       n/a        n/a       52          n/a     n/a         outline_bbox.rst
L6         cts               +0.007    n/a        n/a       n/a         n/a     548,496     outline_bbox.rst
L6         balance           n/a       n/a        n/a       113         n/a     n/a         outline_bbox.rst
R7         resize            -0.088    -0.530     +0.054    n/a         n/a     525,748     routed_r7.rst
R7         cts               -0.031    n/a        +0.096    n/a         n/a     549,528     routed_r7.rst
R7         balance           n/a       n/a        n/a       75          n/a     n/a         routed_r7.rst
R7         groute, repaired  -0.433    -17.888    +0.093    95          n/a     579,357     routed_r7.rst
R7         droute, 25 iter.  n/a       n/a        n/a       95          0       n/a         routed_r7.rst
R7         final, droute     -0.201    -4.084     +0.094    n/a         0       599,890     routed_r7.rst
M1         resize            +1.231    0.000      +0.052    n/a         n/a     578,058     loop_adders.rst
M1         cts               +0.814    0.000      +0.102    n/a         n/a     601,288     loop_adders.rst
M1         balance           n/a       n/a        n/a       6,259       n/a     n/a         loop_adders.rst
M1         groute, stopped   -2.192    -39.929    +0.028    6,497       n/a     601,803     loop_adders.rst
M3         resize            +0.066    0.000      +0.054    n/a         n/a     550,118     loop_adders.rst
T1         groute, repaired  -0.578    -27.872    +0.100    79          n/a     581,504     routed_r8.rst
R8         resize            -0.080    -0.186     +0.058    n/a         n/a     526,130     routed_r8.rst
R8         cts               +0.017    0.000      +0.098    n/a         n/a     547,660     routed_r8.rst
R8         balance           n/a       n/a        n/a       91          n/a     n/a         routed_r8.rst
R8         groute, repaired  -0.519    -4.693     +0.096    94          n/a     577,631     routed_r8.rst
R8         droute, 18 iter.  -0.301    -1.620     +0.089    94          0       577,631     routed_r8.rst
R8         final, antenna    -0.296    -1.645     +0.085    n/a         0       578,147     routed_r8.rst
E8         eco, crashed      n/a       n/a        n/a       n/a         n/a     n/a         routed_r8.rst
B7         final, antenna    -0.296    -1.642     +0.085    n/a         0       581,430     revision_b.rst
T2         groute, repaired  -0.224    -2.509     +0.085    90          n/a     577,215     repair_e13.rst
E9a        eco               -0.294    -1.904     +0.089    n/a         0       n/a         repair_e13.rst
E9b        eco               -0.255    -1.375     +0.089    n/a         0       n/a         repair_e13.rst
E9         eco               -0.131    -0.131     +0.032    n/a         0       n/a         repair_e13.rst
E10        eco               -0.127    -0.127     +0.084    n/a         0       578,980     repair_e13.rst
E11        eco               -0.188    -0.700     +0.100    n/a         0       n/a         repair_e13.rst
E13        eco               -0.179    -0.704     +0.100    n/a         0       578,505     repair_e13.rst
R8         final, E13        -0.179    -0.685     +0.099    n/a         0       578,505     repair_e13.rst
B8         final, antenna    -0.180    -0.691     +0.099    n/a         0       581,722     revision_b.rst
E14        eco               -0.041    -0.122     +0.100    n/a         0       578,627     repair_e16.rst
E15        eco               -0.253    -1.120     +0.100    n/a         0       578,713     repair_e16.rst
E16        eco               +0.028    0.000      +0.100    n/a         0       578,713     repair_e16.rst
R8         final, E16        +0.012    0.000      +0.088    n/a         0       578,800     repair_e16.rst
B9         final, antenna    +0.012    0.000      +0.088    n/a         0       581,952     revision_b.rst
=========  ================  ========  =========  ========  ==========  ======  ==========  ======================
