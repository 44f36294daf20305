# Lupine-RTE

Lupine-RTE is a six-port cut-through real-time Ethernet controller. It links a wind-turbine converter's control
unit to its six power stacks over 100 Mb/s RMII: each port receives sample frames, checks their 16-byte segments
by CRC-16 one at a time and stores them in a 512x32 sample buffer, and sends its stack a cyclic setpoint frame
from a double-banked 512x32 gate-command buffer. The host reaches everything over one 16-bit valid/ready stream
each way. The chip is built in IHP SG13G2 with a 100-pad ring, a 120 MHz core and twelve SRAM macros.

<img src="doc/img/lupine_chip.png" width="500" alt="Chip layout: seal ring, pad ring with bond pads, core with fill, twelve SRAMs in four rows">

The picture is the GDS of run signoff-14, the build of release 1.2 (commit cdc3c89; seal ring, the 100 pads with
their bond pads, the core grid and fill, the twelve SRAMs in four rows of three), drawn by `scripts/layout_picture.py`.

## Targets and results

The design is **not signed off**: release 1.2 ends SIGNOFF OPEN, not PASS. Figures are from run signoff-14, the
build of release 1.2: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at the release commit cdc3c89 (record
`runs/signoff-14.rst`, committed in 299bc3c and 0cc1fa7). Its stages up to the clock stage were not run anew: `make`
found them current by their input checksums in the build folder of the earlier runs signoff-12 and signoff-13 (see
Status). Timing is the sign-off's, on parasitics extracted from the final layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power, bench workload (typical) | 85 mW or less (`[[goal]]` on `power_mw`) | **78.86 mW** (release 1.1: 81.07 mW; release 1.0.1: 129.44 mW): clock network 43.57, sequential 14.73, combinational 1.79, macros 0.13, pads 18.64 mW; clock trees and register clock pins 55.7 mW (`make power-split`) | signoff-14, cdc3c89 |
| Core clock setup, func, slow / typical / fast | >= 0 at 8.333 ns | +0.066 / +2.517 / +3.594 ns (registers and ports) | signoff-14, cdc3c89 |
| Hold, func, slow / typical / fast | >= 0 | +0.137 / +0.093 / +0.054 ns | signoff-14, cdc3c89 |
| Setup and recovery, shift and capture, slow | >= 0 | setup +0.783 ns, recovery from `RST_N` +3.274 ns | signoff-14, cdc3c89 |
| Hold, shift and capture, worst corner | >= 0 | +0.035 ns (fast, a host-input FIFO word into `cfg_wdata`) | signoff-14, cdc3c89 |
| RMII output window (pin timing) | 13.0 / -2.0 ns | setup +0.098 ns slow (`RMII3_TX_EN`), hold +0.054 ns fast (`RMII5_TX_EN`) | signoff-14, cdc3c89 |
| Slew, load and fanout (Liberty limits, fanout 8) | none over | none over at any corner or mode | signoff-14, cdc3c89 |
| Clock-pin slew, typical (sign-off) | <= 150 ps | none over; 87.2 ps at most | signoff-14, cdc3c89 |
| REF_CLK and HOST_CLK insertion | <= 3.5 ns | ref_clk 2.27 ns, host_clk 2.03 ns mean arrival at slow (sign-off) | signoff-14, cdc3c89 |
| Own clock report (slew at slow, leads, transmit branch, port registers) | windows of the specification | passes in all nine sessions: worst clock-pin slew 0.140 ns at slow; transmit branch 1.476 to 1.539 ns at slow and 0.634 to 0.653 ns at fast, receive registers within 0.464 ns of the mean, macro leads 0.778 to 0.861 ns | signoff-14, cdc3c89 (own check) |
| Reset trees (own reset report) | depth <= 5, recovery and removal >= 0 | 5 deep; recovery from `RST_N` +3.274 ns in shift and capture at slow, +2.218 ns in func; removal +0.119 ns at fast | signoff-14, cdc3c89 (own check) |
| DRC, LVS, antennas (sign-off) | clean | 0 DRC violations, LVS 20 of 20, antennas clean | signoff-14, cdc3c89 |
| Antennas on the GDS, macros' wires and gates included, a diode counted only from the metal that joins it (own check `antenna_gds`) | no metal ratio over 220 (limit 200) | release 1.2's GDS: one net over, `A_ADDR[6]` of port 3's sample buffer, 228 on Metal4. The layout with the macro pin diodes (signoff-16 and signoff-17, not a release): **none over 220**, 2 gate polygons at 200.1 on Metal3, in a clock buffer 196 um from the nearest SRAM | release 1.2; signoff-17, da475e1 |
| Static IR, workload (sign-off) | <= 1.6% | 0.44% (5.3 mV) at 78.9 mW | signoff-14, cdc3c89 |
| Static IR, 1.25x power, per rail | <= 2% | shift: VDD 0.57%, VSS 0.91% at 1.25 x 68.1 mW; workload: VDD 0.81%, VSS 0.88% at 1.25 x 60.6 mW | signoff-14, cdc3c89 (own check) |
| TopMetal2 5 um rule | 0 | 0 violations | signoff-14, cdc3c89 (own check) |
| Hold-fixing cells (hold repairs after the clock tree, on the global routes and in the ECO) | < 8% of cell area | 2.14% final (1,584 cells), 1.61% after the clock-tree repair (1,156 cells) | signoff-14, cdc3c89 (own check) |
| Hold-buffer units (six `u_hold_buffer`) | < 8% of cell area | 6.08% synthesis, 4.89% final | signoff-14, cdc3c89 (own check) |
| Scan groups and chains | <= 30% a group, chains within 5% | 16 chains of 623 to 633 flops (1.6%), 10,041 flops, 24 lockup latches, 372 data clock gates with `SCE` on `SCAN_EN`; chain check 8 of 8 cases; shift simulation of every flop and latch passes, 2 planted faults caught | signoff-14, cdc3c89 |
| Die and core | square, 52% start or pad ring | 2,660 um die (goal: 7,075,600 um2), 1,949.76 x 1,946.70 um core, 49.5% start, 56.6% final | signoff-14, cdc3c89 |
| Cell count | about 33,000 planned | 42,211 after synthesis, 54,566 placed (cell area 1,190,689 um2) | signoff-14, cdc3c89 |
| Line rate, six ports both ways | 100% | 100% | signoff-14 (bench) |
| Segment latency | <= 150 ns | 130.2 ns inside the chip (`make latency`, the check that holds the limit; the planted drain delay fails at 155.2 ns); 241.3 ns at the pins, an upper bound only, since the pins do not show the sample-buffer write | signoff-14, cdc3c89 (own check `latency`; pins: bench) |
| Coverage | 90% lines and branches | 99.1% lines, 99.0% branches | signoff-14, cdc3c89 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-14, cdc3c89 |

