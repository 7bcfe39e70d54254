# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 49,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Routed layout of revision A: run R6's final database, with its antenna stage A6](runs/routed.png)

## Status

The block is routed at full size on its L-shaped floorplan. It is **not
signed off**. The figures below come from the flow files of commit
3c7da42 (run R6, whose flow files are R5's) unless a row names another;
revision B's come from commit 38b3621, whose revision B script clears
the tie cells' placement padding before fill.

Run R6 (`runs/routed_r6.rst`) is the default flow rebuilt by `make` on a
new machine, the earlier one having been replaced with its build folder:
the stages to the global route at eight threads (34 minutes), the
detailed route at fourteen (no violation after 42 iterations, 1 h 38 min),
and the antenna stage A6 at fourteen (two rounds, 1 h 08 min, 4 nets left
over the rule), whose database the final stage takes, as `make signoff`
does. Its whole sign-off run, recorded in `runs/signoff.csv`, ends with 25
checks passed: DRC, LVS, routing, equivalence, crossings, grid, IR drop,
power, hold, port-register skew and the function checks pass; setup
misses by 0.424 ns at ss on 2 endpoints, 2,172 pins exceed the slew limit
at ss and 44 their capacitance limit, 4 nets break the antenna rule, and
53 register clock pins exceed 150 ps of slew at tt (303.42 ps).
Revision B, the enhanced-layer bus moved to the east edge, is an ECO on
revision A's final database. Built on R6 with A6 (B5,
`runs/revision_b.rst`, section 9), it changed 0.17% of the instances,
its antenna round left no net over the rule, `[frozen]` passes, and its
whole sign-off run, recorded, ends SIGNOFF OPEN with 27 checks
passed: revision A's setup, slew, capacitance and clock-pin slew misses
stand, with one bus repeater pin over the slew limit (0.886 ns).

Many of the slew misses sit on nets loaded by antenna diodes that the
repair on the global route never sees: diode pins are 886 of the 2,253
pins that sign-off's slew report of R6 lists at ss, and 721 of the 1,140
pins over the limit on R6's global route, where 141 nets carry 20 diodes
or more (one 66) and the diodes add 31,415 um of half-perimeter to their
nets (`runs/diode_reach.tcl`). Study W1, the same stage with a 400 um wire cap
in its repair (`GROUTE_MAX_WIRE=400`, off by default), buffers the long
nets before the antenna rounds: diodes fall from 7,854 to 3,302 and the
slew pins on the global route from 1,140 to 383, for 5,959 um2 of cells
and one endpoint 0.110 ns short on global-route wires.
W1's detailed route, run beside R6's stages at fourteen threads, ended
clean after 48 iterations, and sign-off's timing and electrical groups on
it (a partial run, with no antenna stage) read setup -0.104 ns at ss on
2 endpoints, 1,173 slew pins, 45 capacitance pins and 21 clock pins over
150 ps (189.36 ps), against R6 with A6's -0.424 ns, 2,172, 44 and 53
(`runs/routed_r6.rst`, section 8). The next run takes W1's setting as
the default through the antenna stage, the whole sign-off and revision B.
Every failure is listed in `signoff/pending`.

Closed:
- specification, interface, design review table with the second review's
  findings R10 to R14, and integration notes (`doc/`);
- bit-exact reference model and twelve generated test cases (`model/`,
  `tests/cases/`);
- RTL of every unit at full size, frozen at commit c06717f and changed after
  the freeze only for review and lint findings (configuration crossing,
  core-layer width; `doc/specification.rst`, section 7.5);
- self-checking testbench, all twelve runs passing, cell rate 100%, coverage
  and mutants above their bars, in CI; the twelve runs take about 30 s of
  simulation together (`runs/bench_time.rst`); of four surviving mutants one
  is now caught, and three are shown to change only cells of zero weight
  (`runs/mutant_survivors.rst`);
- synthesis that keeps every register's RTL name (synth-5): sign-off's `rtl`,
  `equiv`, `structure` and `crossings` pass on the routed netlist;
- constraints for `func` and `shift`, and for revision B's tighter port
  budgets (`constraints/revision_b/`);
