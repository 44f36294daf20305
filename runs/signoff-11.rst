signoff-11: release 1.1
========================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit ffc57e8 in a new worktree with an
empty build folder, started at 01:27 on 29 December: every stage ran from synthesis on, and nothing was taken from
an earlier build. This is the build of release 1.1, the design of release 1.0.1 with the data registers' clocks
gated. Against signoff-10 (the first build of the gated design, taken on at c1d6b2c) its flow carries the clock
trim's repeater placed without counting antenna diodes as loads (c43931a), the ECO's sizing of a clock net's buffer
driver on extracted wires (1f41f41) and the clock stage closing on its own extraction (2612803, run eco-clock-6);
the rest are the own checks' test (98848b5) and documents. No other build shared the machine; a 4-thread study of
the clock-tree repair (run repeat-1) ran beside it until about 01:55.

Every database up to ``4_2_cts_repair.odb`` is signoff-10's byte for byte, and the logs of global and detailed
routing are signoff-10's but for run times (the databases after them differ in bytes only). The release build of
1f41f41, which stopped at its ECO, had the same inputs and differed from ``4_2_cts_repair.odb`` on; run repeat-1
finds the cause. The final DEF is byte for byte that of eco-clock-6's copy of signoff-10, which ran the clock stage
and the ECO of 2612803 from signoff-10's filled layout at 7 threads.

.. image:: signoff-11/layout.png
   :width: 500
   :alt: signoff-11's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is this run's GDS, drawn by ``scripts/layout_picture.py`` at 1,000 pixels with the kit's layer colours;
the README shows it too.

