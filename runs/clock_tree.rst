.. ----------------------------------------------------------------------------
.. clock_tree.rst    Clock trees of the full block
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

===  =======================================================  ===========  ===========  =============
Run  Change                                                   Min, ns      Max, ns      Flow WNS, ns
===  =======================================================  ===========  ===========  =============
1    stock options, clusters of 20 within 60 um               3.42 (gate)  7.19         -4.357
2    root buffer at each clock pin, clusters of 30 in 100 um  2.04 (gate)  8.43         -6.051
3    clock gates sized from ``sdlclkp_1`` to ``sdlclkp_4``    5.30         8.50 (SRAM)  -3.67
4    ``-no_insertion_delay``                                  3.47         6.84         -1.46
===  =======================================================  ===========  ===========  =============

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

5 Gate copies and arm taps
==========================

This section covers the tree that ``flow/cts.tcl`` now builds. Its figures
come from ``scripts/clock_figures.tcl`` at ss and at ff, with placement
parasitics, on the repaired placement of the wider L outline
(``build/pnr/resize.odb``). The stage was run alone on 4 threads in
``build/cts-study``.

5.1 Cause
---------

The register tree was rooted in the notch. The builder places the root of
an H-tree at the centre of its sinks' box, which for the L lies outside the
core, and it moved the root to the notch's edge at (806, 1450) um. The root
buffer at the clock pin drove 0.34 pF to it, and the sinks in the hub were
reached through the notch and back. Its own report reads::

    [INFO CTS-0010]  Clock net "clk_root" has 4439 sinks.
    [INFO CTS-0101]  Average sink wire length 3632.31 um
    [INFO CTS-0102]  Path depth 6 - 7

The gated branches were deeper still. Synthesis gives each enable one gate,
and 37 of the 100 gates have registers spread over more than 200 um
(``u_tile1/u_entry_gate`` spans 2.1 mm in half-perimeter). The builder built
a full subtree below every gate, three levels for the 80 registers of
``u_tile0/u_interp/u_window_gate``. With its latency balancing on, it then
delayed the whole register tree to match the slowest gated branch, so the
skew fell but the insertion delay rose. With ``-no_insertion_delay``, as in
run 4, it balanced nothing and the gated registers came 1 ns late.

5.2 Fix
-------

The script now does the following before the tree is built.

* Each gate is copied, so that every copy drives at most 24 registers that
  lie within about 150 um, and each copy is placed at the centroid of its
  registers. The 100 enables get 193 gates. The copies' output nets are
  given to ``set_cts_config -skip_nets``, so each gate drives its registers
  directly and sits at the depth of a leaf buffer.
* The core clock's sinks are split at the inner corner of the outline into
  the hub, the north arm and the east arm, each on a ``clkbuf_16`` tap beside
  the root buffer. Each arm then gets its own tree, rooted inside the arm,
  and the builder balances the three. The root net is skipped as well,
  because the builder otherwise put three stages (0.7 ns at ss) between the
  root buffer and the taps beside it.
* The SRAM clock pins are taken off the clock, so that the builder's
  latency balancing can stay on without adding the insertion delay that it
  reads from the SRAM views. After the tree, each pin is put on the leaf net
  with the register nearest to it.

After the tree, each gate whose registers arrive more than 0.12 ns from the
mean of the ungated registers is moved up its branch, to the net whose
driver brings them nearest that mean. This moved 12 gates. The constraints,
setup repair, hold repair and detailed placement that follow are unchanged.

The gate names that the new copies take are the original name with a
suffix (``u_tile1/u_entry_gate/u_cell_1``). Each copy has the same clock,
enable and test enable as its original.

5.3 Results
-----------

The table below gives the clock figures of each step. Run A is the tree of
record from section 2. Runs B to D were trial sessions that stopped after the
tree. Runs E and F are the whole stage, measured on ``build/cts-study/cts.odb``
after timing repair. Run F is the committed script, and differs from run E
only in the skipped root net.

