# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 83,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Routed layout of revision A: run R4's detailed route with the antenna stage A2](runs/routed.png)

## Status

The block is routed at full size on its L-shaped floorplan. It is **not
signed off**. The figures below come from commit 8720685 unless a row
names another.

Run R5 (`runs/routed_r5.rst`) is the whole flow rebuilt by `make` on a new
machine, the earlier one having been replaced with its build folder: the
stages to the global route at eight threads, the detailed route at
fourteen, with no violation after 44 iterations (2 h 08 min). Its antenna
stage (A5: two rounds, one net left over the rule, a clean route) lost its
database when its process was stopped with a scratch run's, and a rerun did
not fit the time left, so R5's final database is its detailed route
(`FINAL_INPUT=droute`, which the flow allows but does not take by
default). Its whole sign-off run, recorded in `runs/signoff.csv`, ends with
25 checks passed: DRC, LVS, routing, equivalence, crossings, grid, IR drop,
power, hold, port-register skew and the function checks pass; setup misses
by 0.334 ns at ss on 8 endpoints (R4 with A2: 0.678 ns on 56), 1,835 pins
exceed the slew limit at ss and 44 their capacitance limit, 76 nets break
the antenna rule (the antenna stage's work, absent here), and 32 register
clock pins exceed 150 ps of slew at tt (218.15 ps).

The run before it, R4 with its antenna stage A2 (commit 1e1a0a2,
`runs/routed_r4.rst`), had 5 nets over the antenna rule after one round;
two rounds on R4 (A4) left none, but its database went with the old
machine. Revision B, the enhanced-layer bus moved to the east edge, is an
ECO on revision A's final database that changed 0.17% of the instances
in its last run (B4, on R4 with A2, `runs/revision_b.rst`, section 8:
SIGNOFF OPEN, 27 passed); it was not built on R5, whose final database
lacks the antenna stage. The repair stage on extracted wires (`make eco`)
has not yet given a database (E6 crashed in the router at 97 violations,
E7 stopped with the old machine at 838), and a repair on a fresh global
route after the diodes (`make grepair`, study G1) halved the slew pins on
the global route but lost 0.6 ns of setup in its incremental route's
wires. Every failure is listed in `signoff/pending`.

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
  IR drop (0.05%, an estimate), power (142.98 mW at tt, an estimate),
  port-register skew and hold pass in sign-off (runs R3, R4, R4 with A2,
  and R5);
- the whole flow rebuilt from the committed files on a new machine (R5),
  its detailed route clean after 44 iterations in 2 h 08 min at fourteen
  threads; on its final database `make check-floorplan CHECK_STAGE=final`
  passes (39.6% of the free core, hub 52.8%) and the scan shift simulation
  passes (9 chains, 0 wrong bits);
- revision B as a script on revision A's final database
  (`flow/revision_b.tcl`), changing 0.17% of the instances, with its own
  sign-off configuration and a `[frozen]` comparison with revision A; the
  bus is repaired on placement parasitics, routed, extracted, and its
  repeaters sized up on their own wires, and an antenna round follows on
  its routed wires; in run B4 (on R4 with A2) no net breaks the antenna
  rule, `[frozen]` passes, and `make check-floorplan-b` passes (39.9% of
  the free core, hub 53.2%).

Open:
- no repair after routing in the signed-off database. On R5's extracted
  wires setup misses by 0.334 ns at ss on 8 endpoints (-0.947 ns in all;
  global route -0.072 ns), 1,835 pins exceed 0.75 ns of slew at ss (worst
  2.533 ns) and 44 their capacitance limit (worst `u_ring/noc_word[8]/Q`
  at 294.6 fF, and SRAM outputs at up to 122.9 fF). The repair on the
  global route runs before the antenna rounds and never sees the diodes:
  the worst path's last net, a `nand2_2` driving 19 pins and 214.8 fF,
  takes 1.32 ns (`runs/routed_r5_paths.txt`). A repair after the diodes
  on a fresh global route (G1, `flow/grepair.tcl`) took the slew pins on
  the global route from 863 to 443, but its incremental routes' wires cost
  0.6 ns of setup (a whole global route of its database read -0.024 ns),
  so R5 did not take it. The repair stage on extracted wires
  (`flow/eco.tcl`) changes about 900 cells and unroutes about 2,500 nets;
  its detailed route converged to 97 violations and crashed in the router
  (E6), and with guides written back unmarked it reached 838 violations
  after about two hours when the machine was replaced (E7;
  `runs/routed_r4.rst`, sections 7 to 9);
- antennas: 76 nets over the rule on R5's recorded final database, which
  lacks the antenna stage; the stage's two rounds left one net on R5 (A5)
  and none on R4 (A4), but neither database exists any more, and A5's
  second round took 1 h 15 min in single-threaded tiles;
- clock tree on R5's extracted wires: insertion 4.168 ns and skew
  0.702 ns at ss (targets 3.5 and 0.6); at ff 1.589 and 0.308 ns; port
  registers 0.289 ns at ss and 0.114 ns at ff, within 0.3. The balance
  on the global route read a spread of 0.781 ns on R5's fresh route (R4:
  0.684, R3: 0.413). 32 register clock pins exceed 150 ps of slew at tt
  (218.15 ps; R4 with A2: 49 at 285.47 ps);
- the outline fixed at RTL freeze could not be routed: the strip is widened
  to 250.24 um and the east channel to 204.38 um (`doc/specification.rst`,
  section 7.6), so the synthesized cells fill 30.2% of the free core, not
  45%, a miss that `check_floorplan` lists (`scripts/floorplan_pending`);
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized 83,423 cells exceed 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- revision B was last built on R4 with A2 (B4): four pins of the bus
  repeaters exceed the slew limit at ss (at up to 1.026 ns) and revision
  A's misses stand (SIGNOFF OPEN, 27 passed; `runs/revision_b.rst`,
  section 8); it has not been built on R5;