Stages
------

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floor plan, power grid
     - 42,401 cells after synthesis
     - 2 min
   * - global and detailed placement, reset trees, scan stitching
     - 16 chains
     - 6 min
   * - clock tree and repair
     - hold repair: 852 cells listed
     - 9 min
   * - global and detailed routing, fill
     - global route 0 overflow, demand 738,519 gcell edges; hold repair on the global routes: 326 cells listed;
       detailed route with no violation
     - 45 min
   * - clock stage (``6_0_eco_clock``)
     - 70 items on the filled layout's extraction (five transmit branches, 65 clock nets over the slew target);
       round 2 on the extraction of its routed layout: one repeater's net at 0.156 ns, its ``sg13g2_buf_8``
       driver sized to ``sg13g2_buf_16`` (0.110 ns); round 3: nothing left
     - 20 min, 23 with its extractions
   * - ECO
     - the trim judged on a new extraction: nothing missing; before it setup -0.438 ns at slow (func), hold +0.037
       ns at fast; test modes: 15 cells to size, 42 hold endpoints below the margin (worst -0.384 ns, the host
       FIFOs' synchronizer inputs); setup rounds of 25 and 3 cells (42 sized in all) to +0.053 ns estimated; 42
       hold endpoints mended with 50 cells; routed with no violation
     - 19 min, 23 with the extraction and the test-mode sessions
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 10 and 2 min
   * - sign-off
     - SIGNOFF OPEN: 29 passed, routing open on its tool row ``routing/top_layer`` only
     - 70 min
   * - own checks
     - all pass; the test of the own checks fails only its pending case (28 of 29)
     - 37 min

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  placement    3 of 3 items passed, 35 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  antenna      1 of 1 items passed, 66 s
  PASS  grid         11 of 11 items passed, 104 s
  PASS  bench        17 of 17 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  macros       7 of 7 items passed, 141 s
  PASS  crossings    11 of 11 items passed, 148 s
  PASS  parasitics   3 of 3 items passed, 161 s
  PASS  electrical   28 of 28 items passed, 171 s
  PASS  corners      15 of 15 items passed, 192 s
  PASS  slack        57 of 57 items passed, 192 s
  PASS  coverage     3 of 3 items passed, 274 s
  PASS  clocks       60 of 60 items passed, 393 s
  PASS  constrained  26 of 26 items passed, 401 s
  PASS  exceptions   3 of 3 items passed, 416 s
  PASS  sdc          34 of 34 items passed, 443 s
  PASS  gatesim      24 of 24 items passed, 463 s
  PASS  power        5 of 5 items passed, 508 s
  OPEN  routing      4 of 5 items passed, 578 s
  PASS  ir           2 of 2 items passed, 818 s
  PASS  rtl          6 of 6 items passed, 1190 s
  PASS  mutants      2 of 2 items passed, 1229 s
  PASS  lvs          20 of 20 items passed, 1863 s
  PASS  drc          3 of 3 items passed, 4021 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 101 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN lupine (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The verdict is **SIGNOFF OPEN**: 29 checks pass, the three goals among them (``power_mw`` at 85 or less, the die
area and the line rate), and routing is open on its tool row ``routing/top_layer`` only (the 81 ports on the bond
pads, a row of the pending list). The DRC finds no violation outside the kit's cells and, as in signoff-9, notes the
1,217 markers inside black boxes where a bond pad meets its I/O cell. Mutants: 27 of 30 caught (90%), 19 of 20 in
control logic (95%); the survivors are 3, 14 and 23, with 94 in control logic and 101 set aside by the check's rule,
the same as in signoff-10. Coverage 98.9% of lines and 98.8% of branches; gate-level simulation 24 of 24; static IR
0.44% (5.3 mV) at the workload; 94,771 timed endpoints.

.. list-table:: Worst slack per mode and corner (sign-off timing on extracted parasitics, ns; registers and ports)
   :header-rows: 1

   * - Mode
     - Check
     - slow
     - typical
     - fast
   * - func
     - setup
     - +0.049
     - +2.492
     - +3.632
   * - func
     - hold
     - +0.194
     - +0.117
     - +0.059
   * - func
     - recovery / removal
     - +2.540 / +0.733
     - +4.466 / +0.436
     - +5.583 / +0.268
   * - shift
     - setup / hold
     - +0.963 / +0.194
     - +3.352 / +0.114
     - +3.516 / +0.046
   * - capture
     - setup / hold
     - +0.963 / +0.194
     - +3.352 / +0.114
     - +3.516 / +0.046
   * - shift and capture
     - recovery
     - +4.479
     - +6.284
     - +7.310

The worst func setup path runs from a sample writer's record register of port 3 into the host output's push data
(+0.049 ns at slow). The RMII output window holds by +0.053 ns of setup at slow (``RMII3_TX_EN``) and +0.065 ns of
hold at fast (``RMII5_TX_EN``); signoff-9 had +0.102 and +0.059 ns. The worst hold of all modes is +0.046 ns (shift
and capture at fast, a host-input FIFO word into ``cfg_wdata``). Mean clock arrival at slow: core_clk 3.25 ns,
ref_clk 2.26 ns, host_clk 2.06 ns (signoff-9: 3.54, 2.24 and 1.97 ns); worst clock-pin slew at typical 96.2 ps
(limit 150 ps); no slew, load or fanout over its limit.

Own checks
----------

The project's own checks of ``make signoff`` ran after the sign-off in the same worktree and build folder, from
04:33 to 05:10 (37 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-buffer units, synthesis and final
     - pass: 6.07%, 4.96% (limit 8%)
   * - hold-fixing cells after the clock-tree repair, final
     - pass: 1.19% (852 cells), 1.67% (1,228 cells: the clock-tree repair's 852, the global route's 326 and the
       ECO's 50), limit 8%
   * - utilization, power sources, TopMetal2 spacing, signal layers
     - pass: start 49.50%, final 56.50%; the 30 terminal pins; 0 violations; no signal shape above Metal5 outside the
       bond pads
   * - IR at 1.25 times the power
     - pass: shift VDD 0.59%, VSS 0.56% at 1.25 x 68.5 mW; workload VDD 0.82%, VSS 1.00% at 1.25 x 62.9 mW
   * - scan enable
     - pass: 10,045 scan flops and 367 data clock gates take ``SCAN_EN`` through buffers only
   * - clock report
     - pass: 0 limits missed in all nine sessions; worst clock-pin slew 0.140 ns at slow (limit 0.150 ns, at the
       input of the first buffer of port 5's gate-command buffer collar clock); transmit branch 1.498 to 1.562 ns at slow and 0.640 to 0.656 ns at fast;
       ref_clk's 36 port registers within 0.474 ns of the mean of 2.402 ns, host_clk's 43 within 0.338 ns; macro
       leads 0.751 to 0.892 ns at slow
   * - reset report
     - pass: trees 5 deep in every mode and corner; recovery +2.539 ns (func) and +4.479 ns (shift and capture) at
       slow, removal +0.268 ns at fast
   * - scan chains, shift and BIST simulations
     - pass: 8 of 8 chain cases; 16 chains, 10,045 flops, 24 lockup latches, 1,266 cycles, 2 planted faults caught;
       12 macros, 5,120 operations each, 5,138 core cycles, 1 planted fault caught
   * - pinout, internal latency, four-state check
     - pass: 100 pads in three modes (the same pad table as the committed pinout); 130.2 ns (the planted drain delay
       fails at 155.2 ns); pass
   * - test of the own checks
     - open, as on the pending list: 28 of 29 cases; the one that fails is the pending IR case, whose planted fault
       (VDD's TopMetal2 straps taken out) reads 1.74% in shift, under the 2% limit (signoff-10: 1.73%); the case that
       also narrows the TopMetal1 straps fails as it must (3.19%)

``make signoff`` ends with ``0 failed outside the pending lists``.

Power
-----

The sign-off's power check on the bench workload at typical reads **81.07 mW**, against 129.44 mW in signoff-9
(release 1.0.1) and 81.10 mW in signoff-10. The project's split (``make power-split`` on this run's sign-off files,
with the enable duty of each data clock gate from the bench probe) gives 81.05 mW, -0.024% from the sign-off's figure.
Its tables, with every data clock gate and its duty, are in ``signoff-11/power_split.rst``.

Gating: 222 data clock gates in the RTL over 6,539 flops, 64.9% of the 10,071 registers and latches of the final
netlist (7,307 with the 768 flops under the hold buffers' twelve gates of release 1.0.1). The final netlist holds
367 gate cells, counting the hold buffers' gates, the split parts of widely spread gates and the leaf copies of the
receive FIFO gates.

Against signoff-9
-----------------

``make record-compare`` wrote the before-and-after tables from the sign-off folders, power splits, own-check logs
and flow reports of signoff-9 (release 1.0.1) and this run into ``signoff-11/compare.rst`` (253 figures in 14
tables: power by kind, unit, clock domain, tree level, register unit, gate and group; cells, area and wiring; slack by
mode and corner; clock insertion; IR; hold-fixing cells; mutants; the clock report). Two figures have no partner: the
group ``u_cfg_regs/config_addr``, which the gating split into gated groups, and the mutants set aside in control
logic, which signoff-9's check did not list. The main lines:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - signoff-11
   * - power on the workload, total (sign-off)
     - 129.44 mW
     - 81.07 mW
   * - clock network, sequential, combinational, macros, pads
     - 66.78, 41.16, 1.95, 0.91, 18.65 mW
     - 45.75, 14.72, 1.82, 0.13, 18.64 mW
   * - by clock domain: core_clk, ref_clk, host_clk (``runs/signoff-8/power_domains.tcl``)
     - 103.15, 17.93, 8.19 mW
     - 55.29, 18.03, 7.36 mW
   * - clock trees and register clock pins (split)
     - 106.67 mW
     - 57.92 mW
   * - of which leaf buffers and nets, register clock pins
     - 36.54, 39.89 mW
     - 13.71, 12.16 mW
   * - of which group branches to data gates and last buffers
     - 29.71 mW
     - 31.45 mW
   * - cells after synthesis, placed cells, cell area
     - 54,903, 65,396, 1,254,079 um2
     - 42,401, 54,480, 1,188,040 um2
   * - clock-tree cells
     - 4,191
     - 5,361
   * - func setup, slow (registers, RMII outputs)
     - +0.126, +0.102 ns
     - +0.049, +0.053 ns
   * - hold, worst of all modes and corners
     - +0.026 ns
     - +0.046 ns
   * - recovery from ``RST_N``, shift and capture, slow
     - +3.179 ns
     - +4.479 ns
   * - RMII output hold at fast
     - +0.059 ns
     - +0.065 ns
   * - own clock report: limits missed, worst clock-pin slew at slow
     - 0 in nine sessions, 0.139 ns
     - 0 in nine sessions, 0.140 ns
   * - transmit branch at slow, host_clk registers' worst offset
     - 1.501 to 1.527 ns, 0.072 ns
     - 1.498 to 1.562 ns, 0.338 ns
   * - own reset report: depth, removal at fast
     - 5, +0.167 ns
     - 5, +0.268 ns
   * - IR at 1.25 times: workload VDD / VSS, shift VDD / VSS
     - 1.47 / 0.90%, 0.56 / 0.59%
     - 0.82 / 1.00%, 0.59 / 0.56%
   * - hold-fixing cells after the tree repair, final
     - 678, 785 (1.00%)
     - 852, 1,228 (1.67%)
   * - mutants, all and control logic
     - 25 of 30, 18 of 20
     - 27 of 30, 19 of 20

The gates take 48.75 mW out of the clock trees and register clock pins, mostly at the leaves and the clock pins of
the gated registers; the group branches carry 1.74 mW more, since they now reach the 367 gates and their own
buffers. The hold-fixing cells grew by 443, most of them at the global route (326 against 21) and after the
clock-tree repair (852 against 678), with the gated tree; why each repair needs more was not studied.
The worst func setup path, +0.049 ns, is no longer at the RMII outputs; it runs from a sample writer's record into
the host output's push data.

Release run
-----------

``signoff run signoff/lupine.toml --release -j 6 --out build/signoff/release`` on commit 5da26bc, the commit that
first carried this record (with this section, the own checks and the comparison still to be written), the pinout from
this run's database and the ``runs/signoff.csv`` that this run wrote. It ran in a second worktree of 5da26bc whose
build folder is this run's, from 04:35 to 05:10 (36 minutes), beside the own checks::

  FAIL  routing      4 of 5 items passed, 559 s
          fail top_layer: 81 nets above Metal5: BIST_DONE on TopMetal2 at 2216.000 105.000 um, ... [open: tool: ...]
  PASS  drc          3 of 3 items passed, 1264 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 1440 s
  PASS  lvs          20 of 20 items passed, 1995 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 136 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL lupine (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The release admits no open row, so the one pending row of the sign-off, ``routing/top_layer`` (the tool row for the
81 ports on the bond pads), fails it. Every other check passes: the goals (``power_mw`` 81.073 mW), the mutants (27
of 30, 19 of 20) and the record check, 18 of 18 figures of the build against ``runs/signoff.csv``. In a release the
DRC leaves out the kit's six extra rule sets (a design of over 10,000 cells); ``make signoff`` above ran them, with no
violation.

Mutants
-------

The gated RTL changes the mutants that the check draws, so its numbers do not match signoff-9's. The survivors,
judged by reading the RTL (no proof was run on them):

- 3 and 94 (``rtl/sram_512x32.sv``, line 103: ``we_q`` stuck at 0 in ``!we_q``, and ``!we_q`` stuck at 1, both in
  ``macro_bist_ren``): either way the macro's BIST read enable is also high in the march's write cycles, where the
  collar compares nothing.
- 14 (``rtl/sync_2ff.sv``, line 14, a transmit FIFO's second synchronizer stage never reset): the stage takes the
  first stage's reset value on the first clock edge after reset, long before the bench's first frame.
- 23 (``rtl/sample_writer.sv``, line 139, bit 0 of the hold input of ``record``'s multiplexer stuck at 0): that input
  holds ``CLOSING`` (2'd2) whenever the branch runs, whose bit 0 is already 0, so the mutant differs only in the
  unused encoding 2'd3.

Noticed and left alone
----------------------

- Hold repair on the global routes warns that it could not repair every hold check within its margin (RSZ-0064);
  the ECO mends the rest, 42 endpoints with 50 cells, two delay cells on each stage-one input of the host FIFOs'
  synchronizers among them, as in signoff-6 to signoff-10.
- The databases after global and detailed routing differ from signoff-10's in bytes though their logs match but for
  run times; the clock stage and the ECO then wrote the DEF of eco-clock-6's copy, so the difference leaves no mark
  on the layout. Its cause was not looked for.
- The clock stage's second round sized one repeater's driver (``clock_eco_repeat31``, 0.156 ns on the extraction,
  0.110 ns after), as in the trial on signoff-10's copy; its estimate before routing had read 0.064 ns.