===  =================================================  =========  =====  =====  =========  =====  =====
Run  Tree                                               ss insert  skew   port   ff insert  skew   port
===  =================================================  =========  =====  =====  =========  =====  =====
A    tree of record (run 4)                             6.804      3.348  0.638  2.769      1.348  0.229
B    gates at their centroid, SRAM pins off, balancing  5.332      1.463  0.212  2.101      0.569  0.105
C    B with arm taps half-way to each arm               6.373      2.190  0.496  2.563      0.915  0.183
D    gate copies, arm taps at the pin, gates moved up   4.342      1.027  0.242  1.706      0.381  0.098
E    script as first committed                          4.516      1.355  0.392  1.845      0.611  0.177
F    E with the root net skipped                        4.096      1.380  0.399  1.685      0.622  0.180
===  =================================================  =========  =====  =====  =========  =====  =====

All figures are in ns. The bars are 3.5 ns of insertion, 0.6 ns of skew and
0.3 ns from the mean for the port registers. Run C shows the cost of a tap
placed away from the pin: the builder built a two-level tree to the three
taps and then inserted four delay buffers (1.2 ns) on the north arm.

The timing after repair is compared in the next table, at ss for setup and
at ff for hold, from the stage summaries.

=======================  ==========  ==========  ==========
Figure                   Run A       Run E       Run F
=======================  ==========  ==========  ==========
Setup WNS, ns            -0.995      +0.162      +0.227
Setup TNS, ns            -5.210      0.000       0.000
Hold WNS, ns             +0.092      +0.086      +0.086
Hold buffers             1,758       655         692
Cell area, um2           648,008     631,921     632,254
Stage run time           not kept    439 s       287 s
=======================  ==========  ==========  ==========

5.4 Open
--------

Run F still misses the insertion delay and the skew at ss, and the port
registers at ss (0.40 ns, ``u_el_out/out_i[1]``). At ff only the skew is
over, by 22 ps. The mean register arrival at ss is 3.47 ns. The causes are
the following.

* A clock stage takes 0.2 to 0.6 ns at ss. The latest ungated registers are
  at the far end of the east arm (``u_tile3/u_interp/step[1]``, 4.03 ns in
  the trial session of run F). In run E, whose path is given below with
  each cell's location in um and its output arrival in ns, such a register
  sat eleven stages from the pin. Run F removed the first three. The two
  delay buffers that carry the clock from the pin into the east arm are the
  builder's balancing buffers (93 in all), and a trunk of placed buffers
  along each arm, which would take their place, was not built.

  ::

      clk_root_buffer/X                 (12, 715)     0.327
      clkbuf_0_clk_root/X               (36, 699)     0.569
      delaybuf_91_clk/X                 (13, 702)     0.791
      clkbuf_1_1__f_clk_root/X          (13, 704)     1.004
      clk_east_tap/X                    (12, 694)     1.586
      delaybuf_22_clk/X                 (420, 672)    2.155
      delaybuf_23_clk/X                 (798, 626)    2.556
      clkbuf_regs_0_clk/X               (1235, 571)   2.840
      clkbuf_0_clk_east_regs/X          (1231, 574)   3.251
      clkbuf_2_2_0_clk_east_regs/X      (1443, 465)   3.857
      clkbuf_leaf_25_clk_east_regs/X    (1512, 310)   4.450

* The builder balances the arms only roughly. In the trial session of run F
  the ungated registers of the north arm arrive at 3.20 to 3.77 ns and those
  of the east arm at 3.66 to 4.03 ns.
* The gate balance only moves a gate up its branch. Gates whose registers
  arrive early, down to 2.8 ns in the hub, stay early. A trial that also let
  a gate move to a later leaf net within 120 um made ss worse (4.72 ns of
  insertion, 1.46 ns of skew, on the tree of run E).
