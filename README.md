# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 83,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Routed layout of run R1, revision A](runs/routed.png)

## Status

The block is routed at full size on its L-shaped floorplan (run R1): the
detailed route ends with no violation, and sign-off's DRC, LVS, routing,
equivalence, crossings, power-grid and IR checks pass on its GDS. It is
**not signed off**. R1 has no repair after routing, so it misses setup by
1.913 ns at ss, hold by 0.149 ns at ff and the slew limit on 6,308 pins, and
it keeps 805 nets over the antenna rule; its clock tree reads 1.243 ns of
skew at ss. Run R2 (`runs/routed_r2.rst`) balances the clock tree again on
a first global route and repairs timing, slew and antennas on the global
route: there it reads setup +0.038 ns, hold +0.095 ns, no net over the
antenna rule and 0.430 ns of skew. Its detailed route converged slowly on
the diodes crowded into the hub and did not finish in the session, so R1
remains the last routed and signed-off database. Revision B, the
enhanced-layer bus moved to the east edge, is built from R1 as an ECO that
changes 0.18% of the instances (`runs/revision_b.rst`). Both revisions'
last whole sign-off runs (on R1) end in SIGNOFF OPEN: 26 checks pass, and
every failure is listed in `signoff/pending`. Each figure below names the
run and commit that made it.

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
  placement, a clock tree of placed inverters, global and detailed route,
  fill and GDS; DRC, LVS, routing, grid, IR drop (0.047%, an estimate) and
  power (141.75 mW at tt, an estimate) pass in sign-off (run R1);
- revision B as a script on revision A's final database
  (`flow/revision_b.tcl`), changing 0.18% of the instances, with its own
  sign-off configuration and a `[frozen]` comparison with revision A.

Open:
- R2's detailed route was stopped after 13 iterations and 3 h 38 min at
  1,261 violations (R1: 106 at that point, clean after 23); after five
  iterations 79% were on met1, crowded into the hub, where the antenna
  rounds put 741 diodes into one 200 um square at the east channel's mouth.
  Repeaters every 500 um halved those diodes in a study but cost 0.9 ns of
  setup once the diodes were in. Next: keep the diodes out of the crowded
  squares and repair setup after the antenna rounds, judged at the global
  route;
- no signed-off repair after routing yet: R1's extracted wires miss setup
  by 1.913 ns at ss (69 endpoints), hold by 0.149 ns at ff (5 endpoints),
  and 6,308 pins exceed 0.75 ns of slew at ss. R2 repairs them on the
  global route; R1's repair stage on extracted wires restarted the detailed
  route from 90,449 violations and was stopped (`runs/routed_r1.rst`);
- antennas: R1 keeps 805 nets over the rule; R2's rounds on the global
  route leave none there, at the cost above;
- clock tree on R1's extracted wires: insertion 4.238 ns and skew 1.243 ns
  at ss (targets 3.5 and 0.6), and a port register 0.573 ns from the mean in
  sign-off's count (limit 0.5). The tree was balanced on placement
  estimates, which miss the detours of its long nets round the SRAMs; run R2
  balances it again on a first global route (0.924 to 0.413 ns there,
  `runs/routed_r2.rst`), where the insertion delay still reads 3.834 ns,
  since the north arm's driver chain is routed round the SRAMs (2,520 um
  for a span of 587 um in R1). The figures first given for R1 (2.469 and 0.863 ns)
  were wrong: annotated in the session that extracted them, the clock nets
  read no wire capacitance (`runs/routed_r1.rst`, section 5);
- the outline fixed at RTL freeze could not be routed: the strip is widened
  to 250.24 um and the east channel to 204.38 um (`doc/specification.rst`,
  section 7.6), so the synthesized cells fill 30.2% of the free core, not
  45%, a miss that `check_floorplan` lists (`scripts/floorplan_pending`);
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized 83,423 cells exceed 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- revision B: 12 pins of the bus repeaters exceed the slew limit by up to
  81 ps at ss, since the bus was repaired on placement parasitics; its
  repair now keeps a 25% slew margin, which has not been run yet;
