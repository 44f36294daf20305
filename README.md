# Lupine-RTE

Lupine-RTE is a six-port cut-through real-time Ethernet controller. It links a wind-turbine converter's control
unit to its six power stacks over 100 Mb/s RMII: each port receives sample frames, checks their 16-byte segments
by CRC-16 one at a time and stores them in a 512x32 sample buffer, and sends its stack a cyclic setpoint frame
from a double-banked 512x32 gate-command buffer. The host reaches everything over one 16-bit valid/ready stream
each way. The chip is built in IHP SG13G2 with a 100-pad ring, a 120 MHz core and twelve SRAM macros.

<img src="doc/img/lupine_chip.png" width="500" alt="Chip layout: seal ring, pad ring with bond pads, core with fill, twelve SRAMs in four rows">

The picture is the GDS of run signoff-11, the build of release 1.1 (commit ffc57e8; seal ring, the 100 pads with
their bond pads, the core grid and fill, the twelve SRAMs in four rows of three), drawn by `scripts/layout_picture.py`.

## Targets and results

The design is **not signed off**: release 1.1 ends SIGNOFF OPEN, not PASS. Figures are from run signoff-11, the
build of release 1.1: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of the release commit
ffc57e8 with an empty build folder (record `runs/signoff-11.rst`, committed in 5da26bc). Timing is the sign-off's,
on parasitics extracted from the final layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power, bench workload (typical) | 85 mW or less (`[[goal]]` on `power_mw`) | **81.07 mW** (release 1.0.1: 129.44 mW): clock network 45.75, sequential 14.72, combinational 1.82, macros 0.13, pads 18.64 mW; by domain core_clk 55.3, ref_clk 18.0, host_clk 7.4 mW | signoff-11, ffc57e8 |
| Core clock setup, func, slow / typical / fast | >= 0 at 8.333 ns | +0.049 / +2.492 / +3.632 ns (registers and ports) | signoff-11, ffc57e8 |
| Hold, func, slow / typical / fast | >= 0 | +0.194 / +0.117 / +0.059 ns | signoff-11, ffc57e8 |
| Setup and recovery, shift and capture, slow | >= 0 | setup +0.963 ns, recovery from `RST_N` +4.479 ns | signoff-11, ffc57e8 |
| Hold, shift and capture, worst corner | >= 0 | +0.046 ns (fast, a host-input FIFO word into `cfg_wdata`) | signoff-11, ffc57e8 |
| RMII output window (pin timing) | 13.0 / -2.0 ns | setup +0.053 ns slow (`RMII3_TX_EN`), hold +0.065 ns fast (`RMII5_TX_EN`) | signoff-11, ffc57e8 |
| Slew, load and fanout (Liberty limits, fanout 8) | none over | none over at any corner or mode | signoff-11, ffc57e8 |
| Clock-pin slew, typical (sign-off) | <= 150 ps | none over; 96.2 ps at most | signoff-11, ffc57e8 |
| REF_CLK and HOST_CLK insertion | <= 3.5 ns | ref_clk 2.26 ns, host_clk 2.06 ns mean arrival at slow (sign-off) | signoff-11, ffc57e8 |
| Own clock report (slew at slow, leads, transmit branch, port registers) | windows of the specification | passes in all nine sessions: worst clock-pin slew 0.140 ns at slow; transmit branch 1.498 to 1.562 ns at slow and 0.640 to 0.656 ns at fast, receive registers within 0.474 ns of the mean, macro leads 0.751 to 0.892 ns | signoff-11, ffc57e8 (own check) |
| Reset trees (own reset report) | depth <= 5, recovery and removal >= 0 | 5 deep; recovery from `RST_N` +4.479 ns in shift and capture at slow, +2.539 ns in func; removal +0.268 ns at fast | signoff-11, ffc57e8 (own check) |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS 20 of 20, antennas clean | signoff-11, ffc57e8 |
| Static IR, workload (sign-off) | <= 1.6% | 0.44% (5.3 mV) at 81.1 mW | signoff-11, ffc57e8 |
| Static IR, 1.25x power, per rail | <= 2% | shift: VDD 0.59%, VSS 0.56% at 1.25 x 68.5 mW; workload: VDD 0.82%, VSS 1.00% at 1.25 x 62.9 mW | signoff-11, ffc57e8 (own check) |
| TopMetal2 5 um rule | 0 | 0 violations | signoff-11, ffc57e8 (own check) |
| Hold-fixing cells (hold repairs after the clock tree, on the global routes and in the ECO) | < 8% of cell area | 1.67% final (1,228 cells), 1.19% after the clock-tree repair (852 cells) | signoff-11, ffc57e8 (own check) |
| Hold-buffer units (six `u_hold_buffer`) | < 8% of cell area | 6.07% synthesis, 4.96% final | signoff-11, ffc57e8 (own check) |
| Scan groups and chains | <= 30% a group, chains within 5% | 16 chains of 623 to 633 flops (1.6%), 10,045 flops, 24 lockup latches, 367 data clock gates with `SCE` on `SCAN_EN`; chain check 8 of 8 cases; shift simulation of every flop and latch passes, 2 planted faults caught | signoff-11, ffc57e8 |
| Die and core | square, 52% start or pad ring | 2,660 um die (goal: 7,075,600 um2), 1,949.76 x 1,946.70 um core, 49.5% start, 56.5% final | signoff-11, ffc57e8 |
| Cell count | about 33,000 planned | 42,401 after synthesis, 54,480 placed (cell area 1,188,040 um2) | signoff-11, ffc57e8 |
| Line rate, six ports both ways | 100% | 100% | signoff-11 (bench) |
| Segment latency | <= 150 ns | 130.2 ns inside the chip (`make latency`, the check that holds the limit; the planted drain delay fails at 155.2 ns); 241.3 ns at the pins, an upper bound only, since the pins do not show the sample-buffer write | signoff-11, ffc57e8 (own check `latency`; pins: bench) |
| Coverage | 90% lines and branches | 98.9% lines, 98.8% branches | signoff-11, ffc57e8 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-11, ffc57e8 |

