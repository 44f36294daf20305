# Lupine-RTE

Lupine-RTE is a six-port cut-through real-time Ethernet controller. It links a wind-turbine converter's control
unit to its six power stacks over 100 Mb/s RMII: each port receives sample frames, checks their 16-byte segments
by CRC-16 one at a time and stores them in a 512x32 sample buffer, and sends its stack a cyclic setpoint frame
from a double-banked 512x32 gate-command buffer. The host reaches everything over one 16-bit valid/ready stream
each way. The chip is built in IHP SG13G2 with a 100-pad ring, a 120 MHz core and twelve SRAM macros.

<img src="doc/img/lupine_chip.png" width="500" alt="Chip layout: seal ring, pad ring with bond pads, core with fill, twelve SRAMs in four rows">

The picture is the GDS of run signoff-9, the build of release 1.0.1 (commit 5ce5652; seal ring, the 100 pads with
their bond pads, the core grid and fill, the twelve SRAMs in four rows of three), drawn by `scripts/layout_picture.py`.

## Targets and results

The design is **not signed off**: release 1.0.1 ends SIGNOFF OPEN, not PASS. Figures are from run signoff-9, the
build of release 1.0.1: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of the release commit
5ce5652 with an empty build folder (record `runs/signoff-9.rst`, committed in 239bb8f). Timing is the sign-off's, on
parasitics extracted from the final layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, func, slow / typical / fast | >= 0 at 8.333 ns | +0.126 / +3.348 / +4.985 ns at registers | signoff-9, 5ce5652 |
| Hold, func, slow / typical / fast | >= 0 | +0.133 / +0.089 / +0.050 ns (fast: a BIST data input of port 5's sample buffer) | signoff-9, 5ce5652 |
| Setup and recovery, shift and capture, slow | >= 0 | setup +1.092 ns (lockup latches +2.872 ns), recovery from `RST_N` +3.179 ns, no ECO sizing | signoff-9, 5ce5652 |
| Hold, shift and capture, worst corner | >= 0 | +0.026 ns (fast, a host-input register) | signoff-9, 5ce5652 |
| RMII output window (pin timing) | 13.0 / -2.0 ns | setup +0.102 ns slow (`RMII4_TXD[1]`), hold +0.059 ns fast (`RMII5_TXD[1]`) | signoff-9, 5ce5652 |
| Slew, load and fanout (Liberty limits, fanout 8) | none over | none over at any corner or mode | signoff-9, 5ce5652 |
| Clock-pin slew, typical (sign-off) | <= 150 ps | none over; 81.2 ps at most | signoff-9, 5ce5652 |
| REF_CLK and HOST_CLK insertion | <= 3.5 ns | ref_clk 2.24 ns, host_clk 1.97 ns mean arrival at slow (sign-off) | signoff-9, 5ce5652 |
| Own clock report (slew at slow, leads, transmit branch, port registers) | windows of the specification | passes in all nine sessions: worst clock-pin slew 0.139 ns at slow; transmit branch 1.501 to 1.527 ns at slow and 0.637 to 0.651 ns at fast, receive registers within 0.484 ns of the mean, macro leads 0.718 to 0.856 ns | signoff-9, 5ce5652 (own check) |
| Reset trees (own reset report) | depth <= 5, recovery and removal >= 0 | 5 deep; recovery from `RST_N` +3.179 ns in shift and capture at slow, removal +0.167 ns at fast, no ECO sizing | signoff-9, 5ce5652 (own check) |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS 20 of 20, antennas clean | signoff-9, 5ce5652 |
| Static IR, workload (sign-off) | <= 1.6% | 0.76% (9.1 mV) at 129.4 mW | signoff-9, 5ce5652 |
| Static IR, 1.25x power, per rail | <= 2% | shift: VDD 0.56%, VSS 0.59% at 1.25 x 65.4 mW; workload: VDD 1.47%, VSS 0.90% at 1.25 x 111.7 mW | signoff-9, 5ce5652 (own check) |
| TopMetal2 5 um rule | 0 | 0 violations | signoff-9, 5ce5652 (own check) |
| Hold-fixing cells (hold repairs after the clock tree, on the global routes and in the ECO) | < 8% of cell area | 1.00% final (785 cells: func 700, shift 52, capture 33), 0.89% after the clock-tree repair (678 cells) | signoff-9, 5ce5652 (own check) |
| Hold-buffer units (six `u_hold_buffer`) | < 8% of cell area | 5.39% synthesis, 4.65% final | signoff-9, 5ce5652 (own check) |
| Scan groups and chains | <= 30% a group, chains within 5% | 16 chains of 623 to 633 flops (1.6%), 10,047 flops, 24 lockup latches; chain check 8 of 8 cases; shift simulation of every flop and latch passes, 2 planted faults caught | signoff-9, 5ce5652 |
| Die and core | square, 52% start or pad ring | 2,660 um die (goal: 7,075,600 um2), 1,949.76 x 1,946.70 um core, 52.0% start, 58.2% final | signoff-9, 5ce5652 |
| Cell count | about 33,000 planned | 54,903 after synthesis, 65,396 placed (cell area 1,254,079 um2) | signoff-9, 5ce5652 |
| Power, bench workload (typical) | none set | 129.4 mW: clock trees 66.8, sequential 41.2, combinational 2.0, macros 0.9, pads 18.6 mW; by domain core_clk 103.2, ref_clk 17.9, host_clk 8.2 mW | signoff-9, 5ce5652 |
| Line rate, six ports both ways | 100% | 100% | signoff-9 (bench) |
| Segment latency | <= 150 ns | 130.2 ns inside the chip (`make latency`, the check that holds the limit; the planted drain delay fails at 155.2 ns); 241.3 ns at the pins, an upper bound only, since the pins do not show the sample-buffer write | signoff-9 |
| Coverage | 90% lines and branches | 98.8% lines, 98.6% branches | signoff-9, 5ce5652 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-9, 5ce5652 |

## Status

The design is **not signed off**. The current release is **1.0.1**: run signoff-9, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of the release commit **5ce5652** with an empty build folder, recorded
in commit 239bb8f (`runs/signoff-9.rst` and the pinout; the run wrote `runs/signoff.csv` anew with signoff-8's
figures, so its content did not change) and documented in commit **7d91485**
(`doc/release.rst`, the integration notes and this README; tagged `v1.0.1` when it was made, though a tag may not
come through to a copy of the repository, as `v1.0` did not). Between 5ce5652 and 7d91485, and in this README's
later naming of 7d91485, only `runs/`, `doc/` and this README change.

- `make signoff` ends **SIGNOFF OPEN**: 28 checks pass; open are only the two rows of the pending list, mutants (25
  of 30, 26 needed) and the `routing/top_layer` tool row. Timing closes in func, shift and capture at all three
  corners on extracted parasitics, DRC is clean and LVS matches (20 of 20).
- Every one of the project's own checks in its table passes: the clock report in all nine sessions, the reset
  report, and the hold-fixing cells at 1.00% (785 cells, the ECO's 86 among them) after the clock-tree repair's
  0.89%. The test of the own checks fails only its pending case (23 of 24).
- `signoff run signoff/lupine.toml --release` on 239bb8f, the commit that carries the record, ends **SIGNOFF
  FAIL** with 29 checks passed (38 minutes at 6 jobs): it fails mutants and routing, the same two rows, since a
  release admits no open row, and its record check passes (18 of 18 figures against `runs/signoff.csv`).
- The final DEF is byte for byte signoff-8's (932b6c1), and so is every figure of the sign-off and of the own
  checks but the hold-fixing share, which signoff-8 read as 0.91% without the ECO's cells (a list bug, fixed in
  dfa0efb). Release 1.0 (run signoff-7, commit 896bd2d, documented at f503865; its tag did not come through to
  this repository) is replaced.

Closed in release 1.0.1 (each judged first on its own run, then in signoff-8 and signoff-9 from empty build folders):

- The clock trim: its slew measure read only load pins of use SIGNAL, so it read 0 ns at every register clock pin
  and kept port 4's transmit leaf too small (0.167 ns of clock slew at slow in release 1.0). It now reads every load
  pin, runs in a stage of its own that is routed and extracted again, and the ECO judges it on that extraction
  against the clock report's limits before its repairs (run eco-clock-5). The leaf-size floor of 6fba716 is dropped.
- Flat names for the clock stage's fanout and slew buffers and their nets: 0 STA-1648/1650/1652 warnings in the ECO
  (260 in release 1.0).
- Hold-fixing cells listed by each hold repair under the names of the cells made, and checked under 8%
  (`hold_fix_share`, on the clock-tree repair's database and the final one), beside the hold-buffer units' share
  (`hold_share`); the specification states both and the reason for `HOLD_SEGMENTS` = 1.
- Stamps on the content of every product of the flow, with relative paths: nothing to redo after a move or a new
  checkout, synthesis and every later stage after an RTL change (run stamps-1; signoff-9's worktree, moved after
  the run, lists nothing to redo).
- The planted reset chain of the own checks' test fails as it must (depth 8 of 5).

Open:

- Mutants: 25 of 30 (26 needed). The pending row separates the check's fixed proof limit (a tool row) from the
  survivors that a bench at the pins cannot reach, and names `make sim-bist` as the own check for survivor 29.
- `routing/top_layer`: a tool row. The check counts the 81 ports on the bond pads (TopMetal2) as signal nets above
  Metal5; the project's own check (`make check-signal-layers`) finds no signal shape above Metal5. Tried again with
  signoff 1.6d on signoff-9's layout (`--only routing`): the same 81 ports fail, so the row stays.
- The own checks' test: the planted IR fault that takes out VDD's TopMetal2 straps reads 1.20% in shift, under the
  2% limit, so it does not fail (the pending row; the case that also narrows the TopMetal1 straps fails as it must).

Since release 1.0.1, main holds the work towards release 1.1, which gates the data registers' clocks to bring the
bench workload's power from 129.4 mW to 85 mW or less (a `[[goal]]` on `power_mw` in `signoff/lupine.toml`). It is
**not released**: no release run (one commit, an empty build folder, the whole of `make signoff`) has finished.

The first build of the gated design through to the GDS and views is run signoff-10 (`runs/signoff-10.rst`): from
an empty build folder at d321873, taken on in the same folder at d63663b and c1d6b2c after two fixes of the ECO
stage, whose stamps left every earlier stage as it was. Its figures, from the sign-off's power, parasitics,
electrical, slack and clocks checks (`signoff run --only`, beside the whole run):

- **Power on the bench workload at typical: 81.10 mW** (release 1.0.1: 129.44 mW): clock network 45.78 mW,
  sequential 14.72 mW, combinational 1.82 mW, macros 0.13 mW, pads 18.64 mW. The project's split gives 81.08 mW,
  with 57.95 mW in clock trees and register clock pins (release 1.0.1: 106.7 mW). The goal of 85 mW is met in this
  build, and the whole sign-off's goals check passes it (below).
- Timing closes in func, shift and capture at every corner on extracted parasitics: func setup +0.053 ns at slow,
  hold +0.050 ns at fast; shift and capture setup +0.819 ns at slow, hold +0.045 ns at fast. No slew, load or
  fanout over its limit; clock-pin slew at typical 96.2 ps at most; mean insertion at slow ref_clk 2.27 ns,
  host_clk 2.06 ns.
- The whole sign-off of that build ends **SIGNOFF OPEN**: 29 checks pass, the goals among them (`power_mw` at 85
  or less), DRC, LVS 20 of 20, IR, antennas, gate-level simulation 24 of 24, equivalence, crossings, coverage and
  mutants (27 of 30, 19 of 20); only routing is open, on its `routing/top_layer` tool row.
- Its own checks, run after that landing in the same worktree and build folder: all pass but two. The clock report
  misses 0.151 ns of clock slew at slow at one clock-trim repeater's input (limit 0.150 ns; next worst 0.140 ns),
  in each mode, and the test of the own checks fails two planted cases that no longer fit the gated design beside
  its pending one. Fixed in c43931a (an antenna diode no longer places a repeater) and 98848b5 (the planted
  utilization fault is larger; the cut report keeps its mutants table). `runs/signoff.csv` is that of release
  1.0.1.

A release build of 1f41f41 (from an empty build folder, 21:31 on 28 December) stopped at the ECO: its global route
differed from signoff-10's (demand 735,821 against 738,519 gcell edges, 371 hold cells against 326) although
every input was the same, and on the extraction of its routed clock stage four clock nets were over the slew target
(0.151 to 0.233 ns) where the trim's estimates from placement had read 0.073 ns or less (run eco-clock-6). Since
2612803 the clock stage extracts its own routed layout, judges it as the ECO does and trims again what is still
over the target, for up to four rounds, and a repeater takes over only the far loads. On copies of both layouts
(signoff-10's and the stopped release build's) the third round found nothing left, and the own clock report on
their final layouts passes in all nine sessions (worst clock-pin slew 0.140 and 0.148 ns at slow; run
eco-clock-6). No release build of 2612803 has run yet.

Work of release 1.1 before that build (runs cts-3, cts-4 and route-5):

- 222 new data clock gates (`sg13g2_slgcp_1`, `SCE` on `SCAN_EN`) over 6,539 flops in `cfg_regs`, the memory
  collars, the FIFO storage words, the frame encoder, the segment decoders and the host units, each on exactly the
  load condition of release 1.0.1, with hold assertions in the RTL that every bench run executes and a planted
  wrong enable for each unit (`tests/faults/gate_*.patch`, eight of eight in the sign-off's fault check). The
  locked bench passes all twelve runs (`scripts/bench.sh`), coverage passes, and the mutants check passes (27 of
  30, 19 of 20), so its pending row is gone. Crossings, equivalence, structure and the gate-level bench pass on the
  scan-stitched netlist (`signoff run --only`, not a full run). Synthesis: 40,202 cells and 922,064 um2 (release
  1.0.1: 50,823 and 1,016,804 um2).
- The split of signoff-9's power by unit, clock-tree level and register group (`make power-split`, run power-1),
  which chose the groups.
- The clock stage (version 13): gates tapped in batches with shared routes, the tree balanced with gated registers
  counted at their gate, widely spread gates split, the receive FIFO gates copied down to leaf runs, macro routes
  ending at the halo's edge; at the clock tree the own clock report passes in all nine sessions (run cts-4).
- Global route (run route-5): the gated tree's first full trial stopped on one Metal2 overflow at an SRAM's pin
  edge, and a full Metal3 in the band between the middle SRAM rows sent 52 clock nets far round the SRAM rows (up
  to 4.0 mm for 0.4 mm), which cost 1,014 hold cells and left -0.691 ns of setup after the repair on the global
  routes (the build of 7ee0e7f, which then stopped at its ECO). Metal2 and Metal3 are now cut 60% and 35%: 0 overflow, 326 hold cells, +0.078 ns. 49 clock nets are still over
  twice their half perimeter, mostly tap hops north-south in the channels between SRAM columns (open).
- ECO fixes found by signoff-10: a clock gate's repeater goes next to the gate (amid its loads, the weak gate kept
  the long wire and missed the slew limit on the extraction), and the test modes' cells to size are looked up
  through the timer (the ECO stopped on a generate-block name on the first test-mode sizing any build needed).
- `make ci` on a clean clone with an empty HOME: 5 passed in 13.5 minutes (e1d6307).

Also since release 1.0.1 (commit b87bdc3, not in a full run yet): the own check `pinout` of `make signoff` rewrote
`doc/pinout.rst` in the checkout without a run name, so a checkout was not clean after `make signoff` (seen in
signoff-9). It now writes `build/checks/pinout.rst` (`make check-pinout`); on signoff-9's layout it writes the same
pad table and leaves the checkout clean. The committed pinout is written with `make pinout HANDOFF_RUN=...`.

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
| `lupine_chip.gds` | `make views` (`make gds`) | pad ring, bond pads, seal ring and fill | signoff-9 |
| `lupine_chip.lef` | `make views` | abstract of the chip | signoff-9 |
| `lupine_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `make views` | slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), func | signoff-9 |
| `lupine_chip.v` | `make views` | netlist without supply pins | signoff-9 |
| `lupine_chip_pg.v` | `make views` | netlist with supply pins and the supply pads | signoff-9 |
| `lupine_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `make views` | one per corner, from the kit's single extraction table | signoff-9 |
| `lupine_chip_func.sdc`, `_shift.sdc`, `_capture.sdc` | `make views` | func, shift, capture, as the sign-off reads them, with propagated clocks | signoff-9 |
| `doc/pinout.rst` | `make pinout HANDOFF_RUN="..."` | all 100 pads in func, shift and capture | signoff-9 (the committed copy) |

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