- the bench took 41 s in revision B's sign-off run, which shared the machine
  with another run (30 s alone; the aim is 40 s);
- sign-off's `sdc` check holds revision B's SDC to the revision A port
  budgets only, because the locked limits' port entries bind first; the
  tighter budgets are timed by the `slack` check from the SDC.

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it. Run R1 is revision A.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, routed, extracted | WNS >= 0 | -1.913 ns, 69 endpoints (no repair after routing) | signoff slack on R1, 2b603c3 |
| Hold at ff and tt, routed | >= 0 | -0.149 ns at ff, -0.122 ns at tt, 5 endpoints | signoff slack on R1, 2b603c3 |
| Setup at ss and hold at ff, global route | >= 0 | +0.038 ns and +0.095 ns (global-route parasitics, after repair and diodes) | groute on R2, a10a966 |
| Core clock at ss, after the tree | WNS >= 0 | +0.846 ns, TNS 0 (placement parasitics) | Q1 cts, 21771a9 |
| Insertion delay, ss / ff | at most 3.5 ns | 4.238 / 1.629 ns (R1, extracted); 3.834 / 1.635 ns (R2, global route) | clock figures on R1 and R2, c1cbbfe |
| Skew, ss / ff | at most 0.6 ns | 1.243 / 0.495 ns (R1, extracted); 0.430 / 0.279 ns (R2, global route) | clock figures on R1 and R2, c1cbbfe |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.559 / 0.249 ns (R1, extracted; 0.573 ns at ss in sign-off's count, limit 0.5); 0.180 / 0.107 ns (R2, global route) | clock figures on R1 and R2, c1cbbfe; signoff clocks on R1, 2b603c3 |
| Clock-pin slew at tt | at most 150 ps | pass | signoff clocks on R1, 2b603c3 |
| Sustained cell rate | 100% | 100% | signoff bench on R1, 2b603c3 |
| Coverage, lines / branches | 90% / 90% | 95.3% / 95.1% | signoff coverage, mutant_survivors, eadd247 |
| Mutants, all / control | 85% / 70% | 100% / 85% | signoff mutants, mutant_survivors, eadd247 |
| Cells | about 37,000 | 83,423 synthesized | signoff size on R1, 2b603c3 |
| Utilization of the free core | 45% | 30.2% synthesized, 34.3% placed; hub 46.5% | check_floorplan on Q1 global, 21771a9 |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in the CI dry run, 21771a9 |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift | scan-sim in the CI dry run, 21771a9 |
| Global route overflow | none | 43 overflowing edges (R1); 44 (R2) | groute on R1, 2b603c3; groute on R2, a10a966 |
| Detailed route, DRC, LVS | clean | 0 router violations; DRC and LVS pass (R1); R2 stopped at 1,261 violations after 13 iterations | droute and signoff on R1, 2b603c3; droute on R2, a10a966 |
| Antenna rule | no violation | 805 nets over (R1); none on R2's global route | signoff antenna on R1, 2b603c3; groute on R2, a10a966 |
| Static IR drop | 3% per rail | 0.047% (an estimate) | signoff ir on R1, 2b603c3 |
| Power at tt | none given | 141.75 mW, an estimate (SRAMs 5 mW each) | signoff power on R1, 2b603c3 |
| Revision B disturbance | at most 2% of instances | 199 of 108,331 instances (0.18%): 169 repeaters added, 30 port buffers resized | revision_b on R1 (B1), 2b603c3 |
| Revision B port budgets | FFT 6.9 ns, enhanced 6.3 ns | enhanced outputs +1.087 ns, FFT inputs +2.773 ns at ss on extracted wires; pin slew 0.181 ns | revision_b on R1 (B1), 2b603c3 |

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
20, and the detailed route over an hour (R1: 1 h 38 min; R2 was stopped
unfinished after 3 h 38 min).
