# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 83,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Routed layout of run R3, revision A](runs/routed.png)

## Status

The block is routed at full size on its L-shaped floorplan (run R3,
`runs/routed_r3.rst`): the clock tree is balanced on a global route, slew,
capacitance, setup and hold are repaired on global-route parasitics, antenna
diodes are placed there with every other cell locked and moved out of the
crowded squares, and the detailed route ends with no violation after 35
iterations. It is **not signed off**. Its whole sign-off run ends in SIGNOFF
OPEN: DRC, LVS, routing, equivalence, crossings, grid, IR drop, power and
the function checks pass, and hold now passes at every corner, but setup
misses by 0.370 ns at ss on 5 endpoints, 2,087 pins exceed the slew limit
at ss and 40 their capacitance limit, 68 nets break the antenna rule on the
routed wires, and 45 register clock pins exceed 150 ps of slew at tt, all
with no repair after routing. Run R1, the previous routed database, missed
setup by 1.913 ns, hold by 0.149 ns, slew on 6,308 pins and the antenna
rule on 805 nets. Revision B, the enhanced-layer bus moved to the east
edge, is built from R3 as an ECO that changes 0.17% of the instances
(`runs/revision_b.rst`). Every failure is listed in `signoff/pending`.
R3 and B2 were built by the flow at commit 11376df, and each figure below
names the run and commit that made it.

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
  repair and antenna diodes on the global route, detailed route, fill and
  GDS; DRC, LVS, routing, grid, IR drop (0.047%, an estimate), power
  (143.40 mW at tt, an estimate), port-register skew and hold pass in
  sign-off (run R3);
- revision B as a script on revision A's final database
  (`flow/revision_b.tcl`), changing 0.17% of the instances, with its own
  sign-off configuration and a `[frozen]` comparison with revision A.

Open:
- no repair after routing yet. On R3's extracted wires setup misses by
  0.370 ns at ss on 5 endpoints (global route: -0.044 ns), 2,087 pins
  exceed 0.75 ns of slew at ss (worst 3.43 ns, a capture register in the
  loop) and 40 their capacitance limit (worst an SRAM output at 121 fF).
  The repair on the global route runs before the antenna rounds and never
  sees the diodes: the worst slew net carries 46 diodes and 4,044 um of
  wire for one register input, and 99 of the 297 nets over the slew limit
  carry diodes (`runs/routed_r3.rst`, section 5). The repair stage on
  extracted wires (`flow/eco.tcl`) restarted R1's and R3's detailed routes
  from about 100,000 violations. The cause is found on a study route
  (`runs/routed_r4.rst`, section 3): the incremental global route round the
  repair stripped 10,614 more nets of their wires than the repair changed,
  and gave them new guides. The stage now repairs with no global route
  open, makes guides with a whole global route, which touches no wire, and
  gives every net that keeps its wires its own guides back; on the flow's
  small example design that route ended clean in four iterations. It has
  not yet run on a clean routed database of the block;
- antennas: 68 nets over the rule on R3's routed wires (worst ratio 7,525 on
  met4 at an SRAM input, 3,669 allowed with its diodes); the diodes are
  placed on the global route, where no net is over, and a round on the
  routed wires would restart the detailed route;
- clock tree on R3's extracted wires: insertion 4.084 ns and skew 0.763 ns
  at ss (targets 3.5 and 0.6); at ff 1.492 and 0.243 ns, and the port
  registers (0.207 ns at ss, 0.073 ns at ff) pass. The balance on the global
  route read 0.430 ns of skew there; the detailed route's wires differ. The
  north arm's driver chain is still routed round the SRAMs. 45 register
  clock pins exceed 150 ps of slew at tt (426.76 ps behind a clock-gate copy
  that drives 13 registers over 195 by 193 um);
- R3's detailed route took 3 h 10 min and 35 iterations (R1: 1 h 38 min,
  23), its last 33 violations in one 40 by 80 um patch of the canceller;
- the outline fixed at RTL freeze could not be routed: the strip is widened
  to 250.24 um and the east channel to 204.38 um (`doc/specification.rst`,
  section 7.6), so the synthesized cells fill 30.2% of the free core, not
  45%, a miss that `check_floorplan` lists (`scripts/floorplan_pending`);
- `make check-floorplan CHECK_STAGE=final` passes on a copy of R3's final
  database (39.8% of the free core with repair buffers and diodes, hub
  52.9%): the utilization row of `scripts/floorplan_pending` now names the
  synthesized and placed stages only (`runs/floorplan_check_bad_input.rst`,
  section 3, at commit 0beb06c). `make check-floorplan-b` was not run again
  after that change. The scan shift simulation on R3's final database
  (9 chains, 0 wrong bits) and the four-state simulation pass;
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized 83,423 cells exceed 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- revision B (B2, on R3): 22 pins of the bus repeaters exceed the slew
  limit, at up to 0.954 ns at ss, although the bus repair keeps a 25% slew
  margin, since it runs on placement parasitics before the bus is routed
  (B1 on R1: 12 pins at up to 0.831 ns);