- sign-off's `sdc` check holds revision B's SDC to the revision A port
  budgets only, because the locked limits' port entries bind first; the
  tighter budgets are timed by the `slack` check from the SDC.

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it. R5 is revision A as the
committed flow rebuilds it on a new machine, its final database taken from
its detailed route (no antenna stage); "R4 with A2" is the run before it,
whose final database took one antenna round; B4 is revision B, built from
R4 with A2.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, routed, extracted | WNS >= 0 | -0.334 ns, 8 endpoints, -0.947 ns in all (no repair after routing; R4 with A2: -0.678 ns, 56 endpoints) | signoff slack on R5, 8720685 |
| Hold at every corner, routed | >= 0 | +0.093 ns, pass | signoff slack on R5, 8720685 |
| Setup at ss and hold at ff, global route | >= 0 | -0.072 ns and +0.091 ns (global-route parasitics, after repair and diodes; R4: -0.319 and +0.062) | groute on R5, 57b6a7a |
| Core clock at ss, after the tree | WNS >= 0 | +0.846 ns, TNS 0 (placement parasitics) | cts on R5, 57b6a7a (as Q1 and R4) |
| Insertion delay, ss / ff | at most 3.5 ns | 4.168 / 1.589 ns (extracted; after the tree, placement parasitics: 3.272 / 1.432) | clock figures on R5, 8720685 |
| Skew, ss / ff | at most 0.6 ns | 0.702 / 0.308 ns (extracted; after the tree: 0.283 / 0.220) | clock figures on R5, 8720685 |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.289 / 0.114 ns (extracted) | clock figures on R5, 8720685 |
| Clock-pin slew at tt | at most 150 ps | 218.15 ps, 32 of 7,017 pins over (R4 with A2: 285.47 ps, 49 pins) | signoff clocks on R5, 8720685 |
| Sustained cell rate | 100% | 100% | signoff bench on R5, 8720685 |
| Coverage, lines / branches | 90% / 90% | 95.3% / 95.1% | signoff coverage, mutant_survivors, eadd247 |
| Mutants, all / control | 85% / 70% | 100% / 85% | signoff mutants, mutant_survivors, eadd247 |
| Cells | about 37,000 | 83,423 synthesized | signoff size on R5, 8720685 |
| Utilization of the free core | 45% | 30.2% synthesized, 34.3% placed; hub 46.5%; 39.6% with the final cells, hub 52.8% | check_floorplan on Q1 global, 21771a9; on R5 final, 8720685 |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in the CI dry run, d4c2836 |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift (9 passed, 0 wrong bits) | scan-sim in the CI dry run, d4c2836; on R5 final, 8720685 |
| Global route overflow | none | 52 overflowing edges on the first route, cleared by the detailed route | groute on R5, 57b6a7a |
| Detailed route, DRC, LVS | clean | 0 router violations after 44 iterations; DRC and LVS pass | droute and signoff on R5, 8720685 |
| Antenna rule | no violation | 76 nets over on R5's detailed route, which has no antenna stage; two rounds of the stage left 1 (A5, database lost); R4 with A2: 5 | signoff antenna on R5, 8720685; antenna stage A5 |
| Static IR drop | 3% per rail | 0.05% (an estimate) | signoff ir on R5, 8720685 |
| Power at tt | none given | 142.98 mW, an estimate (SRAMs 5 mW each) | signoff power on R5, 8720685 |
| Revision B disturbance | at most 2% of instances | 197 of 116,091 instances (0.17%): 167 repeaters added, 30 port buffers resized, all on the bus; then 64 antenna diodes, which `[frozen]` does not count; `[frozen]` passes | revision_b, antenna and signoff on R4 with A2 (B4), e211175 |
| Revision B port budgets | FFT 6.9 ns, enhanced 6.3 ns | enhanced outputs +0.945 ns, FFT inputs +2.312 ns at ss on extracted wires; 4 repeater pins over the slew limit, at up to 1.026 ns | revision_b and signoff on R4 with A2 (B4), e211175 |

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
--early` on the placed database, the scan shift simulation and the four-state
simulation, and ends with one `N passed, N failed` line.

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
| `make revision-b` | revision B from revision A's final database, in `build/pnr/revision_b` |
| `make check-floorplan-b` | the floorplan check with the enhanced-layer pins on the east edge |
| `make signoff` | both revisions to GDS and views in `build/pnr`, the whole `signoff` run of each and the own scripts |
| `make clock-figures` | insertion delay, skew and port registers at ss and ff |

The model and the test cases are rebuilt with `python3 model/gen_cases.py`.
A stage of the flow reruns when the content of its inputs changes.
The flow runs at eight threads (`NUM_CORES`), and the detailed route and
the antenna stage at fourteen (`DROUTE_THREADS`, `ANTENNA_THREADS`); a
detailed route repeats only at the thread count it ran at, and a new
machine of the same kind gave the same clock tree but a different clock
balance (runs R4 and R5, `runs/routed_r4.rst`, `runs/routed_r5.rst`). In
R5, on a new machine, the stages to the clock tree took 9 minutes, the
clock balance 18, the global route with its repair and antenna rounds 16,
and the detailed route 2 h 08 min at fourteen threads (R4: 3 h 40 min at
eight). The repair stage on extracted wires (`make eco`) and the repair on
a fresh global route (`make grepair`, `DROUTE_INPUT=grepair`) are studies
and not part of `make signoff`, whose final stage takes the antenna
stage's database, made on the detailed route's wires (`FINAL_INPUT ?=
antenna`, `ANTENNA_INPUT ?= droute`, up to two rounds).
