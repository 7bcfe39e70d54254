.. ----------------------------------------------------------------------------
.. design_review.rst    Okehampton-CHE design review findings
.. ----------------------------------------------------------------------------

==============================
Okehampton-CHE design review
==============================

1 Review
========

The plan of Okehampton-CHE, now the design specification, was reviewed
before design work from the statement of work and the plan alone. The
review worked concrete cases through the plan step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. It reports only
faults that a case can show. The plan was then changed as stated below, and
the design specification holds the changed plan.

A serious finding breaks the function, sign-off or the limits of
revision B. Findings R10 to R14 come from a second review of the plan, made
after RTL freeze; R13 showed no fault in the design. Findings R15 to R19
were found in the layout runs and are listed with their fixes. Findings
R20 to R24 were found after the first routed runs, four in the RTL's
function and crossings and one in the project's own clock check. R25 was
found in the layout of the mended RTL. A moderate one costs margin that the floorplan needs. A later
change to the architecture is reviewed in the same way and added here.

2 Findings
==========

The findings are listed below with the test or run that covers each. The
status gives the result of that test or run where one exists. Section numbers
refer to the design specification unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 24 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - After power-up, a core reset or a change of ``Dx`` or ``Dy``, the
       first pilot of each column formed its slope against an unwritten
       grid word. With ``Dy`` = 4, every carrier of symbols 4 to 6 used a
       random slope, so gate simulation from random and all-ones memories
       disagreed with the model, and the warm-up cells carried random
       values with zero weight.
     - serious
     - In a warm-up of ``Dy`` symbols, the first pilot of each column is
       written with slope zero and the word read back is ignored. Warm-up
       cells leave with zero values and zero weight (sections 2.3, 2.9 and
       2.10).
     - Run ``pattern_change``. Runs from power-up (``pattern_8_4``,
       ``pattern_16_2``). Gate simulation of every run from random and
       all-ones starts.
     - passed: pattern_change and pattern_8_4 runs, and gate simulation from random and all-ones starts (sign-off run on the clock-tree database)
   * - R2
     - The look-ahead line is read 256 cycles behind its writes. For the
       first 256 cycles after power-up, a core reset or a scan test, its
       words were random or stale, which gave phantom cells and an unknown
       ``cl_valid``.
     - serious
     - Every word carries the valid, start, type and generation bits, and
       reads are masked until the line has been filled once since reset
       (section 4).
     - Four-state simulation (Icarus) with no control output unknown after
       reset. Run ``first_cycle``, with a cell in the first cycle that the
       FFT port takes after ``rst_n``.
     - passed: first_cycle run and the four-state run
   * - R3
     - A ring reset after one apply set the ring's request toggle back to 0
       against an acknowledge of 1. The core took the difference for an
       apply of the default registers, and the ring refused every write
       until the next symbol start, up to 27,652 cycles later. A core reset
       gave the same fault in the other direction.
     - serious
     - On release, each side loads its toggle from the synchronized toggle
       of the other side, and the core makes no copy while the synchronized
       ring reset is asserted (interface specification, section 5.1, and
       section 6.3).
     - Runs ``core_reset_one``, ``core_reset_two``, ``ring_reset_one`` and
       ``ring_reset_two``, each reset alone in mid-traffic after one apply
       and after two. Run ``first_cycle``, with a ring frame in the first
       cycle after ``ring_rst_n``.
     - passed: core_reset_one, core_reset_two, ring_reset_one, ring_reset_two and first_cycle runs
   * - R4
     - The shadow configuration switched at the input's symbol start while
       the last 192 to 256 cells of the previous symbol were still in the
       look-ahead buffer and the loop. At ``Dx`` = 16, about 60 carriers
       were sliced on the new constellation and cancelled with the new
       injection scale.
     - serious
     - Configuration changes and warm-up restarts travel with the cells as a
       generation bit, and the units behind the buffer switch when the
       first word of the new generation reaches them (section 6.2).
     - Run ``config_change``, QPSK to 16-point and a new injection level
       between two symbols, with every cell of both compared with the
       model.
     - passed: config_change run
   * - R5
     - The north arm turned its grid SRAMs by 90 degrees. Their met4 supply
       pins then ran parallel to the met5 straps, no strap could reach them
       through the met4 obstruction, and four SRAMs failed the macro and
       grid checks.
     - serious
     - No grid SRAM is turned. The north arm is one column of four upright
       or mirrored SRAMs beside a strip along the notch (section 7.1).
     - ``scripts/check_floorplan`` (macro orientation) in continuous
       integration. ``signoff run --early``. The macro and grid checks of
       the full sign-off run.
     - passed: floorplan check in CI; the grid check of sign-off passed on the clock-tree database
   * - R6
     - The FFT pins spread over the lowest 100 um of the notch edge while
       antenna 0's SRAM sat flush against that edge from 60 um up, so ten
       pins landed on the macro.
     - serious
     - The notch edge borders the strip, and the FFT pins sit on the strip
       at its foot (section 7.3).
     - ``scripts/check_floorplan`` (each pin on its edge and off every
       macro).
     - passed: floorplan check in CI
   * - R7
     - A tree within 0.6 ns of skew could still put the FFT input registers
       0.5 ns from a mean set by the hub. That breaks sign-off's check of
       registers on port paths and the port budgets, and revision B cannot
       repair it because the tree is frozen.
     - serious
     - Every port register arrives within 0.3 ns of the mean register
       arrival at ss and ff (section 8.2).
     - Clock-tree figures script after clock tree synthesis and on the
       routed database. The clocks check of the sign-off timing group.
     - failed: on the routed run R1, 0.165 ns at ss and 0.064 ns at ff in the clock-tree figures script, but sign-off's clocks check puts u_loop/combine_a_q[14] 0.573 ns from the mean at ss, over its 0.5 ns limit with macros (runs/routed_r1.rst, section 5)
   * - R8
     - The hub held 31,500 of 36,500 cells in 0.64 mm2 of free area, 60 to
       67% full, while the channels ran at 23%.
     - moderate
     - Each antenna's interpolator and pre-combiner move into its tile, and
       utilization is measured for the hub alone as well. The hub is now
       planned at 44 to 49% (section 7.2).
     - ``scripts/check_floorplan`` (hub utilization). The placed density
       map at the first placement.
     - measured: hub 46.5% after global placement of the raised hub (run Q1, the placement that run R1 routes), within the plan's 44 to 49% (runs/hub_height.rst)
   * - R9
     - The look-ahead SRAM at the hub's north-east corner covered 63 um of
       one 80 um channel mouth.
     - moderate
     - The SRAM sits upright along the hub's west edge, clear of both ways
       into the hub (section 7.1).
     - The floorplan picture and the global-route congestion map at the
       first placement.
     - placed: look-ahead SRAM on the west edge (runs/placed.png); the global route still overflows at the strip's foot (runs/routing_outline.rst)
   * - R10
     - Two applies in one idle gap inverted the generation bit twice. The
       next symbol's cells carried the value that the units behind the
       look-ahead buffer had last seen, so they stayed on the first set
       while the tracker used the second.
     - serious
     - The generation bit changes only at the first symbol start after one
       or more copies, and the units behind the buffer then take the latest
       front set (section 6.2).
     - Run ``config_change`` with two applies 79 cycles apart in an idle
       gap. ``make test-ring``, with the bit checked at every ``clk`` edge.
     - fixed: failed before commit 575f78a (csi 92 for 99), passes since
   * - R11
     - A ring reset alone, with both toggles at 1 and the core idle, could
       make the core copy default registers. The release path is gated by
       the ring's ready flag, but at assertion the registers cleared at the
       instant that the flag fell.
     - serious
     - The ring registers hold through a ring reset and take their defaults
       at the second ``ring_clk`` edge after its release, so the core sees
       the flag fall at least 260 ns before they change (section 6.3).
     - ``make test-ring``, 24 ring resets of an idle core at different
       ``clk`` phases.
     - fixed: release path passed before and after; assertion race removed
       in commit 6d3403b
   * - R12
     - An apply written while the core was in reset was acknowledged on the
       core's release with no copy, and a core reset dropped a pending
       apply without a report, so the block could drop every cell until the
       host applied again.
     - serious
     - APPLY is refused until the core's ready flag reaches the ring, and a
       refused or cancelled apply sets the sticky STATUS bit 6
       ``APPLY_FAILED`` (interface specification, sections 4 and 5.1).
     - ``make test-ring``, applies at six release delays and during a core
       reset, with every acknowledged apply required to be copied.
     - fixed: failed 6 of 6 before commit 2df93b7, passes since
   * - R13
     - A short gap between symbols was thought to put a pilot access and a
       window read on port 0 of one SRAM in the same cycle.
     - none
     - The tile counts its slots from its own cells. A window read is issued
       only in the cell's own cycle and pilot accesses only in cycles
       without a cell, so a gap only delays a pilot access (section 4).
     - Run ``pattern_8_4``, with gaps of 0 to 12 cycles at ``NOC`` = 385
       and edge pilots, compared with the model.
     - already handled: passes; the finding does not apply to this tile
   * - R14
     - After a symbol cut by an early start, stale columns would be
       extrapolated with the wrong age at full weight.
     - serious
     - Every input error, an early symbol start included, starts a warm-up
       at the next symbol (section 2.10).
     - Run ``pattern_8_4``, with a ``Dy`` = 4 symbol cut at carrier 200,
       which requires the ``Dy`` symbols after the cut to carry no cell of
       full weight.
     - already handled: passes; fails when the early-start restart is
       removed from a scratch copy
   * - R15
     - A correction-loop register placed at the strip's foot was clocked
       from a north leaf, so 0.51 ns of skew between branches fell on a
       loop path (run R6, -0.424 ns at ss).
     - serious
     - The clock-tree stage clocks every loop register and gate from hub
       leaves wherever it is placed, and stops when one is not
       (section 8.2).
     - Report ``cts_loop_arms.rpt`` of every run (run C7: 0 of 2,424 loop
       clock pins off the hub, R6: 135).
     - fixed in the flow; see the README for the routed figures
   * - R16
     - The global route takes the clock nets' non-default rule off, so the
       clock wires are built at minimum width and spacing, and the skew
       grew from 0.460 ns balanced on the global route to 0.851 ns on
       extracted wires (run R6).
     - moderate
     - The rule stays off; it was taken off because the router dropped it
       net by net with overflow left, and rerouted the block each time.
       The repair stage delays the sinks that the routed wires leave
       early (R25).
     - ``scripts/clock_figures.tcl`` on each final database.
     - open
   * - R17
     - The outline at RTL freeze had its free area in the arms while the
       hub stood at 59%, and its global route overflowed.
     - serious
     - The adders are mapped to the kit's full and half adders (49,366
       cells for 83,432), the north channels are cut to the SRAMs' data
       pins and the strip widened to 186 um within the same box
       (section 7.6).
     - Runs L1 to L4 (``runs/outline_bbox.rst``) and the outline check of
       sign-off's goals.
     - see the README
   * - R18
     - SRAM read data outputs drove long nets, up to 129 fF at tt against
       their limit of 27.56 fF (run R6).
     - moderate
     - Placement repair puts a buffer beside each SRAM output pin and holds
       the net between them, and fails when one is over 40 um away or has
       another load.
     - Placement repair's report of every run (R7: 288 buffered, longest
       24.0 um) and sign-off's ``electrical`` check.
     - open: in R7 the short nets still exceed the limit (151.9 fF at
       ss), loaded by antenna diodes, since the SRAM views give the output
       pins no diffusion area
   * - R19
     - Sign-off's ``sdc`` check binds the first port entry, so nothing held
       revision B's SDC to its tighter budgets (6.9 ns at ``fft_*``,
       6.3 ns at ``el_*``).
     - moderate
     - An own check reads revision B's constraints in a timer and fails
       unless every port carries its budget.
     - ``make check-revision-b-sdc`` in CI; fails on an SDC with revision
       A's 5.7 and 5.1 ns (``runs/own_checks.rst``, section 3).
     - fixed
   * - R20
     - The pilot tracker's reference sign came from an 11-bit register,
       all ones at carrier 0, which differs from the ATSC 3.0 sequence
       from carrier 2 on. In case ``first_cycle`` (flat channel, A/322
       pilots, ``Dx`` 8) the RTL before the fix gave the first full-weight
       core cell as (239, 239), weight 72, where the model gives (181,
       179), weight 127.
     - serious
     - The 13-stage sequence of ATSC 3.0 A/322, generator
       X^13 + X^4 + X^3 + X + 1, seed 0x001B (section 2.3).
     - Case ``first_cycle`` (flat channel) and every case with pilots;
       the model checks the sequence's first 32 bits.
     - fixed
   * - R21
     - An apply that changed ``NOC`` alone started no warm-up, so carriers
       past the old last column read words never written since the reset.
     - serious
     - ``NOC`` joins ``Dx`` and ``Dy`` among the warm-up causes (section
       2.10).
     - Cases ``pattern_change`` (``NOC`` 385 to 769) and ``pattern_8_4``;
       ``make test-ring``.
     - fixed
   * - R22
     - A symbol cut by an early start at carrier 40 read, behind the
       look-ahead buffer, columns that the next symbol had already
       rewritten, and left with full weight.
     - serious
     - A cut before carrier 64 gives the cut symbol zero weight throughout
       (section 2.9).
     - Case ``input_error`` (cuts at 40, 63 and 64) and ``make
       test-grid-order`` (470 read misses on the RTL before the fix, none
       after).
     - fixed
   * - R23
     - The ready flags of both domains were cleared asynchronously and
       read as data by several flops, which a reset in their setup window
       could leave disagreeing.
     - serious
     - Each flag is read by one flop of the receiving clock that feeds
       every user (section 6.3).
     - Sign-off's ``crossings`` check and the reading of section 6.3; a
       zero-delay simulation cannot show the case.
     - fixed
   * - R24
     - The clock figures judged insertion delay and skew of ``clk``
       alone, so a ``ring_clk`` register 0.638 ns from its clock's mean
       would have passed.
     - moderate
     - ``scripts/clock_figures.tcl`` judges both clocks at ss and ff.
     - ``make clock-figures`` on every run; fails on a copy with one
       ``ring_clk`` register delayed (``runs/clock_figures.rst``, section
       5).
     - fixed
   * - R25
     - Nothing repaired the block after routing. The global route repairs
       before it places antenna diodes, and the routed wires delay the
       clock tree unevenly, so run R8 missed setup by 0.296 ns at ss on
       20 loop endpoints and its ``clk`` skew read 0.616 ns, both worse
       than before the RTL mends (R7: 0.201 ns and 0.554 ns).
     - serious
     - A repair stage on the routed database (``flow/eco.tcl``,
       ``flow/eco_plan.tcl``): clock-gate copies over 140 ps at tt split,
       a delay buffer ahead of each clock sink that arrives too early,
       the latest sinks' tree inverters sized up, delay buffers ahead of
       the leaves that clock failing loop endpoints (useful skew within
       the tree's spread), hold buffers, cells sized up for setup on the
       global route's estimate and again on the extracted wires, and
       drivers that those sizes put over a limit sized up; a second
       antenna stage on its wires, whose database the final stage takes.
     - Sign-off's slack, clocks and antenna groups and ``make
       clock-figures`` on each final database (``runs/repair_e13.rst``,
       ``runs/repair_e16.rst``).
     - fixed: setup +0.012 ns and skew 0.494 ns at ss, clock-pin slew and
       antennas pass (run E16)

3 Cases without a fault
=======================

The review also worked the following cases and found no fault:

* the stage table of the correction loop for all four antennas, with a lag
  of three carriers (section 5.2),
* the grid's access schedule, with no two requests on one port,
* the 865 columns of an 8K symbol at ``Dx`` = 8, within the pair's 1,024
  words,
* the look-ahead depth, within 256 words,
* the half-cycle SRAM read, within about 5.3 ns (section 8.3),
* the port budgets of revision B (section 8.3).

It did not show a failure of the single-cycle arithmetic in L3 and L6, which
its estimates put near the stage budget of section 5.4. These two stages are
read first in the timing reports of the first synthesis and of every later
run.