* Run D differs from run E in how the SRAM pins and the gates' copies were
  chosen (213 copies against 193), and was better at ss. The difference was
  not traced.

The following was not checked: the new placement of the final outline, the
tree after global routing or extraction, the hold figures at ss and setup
at ff, and whether sign-off's equivalence and structure checks accept the
gate copies. Note that 35 gate nets whose names carry bus brackets
(``u_loop/correction_clk[3]_1``) were not matched by ``-skip_nets`` and got
a small tree of their own.

6 Placed trunk
==============

This section covers a trunk of placed buffers along the hub, the strip and
the east channel, built by a study copy of the stage script in
``build/cts2`` on a copy of ``build/pnr/resize.odb``. The copy is not part
of the flow. Every run below was a whole stage on 4 threads, followed by
``scripts/clock_figures.tcl`` at ss and at ff, while another flow run used
8 threads of the machine, so the stage times are only comparable with each
other.

6.1 Cause
---------

On this placement the committed tree (run A below) misses the insertion
delay and the skew at ss, and its port registers are 0.27 ns from the mean.
The builder places its own balancing buffers between the pin and each arm
(86 on this placement), so a trunk of placed buffers was tried in their
place. The trunk showed
that a stage of 600 um takes 0.47 to 0.63 ns at ss with the placement
parasitics on met3, about 0.8 ns per mm. In run C the clock of a register
on the fourth tap up the strip reads::

    0.460 ^ clk_root_buffer/X (sky130_fd_sc_hd__clkbuf_16)
    0.987 ^ clk_north_0/X (sky130_fd_sc_hd__clkbuf_16)
    1.457 ^ clk_north_1/X (sky130_fd_sc_hd__clkbuf_16)
    2.024 ^ clk_north_2/X (sky130_fd_sc_hd__clkbuf_16)
    2.655 ^ clk_north_3/X (sky130_fd_sc_hd__clkbuf_16)
    3.008 ^ clk_north_3_tap/X (sky130_fd_sc_hd__clkbuf_16)
    3.371 ^ clkbuf_0_clk_north_3_tap/X (sky130_fd_sc_hd__clkbuf_16)
    3.975 ^ clkbuf_1_0__f_clk_north_3_tap/X (sky130_fd_sc_hd__clkbuf_16)
    4.493 ^ clkbuf_leaf_14_clk_north_3_tap/X (sky130_fd_sc_hd__clkbuf_16)

A wider pitch did not help, because the longer wire slows each stage by as
much as it saves. Stages of 900 um took 0.66 to 0.76 ns, and stages of
450 um took 0.30 to 0.38 ns. The tree below a tap adds three or four
stages. The builder reports a depth of two or three levels for each tap
("Path depth 2 - 2" to "Path depth 3 - 3"), and the taps of several hundred
registers get the third, such as::

    [INFO CTS-0010]  Clock net "clk_north_3_tap" has 477 sinks.

In run C the latest tap therefore arrives at 4.7 ns, and the earliest, at
the root buffer, at 2.0 ns, before balancing. A gate copy of 24 registers
takes 0.55 to 0.8 ns at ss, more than the tree level that it can move up.

6.2 Fix
-------

The study script differs from ``flow/cts.tcl`` in the steps below. The
root buffers, SRAM pins, constraints and repair are unchanged.

* A ``clkbuf_16`` is placed every 600 um along three paths from the root
  buffer: east along the pin's row into the middle of the strip and up it,
  down to the east channel and along it, and from the strip west along each
  of the two north channels. Each trunk buffer drives the next one and its
  taps, which are ``clkbuf_16`` cells beside it. One more trunk point is the
  root buffer itself.
* Every register goes to its nearest trunk point. Where a point has more
  than 180 registers, they are split by distance into groups, each on a tap
  of its own, so that the builder puts two levels below most taps and not
  three. Points without registers are removed, which leaves 30 taps with
  31 to 229 registers.
