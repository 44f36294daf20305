# Lupine-RTE

Lupine-RTE is a six-port cut-through real-time Ethernet controller. It links a wind-turbine converter's control
unit to its six power stacks over 100 Mb/s RMII: each port receives sample frames, checks their 16-byte segments
by CRC-16 one at a time and stores them in a 512x32 sample buffer, and sends its stack a cyclic setpoint frame
from a double-banked 512x32 gate-command buffer. The host reaches everything over one 16-bit valid/ready stream
each way. The chip is built in IHP SG13G2 with a 100-pad ring, a 120 MHz core and twelve SRAM macros.

<img src="doc/img/lupine_chip.png" width="500" alt="Chip layout: seal ring, pad ring with bond pads, core with fill, twelve SRAMs in four rows">

The picture is the GDS of run signoff-7, the build of release 1.0 (seal ring, the 100 pads with their bond pads,
the core grid and fill, the twelve SRAMs in four rows of three), drawn by `scripts/layout_picture.py`.

## Targets and results

The design is **not signed off**: release 1.0 ends SIGNOFF OPEN, not PASS. Figures are from signoff-7, the
release build: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of commit 896bd2d with an
empty build folder (record `runs/signoff-7.rst`). Timing is the sign-off's, on parasitics extracted from the final
layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, func, slow / typical / fast | >= 0 at 8.333 ns | +0.126 / +3.348 / +4.986 ns at registers | signoff-7, 896bd2d |
| Hold, func, slow / typical / fast | >= 0 | +0.133 / +0.089 / +0.050 ns (fast: a BIST data input of port 5's sample buffer) | signoff-7, 896bd2d |
| Setup and recovery, shift and capture, slow | >= 0 | setup +1.089 ns (lockup latches +2.872 ns), recovery from `RST_N` +3.175 ns, no ECO sizing | signoff-7, 896bd2d |
| Hold, shift and capture, worst corner | >= 0 | +0.021 ns (fast, a synchronizer input of port 4) | signoff-7, 896bd2d |
| RMII output window (pin timing) | 13.0 / -2.0 ns | setup +0.054 ns slow (`RMII4_TXD[1]`), hold +0.059 ns fast (`RMII5_TXD[1]`) | signoff-7, 896bd2d |
| Slew, load and fanout (Liberty limits, fanout 8) | none over | none over at any corner or mode | signoff-7, 896bd2d |
| Clock-pin slew, typical (sign-off) | <= 150 ps | none over; 101.7 ps at most (port 4's transmit registers) | signoff-7, 896bd2d |
| REF_CLK and HOST_CLK insertion | <= 3.5 ns | ref_clk 2.24 ns, host_clk 1.97 ns mean arrival at slow (sign-off) | signoff-7, 896bd2d |
| Own clock report (slew at slow, leads, transmit branch, port registers) | windows of the specification | **fails on one leaf**: port 4's transmit leaf and its 3 registers at 0.167 ns of clock slew at slow (0.150 ns); transmit branch 1.501 to 1.527 ns at slow and 0.641 to 0.651 ns at fast, receive registers within 0.508 ns of the mean, macro leads 0.718 to 0.856 ns: in their windows | signoff-7, 896bd2d (own check) |
| Reset trees (own reset report) | depth <= 5, recovery and removal >= 0 | 5 deep at placement and final; recovery from `RST_N` +3.175 ns in shift and capture at slow, removal +0.167 ns at fast, no ECO sizing | signoff-7, 896bd2d (own check) |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS 20 of 20, antennas clean | signoff-7, 896bd2d |
| Static IR, workload (sign-off) | <= 1.6% | 0.76% (9.1 mV) at 129.4 mW | signoff-7, 896bd2d |
| Static IR, 1.25x power, per rail | <= 2% | shift: VDD 0.56%, VSS 0.59% at 1.25 x 65.4 mW; workload: VDD 1.47%, VSS 0.90% at 1.25 x 111.7 mW | signoff-7, 896bd2d (own check) |
| TopMetal2 5 um rule | 0 | 0 violations | signoff-7, 896bd2d (own check) |
| Hold buffers | < 8% of cell area | 5.39% synthesis, 4.65% final | signoff-7, 896bd2d (own check) |
| Scan groups and chains | <= 30% a group, chains within 5% | groups 24.8 to 25.2%; 16 chains of 623 to 633 flops (1.6%), 10,047 flops, 24 lockup latches; chain check 8 of 8 cases; shift simulation of every flop and latch passes, 2 planted faults caught | signoff-7, 896bd2d |
| Die and core | square, 52% start or pad ring | 2,660 um die (goal: 7,075,600 um2), 1,949.76 x 1,946.70 um core, 52.0% start, 58.2% final | signoff-7, 896bd2d |
| Cell count | about 33,000 planned | 54,903 after synthesis, 65,396 placed (cell area 1,254,059 um2) | signoff-7, 896bd2d |
| Power, bench workload (typical) | none set | 129.4 mW, of which 66.8 mW in the clock trees and 18.6 mW in the pads | signoff-7, 896bd2d |
| Line rate, six ports both ways | 100% | 100% | signoff-7 (bench) |
| Segment latency | <= 150 ns | 130.2 ns inside the chip (`make latency`, the check that holds the limit; the planted drain delay fails at 155.2 ns); 241.3 ns at the pins, an upper bound only, since the pins do not show the sample-buffer write | signoff-7 |
| Coverage | 90% lines and branches | 98.8% lines, 98.6% branches | signoff-7, 896bd2d |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-7, 896bd2d |

## Status

The design is **not signed off**. Release 1.0 is built: run signoff-7, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of commit **896bd2d** (the release commit) with an empty build folder,
recorded in `runs/signoff.csv` at commit b1b2125 and described in `runs/signoff-7.rst`. Between 896bd2d and the
commit tagged `v1.0` only `runs/`, `doc/` and this README change. The figures in this README come from that run.

- `make signoff` ends **SIGNOFF OPEN**: 28 checks pass; open are only the two rows of the pending list, mutants
  (25 of 30, 26 needed) and the `routing/top_layer` tool row. Timing closes in func, shift and capture at all three
  corners on extracted parasitics, DRC is clean and LVS matches (20 of 20).
- `signoff run signoff/lupine.toml --release` on commit b1b2125: **SIGNOFF FAIL**, 29 checks passed, failed: mutants
  and routing, the two pending rows, since a release admits no open row. The record check passes (18 of 18 figures
  within their tolerances of `runs/signoff.csv`). Run in 45 minutes on signoff-7's build folder (`-j 6 --out
  build/signoff/release`).
- The project's own checks: `make signoff` reports 1 failed outside the pending lists, the clock report (below). The
  reset report, hold share, utilization, IR at 1.25 times the power on both rails, TopMetal2 spacing, signal layers,
  scan enable, scan chains, shift and BIST simulations of the final netlist, pinout, internal latency and the four-
  state check pass. The test of the own checks shows open under its pending row, but has a second failure that the
  row does not name (below).

Closed in this release, against signoff-5: the clock windows at their cause (the ECO trims the transmit and receive
leaves and the clock nets over the slew target on the extracted parasitics: transmit branch 1.501 to 1.527 ns at
slow and 0.641 to 0.651 ns at fast, RMII output hold at fast +0.005 to +0.059 ns, receive registers within 0.508 ns
of the mean, signoff-5's five slew misses gone); the reset distribution built as balanced trees after global
placement (5 deep, recovery from `RST_N` +3.175 ns in shift and capture with no ECO sizing, reset report passing in
every mode and corner); the mutants pending row renewed with the check's fixed proof limit as its tool part; the
specification at the measured size and the exact BIST length (5,138 core cycles).

Open:

- Own clock report of release 1.0: port 4's transmit leaf (`sg13g2_buf_2`, chosen by the ECO's clock trim)
  drives its three registers, 160 um apart, with 0.167 ns of slew at slow, over the 0.150 ns limit, in signoff-6
  and signoff-7 alike. Fixed after the release in the flow (commit 6fba716: a trimmed leaf keeps at least the
  tree's size) and judged by run eco-clock-4, the ECO of that commit on a copy of signoff-7's filled layout: all
  nine sessions of the clock report pass (worst slew 0.139 ns at slow, RMII output setup +0.106 ns at slow). That
  commit is in no full `make signoff` yet. Why the ECO session read that leaf's net below its extracted slew after
  the size change was not found.
- Mutants: 25 of 30 (26 needed). The pending row separates the check's fixed proof limit (a tool row) from the
  survivors that a bench at the pins cannot reach, and names `make sim-bist` as the own check for survivor 29.
- `routing/top_layer`: a tool row. The check counts the 81 ports on the bond pads (TopMetal2) as signal nets above
  Metal5; the project's own check (`make check-signal-layers`) finds no signal shape above Metal5.
- The own checks' test (`make test-checks`): in signoff-7 it passed 18 of its 20 cases. The planted IR fault that
  takes out VDD's TopMetal2 straps reads 1.20% in shift, under the 2% limit, so it does not fail (the pending row;
  the case that also narrows the TopMetal1 straps fails as it must). The planted reset chain could not be made on
  the final layout, whose reset tree nets stay dont_touch (ODB-0372); commit 2cf7a22 lifts the flag in the planting
  script, and `make test-checks` on signoff-7's final layout at that commit passes 19 of 20, the IR case the only
  miss.

After release 1.0 (in no full `make signoff` yet): 2cf7a22 (the planted reset chain), 6b6bfc0 (`make
clock-report` ends with one verdict line, which `make signoff`'s own table shows; in signoff-7 the table printed the
passing fast session's line beside the FAIL) and 6fba716 (the leaf-size rule of eco-clock-4). The figures of this
README remain signoff-7's.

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
| `lupine_chip.gds` | `make views` (`make gds`) | pad ring, bond pads, seal ring and fill | signoff-7 |
| `lupine_chip.lef` | `make views` | abstract of the chip | signoff-7 |
| `lupine_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `make views` | slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), func | signoff-7 |
| `lupine_chip.v` | `make views` | netlist without supply pins | signoff-7 |
| `lupine_chip_pg.v` | `make views` | netlist with supply pins and the supply pads | signoff-7 |
| `lupine_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `make views` | one per corner, from the kit's single extraction table | signoff-7 |
| `lupine_chip_func.sdc`, `_shift.sdc`, `_capture.sdc` | `make views` | func, shift, capture, as the sign-off reads them, with propagated clocks | signoff-7 |
| `doc/pinout.rst` | `make pinout HANDOFF_RUN="..."` | all 100 pads in func, shift and capture | signoff-7 (the committed copy) |

The SPEF views are extracted as the sign-off extracts, with the kit's rules and each corner's C scale (1.12 at
slow, 0.88 at fast) in the header.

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
| `make reset-report` | Depth and recovery or removal slack of every reset tree, each mode and corner (on the final layout once it exists, else at detailed placement) |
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
