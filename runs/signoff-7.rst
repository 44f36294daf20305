signoff-7: the release build of 1.0
===================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 896bd2d with an empty build
folder: every stage ran from synthesis on, and nothing was taken from an earlier build. No other run shared the
machine until the sign-off's DRC. Against signoff-6 it carries the reset tree net names with ``_net`` and the ECO's
name check (0abcc52), the repeater rule of eco-clock-3 (2c218af), the reroute margin of a trimmed leaf (1a12b79),
dont_touch on the reset trees through the final electrical repair (951b570) and the repeater removal by odb
(17675c8).

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floor plan
     - 54,903 cells after synthesis
     - 2 min
   * - global and detailed placement, reset trees, scan stitching
     - reset trees 5 deep at most; recovery at slow +4.767 ns in func and +4.227 ns in shift (estimated)
     - 8 min
   * - clock tree and repair
     - --
     - 16 min
   * - global and detailed routing, fill
     - no overflow; detailed route with no violation, antennas clean
     - 71 min
   * - ECO
     - clock trim of 13 items (below); test modes: no cell to size on setup and recovery paths, 70 hold endpoints
       below the margin; func: setup -0.619 ns before, +0.125 ns after one round of 33 sized cells (estimated);
       70 hold endpoints of the func and test modes mended with 86 cells; routed with no violation; 14 clock-tree
       fanout buffers given flat names; no net shares its name with an instance
     - 22 min
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 19 min
   * - sign-off
     - SIGNOFF OPEN, 28 checks passed; DRC took most of it
     - 89 min
   * - own checks
     - 1 failed outside the pending lists (clock report); test-checks 18 of 20
     - 45 min

.. image:: ../doc/img/lupine_chip.png
   :width: 500
   :alt: signoff-7's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is signoff-7's GDS, drawn by ``scripts/layout_picture.py``.

Sign-off checks
---------------