* ``clock_tree_synthesis -clk_nets`` lists the tap nets and
  ``ring_clk_root``, so the builder builds a tree below each tap and leaves
  the trunk and the gate copies alone. It inserted no balancing buffers.
* The gates' clock pins are kept off the taps, because the builder otherwise
  splits a tap into a register tree and a gate tree, each behind a buffer of
  its own (0.22 ns). Each gate copy drives at most 12 registers, not 24,
  which gives 259 gates for the 100 enables. After the tree, each gate is
  put on its nearest leaf. A gate whose registers arrive late against the
  ungated registers of its tap is moved up its branch, short of the tap, to
  a net with a pin within 150 um of it and with at most six gates. A gate
  whose registers arrive early gets ``clkbuf_4`` buffers ahead of its clock
  pin (14 in all).
* Every tap whose registers arrive early gets ``clkbuf_8`` buffers ahead of
  it, by the delay that one buffer was seen to add in the round before
  (0.18 to 0.20 ns), in three rounds. The taps at the root buffer arrive at
  1.7 ns and the latest, in the second north channel, at 5.0 ns, so this
  took 241 buffers.
* Each ungated port register more than 0.12 ns from its clock's mean is
  moved to the leaf net within 250 um whose registers arrive nearest that
  mean. The step moved 26 registers. The same step was also added alone to
  the committed script, as run D.

6.3 Results
-----------

The table below compares the committed script (run A), the study script
(run B), the study script without split taps (run C) and the committed
script with the port-register step alone (run D), each run as a whole stage
on the same placement. The clock figures are taken on ``cts.odb`` after
timing repair, the setup figures at ss and the hold figures at ff from the
stage summaries.

=======================  ==========  ==========  ==========  ==========
Figure                   Run A       Run B       Run C       Run D
=======================  ==========  ==========  ==========  ==========
ss insertion, ns         4.497       5.516       5.336       4.497
ss skew, ns              1.341       0.951       1.316       1.341
ss port offset, ns       0.272       0.170       0.172       0.115
ff insertion, ns         1.829       2.180       2.112       1.829
ff skew, ns              0.586       0.357       0.550       0.586
ff port offset, ns       0.124       0.098       0.090       0.053
Setup WNS, ns            +1.076      +1.082      +1.384      +1.076
Setup TNS, ns            0.000       0.000       0.000       0.000
Hold WNS, ns             +0.089      +0.090      +0.090      +0.089
Hold buffers             735         475         473         732
Cell area, um2           631,793     633,533     626,804     631,763
Stage run time           288 s       491 s       471 s       392 s
=======================  ==========  ==========  ==========  ==========

The bars are 3.5 ns of insertion, 0.6 ns of skew and 0.3 ns from the mean.
The trials that led to runs B and C stopped after the tree and are given in
the next table, with the figures at ss and then at ff.

===  ====================================================  =====  =====  =====  =====  =====  =====
Run  Trunk and gates                                       ins.   skew   port   ins.   skew   port
===  ====================================================  =====  =====  =====  =====  =====  =====
E    600 um, gates free to move within 250 um              5.184  1.506  0.229  2.000  0.509  0.117
F    E with taps split into groups of 180 registers        5.340  1.068  0.121  2.141  0.446  0.068
G    E, gates only up their branch, early gates delayed    5.435  1.392  0.277  2.149  0.577  0.144
H    G with copies of 12 registers and the port step       5.362  1.319  0.178  2.117  0.545  0.080
===  ====================================================  =====  =====  =====  =====  =====  =====

Run H is the tree of run C, and run B is run H with the taps of run F. The
port step of runs E to G moved no register with brackets in its name, and
so moved almost none.

6.4 Open
--------

Run B cuts the skew of run A by 0.39 ns at ss and by 0.23 ns at ff, and its
port registers meet the bar at both corners. It still misses the skew by
0.35 ns and the insertion delay by 2.0 ns at ss, 1.0 ns later than run A.
Run D, which keeps the committed tree, holds the port registers closest to
the mean. The following remains.

