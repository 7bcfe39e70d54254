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

The block is routed at full size on its L-shaped floorplan. Run R4
(`runs/routed_r4.rst`) is the whole flow rebuilt by `make` from a clean
checkout at commit 0beb06c on a new machine; its detailed route ends with
no violation after 29 iterations (3 h 40 min). Revision A's final database
is R4's detailed route with one antenna round on its routed wires (run
A2, `flow/antenna.tcl`, commit 7d563ca; the final stage takes it from
commit 1e1a0a2 on): 339 diodes, a clean detailed route, and the nets over
the antenna rule down from 76 to 5. It is **not signed off**. Its whole
sign-off run (`--record`) ends in SIGNOFF OPEN with 25 passed: DRC, LVS,
routing, equivalence, crossings, grid, IR drop, power, hold, port-register
skew and the function checks pass; setup misses by 0.678 ns at ss on 56
endpoints, 2,025 pins exceed the slew limit at ss and 37 their capacitance
limit, 5 nets break the antenna rule, and 49 register clock pins exceed
150 ps of slew at tt. Revision B, the enhanced-layer bus moved to the east
edge, is built from revision A's final database as an ECO that changes
0.17% of the instances, and now takes the same antenna stage (run B4,
`runs/revision_b.rst`, section 8); its whole sign-off run (`--record`)
ends in SIGNOFF OPEN with 27 passed, no net over the antenna rule, and
revision A's other misses with four bus repeater pins over the slew
limit. The repair stage on extracted wires
(`make eco`), which repairs setup, slew and the clock drivers, was run
twice more on R4 (E5 and E6, `runs/routed_r4.rst`, section 8): its nets
routed again now take the guides they had before the repair, or an
incremental route's, or the boxes round their pins, and its detailed route
converged to 97 violations and then crashed in the router (E6), so none of
its databases is taken. Every failure is listed in `signoff/pending`. Each
figure below names the run and commit that made it.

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
  antenna round on the routed wires, fill and GDS; DRC, LVS, routing, grid,
  IR drop (0.047%, an estimate), power (143.34 mW at tt, an estimate),
  port-register skew and hold pass in sign-off (runs R3, R4, and R4 with
  A2);
- revision B as a script on revision A's final database
  (`flow/revision_b.tcl`), changing 0.17% of the instances, with its own
  sign-off configuration and a `[frozen]` comparison with revision A; the
  bus is repaired on placement parasitics, routed, extracted, and its
  repeaters sized up on their own wires, and an antenna round follows on
  its routed wires; in run B4 (on R4 with A2) no net breaks the antenna
  rule, `[frozen]` passes, and `make check-floorplan-b` passes (39.9% of
  the free core, hub 53.2%).

Open:
- no repair after routing in the signed-off database. On the extracted
  wires of R4 with A2, setup misses by 0.678 ns at ss on 56 endpoints
  (global route: -0.319 ns), 2,025 pins exceed 0.75 ns of slew at ss (worst
  3.43 ns, a capture register in the loop) and 37 their capacitance limit
  (worst a configuration register at 257 fF, and SRAM outputs at up to
  106 fF). The repair on the global route runs before the antenna rounds
  and never sees the diodes: the worst slew net carries 46 diodes and
  4,044 um of wire for one register input (`runs/routed_r3.rst`, section
  5). The repair stage on extracted wires (`flow/eco.tcl`) changes 903
  cells on R4 (762 resized, 121 buffers, 15 clock drivers) and unroutes
  2,498 nets. Its first runs routed the block again (an incremental global
  route round the repair marked every trial move); with guides from a
  whole global route (E2) its rerouted nets crossed the die and setup fell
  to -3.863 ns; with the boxes round their pins (E3) the detailed route
  converged too slowly. An incremental route opened after the repair
  marks only the changed nets, but still sent canceller nets across the
  die (E5); with each net's own guides from before the repair first (E6),
  the detailed route converged to 97 violations after 32 iterations (2 h
  20 min) and then stopped with a segmentation fault after DRT-0255 (no
  maze path for a net in a route box of 908 by 805 um), writing no
  database (`runs/routed_r4.rst`, sections 7 and 8);
- antennas: 5 nets over the rule after one round on the routed wires (run
  A2; R4 without it: 76); a second round (A3) placed 45 diodes for them,
  but its detailed route stopped at the start on guides that the
  incremental route had marked congested (DRT-0352), so the stage makes one
  round by default;
- clock tree on the extracted wires of R4 with A2: insertion 4.174 ns and
  skew 0.716 ns at ss (targets 3.5 and 0.6; R4 without the antenna stage
  4.183 and 0.723; R3 4.084 and 0.763); at ff 1.572 and 0.287 ns, and the
  port registers (0.293 ns at ss, 0.106 ns at ff) pass. The balance on the
  global route read 0.430 ns of skew there; the detailed route's wires
  differ. The north arm's driver chain is still routed round the SRAMs.
  R4's balanced tree read 0.684 ns of spread on its global route (R3:
  0.413 ns). 49 register clock pins exceed 150 ps of slew at tt (285.47 ps;
  R4 without the antenna stage 280.27 ps; R3: 45 at 426.76 ps behind a
  clock-gate copy that drives 13 registers over 195 by 193 um); the repair
  stage on extracted wires repairs them, but has not yet given a database;
- R4's detailed route took 3 h 40 min and 29 iterations (R3: 3 h 10 min
  and 35; R1: 1 h 38 min and 23), its last hundred violations, as R3's, in
  one patch of the canceller;
