# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 83,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Placement density of the raised-hub outline after placement repair, run Q1](runs/placed.png)

## Status

The block is synthesized, placed and clock-tree synthesized at full size on
its L-shaped floorplan, with setup, hold and the clock-tree targets met after
the tree. Its global route leaves 43 edges over by one or two tracks, and the
detailed route of that layout (run Q1) reached no violation after 15
iterations. It is **not signed off**: the antenna repair that followed
legalized the whole block again and restarted the route, which was stopped
before it ended, so no routed GDS of the current flow was kept. The last
whole `signoff` run on a routed GDS is that of the study layout P6 of the
earlier flow (`runs/signoff_routed.rst`), whose misses stand in
`signoff/pending`. Each figure below names the run and commit that made
it.

Closed:
- specification, interface, design review table with the second review's
  findings R10 to R14, and integration notes (`doc/`);
- bit-exact reference model and twelve generated test cases (`model/`,
  `tests/cases/`);
- RTL of every unit at full size, frozen at commit c06717f and changed after
  the freeze only for review and lint findings (configuration crossing,
  core-layer width; `doc/specification.rst`, section 7.5);
- self-checking testbench, all twelve runs passing, cell rate 100%, coverage
  and mutants above their bars, in CI; the twelve runs take 30 s of
  simulation together, within the 40 s aimed at (`runs/bench_time.rst`);
- synthesis that keeps every register's RTL name (synth-5): sign-off's `rtl`,
  `equiv`, `structure` and `crossings` pass on the netlist after the clock
  tree (`runs/synthesis_size.rst`);
- constraints for `func` and `shift`, accepted by `signoff run --early` in CI;
- floorplan with a raised hub, power grid, scan (nine chains, 7,017 flops,
  shifted end to end by `make scan-sim`), placement with the north tiles
  gathered and the strip's foot held to 65% (`runs/hub_height.rst`);
- a clock tree of placed inverters that meets insertion, skew and the port
  registers' offset at ss and ff on placement parasitics
  (`runs/clock_tree.rst`, section 7), and the own checks of floorplan, scan
  shift, four-state simulation and clock figures.

Open:
- global routing leaves 43 overflowing edges (118 tracks in all), along the
  look-ahead SRAM's top edge and at the strip's foot; 60 extra iterations
  took a like placement from 49 to 25, not to 0 (`runs/hub_height.rst`);
- the routed database: run Q1's detailed route reached 0 violations in
  1 h 32 min, but it was not saved before its antenna rounds, whose repair
  made five iterations and restarted the route from 31,416 violations. The
  stage now saves the main route and makes one antenna iteration on detailed
  routing; neither change has run. The repair stage on extracted wires
  (`flow/eco.tcl`) meets bent wires (DRT-1010, 39 nets) in its detailed
  route on a study route, for a cause not yet found. The GDS and the whole
  `signoff` run on this flow follow (`runs/hub_height.rst`, section 3);
- the outline fixed at RTL freeze could not be routed: the strip is widened
  to 250.24 um and the east channel to 204.38 um (`doc/specification.rst`,
  section 7.6), so the synthesized cells fill 30.2% of the free core, not
  45%, a miss that `check_floorplan` lists (`scripts/floorplan_pending`);
- the clock figures on extracted wires of the new tree are not yet known
  (0.16 ns of insertion margin at ss on placement parasitics);
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized 83,432 cells exceed 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- revision B has not been started.

The routed study layout of run P6 (the earlier flow) is shown below
(`runs/routed.png`, signal wires only).

![Signal wires of the routed study layout](runs/routed.png)

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, after the tree | WNS >= 0 | WNS +0.846 ns, TNS 0 (placement parasitics) | Q1 cts, 21771a9 |
| Hold at ff, after the tree | >= 0 | +0.100 ns | Q1 cts, 21771a9 |
| Core clock at ss, routed, extracted | WNS >= 0 | not yet measured on this flow (P6 study: -6.64 ns) | signoff slack on P6, c3457f3 |
| Insertion delay, ss / ff | at most 3.5 ns | 3.272 / 1.432 ns (placement parasitics) | clock figures on Q1 cts, 21771a9 |
| Skew, ss / ff | at most 0.6 ns | 0.283 / 0.220 ns (placement parasitics) | clock figures on Q1 cts, 21771a9 |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.108 / 0.051 ns (placement parasitics) | clock figures on Q1 cts, 21771a9 |
| Clock-pin slew at tt | at most 150 ps | 0.143 ns worst, placement parasitics (an estimate) | clock_tree.rst run C, 24dd2f2 |
| Sustained cell rate | 100% | 100% | bench workload, bench_time, 2493c28 |
| Coverage, lines / branches | 90% / 90% | 95.1% / 94.9% | signoff coverage, bench_time, 2493c28 |
| Mutants, all / control | 85% / 70% | 96.7% / 85% | signoff mutants, bench_time, 2493c28 |
| Cells | about 37,000 | 83,432 synthesized | synthesis_size synth-5, ae5a85a |
| Utilization of the free core | 45% | 30.2% synthesized, 34.3% placed; hub 46.5% | check_floorplan on Q1 global, 21771a9 |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in the CI dry run, 21771a9 |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift | scan-sim in the CI dry run, 21771a9 |
| Global route overflow | none | 43 overflowing edges | hub_height Q1, 21771a9 |
| Detailed route | no violation | 0 after 15 iterations, before antenna repair; not kept | hub_height Q1, a76b7e1 |
| Static IR drop | 3% per rail | 0.047% on the P6 study (an estimate) | signoff ir on P6, c3457f3 |
| Power at tt | none given | 145.9 mW on the P6 study, an estimate (SRAMs 5 mW each) | signoff power on P6, c3457f3 |
| DRC, LVS | clean | not yet run on this flow (P6 study: 7,768 DRC markers, 886 LVS shorts) | signoff drc and lvs on P6, c3457f3 |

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
| `make resize`, `cts`, `groute`, `droute`, `eco`, `final`, `views` | back-end stages, with `BUILD=build/pnr` as sign-off reads it |
| `make signoff` | every stage to GDS and views in `build/pnr`, the whole `signoff` run and the own scripts |
| `make clock-figures` | insertion delay, skew and port registers at ss and ff |

The model and the test cases are rebuilt with `python3 model/gen_cases.py`.
A stage of the flow reruns when the content of its inputs changes. The flow
runs at eight threads (`NUM_CORES`), at which its results repeat; on this
machine the stages to the clock tree take about 12 minutes, the global route
about 15 and the detailed route over an hour.