- floorplan with a raised hub, power grid, scan (nine chains, 7,017 flops),
  placement, a clock tree of placed inverters balanced on a global route,
  repair and antenna diodes on the global route, detailed route, an
  antenna stage on the routed wires, fill and GDS; DRC, LVS, routing, grid,
  IR drop (0.05%, an estimate), power (142.94 mW at tt, an estimate),
  port-register skew and hold pass in sign-off (runs R3, R4, R4 with A2,
  R5 and R6 with A6);
- the whole default flow rebuilt from the committed files on a new machine
  (R6), the detailed route clean after 42 iterations in 1 h 38 min at
  fourteen threads and the antenna stage's two rounds in 1 h 08 min; on
  its final database `make check-floorplan CHECK_STAGE=final` passes
  (39.8% of the free core, hub 53.0%) and the scan shift simulation
  passes (9 chains, 0 wrong bits);
- revision B as a script on revision A's final database
  (`flow/revision_b.tcl`), changing 0.17% of the instances, with its own
  sign-off configuration and a `[frozen]` comparison with revision A; the
  bus is repaired on placement parasitics, routed, extracted, and its
  repeaters sized up on their own wires, and an antenna round follows on
  its routed wires; in run B5 (on R6 with A6) no net breaks the antenna
  rule, `[frozen]` passes, and `make check-floorplan-b` passes (40.0% of
  the free core, hub 53.1%).

Open:
- no repair after routing in the signed-off database. On R6's extracted
  wires setup misses by 0.424 ns at ss on 2 endpoints (-0.585 ns in all;
  global route +0.057 ns), 2,172 pins exceed 0.75 ns of slew at ss (worst
  3.207 ns) and 44 their capacitance limit (worst
  `u_tile2/u_precomb/step[3]/Q` at 329.6 fF, a net with 66 diodes, and
  SRAM outputs at up to 129 fF at tt). The repair on the global route runs
  before the antenna rounds and never sees the diodes; the worst path
  passes a `buf_4` driving 19 pins and 276 fF at 1.18 ns of slew
  (`runs/routed_r6_paths.txt`). Study W1 (a 400 um wire cap in that
  repair) cut the diodes and the global route's slew pins by more than
  half but is not yet the default (above). A repair after the diodes on
  a fresh global route (G1, `flow/grepair.tcl`) lost 0.6 ns of setup in
  its incremental routes' wires, and the repair stage on extracted wires
  (`flow/eco.tcl`) has not yet given a database (E6 crashed in the router
  at 97 violations, E7 stopped with its machine at 838;
  `runs/routed_r4.rst`, sections 7 to 9; `runs/routed_r5.rst`, section 3);
- antennas: 4 nets over the rule after the antenna stage's two rounds on
  R6 (A6); two rounds on R4 (A4) left none;
- global route: R6's first route leaves 46 overflowing edges, which the
  flow allows (`OVERFLOW_LIMIT=100` in `make signoff`) and the detailed
  route clears; the plan asks for a global route with none;
- clock tree on R6's extracted wires: insertion 4.167 ns and skew
  0.851 ns at ss (targets 3.5 and 0.6); at ff 1.513 and 0.263 ns; port
  registers 0.290 ns at ss and 0.089 ns at ff, within 0.3. The balance on
  the global route read a spread of 0.460 ns on R6's fresh route (R5:
  0.781), yet the skew on the extracted wires is the worst so far (R5:
  0.702 ns); the cause was not traced. 53 register clock pins exceed
  150 ps of slew at tt (303.42 ps; R5: 32 at 218.15 ps);
- the outline fixed at RTL freeze could not be routed: the strip is widened
  to 250.24 um and the east channel to 204.38 um (`doc/specification.rst`,
  section 7.6), so the synthesized cells fill 30.2% of the free core, not
  45%, a miss that `check_floorplan` lists (`scripts/floorplan_pending`);
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized 83,423 cells exceed 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- revision B (B5, on R6 with A6): revision A's misses stand, and one pin
  of the bus repeaters exceeds the slew limit at ss (`wire2597/A`,
  0.886 ns; B4: four), with 46 more slew pins on revision A's nets than
  revision A's run reads, not traced (SIGNOFF OPEN, 27 passed;
  `runs/revision_b.rst`, section 9);