## Status

Since release 1.2 (commits 89d5f13 to this one; the layout with the macro pin diodes built to the sign-off, not a
release):

- Release 1.2's GDS breaks the kit's antenna rule on one net once the SRAM's own wire and gates are counted and a
  diode counts only from the metal that joins it: `A_ADDR[6]` of port 3's sample buffer, 228 on Metal4 against
  200. The sign-off's antenna check reads the macro's pins from its abstract and passes it. The flow now gives every
  SRAM input an antenna diode of its own, placed at the floor plan in front of the pin, and every gate on an SRAM
  output one beside it (18d0fb1, `flow/macro_diodes.tcl`). The own check `antenna_gds` (1cf68b9, its paths mended
  in 44b0fae) runs the kit's antenna deck on the final GDS with that stricter count; its test plants three one-gate
  layouts, two of which it must fail.
- The layout with the diodes stopped in the clock stage on macro clock leads that the trim could not set by sizes.
  The trim now takes a delay cell out of a macro's clock route for a lead too short and puts one in, in a
  neighbour's site beside the leaf, for a lead too long (b918aa6, ff9094c, 7f1b9d3). Run signoff-16 (7f1b9d3, its
  stages to `5_3_fill` those of run diodes-1, an empty build folder at 18d0fb1; `runs/signoff-16.rst`) then reached
  the sign-off: **SIGNOFF FAIL**, 28 passed, on two pins of one net over their slew limit at slow (a
  `sg13g2_nor2_1` of `cfg_regs` 454 um from its load, 2.666 ns against 2.507 ns) and the routing tool row. Setup
  +0.093 ns, hold +0.022 ns, 81.33 mW, IR 0.43%, DRC 0, LVS 20 of 20; every own check passes but `antenna_gds`,
  which found no report (a relative path), and the test of the own checks on the same fault. `antenna_gds` with the
  mended paths on signoff-16's final GDS: **PASS**, no gate over 220; two gate polygons at 200.1 on Metal3, both in
  the place of a `sg13g2_buf_2` on the clock route of a `cfg_regs` counter gate, 196 um from the nearest SRAM.