- the bench took 33.7 s and 39.5 s of simulation in R3's sign-off runs of
  revisions A and B, each sharing the machine with a flow run (30 s alone;
  the aim is 40 s);
- sign-off's `sdc` check holds revision B's SDC to the revision A port
  budgets only, because the locked limits' port entries bind first; the
  tighter budgets are timed by the `slack` check from the SDC.

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it. Run R3 is revision A.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, routed, extracted | WNS >= 0 | -0.370 ns, 5 endpoints, -1.146 ns in all (no repair after routing) | signoff slack on R3, 11376df |
| Hold at every corner, routed | >= 0 | +0.047 ns, pass | signoff slack on R3, 11376df |
| Setup at ss and hold at ff, global route | >= 0 | -0.044 ns and +0.055 ns (global-route parasitics, after repair and diodes) | groute on R3, 11376df |
| Core clock at ss, after the tree | WNS >= 0 | +0.846 ns, TNS 0 (placement parasitics) | Q1 cts, 21771a9 |
| Insertion delay, ss / ff | at most 3.5 ns | 4.084 / 1.492 ns (extracted) | clock figures on R3, 11376df |
| Skew, ss / ff | at most 0.6 ns | 0.763 / 0.243 ns (extracted) | clock figures on R3, 11376df |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.207 / 0.073 ns (extracted; 0.200 ns at ss in sign-off's count, limit 0.5) | clock figures on R3 and signoff clocks on R3, 11376df |
| Clock-pin slew at tt | at most 150 ps | 426.76 ps, 45 of 7,017 pins over | signoff clocks on R3, 11376df |
| Sustained cell rate | 100% | 100% | signoff bench on R3, 11376df |
| Coverage, lines / branches | 90% / 90% | 95.3% / 95.1% | signoff coverage, mutant_survivors, eadd247 |
| Mutants, all / control | 85% / 70% | 100% / 85% | signoff mutants, mutant_survivors, eadd247 |
| Cells | about 37,000 | 83,423 synthesized | signoff size on R3, 11376df |
| Utilization of the free core | 45% | 30.2% synthesized, 34.3% placed; hub 46.5%; 39.8% with the final cells, hub 52.9% | check_floorplan on Q1 global, 21771a9; on R3 final, 11376df |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in the CI dry run, 21771a9 |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift | scan-sim in the CI dry run, 21771a9; on R3 final, 11376df |
| Global route overflow | none | 44 overflowing edges (first route of the balanced tree) | groute on R3, 11376df |
| Detailed route, DRC, LVS | clean | 0 router violations after 35 iterations; DRC and LVS pass | droute and signoff on R3, 11376df |
| Antenna rule | no violation | 68 nets over on the routed wires; none on the global route | signoff antenna and groute on R3, 11376df |
| Static IR drop | 3% per rail | 0.047% (an estimate) | signoff ir on R3, 11376df |
| Power at tt | none given | 143.40 mW, an estimate (SRAMs 5 mW each) | signoff power on R3, 11376df |
| Revision B disturbance | at most 2% of instances | 197 of 116,650 instances (0.17%): 167 repeaters added, 30 port buffers resized | revision_b on R3 (B2), 11376df |
| Revision B port budgets | FFT 6.9 ns, enhanced 6.3 ns | enhanced outputs +0.829 ns, FFT inputs +2.059 ns at ss on extracted wires; 22 repeater pins over the slew limit, at up to 0.954 ns | revision_b and signoff on R3 (B2), 11376df |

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
| `make resize`, `cts`, `balance`, `groute`, `droute`, `eco`, `final`, `views` | back-end stages, with `BUILD=build/pnr` as sign-off reads it; `balance` balances the clock tree on a first global route |
| `make revision-b` | revision B from revision A's final database, in `build/pnr/revision_b` |
| `make check-floorplan-b` | the floorplan check with the enhanced-layer pins on the east edge |
| `make signoff` | both revisions to GDS and views in `build/pnr`, the whole `signoff` run of each and the own scripts |
| `make clock-figures` | insertion delay, skew and port registers at ss and ff |

The model and the test cases are rebuilt with `python3 model/gen_cases.py`.
A stage of the flow reruns when the content of its inputs changes. The flow
runs at eight threads (`NUM_CORES`), at which its results repeat; on this
machine the stages to the clock tree take about 12 minutes, the clock
balance about 10, the global route with its repair and antenna rounds about
40, and the detailed route over three hours (R3: 3 h 10 min; R1, with no
repair and no diode: 1 h 38 min).