- the outline fixed at RTL freeze could not be routed: the strip is widened
  to 250.24 um and the east channel to 204.38 um (`doc/specification.rst`,
  section 7.6), so the synthesized cells fill 30.2% of the free core, not
  45%, a miss that `check_floorplan` lists (`scripts/floorplan_pending`);
- `make check-floorplan CHECK_STAGE=final` passes on a copy of R3's final
  database (39.8% of the free core with repair buffers and diodes, hub
  52.9%): the utilization row of `scripts/floorplan_pending` now names the
  synthesized and placed stages only (`runs/floorplan_check_bad_input.rst`,
  section 3, at commit 0beb06c). `make check-floorplan-b` on B3 first
  failed ("utilization is listed as a miss ... but is met"), since its
  recipe judged revision B's final database at the default, placed stage;
  it now names the final stage and passes (39.8%, hub 53.1%). On the final
  database of R4 with A2, `make check-floorplan CHECK_STAGE=final` passes
  (39.7%, hub 53.0%) and the scan shift simulation passes (9 chains, 0
  wrong bits); the four-state simulation passes on the synthesized
  netlist;
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized 83,423 cells exceed 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- revision B (B4, on R4 with A2): four pins of the bus repeaters exceed
  the slew limit at ss (1.026, 0.997, 0.944 and 0.807 ns) after the
  resizing on the extracted bus (B3: three; B2 on R3, with no such
  resizing: 22 pins at up to 0.954 ns), and revision A's misses stand
  (SIGNOFF OPEN, 27 passed; `runs/revision_b.rst`, section 8);
- the bench took 26.0 s of simulation in the recorded sign-off run of R4
  with A2 and 25.0 s in B4's, each sharing the machine with a flow run
  (R3's runs of revisions A and B: 33.7 s and 39.5 s; the aim is 40 s);
- sign-off's `sdc` check holds revision B's SDC to the revision A port
  budgets only, because the locked limits' port entries bind first; the
  tighter budgets are timed by the `slack` check from the SDC.

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it. Run R4 is revision A as
the committed flow rebuilds it up to the detailed route, and "R4 with A2"
is R4 with the antenna stage, which the final stage takes; B4 is revision
B, built from R4 with A2.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, routed, extracted | WNS >= 0 | -0.678 ns, 56 endpoints, -16.48 ns in all (no repair after routing; R4 without the antenna stage: -0.681 ns) | signoff slack on R4 with A2, 1e1a0a2 |
| Hold at every corner, routed | >= 0 | +0.083 ns, pass | signoff slack on R4 with A2, 1e1a0a2 |
| Setup at ss and hold at ff, global route | >= 0 | -0.319 ns and +0.062 ns (global-route parasitics, after repair and diodes) | groute on R4, 0beb06c |
| Core clock at ss, after the tree | WNS >= 0 | +0.846 ns, TNS 0 (placement parasitics) | Q1 cts, 21771a9 |
| Insertion delay, ss / ff | at most 3.5 ns | 4.174 / 1.572 ns (extracted; R4 without the antenna stage: 4.183 / 1.574) | clock figures on R4 with A2, 1e1a0a2 |
| Skew, ss / ff | at most 0.6 ns | 0.716 / 0.287 ns (extracted; R4 without the antenna stage: 0.723 / 0.291) | clock figures on R4 with A2, 1e1a0a2 |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.293 / 0.106 ns (extracted; 0.283 ns at ss in sign-off's count, limit 0.5) | clock figures and signoff clocks on R4 with A2, 1e1a0a2 |
| Clock-pin slew at tt | at most 150 ps | 285.47 ps, 49 of 7,017 pins over (R4 without the antenna stage: 280.27 ps) | signoff clocks on R4 with A2, 1e1a0a2 |
| Sustained cell rate | 100% | 100% | signoff bench on R4 with A2, 1e1a0a2 |
| Coverage, lines / branches | 90% / 90% | 95.3% / 95.1% | signoff coverage, mutant_survivors, eadd247 |
| Mutants, all / control | 85% / 70% | 100% / 85% | signoff mutants, mutant_survivors, eadd247 |
| Cells | about 37,000 | 83,423 synthesized | signoff size on R4 with A2, 1e1a0a2 |
| Utilization of the free core | 45% | 30.2% synthesized, 34.3% placed; hub 46.5%; 39.7% with the final cells, hub 53.0% | check_floorplan on Q1 global, 21771a9; on R4 with A2 final, 1e1a0a2 |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in the CI dry run, 21771a9 |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift (9 passed, 0 wrong bits) | scan-sim in the CI dry run, 21771a9; on R4 with A2 final, 1e1a0a2 |
| Global route overflow | none | 47 overflowing edges (first route of the balanced tree) | groute on R4, 0beb06c |
| Detailed route, DRC, LVS | clean | 0 router violations after 29 iterations, and after 22 more for the antenna round; DRC and LVS pass | droute on R4, 0beb06c; antenna and signoff on R4 with A2, 1e1a0a2 |
| Antenna rule | no violation | 5 nets over on the routed wires after one round on them (76 before it); none on the global route | signoff antenna on R4 with A2, 1e1a0a2; groute on R4, 0beb06c |
| Static IR drop | 3% per rail | 0.047% (an estimate) | signoff ir on R4 with A2, 1e1a0a2 |
| Power at tt | none given | 143.34 mW, an estimate (SRAMs 5 mW each) | signoff power on R4 with A2, 1e1a0a2 |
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
