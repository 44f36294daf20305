# Lupine-RTE

Lupine-RTE is a six-port cut-through real-time Ethernet controller. It links a wind-turbine converter's control
unit to its six power stacks over 100 Mb/s RMII: each port receives sample frames, checks their 16-byte segments
by CRC-16 one at a time and stores them in a 512x32 sample buffer, and sends its stack a cyclic setpoint frame
from a double-banked 512x32 gate-command buffer. The host reaches everything over one 16-bit valid/ready stream
each way. The chip is built in IHP SG13G2 with a 100-pad ring, a 120 MHz core and twelve SRAM macros.

<img src="doc/img/lupine_chip.png" width="500" alt="Chip layout: seal ring, pad ring with bond pads, core with fill, twelve SRAMs in four rows">

The picture is the GDS of run signoff-5 (seal ring, the 100 pads with their bond pads, the core grid and fill,
the twelve SRAMs in four rows of three), drawn by `scripts/layout_picture.py`.

## Targets and results

The design is **not signed off**: the last complete sign-off ends SIGNOFF OPEN, not PASS. Figures are from
signoff-5, the full `make signoff` at commit f4821b6 (record `runs/signoff-5.rst`), unless a row names another run;
the later full build signoff-6 is summed up under Status. Timing is the
sign-off's, on parasitics extracted from the final layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, func, slow / typical / fast | >= 0 at 8.333 ns | +0.069 / +2.575 / +3.747 ns | signoff-5, f4821b6 |
| Hold, func, slow / typical / fast | >= 0 | +0.175 / +0.110 / +0.005 ns (fast: RMII5_TX_EN at the pin) | signoff-5, f4821b6 |
| Setup and recovery, shift and capture, slow | >= 0 | +0.492 ns | signoff-5, f4821b6 |
| Hold, shift and capture, worst corner | >= 0 | +0.024 ns (fast) | signoff-5, f4821b6 |
| RMII output window (pin timing) | 13.0 / -2.0 ns | setup +0.185 ns slow, hold +0.005 ns fast | signoff-5, f4821b6 |
| Slew, load and fanout (Liberty limits, fanout 8) | none over | none over at any corner or mode | signoff-5, f4821b6 |
| Clock-pin slew, typical (sign-off) | <= 150 ps | none over | signoff-5, f4821b6 |
| REF_CLK and HOST_CLK insertion | <= 3.5 ns | ref_clk 2.24 ns, host_clk 1.97 ns mean arrival at slow (sign-off) | signoff-5, f4821b6 |
| Own clock report (slew at slow, leads, transmit branch, port registers) | windows of the specification | open: transmit branch 1.351 to 1.454 ns at slow (window from 1.47) and 0.583 to 0.611 ns at fast (from 0.62); port 2 receive pad registers 0.606 ns off the mean (0.600); 5 clock pins up to 0.184 ns at slow; macro leads 0.729 to 0.840 ns and insertion within their windows | signoff-5, f4821b6 (own check) |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS 20 of 20, antennas clean | signoff-5, f4821b6 |
| Static IR, workload (sign-off) | <= 1.6% | 0.76% (9.1 mV) at 129.4 mW | signoff-5, f4821b6 |
| Static IR, 1.25x power, per rail | <= 2% | shift: VDD 0.54%, VSS 0.58% at 1.25 x 65.0 mW; workload: VDD 1.46%, VSS 0.93% at 1.25 x 111.6 mW | signoff-5, f4821b6 (own check) |
| TopMetal2 5 um rule | 0 | 0 violations | signoff-5, f4821b6 (own check) |
| Hold buffers | < 8% of cell area | 5.39% synthesis, 4.66% final | signoff-5, f4821b6 (own check) |
| Scan groups and chains | <= 30% a group, chains within 5% | groups 24.8 to 25.2%; 16 chains of 623 to 633 flops (1.6%), 10,047 flops, 24 lockup latches; shift simulation of every flop and latch passes | signoff-5, f4821b6 |
| Die and core | square, 52% start or pad ring | 2,660 um die (goal: 7,075,600 um2), 1,949.76 x 1,946.70 um core, 52.0% start, 58.1% final | signoff-5, f4821b6 |
| Cell count | about 33,000 planned | 54,903 after synthesis, 65,478 placed (cell area 1,250,417 um2) | signoff-5, f4821b6 |
| Power, bench workload (typical) | none set | 129.4 mW, of which 66.7 mW in the clock trees and 18.6 mW in the pads | signoff-5, f4821b6 |
| Line rate, six ports both ways | 100% | 100% | signoff-5 (bench) |
| Segment latency | <= 150 ns | 130.2 ns inside the chip (`make latency`, the check that holds the limit); 241.3 ns at the pins, an upper bound only, since the pins do not show the sample-buffer write | signoff-5 |
| Coverage | 90% lines and branches | 98.8% lines, 98.6% branches | signoff-5, f4821b6 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-5, f4821b6 |