* At about 0.8 ns per mm, the trunk brings the fourth tap up the strip,
  2.4 mm of route from the pin, to 3.0 ns, and the tree below adds 1.5 ns.
  The north end of the strip lies 2.9 mm from the pin, so a trunk of
  ``clkbuf_16`` on these estimates cannot reach its registers within 3.5 ns
  at ss. The tap balance then delays every tap to the latest one, with
  241 buffers in run B.
* Gated registers still arrive up to 0.61 ns after the ungated registers of
  their tap, as the gate balance predicts it, and set most of the skew.
* The ring registers on ``ring_in_*`` and ``ring_out_*`` stay 0.16 to
  0.18 ns before the mean of ``ring_clk``, because no leaf nearer the mean
  lies within reach.

The following was not checked: the trunk after global routing or
extraction (its 600-um wires have no non-default rule), whether sign-off's
equivalence and structure checks accept the 259 gate copies and the delay
buffers, hold at ss, setup at ff, the clock slew at typical, and the stage
run time on an idle machine.

7 Inverter tree
===============

This section covers the tree that ``flow/cts.tcl`` now builds for ``clk``.
Every run below started from the repaired placement of run P6 (rebuilt, with
gate copies of eight registers)
and was measured by ``make clock-figures`` (``scripts/clock_figures.tcl``)
with placement parasitics. Runs T1 to T9 were trial sessions that stopped
after the tree and the port-register step, before timing repair. Run C is the
whole stage. Each ran alone on 4 threads.

7.1 Cause
---------

The tree of section 5 (run A below) reached 4.825 ns at ss, and its
earliest pin arrived at 3.47 ns, so the whole tree was about 1.3 ns slow as
well as 1.4 ns wide. The latest register of the east arm sat twelve stages
from the pin. The lines below are the arrivals at ss of each stage's
output, with its place in um::

    clk_root_buffer/X              (22, 685)     0.333
    delaybuf_110_clk/X ... 113     (12, 688)     1.189
    clk_east_tap/X                 (12, 690)     1.770   slew 0.535
    delaybuf_20_clk/X ... 22       (1024, 538)   3.058
    clkbuf_regs_0_clk/X            (1365, 538)   3.318
    clkbuf_0_clk_east_regs/X       (1351, 538)   3.635
    clkbuf_1_1__f_clk_east_regs/X  (1535, 538)   4.079
    clkbuf_leaf_4_clk_east_regs/X  (1622, 473)   4.709   slew 0.483

Seven of the stages are the builder's balancing buffers (2.15 ns), four at
the pin and three along the channel. Each tap sat at the pin and drove up to
1.8 mm of wire with a slew near 0.6 ns, which slowed the next stage by
another 0.3 ns. The north SRAMs' ``clk1`` pins lie at the west edge, 650 um
from the nearest leaf, and had up to 0.77 ns of slew at tt.

The library sets the floor on each stage. At ss a ``clkbuf_16`` takes
0.18 ns with no load and about 1.1 ns for each pF, while a ``clkinv_16``
takes 0.04 ns and about 0.66 ns for each pF. A tree of eight buffer stages
can therefore not come in under about 3 ns at ss, whatever the builder does.

7.2 Fix
-------

The script now builds the core clock's tree itself, from the placement, and
the builder grows only the ``ring_clk`` tree. The gate copies, the root
buffers and the port-register step are kept. From the registers up, the tree
is as follows.

* Leaves. The registers of each arm are grouped by k-means into leaves of
  at most 24 (a group over 30 is split), each on a ``clkbuf_16`` at its
  centroid.
* Gates and SRAMs. The gate copies and a ``clkbuf_16`` for each SRAM clock
  pin, placed at the nearest free place to the pin, stand level with the
  leaves. A gate copy whose registers lie over 100 um apart, or that has
  over eight, is split again, because k-means left some with four registers
  309 um apart.
