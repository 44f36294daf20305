# Lupine-RTE

Lupine-RTE is a six-port cut-through real-time Ethernet controller. It links a wind-turbine converter's control
unit to its six power stacks over 100 Mb/s RMII: each port receives sample frames, checks their 16-byte segments
by CRC-16 one at a time and stores them in a 512x32 sample buffer, and sends its stack a cyclic setpoint frame
from a double-banked 512x32 gate-command buffer. The host reaches everything over one 16-bit valid/ready stream
each way. The chip is built in IHP SG13G2 with a 100-pad ring, a 120 MHz core and twelve SRAM macros.

<img src="doc/img/lupine_chip.png" width="500" alt="Chip layout: seal ring, pad ring with bond pads, core with fill, twelve SRAMs in four rows">

The picture is the GDS of run signoff-3 (seal ring, the 100 pads with their bond pads, the core grid and fill,
the twelve SRAMs in four rows of three), drawn by `scripts/layout_picture.py`.

## Targets and results

The design is **not signed off**. Figures are from the run and commit named in each row; `runs/README.rst` has the
runs. Timing is the sign-off's, on parasitics extracted from the final layout. signoff-3 is the full
`make signoff` at commit d3e8b1a.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, func, slow / typical / fast | >= 0 at 8.333 ns | -0.218 (6 endpoints) / +2.519 / +3.647 ns | signoff-3, d3e8b1a |
| Hold, func, slow / typical / fast | >= 0 | +0.154 / +0.109 / +0.029 ns | signoff-3, d3e8b1a |
| Setup, shift and capture, slow | >= 0 | +0.591 ns | signoff-3, d3e8b1a |
| Hold, shift and capture, worst corner | >= 0 | +0.019 ns (fast) | signoff-3, d3e8b1a |
| RMII output window (pin timing) | 13.0 / -2.0 ns | setup +0.093 ns slow, hold +0.029 ns fast | signoff-3, d3e8b1a |
| Slew, load and fanout (Liberty limits, fanout 8) | none over | none over at any corner or mode | signoff-3, d3e8b1a |
| REF_CLK and HOST_CLK insertion | <= 3.5 ns | ref_clk 2.23 ns, host_clk 1.95 ns mean arrival at slow (sign-off); within 3.5 ns in the own clock report | signoff-3, d3e8b1a (own clock report) |
| Clock-pin slew, typical | <= 150 ps | 292.6 ps worst, at a sample-buffer write-data register of port 0; 6 of 10,065 clock pins over | signoff-3, d3e8b1a |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS 20 of 20, antennas clean | signoff-3, d3e8b1a |
| Static IR, workload (sign-off) | <= 1.6% | 0.65% (7.8 mV) at 108.2 mW | signoff-3, d3e8b1a |
| Static IR, shift at 1.25x power, per rail | <= 2% | shift: VDD 0.61%, VSS 0.54% at 1.25 x 61.5 mW; workload: VDD 1.86%, VSS 1.04% at 1.25 x 90.9 mW | signoff-3, d3e8b1a (own check) |
| TopMetal2 5 um rule | 0 | 0 violations | signoff-3, d3e8b1a (own check) |
| Hold buffers | < 8% of cell area | 5.39% synthesis, 4.88% final | signoff-3, d3e8b1a (own check) |
| Scan groups and chains | <= 30% a group, chains within 5% | groups 24.5 to 25.3%; 16 chains of 622 to 633 flops (1.8%), 28 lockup latches | signoff-3, d3e8b1a |
| Die and core | square, 52% start or pad ring | 2,660 um die (goal: 7,075,600 um2), 1,949.76 x 1,946.70 um core, 52.0% start, 57.1% final | signoff-3, d3e8b1a |
| Cell count | about 33,000 planned | 54,896 after synthesis (cell area 1,210,120 um2) | signoff-3, d3e8b1a |
| Line rate, six ports both ways | 100% | 100% | signoff-3 (bench) |
| Segment latency | <= 150 ns | 130.2 ns inside the chip (`make latency`, the check that holds the limit); 241.3 ns at the pins, an upper bound only, since the pins do not show the sample-buffer write | signoff-3 |
| Coverage | 90% lines and branches | 98.8% lines, 98.6% branches | signoff-3, d3e8b1a |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-3, d3e8b1a |

