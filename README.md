# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 83,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Placement density of the routing outline after the clock tree](runs/placed.png)

## Status

The block is placed at full size on its L-shaped floorplan, its clock tree
is built, and setup and hold are met after the tree. It is **not signed
off**: global routing still overflows, so the routed layout and its GDS are
a study, and the whole `signoff` run on them (run P6) leaves the routing,
timing and layout checks open. The figures below come from commits 62a2145
to c3457f3, as the table names them.

Closed:
- specification, interface, design review table with the second review's
  findings R10 to R14, and integration notes (`doc/`);
- bit-exact reference model and twelve generated test cases (`model/`,
  `tests/cases/`);
- RTL of every unit at full size, frozen at commit c06717f and changed after
  the freeze only for review and lint findings (configuration crossing,
  core-layer width; `doc/specification.rst`, section 7.5);
- self-checking testbench, all twelve runs passing, cell rate 100%, coverage
  and mutants above their bars, in CI;
- constraints for `func` and `shift`, accepted by `signoff run --early` in CI;
- floorplan, power grid, scan (nine chains, 7,016 flops, shifted end to end
  by `make scan-sim`, also on the routed study layout), placement with the
  north tiles gathered, a clock tree whose port registers lie within
  0.11 ns of the mean, and the own checks of floorplan, scan shift,
  four-state simulation and clock figures.

Open:
- global routing overflows (5,976 edges in run P6), mostly at the foot of the
  strip and over antenna 0's lower SRAM, where the correction loop's spill
  from the hub and the broadcast nets to the north tiles meet
  (`runs/routing_outline.rst`);
- the routed layout is a study: its global route was kept with its
  overflow and its detailed route stopped after three iterations with 23,527
  violations and 697 antenna misses (`runs/routed_study.rst`). The whole
  `signoff` run on it passes the function checks, equivalence, structure,
  crossings, placement, macros, grid and the timing set-up checks, and fails
  rtl (registers renamed by synthesis), routing, antenna, slack, clocks,
  electrical and the decks, each a row in `signoff/pending`
  (`runs/signoff_routed.rst`). On the study route the worst port register
  is 0.35 ns from the mean at ss, and sign-off puts one 0.83 ns from it;
- the outline fixed at RTL freeze could not be routed, and the strip was
  widened from 120.06 to 250.24 um (`doc/specification.rst`, section 7.6),
  so the synthesized cells fill 34.5% of the free core, not 45%;
- clock tree at ss: insertion 4.25 ns and skew 1.36 ns against 3.5 ns and
  0.6 ns; at ff skew 0.619 ns against 0.6 ns (`runs/clock_tree.rst`);
- the bench's twelve runs took 71 s of CPU in the CI dry run, over the 40 s
  aimed at;
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized 83,330 cells exceed 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- revision B has not been started.

The routed study layout of run P6 is shown below (`runs/routed.png`, signal
wires only).

![Signal wires of the routed study layout](runs/routed.png)

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, after the tree | WNS >= 0 | WNS +1.497 ns, TNS 0 (placement parasitics) | runs table P6, 62a2145 |
| Hold at ff, after the tree | >= 0 | +0.085 ns | runs table P6, 62a2145 |
| Core clock at ss, study route, extracted | WNS >= 0 | WNS -6.64 ns, 65 of 15,040 endpoints | signoff slack on P6, c3457f3 |
| Hold at ff, study route, extracted | >= 0 | -0.027 ns, 7 endpoints | signoff slack on P6, c3457f3 |
| Insertion delay, ss / ff | at most 3.5 ns | 4.253 / 1.736 ns | clock figures on P6, 62a2145 |
| Skew, ss / ff | at most 0.6 ns | 1.362 / 0.619 ns | clock figures on P6, 62a2145 |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.106 / 0.053 ns | clock figures on P6, 62a2145 |
| Sustained cell rate | 100% | 100% | bench workload in the CI dry run, 2808215 |
| Coverage, lines / branches | 90% / 90% | 95.1% / 94.9% | signoff coverage in the CI dry run, 2808215 |
| Mutants, all / control | 85% / 70% | 96.7% / 85% | signoff mutants in the CI dry run, 2808215 |
| Cells | about 37,000 | 83,330 synthesized | synthesis_size synth-4, bdc95e9 |
| Utilization of the free core | 45% | 34.5% synthesized, 42.7% after the tree; hub 55.4% | check_floorplan on P6, 62a2145 |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in CI, 2808215 |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift | scan-sim in CI, 2808215 |
| Global route overflow | none | 5,976 overflowing edges | routing_outline P6, b0d887b |
| Detailed route | no violation | 23,527 after three iterations (a study) | routed_study P6, c3457f3 |
| Static IR drop | 3% per rail | 0.047% (fed over all met5 straps, an estimate) | signoff ir on P6, c3457f3 |
| Power at tt | none given | 145.9 mW, an estimate (SRAMs 5 mW each) | signoff power on P6, c3457f3 |
| DRC, LVS | clean | 7,768 DRC markers, 886 LVS shorts (study route) | signoff drc and lvs on P6, c3457f3 |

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
| `make signoff` | every stage to GDS and views in `build/pnr`, the whole `signoff` run and the own scripts |
| `make clock-figures` | insertion delay, skew and port registers at ss and ff |

The model and the test cases are rebuilt with `python3 model/gen_cases.py`.
A stage of the flow reruns when the content of its inputs changes.