- sign-off's `sdc` check holds revision B's SDC to the revision A port
  budgets only, because the locked limits' port entries bind first; the
  tighter budgets are timed by the `slack` check from the SDC.

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it. R6 is revision A as the
committed default flow rebuilds it on a new machine, its final database
taken from its antenna stage A6 (flow files of commit 3c7da42); R5 is the
run before it, whose final database was its detailed route; B5 is
revision B, built from R6 with A6.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, routed, extracted | WNS >= 0 | -0.424 ns, 2 endpoints, -0.585 ns in all (no repair after routing; R5: -0.334 ns, 8 endpoints) | signoff slack on R6, 3c7da42 |
| Hold at every corner, routed | >= 0 | +0.060 ns, pass | signoff slack on R6, 3c7da42 |
| Setup at ss and hold at ff, global route | >= 0 | +0.057 ns and +0.086 ns (global-route parasitics, after repair and diodes; R5: -0.072 and +0.091) | groute on R6, 3c7da42 |
| Core clock at ss, after the tree | WNS >= 0 | +0.846 ns, TNS 0 (placement parasitics) | cts on R6, 3c7da42 (as Q1, R4 and R5) |
| Insertion delay, ss / ff | at most 3.5 ns | 4.167 / 1.513 ns (extracted; after the tree, placement parasitics: 3.272 / 1.432) | clock figures on R6, 3c7da42 |
| Skew, ss / ff | at most 0.6 ns | 0.851 / 0.263 ns (extracted; after the tree: 0.283 / 0.220) | clock figures on R6, 3c7da42 |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.290 / 0.089 ns (extracted) | clock figures on R6, 3c7da42 |
| Clock-pin slew at tt | at most 150 ps | 303.42 ps, 53 of 7,017 pins over (R5: 218.15 ps, 32 pins) | signoff clocks on R6, 3c7da42 |
| Sustained cell rate | 100% | 100% | signoff bench on R6, 3c7da42 |
| Coverage, lines / branches | 90% / 90% | 95.3% / 95.1% | signoff coverage on R6, 3c7da42 |
| Mutants, all / control | 85% / 70% | 100% / 85% | signoff mutants on R6, 3c7da42 |
| Cells | about 37,000 | 83,423 synthesized | signoff size on R6, 3c7da42 |
| Utilization of the free core | 45% | 30.2% synthesized, 34.3% placed; hub 46.5%; 39.8% with the final cells, hub 53.0% | check_floorplan on Q1 global, 21771a9; on R6 final, 3c7da42 |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in the CI dry run, e0d41fb |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift (9 passed, 0 wrong bits) | scan-sim in the CI dry run, e0d41fb; on R6 final, 3c7da42 |
| Global route overflow | none | 46 overflowing edges on the first route, cleared by the detailed route | groute on R6, 3c7da42 |
| Detailed route, DRC, LVS | clean | 0 router violations after 42 iterations; DRC and LVS pass | droute and signoff on R6, 3c7da42 |
| Antenna rule | no violation | 4 nets over after the antenna stage's two rounds (R5's detailed route, with no antenna stage: 76) | signoff antenna on R6 with A6, 3c7da42 |
| Static IR drop | 3% per rail | 0.05% (an estimate) | signoff ir on R6, 3c7da42 |
| Power at tt | none given | 142.94 mW, an estimate (SRAMs 5 mW each) | signoff power on R6, 3c7da42 |
| Revision B disturbance | at most 2% of instances | 197 of 117,148 instances (0.17%): 167 repeaters added, 30 port buffers resized, all on the bus; then 58 antenna diodes, which `[frozen]` does not count; `[frozen]` passes | revision_b, antenna and signoff on R6 with A6 (B5), 38b3621 |
| Revision B port budgets | FFT 6.9 ns, enhanced 6.3 ns | enhanced outputs +1.001 ns, FFT inputs +1.920 ns at ss on extracted wires; 1 repeater pin over the slew limit, at 0.886 ns | revision_b and signoff on R6 with A6 (B5), 38b3621 |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | processing, number formats, memories, loop, floorplan, clocking, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, ring frames, registers, resets, first transfers, meeting requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings R1 to R14 and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clocks, resets and power for chip integration |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Magic, Netgen,
Python 3 with NumPy, the sky130A PDK with its SRAM macros (`$PDK_ROOT`) and
the installed sign-off command `signoff`. Sign-off is judged by `signoff`
alone. Only its verdict SIGNOFF PASS signs the block off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of `signoff` (lock, design, bench, coverage, mutants), the flow through
global placement with its constraint and floorplan checks, `signoff run
--early` on the placed database, the scan shift simulation, the four-state
simulation and the check of revision B's port budgets, and ends with one
`N passed, N failed` line. Sign-off's `sdc` check binds the first matching
port entry of the limits, revision A's, so `make check-revision-b-sdc` reads
revision B's constraints in mode `func` in a timer session and fails unless
every `fft_*` input has a max input delay of 6.9 ns and every `el_*` output
one of 6.3 ns. It was seen to fail on a copy of the SDC that kept revision
A's 5.7 and 5.1 ns (`runs/own_checks.rst`, section 3).

