signoff-9: release 1.0.1
========================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 5ce5652 in a new worktree with an
empty build folder: every stage ran from synthesis on, and nothing was taken from an earlier build. This is the
build of release 1.0.1. Against signoff-8 (932b6c1) it carries only:

- the ECO's list of hold-fixing cells by the names of the cells made, a stop of the writing stage on a listed name
  that the database does not hold, and the check's failure on such a name (dfa0efb, run hold-list-1);
- wording of the check's log (f9c4152) and documents.

The stages gave signoff-8's results in every figure that they log, and the final DEF (``build/flow/db/6_1_eco.def``)
is byte for byte signoff-8's and hold-list-1's (``cmp``), so the sign-off's figures are signoff-8's; what changed is
the own check of the hold-fixing cells, which now counts the ECO's 86 cells. No other run shared the machine during
this one but ``make ci`` on a clean clone of the same commit (its first 11 minutes, during synthesis, placement and
the start of the clock tree) and the power split of this record (4 threads, after the sign-off's power check).

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floor plan, power grid
     - 54,903 cells after synthesis
     - 2 min
   * - global and detailed placement, reset trees, scan stitching
     - --
     - 5 min
   * - clock tree and repair
     - hold repair: 678 cells listed (func)
     - 12 min
   * - global and detailed routing, fill
     - hold repair on the global routes: 21 cells listed (func); detailed route with no violation
     - 43 min
   * - clock stage (``6_0_eco_clock``)
     - 13 items trimmed on the filled layout's extraction (below); routed and filled with no violation
     - 8 min with the extraction before it
   * - ECO
     - the trim judged on the new extraction: 0 items; test modes: no cell to size, 70 hold endpoints below the
       margin; func setup -0.619 ns before, +0.102 ns after one round of 33 sized cells (estimated); 70 hold
       endpoints of the func and test modes mended with 86 cells (listed: 52 shift, 33 capture, 1 func); routed
       with no violation; no fanout buffer with a hierarchical name, no net named as an instance
     - 16 min with the extraction and the test-mode sessions
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 14 min
   * - sign-off
     - SIGNOFF OPEN, 28 checks passed; DRC took most of it
     - 62 min
   * - own checks
     - 0 failed outside the pending lists; the test of the own checks open on its pending case only
     - 33 min

.. image:: ../doc/img/lupine_chip.png
   :width: 500
   :alt: signoff-9's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is signoff-9's GDS, drawn by ``scripts/layout_picture.py``; it is byte for byte the picture of
signoff-8's GDS (the two GDS files differ only in their header's date).

Sign-off checks
---------------

Result: SIGNOFF OPEN. Every check passes except mutants (25 of 30, 26 needed; 18 of 20 in control logic, with the
same survivors 4, 13, 17, 24, 29, 94 and 101 as signoff-5 to signoff-8) and routing (the tool row for the 81 ports
on the bond pads), both on the pending list. The sign-off's verdict line::

  SIGNOFF OPEN lupine (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, record

Excerpt (times are from the start of the sign-off)::

  PASS  parasitics   3 of 3 items passed, 250 s
  PASS  electrical   28 of 28 items passed, 252 s
  PASS  slack        57 of 57 items passed, 256 s
  PASS  clocks       60 of 60 items passed, 482 s
  PASS  power        5 of 5 items passed, 485 s
  PASS  gatesim      24 of 24 items passed, 504 s
  OPEN  routing      4 of 5 items passed, 561 s
  PASS  ir           2 of 2 items passed, 738 s
  OPEN  mutants      1 of 2 items passed, 1204 s
  PASS  lvs          20 of 20 items passed, 1900 s
  PASS  drc          3 of 3 items passed, 3696 s

The DRC (front, back, wells, density and six extra rule sets) found no violation outside the kit's cells; it notes,
as before, 1,217 markers inside black boxes where a bond pad meets its I/O cell (``Pad.fR_*``), which it does not
count. Static IR 0.76% (9.1 mV) on VDD and 0.60% (7.2 mV) on VSS; 65,396 placed cells with 1,254,079 um2 of cell
area (58.24%); 5.64 m of wire and 532,417 vias, no router violation; gate-level simulation 24 of 24; equivalence with
``SCAN_EN`` at 0; crossings 13,073; clock-pin slew at typical 81.2 ps at most; mean insertion at slow ref_clk 2.24 ns
and host_clk 1.97 ns. Every figure of the sign-off's report is signoff-8's, but for the checks' times (the machine
ran about a fifth slower in every stage and check than in signoff-8). The recorded figures (``--record``, 16 in
``runs/signoff.csv``) are signoff-8's to the last digit, so the file's content did not change: setup slack
0.102349 ns (the RMII output), hold slack 0.026155 ns, power 129.44 mW, cell area 1.25408e+06 um2.