Result: SIGNOFF OPEN. Every check passes except mutants (25 of 30, 26 needed; 18 of 20 in control logic, with the
same survivors 4, 13, 17, 24, 29, 94 and 101 as signoff-5 and signoff-6) and routing (the tool row for the 81 ports
on the bond pads), both on the pending list. Both were run again with this machine's signoff 1.6d and fail as
before. The sign-off's verdict line::

  SIGNOFF OPEN lupine (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, record

Excerpt (times are from the start of the sign-off)::

  PASS  parasitics   3 of 3 items passed, 275 s
  PASS  electrical   28 of 28 items passed, 276 s
  PASS  slack        57 of 57 items passed, 281 s
  PASS  clocks       60 of 60 items passed, 598 s
  PASS  gatesim      24 of 24 items passed, 599 s
  PASS  power        5 of 5 items passed, 645 s
  OPEN  routing      4 of 5 items passed, 707 s
  PASS  ir           2 of 2 items passed, 1098 s
  OPEN  mutants      1 of 2 items passed, 1577 s
  PASS  lvs          20 of 20 items passed, 2781 s
  PASS  drc          3 of 3 items passed, 5311 s

The DRC (front, back, wells, density and six extra rule sets) found no violation outside the kit's cells; the check
notes, as for signoff-5, 1,217 markers inside black boxes where a bond pad meets its I/O cell (``Pad.fR_*``), which
it does not count. Its slowest rule set took 79 minutes. Power on the bench workload 129.4 mW (66.8 mW in the clock
trees, 18.6 mW in the pads), static IR 0.76% (9.1 mV) on VDD and 0.60% on VSS, 65,396 placed cells with 1,254,059
um2 of cell area (58.24%), 5.64 m of wire, no router violation, gate-level simulation 24 of 24, equivalence with
``SCAN_EN`` at 0, crossings 13,073.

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
     - +4.986
   * - func
     - hold
     - +0.133
     - +0.089
     - +0.050 (``g_port[5].u_sample_buf`` ``A_BIST_DIN[9]``)
   * - func
     - RMII output setup / hold
     - +0.054 (``RMII4_TXD[1]``) / +3.446
     - +2.496 / +1.144
     - +3.699 / +0.059 (``RMII5_TXD[1]``)
   * - func
     - recovery / removal
     - +0.889 / +0.531
     - +3.165 / +0.295
     - +4.539 / +0.167
   * - shift and capture
     - setup
     - +1.089 (from ``RST_N``)
     - +4.317
     - +6.169
   * - shift and capture
     - recovery (from ``RST_N``)
     - +3.175
     - +5.146
     - +6.410
   * - shift and capture
     - hold
     - +0.133
     - +0.083
     - +0.021 (``g_port[4].u_tx_fifo`` synchronizer)

Against signoff-5, func setup rose from +0.069 to +0.126 ns at slow and the worst hold of all modes went from
+0.005 ns (``RMII5_TX_EN`` at fast) to +0.021 ns (a shift-mode synchronizer input at fast); the RMII output hold at
fast rose from +0.005 to +0.059 ns. RMII output setup at slow fell from +0.185 to +0.054 ns, since the transmit
branch now sits inside its window. The test modes' recovery from ``RST_N`` is +3.175 ns with no ECO sizing
(signoff-5: +0.492 ns after sizing 24 cells on port 5's reset chain).

Clock report
------------

Own clock report on the final layout, nine sessions, with the sign-off's extracted parasitics of this run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Limits missed
     - Note
   * - func, shift, capture at slow
     - 4 each
     - clock-pin slew 0.167 ns at port 4's transmit leaf (``ref_tx_port4_123321``, ``sg13g2_buf_2``) and its
       three registers, against 0.150 ns
   * - func, shift, capture at typical
     - 0
     - worst clock-pin slew 0.128 ns (``CORE_CLK``'s pad output)
   * - func, shift, capture at fast
     - 0
     - --

- Transmit branch 1.501 to 1.527 ns at slow (window 1.47 to 1.67 ns) and 0.641 to 0.651 ns at fast (at least 0.62
  ns): in the window for all six ports (signoff-5: 1.351 to 1.454 and 0.583 to 0.611 ns).
- RMII outputs at the pins: setup +0.054 to +0.167 ns at slow (port 4 the lowest), hold +0.059 to +0.081 ns at fast.
- Port registers: ref_clk's 36 within 0.508 ns of the mean at slow (0.600 allowed; signoff-5: 0.606 ns), host_clk's
  43 within 0.072 ns.
- Macro leads 0.718 to 0.856 ns at slow (window 0.7 to 0.9 ns); insertion at slow: core_clk 3.740 ns mean,
  ref_clk 2.380 ns mean and 2.690 ns at most, host_clk 2.093 ns mean and 2.122 ns at most.
- The ECO trimmed 13 items: the six transmit leaves, the receive leaves of ports 1, 2 and 5, and four clock nets over
  the slew target (a checked repeater on three, smaller loads on one). Every other slew miss of signoff-5 is gone.

The clock report FAILS on the one leaf. The ECO put port 4's transmit leaf at ``sg13g2_buf_2`` behind an
``sg13g2_buf_1`` delay cell (1.526 ns at slow by its own figure), exactly as in signoff-6, although commit 1a12b79
holds the leaf's own net to 0.110 ns (the slew target less the reroute margin). Its three registers lie 160 um apart
along the south pad edge. Read on the ECO's own input, the extracted parasitics of 5_3_fill, the same leaf at
``sg13g2_buf_2`` gives 0.166 ns at its loads (0.099 ns at the tree's ``sg13g2_buf_4``), so on extracted figures the
check would have refused it. In the ECO session the check therefore read other parasitics for that net; the likely
cause, not yet confirmed, is that the size change of the leaf puts its output net back on the placement estimate
that the trim uses for the nets of its delay cells. Two attempts at this leaf (the repeater rule of eco-clock-3 and
the leaf margin of 1a12b79) have missed it; the sign-off's own clock-slew check, at typical, passes with 101.7 ps.

Reset trees
-----------

Own reset report, nine sessions less the test modes' removal (the test constraints declare no hold path from
``RST_N``); extracted parasitics of the sign-off on the final layout, estimated ones at detailed placement (ns):

.. list-table::
   :header-rows: 1

   * - Database
     - Deepest tree
     - Recovery, slow: func / shift / capture
     - Removal, fast: func
   * - detailed placement
     - 5
     - 4.767 / 4.227 / 4.227
     - --
   * - final
     - 5 (limit 5)
     - 0.889 / 3.175 / 3.175
     - 0.167

The func recovery figure is the core reset synchronizer's own output into ``u_clk_rst``'s phase counter, outside the
trees. The ECO's test-mode sessions found no cell to size, and no tree ended deeper than built (signoff-6: three
trees went from 5 to 6 in the final electrical repair, fixed in 951b570). The reset report passes in every mode and
corner.

Own checks
----------

``make signoff``'s own table, after the sign-off (1 failed outside the pending lists):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - hold_share (synthesis, final)
     - pass
     - 5.39%, 4.65% of standard-cell area (limit 8%)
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
     - **FAIL**
     - 4 limits missed at slow in each mode (port 4's transmit leaf, above); 0 at typical and fast
   * - reset_report
     - pass
     - every mode and corner; trees 5 deep
   * - check_chains
     - pass
     - 8 of 8 cases; 16 chains of 623 to 633 flops (1.6%), groups 24.8 to 25.2%
   * - sim_shift, sim_bist
     - pass
     - 16 chains, 10,047 flops, 24 lockup latches, 1,266 cycles, 2 planted faults caught; 12 macros, 5,120
       operations each, 5,138 core cycles, 1 planted fault caught
   * - pinout, latency, xcheck
     - pass
     - 100 pads and 4 supply nets; 130.2 ns, and the planted drain delay fails at 155.2 ns; four-state check
   * - check_tests
     - open (pending), and a second failure
     - 18 of 20 cases. The TopMetal2-only IR case reads 1.20% (the pending row); the narrowed case fails as it
       must. The planted reset chain could not be made: its script disconnects a leaf's input on a reset tree net,
       which the final layout keeps dont_touch since 951b570 (ODB-0372), so the case ends with no verdict line. The
       pending row does not name this one

Release run
-----------

``signoff run signoff/lupine.toml --release -j 6 --out build/signoff/release`` on commit b1b2125 (this run's
recorded figures), on signoff-7's build folder, while ``make signoff`` ran its own checks: 45 minutes. It ends::

  SIGNOFF FAIL lupine (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels

- mutants: 25 of 30 (83.3%, at least 85%), the same survivors; a release admits no open row.
- routing: ``top_layer``, the 81 ports on the bond pads counted as nets above Metal5; the same tool row.
- record: passes, 18 of 18 figures of ``runs/signoff.csv`` within their tolerances.

Noticed and left alone
----------------------

- ``make signoff``'s own table prints, for the clock report, the last line that names a verdict, which is the
  passing fast session ("capture fast: 0 limits missed") beside a FAIL. The result column is right; the figure does
  not show the miss.
- The ECO's sessions read the pre-ECO SPEF with 126 to 130 warnings (STA-1648, STA-1650): the clock-tree fanout
  buffers of the hold-buffer slot clocks carry a ``/`` in their names until the ECO's last step renames them, so
  their nets keep estimated parasitics in the ECO; signoff-6 had the same. The sign-off's own extraction has
  parasitics on every net (parasitics check).
- The ECO's hold repair again puts three or four delay cells on each stage-one input of the host FIFOs'
  synchronizers (-0.75 ns before), as in signoff-6.