## Status

The design is **not signed off**. The latest full run, signoff-3 (`make signoff` from a clean checkout of commit
d3e8b1a, record `runs/signoff-3.rst`), ended SIGNOFF FAIL on one stale pending row only (`lupine:electrical`,
under which nothing failed; removed after the run), so the verdict without it is SIGNOFF OPEN. It passed DRC (0),
LVS (20 of 20), antennas, the grid, macros, placement, structure, equivalence, RTL checks, gate-level simulation
(24 runs), crossings, parasitics, power and IR, constraints, exceptions, corners, coverage, the planted faults and
the die-area goal, and for the first time slew, load and fanout at every corner and mode.

Open (each in `signoff/pending` with its figure):

- **Core-clock setup at slow: -0.218 ns** on 6 endpoints (signoff-2: -2.090 ns on 122), each one long wire plus
  logic: host_out's read-word select, two broadcasts from host_in into the register banks, and swap_pending into
  host_in. Commit efa4107 moves the select to each port's acknowledge and counts a refused swap a cycle later;
  commit 3d3bdeb lets the ECO see the sign-off's parasitics (it saw +0.127 ns here). Neither is in a full run yet.
- **Clock trees:** the sign-off finds 6 of 10,065 clock pins over 150 ps at typical, worst 292.6 ps at a write-data
  register of port 0's sample buffer (signoff-2: 1,870 ps at lockup latches); the project's clock report also finds buffer-pin slew up to 0.531 ns,
  transmit-branch delays of 1.405 to 1.469 ns at slow (window from 1.47 ns) and two macro leads of 0.995 and
  1.024 ns (window 0.7 to 0.9 ns). The rebuilt tree of run cts-2 (commit 5c29120) meets all of these on estimated
  parasitics and is not yet in a full run.
- Mutants: 25 of 30 (26 needed); the five survivors and why no pin-level test reaches them are in the pending row.
- `routing/top_layer`: a tool row. The check counts the 81 ports on the bond pads (TopMetal2) as signal nets above
  Metal5; the project's own check (`make check-signal-layers`) finds no signal shape above Metal5.
- Own checks: the chain check's test failed in signoff-3 on two planted faults that no longer planted as meant on
  the new netlist; the test is mended and passes all eight cases on signoff-3's database, run by hand. Of the own
  checks' planted faults, the utilization case failed on a stale expected text (mended, not rerun) and the IR
  case without TopMetal2 reads 1.25%, under the limit, and stays listed; the stronger IR case fails at 2.45%.

Closed in this pass: the register change on the paths across the core (reviewed, findings A1 to A8), the RC that
the flow's repairs use, fitted to the sign-off's extraction (run rc-1), slew, load and fanout, the test-mode setup
from `RST_N`, the lost last read of March C- (found by the final-netlist BIST simulation), hand-off views with a
netlist with supply pins, the generated pinout, shift and BIST simulations that check every flop, latch and
memory access, and integration notes for the board.

Committed after signoff-3 and not yet in a full run: 3d3bdeb (views and ECO extraction), 92418a3 (SRAM input
buffers at global route), 5c29120 (clock trees, cts-2), efa4107 (two RTL follow-ups), the chain-check test fix, 16a08a3 (the tree stage and clock report share
helpers; no change in behaviour).
Release 1.0 (`signoff run signoff/lupine.toml --release`) waits for a run without open rows.

## RTL freeze

The RTL was frozen at commit 8d09ff9, with this outline, which is now a goal of the locked limits:

- die 2,660 x 2,660 um, square;
- core from (355.20, 355.32) to (2,304.96, 2,302.02) um, 1,949.76 x 1,946.70 um: what the 100-pad ring leaves,
  larger than a core at 52% starting utilization (50.5% at the floor plan of signoff-1).

An RTL change since then names its reason in its commit: the register change on the paths across the core
(reason: signoff-2's setup, reviewed as findings A1 to A8 in `doc/design_review.rst`), the BIST collar release (the
final-netlist BIST simulation), two follow-ups from route-4 and two from signoff-3. Coverage is part of `make ci`.

## Hand-off views

`make views` builds every view from the final database (`build/flow/db/6_1_eco.odb`) into `build/flow/views/`;
nothing of it is kept in the repository. Each Liberty and SPEF corner and each SDC mode is written in an OpenROAD
session of its own, since a timing model written with several corners loaded takes the slow corner's delays into
the others. `make pinout` writes `doc/pinout.rst` from the same database and the SDC views.

| File | Make target | Corner or mode | Built by |
|---|---|---|---|
| `lupine_chip.gds` | `make views` (`make gds`) | pad ring, bond pads, seal ring and fill | signoff-3 |
| `lupine_chip.lef` | `make views` | abstract of the chip | signoff-3 |
| `lupine_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `make views` | slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), func | signoff-3 |
| `lupine_chip.v` | `make views` | netlist without supply pins | signoff-3 |
| `lupine_chip_pg.v` | `make views` | netlist with supply pins and the supply pads | signoff-3 |
| `lupine_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `make views` | one per corner, from the kit's single extraction table | signoff-3 |
| `lupine_chip_func.sdc`, `_shift.sdc`, `_capture.sdc` | `make views` | func, shift, capture, as the sign-off reads them, with propagated clocks | signoff-3 |
| `doc/pinout.rst` | `make pinout HANDOFF_RUN="..."` | all 100 pads in func, shift and capture | signoff-3 (the committed copy) |

The views of signoff-3 were written with the extraction of commit d3e8b1a, whose SPEF had the typical corner's C at
every corner; commit 3d3bdeb makes the views and the ECO extract as the sign-off does.

## Using it

The project needs the `signoff` command of this machine (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog, KLayout (with
its Python module in `$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design, bench, coverage and mutants, the four-state reset check, the internal latency check, the flow to global placement with its checks, and the early sign-off |
| `make signoff` | Rebuilds every stage to the GDS and views, runs `signoff run signoff/lupine.toml` (all checks, three modes, three corners) and the project's own checks, and prints one table; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make synth`, `make floorplan`, `make place` | The flow stages, each restarting from the database of the stage before |
| `make ci-flow` | Synthesis to global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or open supply pins, then the floor-plan check |
| `make scan-stitch`, `make check-chains`, `make sim-shift`, `make sim-bist` | Scan chains and their checks; the simulations take the final netlist once it exists |
| `make cts`, `make cts-repair`, `make clock-report` | Clock trees, post-tree repair and the clock report (on the final layout once it exists) |
| `make route`, `make finish`, `make eco`, `make gds`, `make views` | Routing, fill cells, the ECO on the routed database, GDS with seal ring and fill, hand-off views |
| `make latency`, `make xcheck` | The internal segment latency check and the four-state reset check |
| `make check-*`, `make test-checks` | The own checks one at a time (hold share, utilization, power sources, IR, TopMetal2 spacing, signal layers, scan enable), and each against its planted faults |
| `make pinout`, `make long-nets`, `make rc-correlation` | The generated pinout; nets over 1 mm with driver, load and slack; the resizer's parasitics against the sign-off's extraction |

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `lupine_chip` is the pad ring, `lupine` the core |
| `tb/` | Reference model and chip testbench |
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), design review, integration notes, pinout |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/`, `mk/`, `Makefile` | ORFS configuration and the project's OpenROAD stages |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/` | The project's own checks and their test cases |
| `runs/` | Table and records of the runs that decided something, and the sign-off's recorded figures |