## Status

The design is **not signed off**. The current release is **1.1**: run signoff-11, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of the release commit **ffc57e8** with an empty build folder, recorded
in commit 5da26bc (`runs/signoff-11.rst`, the pinout from its database and the `runs/signoff.csv` that it wrote) and
documented in the commit tagged `v1.1` (`doc/release.rst`, the integration notes, the specification's measured power
and this README). Between ffc57e8 and that commit only `runs/`, `doc/` and this README change.

Release 1.1 is release 1.0.1's chip, outline, pads and function with the clocks of the data registers gated. It
draws **81.07 mW** on the bench workload at the typical corner (release 1.0.1: 129.44 mW), within the 85 mW goal.

- `make signoff` ends **SIGNOFF OPEN**: 29 checks pass, the goals among them (`power_mw` at 85 or less); open is only
  the `routing/top_layer` tool row of the pending list. Timing closes in func, shift and capture at all three corners
  on extracted parasitics, DRC is clean and LVS matches (20 of 20). Mutants catch 27 of 30 and 19 of 20.
- Every one of the project's own checks passes: the clock report in all nine sessions (worst clock-pin slew 0.140 ns
  at slow, limit 0.150 ns), the reset report, the hold-fixing cells at 1.67%. The test of the own checks fails only
  its pending case.
- `signoff run signoff/lupine.toml --release` on 5da26bc, the commit that carries the record, ends **SIGNOFF
  FAIL** with 30 checks passed (36 minutes at 6 jobs): it fails routing alone, on the pending tool row, since a
  release admits no open row, and its record check passes (18 of 18 figures against `runs/signoff.csv`).

Closed in release 1.1:

- 222 data clock gates (`sg13g2_slgcp_1`, `SCE` on `SCAN_EN`) over 6,539 flops in `cfg_regs`, the memory collars,
  the FIFO storage words, the frame encoder, the segment decoders and the host units, each on exactly the load
  condition of release 1.0.1, with hold assertions in the RTL that every bench run executes and a planted wrong
  enable for each unit (`tests/faults/gate_*.patch`, eight of eight in the sign-off's fault check). The locked bench
  and model are those of release 1.0.1. Synthesis: 40,202 cells and 922,064 um2 (release 1.0.1: 50,823 and
  1,016,804 um2).
- The split of the sign-off's power by unit, clock-tree level and register group (`make power-split`; run power-1
  on release 1.0.1, which chose the groups, and `runs/signoff-11/power_split.rst` on this release).
- The clock stage: gates tapped in batches with shared routes, the tree balanced with gated registers counted at
  their gate, widely spread gates split, the receive FIFO gates copied down to leaf runs, macro routes ending at the
  halo's edge (runs cts-3 and cts-4).