* Branches. The cells one stage above the registers are grouped into
  branches of at most 10, each on a ``clkinv_8``.
* Arm trunks. Within each arm the branches are grouped by five, the first
  level on ``clkinv_8`` and the others on ``clkinv_16``, until one head
  remains. A shorter arm gets inverters in series above its head, so that
  every register sits behind the same number of inversions.
* Arm drivers. Each head is driven from the pin by a chain of its own, with
  no branches on it: a ``clkbuf_16`` beside the root buffer (an inverter
  where the count below is even) and pairs of ``clkinv_16`` every 700 um
  along the side of the path that stays clear of the SRAMs.
* Balance. Each branch whose registers arrive early against the latest
  branch gets ``clkbuf_8`` delay buffers ahead of it, in three rounds, with
  the delay of one buffer as measured in the round before. Each cell one
  stage above the registers that is still half a buffer early gets one
  more.

After the port-register step, the slew, capacitance and fanout repair of
placement runs again, because each gate copy adds a load to its gate's
enable and to ``scan_en``. In run C it found 64 slew violations and added
45 buffers. Setup and hold repair follow as before.

Most ring registers sit behind gates, so the ring's ungated leaves, which
hold its port registers, arrived 0.23 ns before the ring's mean at ss. Each
such leaf now gets a delay buffer ahead of it (four in all).

The inverters are what brought the insertion delay down. The balancing
buffers take the place of the builder's, and only the early branches carry
them. In run C the tree has 227 leaves, 488 gate copies, 18 SRAM drivers,
88 branches, 30 trunk and head inverters, 7 driver cells and 325 delay
buffers.

7.3 Results
-----------

The table below gives the trial runs in order, each with the change that it
added, and the figures at ss and then at ff.

===  ======================================================  =====  =====  =====  =====  =====  =====
Run  Tree                                                    ins.   skew   port   ins.   skew   port
===  ======================================================  =====  =====  =====  =====  =====  =====
A    tree of section 5, as committed                         4.825  1.356  0.159  1.989  0.635  0.085
T1   taps of 200 under a k-means trunk, builder below taps   4.424  0.955
T2   own leaves, branches and trunk, all ``clkbuf_16``       4.311  0.504
T3   T2 with inverter branches and trunk, one junction       4.012  0.423
T4   T3 with an arm driver at the pin for each arm           3.209  0.500  0.237  1.452  0.286  0.079
T5   T4 with the leaf balance                                3.209  0.362  0.237  1.443  0.272  0.107
T6   T5 with SRAM drivers at their pins, wide copies split   3.456  0.330  0.237  1.549  0.287  0.115
T7   T6 with chains of 700 um stages to the arm heads        3.403  0.308  0.225  1.463  0.208  0.069
T8   T7 with ``clkinv_8`` on the first trunk level           3.394  0.302  0.234  1.480  0.200  0.073
T9   T8 with branches of 10 and trunk groups of 5            3.350  0.352  0.234  1.458  0.244  0.073
===  ======================================================  =====  =====  =====  =====  =====  =====

All figures are in ns, and the bars are 3.5, 0.6 and 0.3 ns. Runs T1 to T3
were read with a script of the same sums as ``clock_figures.tcl``, at ss
only. In T1 the builder still put its own ``clkbuf_0`` beside each tap, and
two levels below it (1.55 ns from tap to register). In T3 the one junction
drove 2.5 mm of wire to the three heads and took 0.95 ns. T6 cut the clock
pins over 150 ps at tt from 111 to 56 (worst 0.366 to 0.161 ns), but its
extra gate copies deepened the north arm's trunk, which T7 to T9 won back. T8,
which splits leaves over 30, left none over 150 ps.
The port figure at ss is set by ``u_ring/in_data[0]``, which stays 0.23 ns
before the mean of ``ring_clk`` in every run, as in section 6.