| Target | What it builds or checks |
|---|---|
| `make lint` | Verilator lint and Yosys elaboration of `rtl/` |
| `make synth`, `floorplan`, `grid`, `scan`, `global`, `place` | flow stages to placement in `build/flow` |
| `make ci-flow` | flow through global placement with its checks |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers, chains |
| `make fourstate` | four-state Icarus run of the synthesized netlist (R2) |
| `make scan-sim` | shift through every scan chain of the placed design |
| `make ci` | everything CI runs |
| `make resize`, `cts`, `balance`, `groute`, `grepair`, `droute`, `eco`, `antenna`, `eco-antenna`, `final`, `views` | back-end stages, with `BUILD=build/pnr` as sign-off reads it; `balance` balances the clock tree on a first global route; `antenna` repairs antennas on the routed wires, and `final` takes its database; `grepair`, `eco` and `eco-antenna` are studies |
| `make revision-b` | revision B from revision A's final database, in `build/pnr/revision_b`, with the instances changed between the two final databases (`revision_b_changes.txt`) |
| `make views-readback`, `views-readback-b` | each revision's hand-off views read back with the kit alone, in plain OpenROAD sessions and KLayout |
| `make check-floorplan-b` | the floorplan check with the enhanced-layer pins on the east edge |
| `make check-revision-b-sdc` | revision B's port budgets as the timer applies them in mode `func` |
| `make signoff` | both revisions to GDS and views in `build/pnr`, the whole `signoff` run of each and the own scripts |
| `make clock-figures` | insertion delay, skew and port registers at ss and ff |

The model and the test cases are rebuilt with `python3 model/gen_cases.py`.
A stage of the flow reruns when the content of its inputs changes.
The flow runs at eight threads (`NUM_CORES`), and the detailed route and
the antenna stage at fourteen (`DROUTE_THREADS`, `ANTENNA_THREADS`); a
detailed route repeats only at the thread count it ran at, and each new
machine of the same kind has given the same clock tree timing but a
different clock balance (runs R4, R5 and R6, `runs/routed_r4.rst`,
`runs/routed_r5.rst`, `runs/routed_r6.rst`). In R6, on a new machine, the
stages to the clock tree took 9 minutes, the clock balance 6, the global
route with its repair and antenna rounds 19, the detailed route 1 h 38 min
at fourteen threads (R5: 2 h 08 min), the antenna stage 1 h 08 min, the
final stage and views 6 minutes, and revision B 34 minutes; each whole
sign-off run takes about 20 minutes. The repair stage on extracted wires
(`make eco`), the repair on a fresh global route (`make grepair`,
`DROUTE_INPUT=grepair`) and the wire cap in the global-route repair
(`GROUTE_MAX_WIRE`, study W1) are studies and not part of `make signoff`,
whose final stage takes the antenna stage's database, made on the
detailed route's wires (`FINAL_INPUT ?= antenna`, `ANTENNA_INPUT ?=
droute`, up to two rounds).