- Global route with Metal2 and Metal3 cut 60% and 35% (run route-5): 0 overflow where the gated tree's first trial
  overflowed at an SRAM's pin edge and sent clock nets far round the SRAM rows.
- The clock trim on the filled layout closes on its own extraction, for up to four rounds, and a repeater takes
  over only the far loads (run eco-clock-6). The ECO finds the test modes' cells through the timer and sizes a
  clock net's buffer driver on the extracted wires where the trim still misses.
- The mutants check passes (its pending row of release 1.0.1 is gone).
- The own check `pinout` of `make signoff` writes `build/checks/pinout.rst` and leaves the checkout clean.

Open:

- `routing/top_layer`: a tool row. The check counts the 81 ports on the bond pads (TopMetal2) as signal nets above
  Metal5; the project's own check (`make check-signal-layers`) finds no signal shape above Metal5 outside them.
- The own checks' test: the planted IR fault that takes out VDD's TopMetal2 straps reads 1.74% in shift, under the
  2% limit, so it does not fail (the pending row; the case that also narrows the TopMetal1 straps fails as it must).
- Thin margin on the clock-pin slew at slow: 0.140 ns against 0.150 ns in the own clock report of this build (0.148 ns
  on the copy of the stopped build of 1f41f41 in run eco-clock-6); the clock stage judges against the limit itself.
- Repeatable builds: two builds of the same inputs at 8 threads could differ from the clock-tree repair on (the
  stopped build of 1f41f41 against signoff-10; signoff-11 repeated signoff-10's clock-tree repair byte for byte).
  Run repeat-1 traced it to the mirroring after the repair, which takes nets of equal length in the order of their
  memory addresses. The fix, the mirroring in an OpenROAD session of its own, repeated the stage in four runs and is
  committed after this release; no whole build has run with it.
- 49 clock nets were over twice their half perimeter at the global route of run route-5, mostly tap hops north-south
  in the channels between the SRAM columns.

## Since release 1.1

Main holds the RTL of release 1.1 with three mends against the interface specification and their tests, and the
layout of the mended RTL, run signoff-14 (`runs/signoff-14.rst`, commit cdc3c89), ends **SIGNOFF OPEN** as release
1.1 did: 29 checks pass, and only the `routing/top_layer` tool row of the pending list is open; every own check
passes and the test of the own checks fails only its pending case. It is **not yet a release**: the release
documents, the pinout copy, the power split and compare tables, the `--release` run and the tag are still to be
done, so release 1.1 stays the current release, with the three faults listed in `doc/integration.rst`.

Closed on main:

- The mends (commit cfb2af2, run function-3): `rmii_rx` clears its SFD search when two low `CRS_DV` samples end a
  runt preamble, so the next frame's leading 00s are skipped again; `rmii_tx` leaves reset with the full 48-cycle
  gap; `host_out` passes the turn from the answers to the records only when a record's header goes out, so a record
  that a port reset drops before its header leaves the turn where it was.
- Directed tests in the chip testbench, written from the specification: `runt_preamble`, `tx_gap_reset` and
  `host_out_turn`. Each fails on its unit before the mend and passes after it; `tx_monitor` now checks the 48-cycle
  gap before every frame in every test. The sign-off admits twelve bench runs, so a run may name several tests, each
  after an `RST_N` pulse; the workload run is unchanged. Mutants 27 of 30 and 19 of 20. `make ci` through `.ci/run`
  on a clean clone with an empty HOME passes (5 of 5 on e301cf1; the commits after it change only `flow/eco.tcl`,
  which CI does not run, and `runs/`, `doc/` and this README).
- The interface specification states the preamble search, the least gap between received frames, the counts of a
  frame without a status slot, the missing FCS, the event order and merging, and how long a `CFG_READ` holds the
  packets behind it; the design specification agrees.
- Layout closure of the mended RTL (runs signoff-12 to signoff-14): a clock gate's repeater takes a nearby logic
  cell's site (cd7171f); the clock trim sets a macro's clock lead again by the sizes on its route (e301cf1, port 1's
  gate-command macro 0.676 to 0.806 ns); the ECO buffers loaded drivers in a neighbour's site, looking within 40 um
  where 20 um has no room (86427b4, 424b664, ce070b7), and runs its buffer step once more on the routed layout's own
  extraction (cdc3c89), which took the last failing endpoint from -0.039 to +0.194 ns.

Run signoff-14, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at cdc3c89 (stages to the clock stage taken from
the builds of signoff-12 and signoff-13, whose inputs are unchanged):

| Target | Limit | signoff-14 |
|---|---|---|
| Power, bench workload (typical) | 85 mW or less | 78.86 mW (release 1.1: 81.07 mW), the goal passes |
| Core clock setup, func, slow / typical / fast | >= 0 | +0.066 / +2.517 / +3.594 ns |
| Hold, all modes, worst | >= 0 | +0.035 ns (shift and capture, fast); func +0.137 / +0.093 / +0.054 ns |
| Setup, shift and capture, slow | >= 0 | +0.783 ns |
| RMII output window | 13.0 / -2.0 ns | setup +0.098 ns slow, hold +0.054 ns fast |
| Load limits (Liberty) | none over | none over |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass; routing is open on its tool row `routing/top_layer` (tried again) |
| DRC, LVS, IR | clean, <= 1.6% | 0 DRC violations, LVS 20 of 20, IR 0.445% on the workload |
| Function | bench, gate level, coverage, mutants | 17 of 17 bench items, gate-level 24 of 24, coverage 99.1% lines and 99.0% branches, mutants 27 of 30 and 19 of 20 |
| Own checks | all pass | all pass (clock report, shift and BIST simulations, chains, reset report, hold-fixing cells 2.14%, IR at 1.25x, pinout, latency, four-state); the test of the own checks fails only its pending IR case |

Open on main:

- Release 1.2 from signoff-14: release notes, integration notes (the three faults mended), the pinout from its
  database, power split and compare tables, `signoff run signoff/lupine.toml --release` and the tag.
- The ECO's setup estimate reads nets that it routes again as better than the extraction does (0.36 ns in
  signoff-12, 0.146 ns in signoff-13); the round on its own extraction now stands behind it.