.. list-table:: Worst slack per check, mode and corner (sign-off timing, ns)
   :header-rows: 1

   * - Mode
     - Check
     - slow
     - typical
     - fast
   * - func
     - setup
     - +0.126 (``u_cfg_regs`` ``bank_data[7]``)
     - +3.348
     - +4.985
   * - func
     - hold
     - +0.133
     - +0.089
     - +0.050 (``g_port[5].u_sample_buf`` ``A_BIST_DIN[9]``)
   * - func
     - RMII output setup / hold
     - +0.102 (``RMII4_TXD[1]``) / +3.446
     - +2.525 / +1.144
     - +3.708 / +0.059 (``RMII5_TXD[1]``)
   * - func
     - recovery / removal
     - +0.889 / +0.531
     - +3.165 / +0.295
     - +4.539 / +0.167
   * - shift and capture
     - setup
     - +1.092 (from ``RST_N``)
     - +4.320
     - +6.170
   * - shift and capture
     - recovery (from ``RST_N``)
     - +3.179
     - +5.149
     - +6.412
   * - shift and capture
     - hold
     - +0.133
     - +0.083
     - +0.026 (``u_host_in`` ``header_type[1]``)

Port paths, worst over the three corners in func (sign-off timing): RMII inputs setup +6.473 ns (fast, ``RMII3_CRS_DV``)
and hold +0.576 ns (slow, ``RMII0_RXD[1]``); RMII outputs setup +0.102 ns (slow, ``RMII4_TXD[1]``) and hold +0.059
ns (fast, ``RMII5_TXD[1]``); host inputs setup +9.464 ns and hold +0.506 ns (slow); host outputs setup +3.879 ns
(slow) and hold +2.073 ns (fast).