- The ECO now buffers the driver of a pin over its slew limit, and no longer takes a cell that its sizing changed
  as a buffer's room (d984669, da475e1). **Run signoff-17** (da475e1 with 44b0fae's `antenna_gds`; its stages to the
  clock stage those of signoff-16; `runs/signoff-17.rst`) ends **SIGNOFF OPEN**: 29 checks pass, and only the
  `routing/top_layer` tool row is open, as in releases 1.1 and 1.2. Setup +0.093 / +2.518 / +3.669 ns at slow /
  typical / fast, hold +0.021 ns (capture, fast), 81.32 mW (goal 85 mW), IR 0.43%, DRC 0, LVS 20 of 20, no pin over
  a slew, load or fanout limit. **`antenna_gds` passes on its final GDS**: no gate over 220, the same two polygons
  at 200.1. The own checks run by hand on it pass (clock report in all nine sessions, macro leads 0.760 to 0.855 ns,
  worst clock-pin slew 0.141 ns at slow; reset report, chains, shift and BIST simulations, hold cells 1.60%, IR at
  1.25 times the power 0.98% at most, and the rest); the test of the own checks fails only its pending IR case and
  one case that ran before the sign-off's report existed. `make signoff`'s own run of the own checks did not finish
  before this commit. Signoff-17 is not a release: it has no `--release` run, pinout, power split or release notes.
- `.ci/run` on a clean clone of db76748 with an empty HOME passes (5 of 5); the commits after it change only
  `runs/`, this README and a reason on the pending list.
- A BIST wait count that kept its value through reset passed every test. The bench now cuts a BIST by `RST_N` in its
  first and in its last eight cycles and checks the full run after them, and the four-state check runs a BIST from
  power-up (89d5f13). The planted fault (`tests/faults/wait_count_unreset.patch`) fails both; the sign-off's fault
  check passes 10 of 10.