- The two pending rows of release 1.1 (`routing/top_layer`, the own checks' IR test case).

Release 1.0.1 (run signoff-9, commit 5ce5652, record `runs/signoff-9.rst`, documented in 7d91485) stays buildable
from its commit, and its figures are in `doc/release.rst`.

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
| `lupine_chip.gds` | `make views` (`make gds`) | pad ring, bond pads, seal ring and fill | signoff-11 |
| `lupine_chip.lef` | `make views` | abstract of the chip | signoff-11 |
| `lupine_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `make views` | slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), func | signoff-11 |
| `lupine_chip.v` | `make views` | netlist without supply pins | signoff-11 |
| `lupine_chip_pg.v` | `make views` | netlist with supply pins and the supply pads | signoff-11 |
| `lupine_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `make views` | one per corner, from the kit's single extraction table | signoff-11 |
| `lupine_chip_func.sdc`, `_shift.sdc`, `_capture.sdc` | `make views` | func, shift, capture, as the sign-off reads them, with propagated clocks | signoff-11 |
| `doc/pinout.rst` | `make pinout HANDOFF_RUN="..."` | all 100 pads in func, shift and capture | signoff-11 (the committed copy) |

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
| `make route`, `make finish`, `make eco-clock`, `make eco`, `make gds`, `make views` | Routing, fill cells, the clock trim on the filled layout's extracted parasitics (routed), the ECO (the trim judged on a new extraction, then setup and hold repair), GDS with seal ring and fill, hand-off views |
| `make latency`, `make xcheck` | The internal segment latency check and the four-state reset check |
| `make check-*`, `make test-checks` | The own checks one at a time (hold-buffer units' share, hold-fixing cells' share after the clock-tree repair and final, utilization, power sources, IR, TopMetal2 spacing, signal layers, scan enable) and each against its planted faults; `make check-pinout` writes the pinout into `build/checks/` |
| `make pinout`, `make long-nets`, `make rc-correlation` | The generated pinout; nets over 1 mm with driver, load and slack; the resizer's parasitics against the sign-off's extraction |

`build/` holds every result and may be a link to a cache folder. Every product of the flow is remade on the content of its inputs (checksums in `build/flow/stamps/`, paths relative to the checkout), so a moved or new checkout with the same build folder redoes nothing, and `make -n` lists what a build would redo (run stamps-1).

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

The probe scripts in `runs/eco-clock-5/` and `runs/signoff-8/` belong to those runs and are outside the build and CI;
they run at the runs' commits (a1dc0c5 and 932b6c1), and the current layout does not need them.