These are signoff-8's figures. Against release 1.0 (signoff-7) the RMII output setup at slow rose from +0.054 to
+0.102 ns (port 4's transmit leaf at ``sg13g2_buf_4`` instead of ``sg13g2_buf_2``) and the worst test-mode hold
from +0.021 to +0.026 ns; func setup and hold, the RMII output hold and the recovery figures are those of signoff-7
within 0.005 ns.

Clock report
------------

Own clock report on the final layout, nine sessions, with the sign-off's extracted parasitics of this run:
**0 limits missed in every mode and corner** (``clock_report PASS``), with signoff-8's figures in every line.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Limits missed
     - Worst clock-pin slew
   * - func, shift, capture at slow
     - 0 each
     - 0.139 ns (``ref_group2_port2_1_1_root_524021/A``), limit 0.150 ns
   * - func, shift, capture at typical
     - 0 each
     - 0.128 ns (``CORE_CLK``'s pad output), limit 0.150 ns
   * - func, shift, capture at fast
     - 0 each
     - 0.086 ns, no limit at this corner

- Transmit branch 1.501 to 1.527 ns at slow (window 1.47 to 1.67 ns) and 0.637 to 0.651 ns at fast (at least 0.62
  ns); port 4's transmit leaf is ``sg13g2_buf_4`` behind ``sg13g2_buf_1`` (1.508 to 1.509 ns at slow).
- RMII outputs at the pins (own report, with derates): setup +0.102 ns at slow (``RMII4_TXD[1]``), hold +0.059 ns at
  fast.
- Port registers: ref_clk's 36 within 0.484 ns of the mean at slow (0.600 allowed; signoff-7: 0.508 ns), host_clk's
  43 within 0.072 ns.
- Macro leads 0.718 to 0.856 ns at slow (window 0.7 to 0.9 ns); insertion at slow: core_clk 1.198 to 3.984 ns (mean
  3.740), ref_clk 1.842 to 2.690 ns (mean 2.380), host_clk 2.021 to 2.122 ns (mean 2.093); at fast 0.515 to 1.726,
  0.780 to 1.175 and 0.862 to 0.906 ns.
- Lockup latches at most 32 um from their launching flops; the 1,320 REF_CLK registers inside their bands.

Reset trees
-----------

Own reset report on the final layout with the sign-off's extracted parasitics, six sessions (the test constraints
declare no removal path from ``RST_N``): 10,073 registers on 40 roots, deepest tree 5 of 5 in every session;
recovery at slow +0.889 ns in func (the core reset synchronizer into ``u_clk_rst``'s phase counter, outside the
trees), +3.179 ns in shift and capture; removal at fast +0.167 ns in func. ``reset_report PASS`` in every mode and
corner, with no ECO sizing.

Hold-fixing cells
-----------------

The lists that the hold repairs wrote, and the two checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells listed
     - Mode
     - In the final database (``hold_fix_final``)
   * - clock-tree repair
     - 678 ``sg13g2_dlygate4sd3_1``
     - func
     - 678, 11,071.5 um2 (0.88%)
   * - repair on the global routes
     - 21
     - func
     - 21, 342.9 um2 (0.03%)
   * - ECO
     - 86 (52 shift, 33 capture, 1 func)
     - by the endpoint's worst mode
     - 86, 1,135.8 um2 (0.09%)

- ``hold_fix_cts`` on the clock-tree repair's database: PASS, 0.89% (678 cells, 11,071 um2).
- ``hold_fix_final``: PASS, **1.00%** of the 1,254,079 um2 of standard cells without fill, decap and taps, in 785
  cells (12,550 um2): func 700 cells, 11,421.6 um2 (0.91%); shift 52, 627.8 um2 (0.05%); capture 33, 500.8 um2
  (0.04%); 0 listed cells not in the database. These are the figures of run hold-list-1 (the ECO of dfa0efb on a
  copy of signoff-8's layout); signoff-8's own check read 0.91% without the ECO's 86 cells.
- The hold-buffer units (``hold_share``): 5.39% at synthesis, 4.65% final.

Power
-----

The sign-off's power check on the bench workload at the typical corner: 129.44 mW, of which clock trees 66.78 mW,
sequential 41.16 mW, combinational 1.95 mW, macros 0.91 mW and pads 18.65 mW (internal 95.22 mW, switching 34.20
mW, leakage 0.02 mW); its activity comes from a run without cell delays, so glitch power is left out.

The split by clock domain is the project's (``signoff-8/power_domains.tcl``, run again on this run's database, SPEF
and activity: the same libraries, the sign-off's
typical SPEF and workload activity, func constraints; a register, latch, clock gate or macro goes by the clock at
its clock pin, a clock-tree cell by the clock that it carries, any other cell by the launching clock of the data at
its output). It gives 129.42 mW in all, the sign-off's total, and signoff-8's split to the last digit:

.. list-table:: Power by clock domain (typical, bench workload)
   :header-rows: 1

   * - Domain
     - Cells
     - Power (mW)
     - Share
   * - ``core_clk``
     - 50,864
     - 103.15
     - 79.7%
   * - ``ref_clk``
     - 6,582
     - 17.93
     - 13.9%
   * - ``host_clk``
     - 1,633
     - 8.19
     - 6.3%
   * - several clocks
     - 3,401
     - 0.15
     - 0.1%
   * - none (fill, taps, decap, constants)
     - 133,333
     - 0.00
     - 0.0%

The pads (18.65 mW) are counted in their domains.

Own checks
----------

``make signoff``'s own table, after the sign-off (0 failed outside the pending lists; ``make signoff`` took 195 minutes in all):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - hold_share_synth, hold_share_final
     - pass
     - 5.39%, 4.65% of standard-cell area (limit 8%)
   * - hold_fix_cts
     - pass
     - 0.89% of standard-cell area in 678 hold-fixing cells (11,071 um2), limit 8%
   * - hold_fix_final
     - pass
     - 1.00% of standard-cell area in 785 hold-fixing cells (12,550 um2), limit 8%
   * - utilization
     - pass
     - start 51.99%, final 58.24%
   * - power_sources
     - pass
     - the 30 terminal pins of the database
   * - ir_shift, ir_workload (1.25 times the power)
     - pass
     - VDD 0.56%, VSS 0.59% at 65.4 mW; VDD 1.47%, VSS 0.90% at 111.7 mW (limit 2% per rail)
   * - tm2_spacing, signal_layers, scan_enable
     - pass
     - 0 violations; no signal shape above Metal5 outside the bond pads; 10,047 scan flops take SCAN_EN through
       buffers only
   * - clock_report
     - pass
     - 0 limits missed in every mode and corner
   * - reset_report
     - pass
     - every mode and corner; trees 5 deep
   * - check_chains
     - pass
     - 8 of 8 cases
   * - sim_shift, sim_bist
     - pass
     - 16 chains, 10,047 flops, 24 lockup latches, 1,266 cycles, 2 planted faults caught; 12 macros, 5,120
       operations each, 5,138 core cycles, 1 planted fault caught
   * - pinout, latency, xcheck
     - pass
     - 100 pads and 4 supply nets; 130.2 ns, and the planted drain delay fails at 155.2 ns; four-state check
   * - check_tests
     - open (pending)
     - 23 of 24 cases. The TopMetal2-only IR case reads 1.20% (the pending row); the narrowed case fails as it
       must (2.58%); the planted reset chain fails as it must (depth 8 of 5); the hold-fixing cases: the final
       database passes at 1.00%, a planted repair at a tenth of the cell area fails at 10.00%, a missing list
       fails, and a list naming 7,680 cells that the database does not hold fails

Pending list
------------

``signoff/pending`` at 5ce5652, each row still covering a failure of this run:

- ``lupine:mutants`` (tool part and the reach of a bench at the pins): 25 of 30, 18 of 20, the same seven survivors.
- ``lupine:routing:top_layer`` (tool): the 81 ports on the bond pads counted as nets above Metal5.
- ``check_tests``: the planted IR fault without VDD's TopMetal2 straps reads 1.20%, under the 2% limit.

There is no ``tb/pending``.

ECO log excerpt
---------------

``build/flow/logs/eco_clock_stage.log`` and ``eco.log``, with the lines of each mended endpoint left out; 0
STA-1648, STA-1650 or STA-1652 warnings in the clock stage, the four test-mode sessions, the four extraction
sessions and the ECO (signoff-7's ECO: 260). The lines are signoff-8's but for the list's path::

  clock trim: 13 items: {tx 0} {tx 1} {tx 2} {tx 3} {tx 4} {tx 5} {rx 1} {rx 2} {rx 5} {slew {u_core/g_port\[2\].u_hold_buffer/last_clk}} {slew {u_core/g_port\[2\].u_hold_buffer/slot_clk}} {slew core_group0_west0_root_023381} {slew core_group1_band0_1_0_0_root_123492}
  clock trim: transmit port 0: 1.427 ns slow, 0.607 ns fast -> sg13g2_buf_1 and leaf sg13g2_buf_16: 1.519 ns slow, 0.644 ns fast
  clock trim: transmit port 1: 1.379 ns slow, 0.587 ns fast -> sg13g2_buf_1 and leaf sg13g2_buf_16: 1.524 ns slow, 0.650 ns fast
  clock trim: transmit port 2: 1.377 ns slow, 0.596 ns fast -> sg13g2_buf_2 and leaf sg13g2_buf_8: 1.517 ns slow, 0.657 ns fast
  clock trim: transmit port 3: 1.458 ns slow, 0.612 ns fast -> sg13g2_buf_2 and leaf sg13g2_buf_8: 1.527 ns slow, 0.642 ns fast
  clock trim: transmit port 4: 1.401 ns slow, 0.592 ns fast -> sg13g2_buf_1 and leaf sg13g2_buf_4: 1.504 ns slow, 0.636 ns fast
  clock trim: transmit port 5: 1.362 ns slow, 0.587 ns fast -> sg13g2_buf_2 and leaf sg13g2_buf_8: 1.524 ns slow, 0.657 ns fast
  clock trim: receive port 1: earliest 1.840 ns, at least 1.877 ns -> sg13g2_buf_2 and leaf sg13g2_buf_8: 1.909 ns
  clock trim: receive port 2: earliest 1.765 ns, at least 1.877 ns -> sg13g2_buf_1 and leaf sg13g2_buf_4: 1.908 ns
  clock trim: receive port 5: earliest 1.803 ns, at least 1.877 ns -> sg13g2_buf_2 and leaf sg13g2_buf_8: 1.902 ns
  clock trim: clock net u_core/g_port\[2\].u_hold_buffer/last_clk: slew 0.146 ns -> repeater clock_eco_repeat1 (sg13g2_buf_8): 0.083 ns
  clock trim: clock net u_core/g_port\[2\].u_hold_buffer/slot_clk: slew 0.151 ns -> loads clkbuf_0_u_core\/g_port\[2\].u_hold_buffer\/slot_clk: 0.075 ns
  clock trim: clock net core_group0_west0_root_023381: slew 0.277 ns -> repeater clock_eco_repeat2 (sg13g2_buf_8): 0.061 ns
  clock trim: clock net core_group1_band0_1_0_0_root_123492: slew 0.230 ns -> repeater clock_eco_repeat3 (sg13g2_buf_8): 0.064 ns
  clock trim judged on the extraction of 6_0_eco_clock: nothing missing
  before the ECO: setup -0.619 ns at slow, hold 0.040 ns at fast, 0.110 ns at slow
  setup ECO round 1: 33 cells sized, worst slack 0.102 ns
  hold ECO: 70 endpoints below 0.05 ns in the func and test modes
  hold ECO: 70 endpoints mended with 86 cells, 0 left:
  hold-fixing cells of eco: 86 listed in /work/rel9/build/flow/reports/hold_cells_eco.txt
  after the ECO, before routing: setup 0.102 ns at slow, hold 0.028 ns
  ECO: targeted

Release run
-----------

``signoff run signoff/lupine.toml --release -j 6 --out build/signoff/release`` on commit 239bb8f, the commit
that carries this record (with this section still to be written) and the pinout from this run's database; its
``runs/signoff.csv`` is the one that this run wrote, and the README and release notes were renewed after it. In
this run's worktree (moved to ``/work/rel9m``) and build folder, from 23:35 to 00:13 (38 minutes)::

  FAIL  routing      4 of 5 items passed, 577 s
          fail top_layer: 81 nets above Metal5: BIST_DONE on TopMetal2 at 2216.000 105.000 um, ... and 76 more [open: tool: ...]
  PASS  drc          3 of 3 items passed, 1205 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  FAIL  mutants      1 of 2 items passed, 1312 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
  PASS  lvs          20 of 20 items passed, 2225 s
  PASS  faults       2 of 2 items passed, 46 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL lupine (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels

The release admits no open row, so the two pending rows fail it: mutants (25 of 30, 26 needed) and
``routing/top_layer`` (the tool row for the ports on the bond pads). Every other check passes, the record check
among them (18 of 18 figures of the build against ``runs/signoff.csv``: setup slack 0.10235 ns, hold slack 0.026155
ns, power 129.44 mW and the rest). In a release the DRC leaves out the kit's six extra rule sets (a design of over
10,000 cells); ``make signoff`` above ran them, with no violation.

Stamps after the run
--------------------

After ``make signoff`` ended, ``git worktree move /work/rel9 /work/rel9m`` (the build folder moves with the worktree)
and ``make -n synth floorplan place scan-stitch cts route finish eco gds views`` in the moved worktree: the stamp
recipes ran (9 seconds) and nothing else was listed, so no stage or product would be redone.

Noticed and left alone
----------------------

- The own check ``pinout`` of ``make signoff`` writes ``doc/pinout.rst`` in the checkout without a run name, so the
  worktree is no longer clean after ``make signoff``; the committed pinout was written again with ``make pinout
  HANDOFF_RUN=...`` from this run's database. The check's output was not moved to the build folder, since the code
  of the release commit stays as it is.
- The ECO's hold repair again puts three delay cells on each stage-one input of the host FIFOs' synchronizers
  (-0.750 ns before, the capture mode's figure), as in signoff-6 to signoff-8.
- Every stage and check took about a fifth longer than in signoff-8 (routing 43 against 38 minutes, DRC 3,696
  against 2,947 seconds) with identical results; ``make ci`` on a clean clone of the same commit shared the
  machine only for the first 11 minutes, so the cause (the machine's speed or load) was not measured.