The design is **not signed off**. The current release is **1.2**: run signoff-14, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` at the release commit **cdc3c89**, recorded in commits 299bc3c (`runs/signoff-14.rst`, its
layout picture and recorded figures) and 0cc1fa7 (`runs/signoff.csv` as the run wrote it, the pinout from its
database, the power split and the tables against signoff-11), and documented in commit e217524, tagged `v1.2`
(`doc/release.rst`, the integration notes, the specification's measured power and this README); the commit after it
adds run signoff-15. Between cdc3c89 and these commits only `runs/`, `doc/`, this README and the reasons on the
pending list change.

Build provenance. Releases 1.0.1 and 1.1 were built from an empty build folder; release 1.2 was not. Run signoff-14
ran in a build folder that held signoff-13's flow folder, and `make` found every stage up to the clock stage
current by the checksums of its inputs: synthesis to `5_3_fill` are those of run signoff-12 (an empty build folder
at cfb2af2), the clock stage that of run signoff-13 (e301cf1). The ECO, the GDS, the views, the sign-off and the own
checks ran anew at cdc3c89. Run signoff-15 (`runs/signoff-15.rst`) then built the same flow inputs (commit
12a2db0) from an empty build folder: every flow database but the global route's, and the final DEF, are signoff-14's
byte for byte, the GDS differs only in its time stamps, and the sign-off and own checks repeat signoff-14's results.

Release 1.2 is release 1.1's chip, outline, pads and clock gating with three mends of its RTL against the interface
specification. It draws **78.86 mW** on the bench workload at the typical corner, within the 85 mW goal.

- `make signoff` ends **SIGNOFF OPEN**: 29 checks pass, the goals among them (`power_mw` at 85 or less); open is only
  the `routing/top_layer` tool row of the pending list, tried again with this machine's sign-off (version 1.6d).
  Timing closes in func, shift and capture at all three corners on extracted parasitics, DRC is clean and LVS
  matches (20 of 20). Mutants catch 27 of 30 and 19 of 20.
- Every one of the project's own checks passes: the clock report in all nine sessions (worst clock-pin slew 0.140 ns
  at slow, limit 0.150 ns), the reset report, the hold-fixing cells at 2.14%. The test of the own checks fails only
  its pending case.
- `signoff run signoff/lupine.toml --release` on 0cc1fa7, the commit that carries the record, ends **SIGNOFF
  FAIL** with 30 checks passed (38 minutes at 6 jobs): it fails routing alone, on the pending tool row, since a
  release admits no open row, and its record check passes (18 of 18 figures against `runs/signoff.csv`).

Closed in release 1.2:

- The three mends (commit cfb2af2, run function-3): `rmii_rx` clears its SFD search when two low `CRS_DV` samples end
  a runt preamble, so the next frame's leading 00s are skipped again; `rmii_tx` leaves reset with the full 48-cycle
  gap; `host_out` passes the turn from the answers to the records only when a record's header goes out, so a record
  that a port reset drops before its header leaves the turn where it was.
- Directed tests in the chip testbench, written from the specification: `runt_preamble`, `tx_gap_reset` and
  `host_out_turn`. Each fails on its unit before the mend and passes after it; `tx_monitor` checks the 48-cycle gap
  before every frame in every test. The sign-off admits twelve bench runs, so a run may name several tests, each
  after an `RST_N` pulse; the workload run is unchanged.
- The interface specification states the preamble search, the least gap between received frames, the counts of a
  frame without a status slot, the missing FCS, the event order and merging, and how long a `CFG_READ` holds the
  packets behind it; the design specification agrees.
- Layout closure of the mended RTL (runs signoff-12 to signoff-14): a clock gate's repeater takes a nearby logic
  cell's site (cd7171f); the clock trim sets a macro's clock lead again by the sizes on its route (e301cf1, port 1's
  gate-command macro 0.676 to 0.806 ns); the ECO buffers loaded drivers in a neighbour's site, looking within 40 um
  where 20 um has no room (86427b4, 424b664, ce070b7), and runs its buffer step once more on the routed layout's own
  extraction (cdc3c89), which took the last failing endpoint from -0.039 to +0.194 ns.
- `make ci` through `.ci/run` on a clean clone with an empty HOME passes (5 of 5 on e217524, the commit tagged
  `v1.2`; the commit after it changes only `runs/`, `doc/` and this README).

Open:

- A release with the macro pin diodes: signoff-17's layout has the standing of release 1.2 (SIGNOFF OPEN on the tool
  row) and passes `antenna_gds`, but no `--release` run, pinout, power split or release notes were made for it.
- Release 1.2 stays the current release, with its one antenna fault (228 on Metal4). The layout with the diodes
  draws 81.32 mW (signoff-17), 2.46 mW more than release 1.2, all of it on the clock network; within the 85 mW goal.
  The cause was not split out.
- The clock trim of the layout with the diodes had 61 clock nets over the slew target on the extraction of
  `5_3_fill` (signoff-8 and signoff-9: four), 58 of which took a repeater. 31 clock nets have global-route
  guides over three times their half perimeter plus 100 um (for example 1,490 um of guides for a 253 um link,
  0.415 ns at slow); not traced to a cause.
- A macro lead set by an added or removed delay cell is judged on estimates in the trim and only then on the stage's
  own extraction; a lead outside its window there stops the flow at the ECO (three starts did so before 7f1b9d3).
- The 20 um strip along each macro pin edge is a partial blockage at half density, meant for the hold cells of the
  macro inputs, but the detailed placer takes it as a hard blockage: no cell stands in it after legalization
  (checked on the detailed placement of release 1.2's flow), so those cells stand beyond it.
- The bench's twelve runs took 41 s together in one CI run while a flow ran beside it (23 to 33 s alone), over the
  sign-off's 40 s guide, which slows gate simulation and mutants but fails nothing.
- `routing/top_layer`: a tool row. The check counts the 81 ports on the bond pads (TopMetal2) as signal nets above
  Metal5; the project's own check (`make check-signal-layers`) finds no signal shape above Metal5 outside them.
- The own checks' test: the planted IR fault that takes out VDD's TopMetal2 straps reads 1.52% in shift on release
  1.2 and 1.33% on signoff-17, under the 2% limit, so it does not fail (the pending row; the case that also narrows
  the TopMetal1 straps fails as it must, 3.01% and 2.84%).
- Thin margins: setup at slow +0.066 ns (release 1.2; +0.093 ns in signoff-17), and the clock-pin slew at slow
  0.140 ns (0.141 ns) against 0.150 ns in the own clock report. The ECO's setup estimate reads nets that it routes again as better than the extraction does (0.36 ns in
  signoff-12, 0.146 ns in signoff-13); its round on the routed layout's own extraction stands behind it.
- 49 clock nets were over twice their half perimeter at the global route of run route-5 (release 1.1's clock stage),
  mostly tap hops north-south in the channels between the SRAM columns; not counted again on signoff-14's layout.
- Left in the flow: the
  ECO's buffer step looks for room at 20 um and again at 40 um where one look at 40 um gives the same cell; its load
  list holds the pad pins, which the buffer step then skips, so its round on its own extraction always starts; that
  round's extraction loop repeats the clock stage's; its search for room walks every instance (about 6 s a driver).

Release 1.1 (run signoff-11, release commit ffc57e8, record 5da26bc, documented in 5a59dfe, tag `v1.1`) and release
1.0.1 (run signoff-9, commit 5ce5652, record `runs/signoff-9.rst`, documented in 7d91485, tag `v1.0.1`) stay
buildable from their commits, and their figures are in `doc/release.rst`.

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
| `lupine_chip.gds` | `make views` (`make gds`) | pad ring, bond pads, seal ring and fill | signoff-14 |
| `lupine_chip.lef` | `make views` | abstract of the chip | signoff-14 |
| `lupine_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `make views` | slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), func | signoff-14 |
| `lupine_chip.v` | `make views` | netlist without supply pins | signoff-14 |
| `lupine_chip_pg.v` | `make views` | netlist with supply pins and the supply pads | signoff-14 |
| `lupine_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `make views` | one per corner, from the kit's single extraction table | signoff-14 |
| `lupine_chip_func.sdc`, `_shift.sdc`, `_capture.sdc` | `make views` | func, shift, capture, as the sign-off reads them, with propagated clocks | signoff-14 |
| `doc/pinout.rst` | `make pinout HANDOFF_RUN="..."` | all 100 pads in func, shift and capture | signoff-14 (the committed copy) |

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
| `make check-*`, `make test-checks` | The own checks one at a time (hold-buffer units' share, hold-fixing cells' share after the clock-tree repair and final, utilization, power sources, IR, TopMetal2 spacing, antennas on the GDS, signal layers, scan enable) and each against its planted faults; `make check-pinout` writes the pinout into `build/checks/` |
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