## Status

The design is **not signed off**, and release 1.0 has not been built yet. The last complete sign-off is signoff-5
(`make signoff` from a clean checkout of commit f4821b6, record `runs/signoff-5.rst`), which ends SIGNOFF OPEN:
every check of the sign-off passes but two, both on the pending list. Timing closes in every mode at every corner on
extracted parasitics, DRC is clean and LVS matches. The table above is that run's.

signoff-6 (`make signoff` at commit 3145923 from an empty build folder, record `runs/signoff-6.rst`) was meant as
the release build and is not one. The reset tree stage named each net it created after its buffer, which the
sign-off's Verilog netlist of the final layout cannot hold, so rtl, structure, equivalence, crossings, power, IR and
the final gate-level simulation stopped on the first clash and the parasitics check failed on the 1,698 reset
nets. What it did judge before the session ended:

- func setup +0.255 ns at slow (signoff-5: +0.069), hold +0.056 ns at fast, RMII output hold +0.059 ns at fast
  (signoff-5: +0.005) and setup +0.054 ns at slow; shift and capture setup +1.723 ns with no ECO sizing (signoff-5:
  +0.492 ns after sizing 24 cells on port 5's reset chain);
- electrical, clocks, grid, macros, placement and antennas pass, LVS matches (20 of 20), and mutants stay at 25
  of 30 with the same survivors; DRC had not finished when the session ended (all but one of its rule sets with the same results as signoff-5's
  clean run);
- on a copy of its final database with the clashing nets renamed, the checks that the clash had stopped pass
  (gate-level simulation 24 of 24, equivalence, crossings, parasitics, power 129.4 mW, IR 0.76%);
- own clock report: transmit branch 1.500 to 1.526 ns at slow and 0.641 to 0.651 ns at fast, in its window;
  port registers within 0.510 ns of ref_clk's mean; 4 clock pins at 0.167 ns at slow (one trimmed leaf), none at
  typical or fast;
- reset report: trees 5 deep at placement and 6 on the final layout (limit 5), recovery +5.995 ns in the test modes.

Fixed after signoff-6 and in no full run yet: the net names and a check in the ECO that stops on a name clash
(0abcc52), the clock trim's repeater rule, which passes every mode and corner of the own clock report on
signoff-5's layout (run eco-clock-3, 2c218af), the reroute margin for a trimmed leaf (1a12b79), the reset trees
kept dont_touch through the final electrical repair (951b570), and the removal of a repeater that does not fit
(17675c8).

Open:

- Release 1.0: one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from an empty build folder at a commit that
  carries the fixes above, then `signoff run signoff/lupine.toml --release` on the commit that records it.
- Mutants: 25 of 30 (26 needed). The pending row separates the check's fixed proof limit (a tool row) from the
  survivors that a bench at the pins cannot reach, and names `make sim-bist` as the own check for survivor 29.
- `routing/top_layer`: a tool row. The check counts the 81 ports on the bond pads (TopMetal2) as signal nets above
  Metal5; the project's own check (`make check-signal-layers`) finds no signal shape above Metal5.
- The own checks' test: the planted IR fault without VDD's TopMetal2 straps reads 1.20% on signoff-5 and does not
  fail; the stronger case fails at 2.58%.
- The own clock report and the new reset report are no longer on the pending list. signoff-6 missed both (above),
  and the fixes that address them have been judged on signoff-5's layout and at placement only.

Closed in this pass: the specification now gives the measured size of signoff-5 against its first estimate (54,903
cells after synthesis), and the benches check the BIST length exactly (5,138 core cycles from the first edge that
samples `BIST_START`). The reset nets are built as balanced trees after global placement (run reset-1: depth 12 to
4 and shift recovery +0.141 to +4.158 ns at placement), and `fixed_flops` has its reason in `flow/README.rst`.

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
| `lupine_chip.gds` | `make views` (`make gds`) | pad ring, bond pads, seal ring and fill | signoff-5 |
| `lupine_chip.lef` | `make views` | abstract of the chip | signoff-5 |
| `lupine_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `make views` | slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), func | signoff-5 |
| `lupine_chip.v` | `make views` | netlist without supply pins | signoff-5 |
| `lupine_chip_pg.v` | `make views` | netlist with supply pins and the supply pads | signoff-5 |
| `lupine_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `make views` | one per corner, from the kit's single extraction table | signoff-5 |
| `lupine_chip_func.sdc`, `_shift.sdc`, `_capture.sdc` | `make views` | func, shift, capture, as the sign-off reads them, with propagated clocks | signoff-5 |
| `doc/pinout.rst` | `make pinout HANDOFF_RUN="..."` | all 100 pads in func, shift and capture | signoff-5 (the committed copy) |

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
