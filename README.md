# Okehampton-CHE

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes 8K FFT cells from four antennas,
estimates each channel from the scattered pilots, combines the antennas by
maximum-ratio combining, decides the core-layer cell and feeds that decision
back into a per-antenna correction, then cancels the core layer and equalizes
the enhanced layer. It is one flat block, `okehampton_che`, in sky130hd at
79 MHz (12.66 ns at ss, 1.60 V, 100 C), with about 49,000 standard cells and
nine SRAM macros in an L-shaped outline around the FFT.

![Routed wires of revision A, run R8 with its repair stage E16: the nine SRAMs (red), the hub in the south-west corner, the strip along the notch, and the north and east channels](runs/routed_e16.png)

## Status

The block is routed at full size inside the bounding box fixed at RTL
freeze. It is **not signed off**. Both revisions end SIGNOFF OPEN, revision
A on one check, `electrical`.
The figures below come from run R8 with its repair stage E16, built by
`make` at commit 99f783f (the RTL and flow files it names; records and
scripts later), unless a row names another run.

Run R8 (`runs/routed_r8.rst`) lays out the RTL with four defects mended
(design review findings R20 to R23): the pilot reference sign now follows
the ATSC 3.0 sequence (13 stages, X^13 + X^4 + X^3 + X + 1, seed 0x001B),
an apply that changes `NOC` starts a warm-up as a change of `Dx` or `Dy`
does, a symbol cut by an early start before carrier 64 has zero weight
throughout, and each ready flag is read in the other clock by one
clocked flop that feeds every user. Each has a case of the generator or a
directed test that failed on the RTL before the mend (`tb/README.rst`,
`model/README.rst`). The clock figures judge `ring_clk` as well as `clk`
(R24).

