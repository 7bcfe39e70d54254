# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 83,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Placement density of the frozen outline](runs/placed.png)

## Status

The block is placed at full size on its L-shaped floorplan and meets
12.66 ns at ss after placement. It is **not signed off**: the clock tree,
routing, GDS and the whole `signoff` run are still open.

Closed:
- specification, interface, design review table and integration notes (`doc/`);
- bit-exact reference model and twelve generated test cases (`model/`, `tests/cases/`);
- RTL of every unit at full size, frozen at commit c06717f (`rtl/`);
- self-checking testbench, all twelve runs passing, cell rate 100%, coverage
  95.2% of lines and 94.2% of branches, mutants 29 of 30 and 17 of 20 caught;
- constraints for `func` and `shift`, accepted by `signoff run --early` on the
  placed database;
- floorplan, power grid, scan (nine chains, 7,025 flops, shifted end to end by
  `make scan-sim`), placement, and the own checks of floorplan, scan shift and
  four-state simulation, all in CI.

Open:
- clock tree: insertion delay 6.80 ns and skew 3.35 ns at ss against 3.5 ns
  and 0.6 ns, port registers 0.64 ns from the mean against 0.3 ns
  (`runs/clock_figures.rst`); setup after the tree -0.995 ns;
- global routing of the clock-tree database overflowed, so detailed routing,
  antenna repair, fill, GDS and the hand-off views were not run
  (`runs/global_route.rst`);
- the whole `signoff` run on a routed GDS in both modes: sign-off was run on
  the database before routing, and each miss stands in `signoff/pending`;
- the outline at RTL freeze (45.3% in a 2,234.22 x 2,869.54 um box) is laid
  out through placement repair but not yet routed;
- the bench's twelve runs took 72 s of CPU in the last CI run (on a loaded machine), over the 40 s aimed at;
- the locked size limit (74,000 cells) is twice the statement of work's plan,
  and the synthesized count of 82,849 exceeds 1.5 times the 37,000 planned
  (`signoff/pending`, `runs/synthesis_size.rst`);
- the placement stage does not yet include the second slew repair that
  gives the placed timing above (`runs/placement_timing.rst`);
- revision B has not been started.

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, placed on the frozen outline | 12.66 ns, WNS no worse than -0.63 ns | WNS +0.587 ns, TNS 0 | placement_timing P2, 1e501bc |
| Core clock at ss, after the tree | WNS >= 0 | WNS -0.995 ns, TNS -5.21 ns | runs table run 3, a47f5af |
| Hold at ff, after the tree | >= 0 | +0.092 ns | runs table run 3, a47f5af |
| Insertion delay, ss | at most 3.5 ns | 6.80 ns | clock_figures, a47f5af |
| Skew, ss | at most 0.6 ns | 3.35 ns | clock_figures, a47f5af |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.64 / 0.23 ns | clock_figures, a47f5af |
| Sustained cell rate | 100% | 100% | bench workload, c06717f |
| Coverage, lines / branches | 90% / 90% | 95.2% / 94.2% | signoff coverage, c06717f |
| Mutants, all / control | 85% / 70% | 96.7% / 85% | signoff mutants, c06717f |
| Cells | about 37,000 | 82,849 synthesized | synthesis_size synth-3, c06717f |
| Utilization of the free core | 45% | 42.4% on the first L, 45.3% on the frozen outline | frozen_outline, 12b0e3a |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan in CI, 10433b8 |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift | own_checks, 2efe081 |
| Global route overflow | none | overflow after 100 extra iterations | global_route, bbe5453 |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS | clean | not run | |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | processing, number formats, memories, loop, floorplan, clocking, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, ring frames, registers, resets, first transfers, meeting requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings R1 to R9 and the test or run that covers each |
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

The model and the test cases are rebuilt with `python3 model/gen_cases.py`.
A stage of the flow reruns when the content of its inputs changes.