The whole stage is compared with the tree of record in the next table,
setup at ss and hold at ff from the stage summaries, the slew limit from
``report_check_types -max_slew -violators`` (in ``cts_timing.rpt`` for
run C, and in a session of its own on the database for run A), and the
clock-pin slew
at tt from a session that read ``cts.odb`` with the tt Liberty and
placement parasitics and took the largest slew at every register and SRAM
clock pin.

=============================  ==========  ==========
Figure                         Run A       Run C
=============================  ==========  ==========
ss insertion, ns               4.825       3.342
ss skew, ns                    1.356       0.351
ss port offset, ns             0.159       0.103
ff insertion, ns               1.989       1.457
ff skew, ns                    0.635       0.249
ff port offset, ns             0.085       0.069
Setup WNS, ns                  +1.111      +1.674
Setup TNS, ns                  0.000       0.000
Hold WNS, ns                   +0.090      +0.097
Hold buffers                   not kept    37
Worst clock-pin slew at tt     0.771       0.143
Clock pins over 150 ps at tt   489         0
Pins over the 0.75 ns slew     1,240       126
Cell area, um2                 not kept    623,649
Stage run time                 not kept    359 s
=============================  ==========  ==========

7.4 Open
--------

Run C meets the bars at both corners on placement parasitics, with 0.16 ns
of insertion delay and 0.25 ns of skew to spare at ss. The following remains.

* The latest branches are in the middle of the north strip. In run T7 the
  trunk inside the arm (head and two levels) took 1.3 ns there, against
  0.9 ns for the chain of 1.75 mm that leads to it, because its k-means
  groups spread each stage's loads along the strip. A spine along the strip
  was not tried.
* The slew limit. The tree of record left 1,240 pins over 0.75 ns at ss,
  202 of them the ``GATE`` pins of gate copies (``u_tile0/u_update_gate``,
  3.02 ns). Run C leaves 126, none over by more than 0.01 ns. A run without
  the second repair (the committed script's first version) left 1,258 and
  had the same clock figures, setup and hold.
* The port register furthest from its mean is ``u_ring/in_data[0]`` at ss
  (0.103 ns) and ``u_input/port_i[8]`` at ff (0.069 ns).

The following was not checked: the tree after global routing and
extraction, the clock-pin slew with sign-off's extraction, hold at ss and
setup at ff, and whether sign-off's equivalence check accepts the gate
copies and the inverter pairs.

8 Correction loop on the hub (run C7)
=====================================

Run C7 builds the tree of ``flow/cts.tcl`` with the correction loop on the
hub arm, and then runs the balance stage, on R6's repaired placement (a copy
of its ``resize.odb``). Both stages ran alone at 2 threads, where R6 ran
them at 8, and C7 went no further than the balance stage.

8.1 Cause
---------

The tree gives each register to an arm by its placed location, split at the
notch's inner corner. Placement spreads some of the loop's registers up the
strip's foot and into the east channel, so in R6 128 loop registers took
north leaves and 6 registers and one gate copy took east leaves. The worst
setup path of R6 on extracted wires (``runs/routed_r6_paths.txt``) starts
on a hub leaf at 3.873 ns and ends at ``u_loop/combine_a_i[10]``, which sits
at (772, 1093) um on the north leaf ``clk_leaf_north_1`` at 3.362 ns. The
0.51 ns between the arms falls on a loop path that misses by 0.424 ns.