R8's global route left 94 overflowing edges and read -0.519 ns after
2,701 antenna diodes; the detailed route was clean after 18 iterations
(1 h 06 min at fourteen threads), and the antenna stage's two rounds left
3 nets over the rule. The diode count is not the mends' nor the SRAM
views': the same stage places 2,400 to 2,700 on this machine with or
without them (runs T1 and T2, `runs/repair_e13.rst`, section 2). The
repair stage on the routed database (R25, `flow/eco.tcl` with
`flow/eco_plan.tcl`), run E16 (`runs/repair_e16.rst`), plans its edits on
the extracted wires and on the global route's estimate: 7 clock-gate
copies over 140 ps at tt split in two, a delay buffer ahead of the one
SRAM clock pin that arrived 0.07 ns ahead of every other sink, 2 tree
inverters on the latest sinks' branch sized up, delay buffers ahead of 4
hub leaves that clock failing loop endpoints (useful skew, kept within the
tree's spread), 12 hold buffers, 27 cells sized up for setup on the
global route's estimate, 3 drivers that those put over their slew limit
sized up, and 16 full adders sized up for setup on the extracted wires.
The legalizer may shift logic cells within 20 um of a changed cell; the
stage routes the 687 nets of the 316 cells changed or moved again and ends
with no router violation. A second antenna stage on its wires placed 35
diodes and left no net over the rule; the final stage takes its
database.

Sign-off, recorded (`runs/signoff.csv`), ends SIGNOFF OPEN with
28 checks passed: setup (+0.012 ns at ss) and hold (+0.088 ns) in both
modes, the clocks (clock-pin slew 141.00 ps at tt, port registers), the
antenna rule, DRC, LVS, routing, equivalence, the RTL and gate-level
benches, coverage, mutants, crossings, the grid, IR drop, power and both
goals. One check is open: `electrical`, with 664 pins over the slew limit
at ss and 9 over their capacitance limit (R8 before the repair: 702 and
9). The `clk` skew meets its limit at ss and ff (0.494 and 0.186 ns); its
insertion delay at ss is 3.601 ns, over the 3.5 ns limit. Every failure is
listed in `signoff/pending`.

Revision B, the enhanced-layer bus moved to the east edge, is an ECO on
revision A's final database (`flow/revision_b.tcl`). Its rebuild on R8
with E16 (B9, `runs/revision_b.rst`, section 13) placed 180 repeaters on
53 bus nets and resized 30 port buffers; its detailed routes left 34
violations, which its antenna stage routed away. It changes 245 of 73,303
instances (0.33%, 35 of them diodes), and its ports read +2.977 ns at the
FFT inputs and +1.084 ns at the enhanced-layer outputs against revision
B's budgets on the ECO's extraction. Its sign-off, recorded, ends
SIGNOFF OPEN with 28 checks passed, setup (+0.012 ns), hold, the clocks,
`[frozen]`, DRC and LVS among them; the open checks are revision A's
`electrical` miss carried into it (670 slew pins at ss against revision
A's 664, 9 capacitance pins) and 1 antenna net.

Closed:
- specification, interface, design review table (findings R1 to R25,
  among them the four RTL defects and the one-clock clock check found
  after the first routed runs, and the missing repair after routing), and integration notes (`doc/`); the
  specifications settle the open cases of edge and scattered pilots on one
  carrier, stand-in carriers, several copies between symbols, a failed
  acquisition, the type that decides a pilot update, weights that round to
  0, an early start that takes a copy, `WARM_UP` between symbols and an
  apply near a symbol start;
- bit-exact reference model and twelve generated test cases (`model/`,
  `tests/cases/`), with the A/322 pilot sign, `NOC` as a warm-up cause and
  the cut bound of 64 carriers;
- RTL of every unit at full size, frozen at commit c06717f and changed
  after the freeze for review and lint findings and for findings R20 to
  R23 (`doc/specification.rst`, section 7.5);
- self-checking testbench, all twelve runs passing on RTL and netlist,
  cell rate 100%, coverage 95.3% / 95.1% and mutants 100% / 90%, in CI;
  two survivors, each shown to change only cells of zero weight
  (`runs/mutant_survivors.rst`); directed tests of the ring node (`make
  test-ring`) and of the grid's write and read order (`make
  test-grid-order`), in CI;
- synthesis with the adders mapped to full and half adders (49,345 cells
  in sign-off's count), which keeps every register's RTL name: `rtl`,
  `equiv`, `structure` and `crossings` pass on R8's routed netlist;
- the outline inside the box fixed at RTL freeze, 6,418,636 um2 against
  the specification's 6,430,000 (goal `die_area_um2`);
- constraints for `func` and `shift`, and for revision B's tighter port
  budgets (`constraints/revision_b/`), with an own check of those budgets
  in CI (`make check-revision-b-sdc`);
- power grid, scan (nine chains), placement, an inverter clock tree with
  the loop on hub leaves, balanced on a global route, repair and antenna
  diodes on the global route, detailed route, antenna stage, fill and GDS;
  DRC, LVS, routing, grid, IR drop (an estimate), power (an estimate),
  port registers and hold pass in sign-off (R8);
- revision A's setup at ss (+0.012 ns), clock-pin slew at tt (141.00 ps)
  and antenna rule, closed by the repair stage on the routed database and
  a second antenna stage on its wires (R25, run E16);
- `clk` skew at ss and ff (0.494 and 0.186 ns on the final database of R8
  with E16), which the repair stage closes by delaying the one SRAM clock
  pin that the routed wires had left early (R25);
- on the final database of R8 with E16 `make check-floorplan
  CHECK_STAGE=final` passes (44.7% of the free core with the final cells,
  hub 59.0%), the scan
  shift simulation passes (9 chains, 0 wrong bits), the four-state
  simulation passes, and `make views-readback` reads every hand-off view
  back with the kit alone (11 passed, 0 failed); on B9 `make
  views-readback-b` (11 passed, 0 failed) and `make check-floorplan-b`
  (44.9%, hub 59.2%) pass.

Open:
- slew and capacitance (sign-off's `electrical`, revision A's one open
  check): 664 slew pins and 9 capacitance pins at ss (R8 before the
  repair: 702 and 9), among them `u_config/front_cfg[102]` (383 fF) and
  SRAM read outputs such as `u_tile0/u_grid_even/u_sram/dout0[16]`
  (123.6 fF on a one-load net whose route was not traced); the repair
  stage repairs only what its own edits break;
- clock tree: `clk` insertion 3.601 ns at ss on the routed wires (limit
  3.5; R8 before the repair: 3.649), a failure of `make clock-figures`;
  the global route still takes the clock nets' non-default rule off
  (design review R16);
- global route: 94 overflowing edges on R8's first route, allowed by
  `OVERFLOW_LIMIT=100` and cleared by the detailed route; the plan asks
  for none; R7's record gives 152 diodes where the same stage now places
  2,400 to 2,700, a difference that neither the RTL mends nor the SRAM
  views explain and that was not found (`runs/repair_e13.rst`, section 2);
- utilization: the synthesized cells fill about a third of the free core,
  not the 45% the outline was sized for at freeze (44.7% with the final
  cells, within the floorplan check's window);
- revision B (B9) carries revision A's `electrical` miss with 6 more slew
  pins (670), and its antenna stage leaves 1 net over the rule, the reset
  net `net1865` that its detailed routes took again;
- release 1.0 has not been run: no single `make signoff` from a clean
  checkout has built both revisions with these flow files.

## Targets and results

The table gives each target of the statement of work against the measured
result, with the run and commit that produced it. R8 is revision A built
by the committed default flow; its final database is that of the repair
stage on R8's routed wires, run E16, with a second antenna stage on its
wires (before the repair, R8's final database was the antenna stage's,
whose figures are given in parentheses); B9 is revision B built from it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, routed, extracted | WNS >= 0 | +0.012 ns, pass (R8 before the repair: -0.296 ns, 20 endpoints) | signoff slack on R8 with E16, 99f783f |
| Hold at every corner, routed | >= 0 | +0.088 ns, pass (R8: +0.085 ns) | signoff slack on R8 with E16, 99f783f |
| Setup at ss and hold at ff, global route | >= 0 | -0.519 ns and +0.096 ns (global-route parasitics, after repair and diodes) | groute on R8, 81e0b35 |
| `clk` insertion delay, ss / ff | at most 3.5 ns | 3.601 / 1.355 ns (extracted; R8: 3.649 / 1.356) | clock figures on R8 with E16, 99f783f |
| `clk` skew, ss / ff | at most 0.6 ns | 0.494 / 0.186 ns (extracted; R8: 0.616 / 0.187) | clock figures on R8 with E16, 99f783f |
| `ring_clk` insertion delay and skew, ss / ff | 3.5 ns and 0.6 ns | 2.080 and 0.282 ns / 0.726 and 0.073 ns (extracted) | clock figures on R8 with E16, 99f783f |
| Port registers from the mean, ss / ff | within 0.3 ns | 0.115 / 0.049 ns (extracted) | clock figures on R8 with E16, 99f783f |
| Clock-pin slew at tt | at most 150 ps | 141.00 ps, pass (R8: 154.84 ps, 14 pins over) | signoff clocks on R8 with E16, 99f783f |
| Slew and capacitance at ss | within the kit's limits | 664 slew pins and 9 capacitance pins over (R8: 702 and 9) | signoff electrical on R8 with E16, 99f783f |
| Sustained cell rate | 100% | 100% | signoff bench on R8 with E16, 99f783f |
| Coverage, lines / branches | 90% / 90% | 95.3% / 95.1% | signoff coverage on R8 with E16, 99f783f |
| Mutants, all / control | 85% / 70% | 100% / 90% | signoff mutants on R8 with E16, 99f783f |
| Cells | about 37,000 | 49,345 synthesized (sign-off's count) | signoff size on R8 with E16, 99f783f |
| Die bounding box | at most 6,430,000 um2 | 6,418,636 um2 | signoff goals on R8 with E16, 99f783f |
| Utilization of the free core | 45% | 44.7% with the final cells, hub 59.0% | check_floorplan on R8 with E16, 99f783f |
| Pin edges, macro orientation, layers | as specified | pass | check_floorplan on R8 with E16, 99f783f |
| Scan chains | nine, no clock mixed | 8 in clk, 1 in ring_clk, all shift (9 passed, 0 wrong bits) | scan-sim on R8 with E16, 99f783f |
| Global route overflow | none | 94 overflowing edges on the first route, cleared by the detailed route | groute on R8, 81e0b35 |
| Detailed route, DRC, LVS | clean | 0 router violations (R8 after 18 iterations, E16 after 13, its antenna stage after 1 round); DRC and LVS pass | droute, eco, eco-antenna and signoff on R8 with E16, 99f783f |
| Antenna rule | no violation | pass, 0 nets over (R8: 3) | signoff antenna on R8 with E16, 99f783f |
| Static IR drop | 3% per rail | 0.046% (0.832 mV, an estimate) | signoff ir on R8 with E16, 99f783f |
| Power at tt | none given | 133.81 mW, an estimate (SRAMs 5 mW each; R8: 133.69 mW) | signoff power on R8 with E16, 99f783f |
| Revision B disturbance | at most 2% of instances | 245 of 73,303 instances (0.33%), 35 of them antenna diodes | revision_b_changes on B9, 99f783f |
| Revision B port budgets | FFT 6.9 ns, enhanced 6.3 ns | FFT inputs +2.977 ns, enhanced outputs +1.084 ns at ss on the ECO's extraction | revision_b on B9, 99f783f |
| Revision B sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed; open electrical, antenna (1 net) | signoff on B9, 99f783f |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | processing, number formats, memories, loop, floorplan, clocking, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, ring frames, registers, resets, first transfers, meeting requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings R1 to R14, layout findings R15 to R19, later findings R20 to R25, and the test or run that covers each |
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
checks of `signoff` (lock, design, bench, coverage, mutants), the directed
tests of the ring node and of the grid's write and read order, the flow through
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
| `make test-ring` | directed test of the ring node's registers and apply rules |
| `make test-grid-order` | directed test of the grid's write and read order across symbols, cuts and missing cells, for `INTERP_TAPS` 4 to 8 |
| `make synth`, `floorplan`, `grid`, `scan`, `global`, `place` | flow stages to placement in `build/flow` |
| `make ci-flow` | flow through global placement with its checks |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers, chains |
| `make fourstate` | four-state Icarus run of the synthesized netlist (R2) |
| `make scan-sim` | shift through every scan chain of the placed design |
| `make ci` | everything CI runs |
| `make resize`, `cts`, `balance`, `groute`, `grepair`, `droute`, `eco`, `antenna`, `eco-antenna`, `final`, `views` | back-end stages, with `BUILD=build/pnr` as sign-off reads it; `balance` balances the clock tree on a first global route; `antenna` repairs antennas on the routed wires; `eco` repairs timing, clock skew and clock-pin slew on its extracted wires, `eco-antenna` repairs antennas on its wires, and `final` takes that database; `grepair` is a study |
| `make revision-b` | revision B from revision A's final database, in `build/pnr/revision_b`, with the instances changed between the two final databases (`revision_b_changes.txt`) |
| `make views-readback`, `views-readback-b` | each revision's hand-off views read back with the kit alone, in plain OpenROAD sessions and KLayout |
| `make check-floorplan-b` | the floorplan check with the enhanced-layer pins on the east edge |
| `make check-revision-b-sdc` | revision B's port budgets as the timer applies them in mode `func` |
| `make signoff` | both revisions to GDS and views in `build/pnr`, the whole `signoff` run of each and the own scripts |
| `make clock-figures` | insertion delay and skew of `clk` and of `ring_clk`, and port registers, at ss and ff after the clock tree and on the final database |

The model and the test cases are rebuilt with `python3 model/gen_cases.py`.
A stage of the flow reruns when the content of its inputs changes.
The flow runs at eight threads (`NUM_CORES`), the detailed route and
the antenna stage at fourteen (`DROUTE_THREADS`, `ANTENNA_THREADS`) and the
repair stage at twelve (`ECO_THREADS`); a detailed route repeats only at the
thread count it ran at. In R8 the stages to the global route took 32
minutes, the detailed route 1 h 06 min, the antenna stage's two rounds 47
minutes; the repair stage E16 took about 25 minutes, the second antenna
stage about 10 (at eight threads), and the final stage with the views 6
minutes; each whole sign-off run takes about 20 minutes. `make signoff`'s
final stage takes the database of the second antenna stage
(`FINAL_INPUT ?= eco_antenna`), made on the repair stage's wires, which the
repair stage made on the extracted wires of the antenna stage's database
(`ECO_INPUT ?= antenna`), itself made on the detailed route's wires
(`ANTENNA_INPUT ?= droute`). The repair stage plans its edits in sessions of
its own (`flow/eco_plan.tcl`, `ECO_SIZE_ONLY ?= 1`) and writes them to
`reports/eco_plan.txt`. The 400 um wire cap in the global-route repair is
the default (`GROUTE_MAX_WIRE=0` turns it off). Two studies stay in the
tree outside `make signoff` and CI: the repair stage's older repair with
buffering (`make eco ECO_SIZE_ONLY=0`; last run as study E7 at commit 5e60831, on R4)
and the repair on a fresh global route (`make grepair`,
`DROUTE_INPUT=grepair`, study G1 at commit 8720685). The
outline studies' settings (`STRIP_WIDTH`, `EAST_CHANNEL`, `NORTH_CHANNEL`,
`CORE_MARGIN`, `CHANNEL_OPEN`, `CANCEL_REGION`) and `LOOP_ADDERS` are empty
by default.