The hub's head lies next to the clock pin, and the north arm's head is
driven through a chain of three cells, so every hub branch arrived early. In
R6 each of the hub's 50 branches got three or four ``clkbuf_8`` delay
buffers (0.79 ns on the worst path's launch), 242 of the tree's 396.

8.2 Fix
-------

The script now makes the following changes.

* Every register and gate copy whose name matches ``u_loop/*``
  (``loop_instances`` in ``flow/stages.tcl``) is grouped with the hub's
  sinks, wherever it is placed. The other sinks keep the arm of their
  location.
* In each round of the branch balance, the delay buffers that every branch
  of an arm needs are placed once, ahead of the arm's head, and each branch
  gets only the rest.
* After the port-register step, ``reports/cts_loop_arms.rpt`` lists the
  loop's register and gate clock pins by the arm whose driver chain clocks
  them, found by walking up the built tree, with each arm's mean register
  arrival. Every loop pin off the hub is listed on an ``OFF HUB`` line and
  the stage then stops with an error, as it also does when no loop pin is
  found.

The run's report reads as follows. The committed script lists the arms in
the order hub, north, east. The run's script sorted them by name and was
otherwise the same.

::

    Clock pins of u_loop/* by arm, placement parasitics at ss
    arm                     registers  gates   arm mean, ns
    east                            0      0          3.050
    hub                          2320    104          3.043
    north                           0      0          3.047

The same report, run in a session of its own on R6's ``cts.odb``, stops
with ``135 clock pins of u_loop/* are clocked off the hub arm`` (128 north
and 6 east registers, 1 east gate).

8.3 Results
-----------

The table below compares the two trees after the clock tree stage. R6's
figures come from its logs, reports and ``make clock-figures``. The delay
buffers below each arm and the arm means were counted on each ``cts.odb``
in a session of their own, with placement parasitics at ss.

=========================================  ======================  ======================
Figure                                     R6                      C7
=========================================  ======================  ======================
Loop clock pins off the hub arm            135                     0
Branch balance delay buffers, rounds 1-3   223, 38, 0              99, 21, 2
Leaf balance delay buffers                 131                     107
Delay buffers, hub / north / east arm      242 / 91 / 59           110 / 54 / 65
Arm mean arrival, hub / north / east, ns   3.122 / 3.127 / 3.130   3.047 / 3.048 / 3.050
ss insertion, ns                           3.272                   3.235
ss skew, ns                                0.283                   0.352
ss port offset, ns                         0.108                   0.094
ff insertion, ns                           1.432                   1.445
ff skew, ns                                0.220                   0.284
ff port offset, ns                         0.051                   0.076
Setup WNS at ss, ns                        +0.846                  +0.995
Setup TNS at ss, ns                        0.000                   0.000
Hold WNS at ff, ns                         +0.100                  +0.098
Cell area, um2                             625,046                 622,915
Instances                                  108,331                 108,177
=========================================  ======================  ======================

In C7 two delay buffers stand ahead of the hub's head, and the hub's 49
branches carry 0 to 2 more each. ``u_loop/combine_a_i[10]`` is clocked from
a hub leaf at 3.146 ns (R6: north, 3.082 ns).

The balance stage on the first global route read the arrivals below. Its
line in R6's log is::

    clock balance: 6858 pins from 3.116 to 4.051 ns (spread 0.935), target 3.656,
      predicted spread 0.319 and latest 3.835, 60 delay buffers out, 56 in

and in C7's::

    clock balance: 6858 pins from 3.059 to 3.669 ns (spread 0.610), target 3.079,
      predicted spread 0.321 and latest 3.261, 53 delay buffers out, 39 in

The balanced tree holds 219 delay buffers in C7 against 392 in R6. R6's
balance put two buffers between the root buffer and an arm driver, and C7's
none.

8.4 Open
--------

The skew on placement parasitics after the tree rose by 69 ps at ss and
64 ps at ff, because the hub's earliest registers arrive earlier (2.883 ns
against 2.989 ns in R6). The two changes were not run apart, so it is not
known which of them caused it. On the global route the balance predicts
the same spread as R6's and a latest pin 0.574 ns earlier.

The following was not checked: the global-route stage, the detailed route
and the extracted clock figures of C7, the loop paths on extracted wires
(whether R6's worst path is recovered), hold at ss and setup at ff, and the
clock-pin slew at tt.
