signoff-3: full make signoff after the register change and the fitted RC
========================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit d3e8b1a (a work tree of its own
beside the main checkout, sharing the build folder). Every stage was rebuilt from synthesis. The RTL holds the
register change on the paths across the core (commits 3da1b9b and 7710b89), the BIST collar release (ff7d8ff) and
the bench of this pass; the flow takes its layer RC from ``flow/rc.tcl`` and repeats the electrical repair at
global route (rc-1). The clock-tree work of cts-2, the sign-off extraction for the views and the ECO (3d3bdeb) and
the RTL follow-ups of efa4107 came later and are not in this run.

First attempt. The run first stopped at global route on 16 overflow, horizontal on Metal3 (4) and Metal5 (11) in
the middle channel at x = 1,166 um, where the encoder's header and the register banks' buses meet, at 28% total
usage::

  Metal3          629171        238561           37.92%             1 /  0 /  4
  Metal5         1072306        231393           21.58%             2 /  0 / 11
  Error: global_route.tcl, 50 global route leaves 16 overflow

The layer adjustments went from 0.5 to 0.45 on Metal3 and from 0.15 to 0.1 on Metal4 and Metal5 (d3e8b1a), and the
second attempt, whose figures follow, routed with no overflow (24.2% usage).

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to scan stitching
     - 10,035 scan flops in 16 chains of 622 to 633 (1.8%), 28 lockup latches; 53.8% at placement
     - 7 min
   * - clock tree and repair
     - core_clk -0.005 ns, ref_clk +0.017 ns estimated with the fitted RC
     - 11 min
   * - global route and repair
     - overflow 0; electrical repair passes found 657, 60 and 13 pins over a limit, then 58 and 0 after the antenna
       repair; core_clk -0.158 ns estimated (one endpoint, ``host_in`` to a refusal counter)
     - 18 min
   * - detailed route
     - 0 router violations, antennas clean
     - 31 min
   * - ECO
     - setup -0.225 ns to +0.127 ns by sizing 8 cells, 225 hold endpoints mended with 336 delay cells (on SPEF with
       the typical C at every corner, see below)
     - 13 min
   * - GDS, views
     - fill densities Activ 36.2%, Metal1 to Metal5 35 to 54%
     - 13 min

Result: SIGNOFF FAIL with 25 checks passed. The only failed item is the pending row ``lupine:electrical``, under
which nothing failed any more, and which was removed after the run; without it the verdict is SIGNOFF OPEN on
slack, clocks, routing (the tool row) and mutants. Against signoff-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (881dda3)
     - signoff-3 (d3e8b1a)
   * - core_clk setup, func, slow / typical / fast (ns)
     - -2.090 (122 endpoints) / +2.186 / +3.704
     - -0.218 (6 endpoints) / +2.519 / +3.647
   * - setup, shift and capture, slow (ns)
     - -1.424 (``RST_N`` to 25 counter bits)
     - +0.591
   * - hold, worst of all modes and corners (ns)
     - +0.026
     - +0.019 (shift, fast)
   * - RMII outputs, setup slow / hold fast (ns)
     - +0.081 / +0.044
     - +0.093 / +0.029
   * - pins over slew / load / fanout limits, slow
     - 670 / 268 / 13
     - 0 / 0 / 0 at every corner and mode
   * - clock-pin slew, typical (sign-off)
     - 1,870 ps, six lockup latches
     - 292.6 ps worst (a write-data register of port 0's sample buffer), 6 pins over
   * - cells after synthesis, cell area
     - 52,512, 1,122,372 um2
     - 54,896, 1,210,120 um2 (57.1% of the core)
   * - signal wire
     - 5,174 mm
     - 5,481 mm
   * - power on the bench workload, IR drop (sign-off)
     - 96.4 mW, 0.60%
     - 108.2 mW, 0.65% (7.8 mV)
   * - DRC, LVS
     - 0, 20 of 20
     - 0, 20 of 20

The remaining setup misses are one long wire plus logic each, all at the slow corner in func::

  -0.218  u_core/u_host_out/data_select[3]  ->  u_core/u_host_out/push_data[29]
  -0.080  u_core/u_host_in/cfg_addr[4]       ->  u_core/u_cfg_regs/counter[636]
  -0.048  u_core/u_host_in/cfg_port[0]       ->  u_core/u_cfg_regs/config_data[62]
  -0.017  u_core/u_cfg_regs/swap_pending[1]  ->  u_core/u_host_in/gc_refused[2]

The select flops of the first stood at ``host_out``, so the path crossed the core to the AND gates at the read
register and back. Commit efa4107 takes the select from each port's acknowledge, which places it at the port, and
counts a refused swap a cycle after its command. The ECO of this run still read SPEF with the typical corner's C at
every corner (12% low at slow), so it saw +0.127 ns where the sign-off found -0.218 ns; commit 3d3bdeb makes it
extract as the sign-off does. Neither is in this run.

Own checks (``make signoff``'s own table):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - hold_share (synthesis, final)
     - pass
     - 5.39%, 4.88% of standard-cell area (limit 8%)
   * - utilization
     - pass
     - start 52.00%, final 57.09%
   * - power_sources
     - pass
     - the 30 terminal pins of the database
   * - ir_shift, ir_workload (1.25 times the power)
     - pass
     - VDD 0.61%, VSS 0.54% at 61.5 mW; VDD 1.86%, VSS 1.04% at 90.9 mW (limit 2% per rail)
   * - tm2_spacing, signal_layers, scan_enable
     - pass
     - 0 violations; no signal shape above Metal5; 10,035 scan flops take SCAN_EN through buffers only
   * - clock_report
     - open (pending)
     - see below
   * - check_chains
     - FAIL
     - the chains pass (16, 10,035 flops, 28 lockup latches); two planted faults of its test failed, see below
   * - sim_shift, sim_bist
     - pass
     - 16 chains, 10,035 flops, 28 lockup latches, 1,266 cycles, 2 planted faults caught; 12 macros, 5,120
       operations each, 5,140 core cycles, 1 planted fault caught
   * - pinout, latency, xcheck
     - pass
     - 100 pads and 4 supply nets; 130.2 ns, and the planted drain delay fails; four-state check
   * - check_tests
     - open (pending)
     - 16 of 18 cases; the TopMetal2-only IR case reads 1.25% (listed) and the narrowed case 2.45%, which
       fails as it must; the planted utilization case failed as it should but not with the text the test
       expected ("start 53.", from signoff-2's 50.5% start; now 54.63%), so the test now matches the core size
       it reports

The clock report of this run (the script of d3e8b1a, extracted parasitics):

- ``REF_CLK`` and ``HOST_CLK`` insertion within 3.5 ns at every corner (the sign-off's mean arrivals at slow: ref
  2.23 ns, host 1.95 ns; signoff-2: 3.715 ns at a lockup latch).
- Transmit branch: 15 RMII transmit registers of ports 0, 1, 2, 4 and 5 read 1.405 to 1.469 ns at slow, under the
  1.47 ns window, and nine read 0.609 to 0.615 ns at fast, under 0.62 ns; the pin timing above still passes.
- Macro leads: the sample buffers of ports 0 and 5 at 0.995 and 1.024 ns (window 0.7 to 0.9 ns).
- Clock slew: 21 misses at typical in each mode, up to 0.531 ns at buffers of the core group 0 tree and 0.298 ns at
  a group 3 trunk buffer; 17 at slow in func. This script reads buffer and gate pins, which the sign-off does not.

Run cts-2 (commit 5c29120) rebuilt the tree for these misses on estimated parasitics; it is not in this run.

Chain-check test. ``mixed`` could not be planted, because its chain walk stopped at a buffer that the electrical
repair had put on a scan net, and ``crowded`` moved 500 flops onto group 3, which is now the smallest group, so
that group stayed under 30% and the check rejected the fault for its mixed groups instead. The test now follows any
buffer on the scan path (scan loads first) and moves 700 flops; on this run's stitched database it then passes all
eight cases (``tests/scan/check_chains.sh``, run by hand after the sign-off).

IR fault cases. The planted case that takes out VDD's TopMetal2 straps still reads under 2% on the routed grid: the
TopMetal1 straps alone carry the shift load with most of the limit to spare, so the grid's margin lies in its two
top metals. The case that narrows the TopMetal1 straps to an eighth on top of that reads 2.16% on signoff-2's grid
and fails as it must.

Checks
------

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items passed
     - Failed items (first two)
   * - lock
     - pass
     - 2 of 2
     - --
   * - design
     - pass
     - 14 of 14
     - --
   * - bench
     - pass
     - 17 of 17
     - --
   * - coverage
     - pass
     - 3 of 3
     - --
   * - mutants
     - OPEN
     - 1 of 2
     - all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/lupine/signoff/lupine/mutants/mutants.csv
   * - gatesim
     - pass
     - 24 of 24
     - --
   * - size
     - pass
     - 2 of 2
     - --
   * - equiv
     - pass
     - 6 of 6
     - --
   * - rtl
     - pass
     - 6 of 6
     - --
   * - structure
     - pass
     - 7 of 7
     - --
   * - crossings
     - pass
     - 11 of 11
     - --
   * - frozen
     - n/a
     - 0 of 0
     - nothing to judge
   * - placement
     - pass
     - 3 of 3
     - --
   * - macros
     - pass
     - 7 of 7
     - --
   * - grid
     - pass
     - 11 of 11
     - --
   * - routing
     - OPEN
     - 4 of 5
     - top_layer: 81 nets above Metal5: BIST_DONE on TopMetal2 at 2216.000 105.000 um, BIST_FAIL on TopMetal2 at 2296.000 105.000 um, BIST_START on TopMetal2 at 2136.000 105.000 
   * - antenna
     - pass
     - 1 of 1
     - --
   * - power
     - pass
     - 5 of 5
     - --
   * - ir
     - pass
     - 2 of 2
     - --
   * - drc
     - pass
     - 3 of 3
     - --
   * - lvs
     - pass
     - 20 of 20
     - --
   * - corners
     - pass
     - 15 of 15
     - --
   * - parasitics
     - pass
     - 3 of 3
     - --
   * - slack
     - OPEN
     - 56 of 57
     - setup/func/slow_1p08V_125C: -0.21791 ns (at least 0), u_core/u_host_out/data_select[3]$_DFF_PN0_/Q to u_core/u_host_out/push_data[29]$_DFF_PN0_/D; 6 of 21121 endpoints miss, by 0.454 ns in
   * - clocks
     - OPEN
     - 57 of 60
     - slew/func/typ_1p20V_25C: 292.62 ps (at most 150), u_core/g_port[0].u_sample_buf/wdata_q[6]$_DFF_PN0_/CLK; 6 of 10065 pins over; slew/shift/typ_1p20V_25C: 292.62 ps (at most 150), u_core/g_port[0].u_sample_buf/wdata_q[6]$_DFF_PN0_/CLK; 6 of 10065 pins over; and 1 more
   * - electrical
     - FAIL
     - 28 of 29
     - pending/*: nothing fails under the pending row lupine:electrical: remove the row
   * - sdc
     - pass
     - 34 of 34
     - --
   * - constrained
     - pass
     - 26 of 26
     - --
   * - exceptions
     - pass
     - 3 of 3
     - --
   * - rebuilt
     - n/a
     - 0 of 0
     - nothing to judge
   * - levels
     - n/a
     - 0 of 0
     - nothing to judge
   * - goals
     - pass
     - 2 of 2
     - --
   * - faults
     - pass
     - 2 of 2
     - --
   * - record
     - n/a
     - 0 of 0
     - nothing to judge

Worst setup and hold path of each mode and corner
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check/mode/corner
     - Verdict
     - Worst slack and path
   * - recovery/func/slow_1p08V_125C
     - pass
     - 0.98774 ns (at least 0), u_core/u_clk_rst/port_release[3]$_DFF_PN0_/Q to u_core/g_port[3].u_tx_fifo/storage[101]$_DFFE_PN0P_/RESET_B
   * - output_setup/func/slow_1p08V_125C
     - pass
     - 0.092526 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII3_TXD[0]
   * - setup/func/slow_1p08V_125C
     - fail
     - -0.21791 ns (at least 0), u_core/u_host_out/data_select[3]$_DFF_PN0_/Q to u_core/u_host_out/push_data[29]$_DFF_PN0_/D; 6 of 21121 endpoints miss, by 0.454 ns in all
   * - removal/func/slow_1p08V_125C
     - pass
     - 0.68149 ns (at least 0), u_core/u_clk_rst/g_port[1].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[1].u_tx_fifo/u_wr_gray_sync/stage1[2]$_DFF_PN0_/RESET_B
   * - hold/func/slow_1p08V_125C
     - pass
     - 0.1541 ns (at least 0), u_core/g_port[5].u_gc_buf/wdata_q[6]$_DFF_PN0_/Q to u_core/g_port[5].u_gc_buf/u_macro/A_BIST_DIN[6]
   * - output_hold/func/slow_1p08V_125C
     - pass
     - 3.3609 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/func/slow_1p08V_125C
     - pass
     - 2.811 ns (at least 0), u_core/g_port[0].u_sample_buf/wdata_q[6]$_DFF_PN0_/CLK
   * - recovery/func/typ_1p20V_25C
     - pass
     - 3.7687 ns (at least 0), u_core/u_clk_rst/u_core_rst_sync/stage2$_DFF_PN0_/Q to u_core/u_clk_rst/phase[0]$_DFF_PN0_/RESET_B
   * - output_setup/func/typ_1p20V_25C
     - pass
     - 2.5188 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII3_TXD[0]
   * - setup/func/typ_1p20V_25C
     - pass
     - 2.9076 ns (at least 0), u_core/u_host_out/data_select[3]$_DFF_PN0_/Q to u_core/u_host_out/push_data[29]$_DFF_PN0_/D
   * - removal/func/typ_1p20V_25C
     - pass
     - 0.37631 ns (at least 0), u_core/u_clk_rst/g_port[1].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[1].u_tx_fifo/u_wr_gray_sync/stage1[2]$_DFF_PN0_/RESET_B
   * - hold/func/typ_1p20V_25C
     - pass
     - 0.10867 ns (at least 0), u_core/g_port[5].u_gc_buf/wdata_q[6]$_DFF_PN0_/Q to u_core/g_port[5].u_gc_buf/u_macro/A_BIST_DIN[6]
   * - output_hold/func/typ_1p20V_25C
     - pass
     - 1.0976 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/func/typ_1p20V_25C
     - pass
     - 3.1691 ns (at least 0), u_core/g_port[0].u_sample_buf/wdata_q[6]$_DFF_PN0_/CLK
   * - recovery/func/fast_1p32V_m40C
     - pass
     - 5.2301 ns (at least 0), u_core/u_clk_rst/u_core_rst_sync/stage2$_DFF_PN0_/Q to u_core/u_clk_rst/phase[0]$_DFF_PN0_/RESET_B
   * - output_setup/func/fast_1p32V_m40C
     - pass
     - 3.7188 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII3_TXD[0]
   * - setup/func/fast_1p32V_m40C
     - pass
     - 3.6469 ns (at least 0), u_core/g_port[4].u_hold_buffer/slot_word2[19]$_DFF_PN0_/Q to scan_1_364_lockup/D
   * - removal/func/fast_1p32V_m40C
     - pass
     - 0.18895 ns (at least 0), u_core/u_clk_rst/g_port[2].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[2].u_rmii_rx/locked$_DFFE_PN0P_/RESET_B
   * - hold/func/fast_1p32V_m40C
     - pass
     - 0.055211 ns (at least 0), u_core/u_host_in/gc_refused[3]$_DFF_PN0_/Q to u_core/u_cfg_regs/counter[611]$_DFFE_PN0P_/D
   * - output_hold/func/fast_1p32V_m40C
     - pass
     - 0.02907 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/func/fast_1p32V_m40C
     - pass
     - 3.4436 ns (at least 0), u_core/g_port[0].u_sample_buf/wdata_q[6]$_DFF_PN0_/CLK
   * - recovery/shift/slow_1p08V_125C
     - pass
     - 0.59076 ns (at least 0), RST_N to u_core/g_port[3].u_tx_fifo/storage[135]$_DFFE_PN0P_/RESET_B
   * - setup/shift/slow_1p08V_125C
     - pass
     - 0.63714 ns (at least 0), u_core/u_host_in/cfg_addr[4]$_DFFE_PN0P_/Q to u_core/u_cfg_regs/counter[636]$_DFFE_PN0P_/D
   * - output_setup/shift/slow_1p08V_125C
     - pass
     - 21.49 ns (at least 0), u_core/u_cfg_regs/local_mac[18]$_DFFE_PN0P_/Q to HOST_OUT_DATA[14]
   * - hold/shift/slow_1p08V_125C
     - pass
     - 0.027551 ns (at least 0), HOST_IN_DATA[15] to u_core/u_cfg_regs/counter[355]$_DFFE_PN0P_/SCD
   * - output_hold/shift/slow_1p08V_125C
     - pass
     - 4.6051 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/shift/slow_1p08V_125C
     - pass
     - 4.0729 ns (at least 0), u_core/u_clk_rst/phase[0]$_DFF_PN0_/CLK
   * - recovery/shift/typ_1p20V_25C
     - pass
     - 4.3638 ns (at least 0), RST_N to u_core/g_port[3].u_tx_fifo/storage[135]$_DFFE_PN0P_/RESET_B
   * - setup/shift/typ_1p20V_25C
     - pass
     - 3.1044 ns (at least 0), u_core/g_port[5].u_rmii_tx/txd[1]$_DFF_PN0_/Q to scan_5_590_lockup/D
   * - output_setup/shift/typ_1p20V_25C
     - pass
     - 25.114 ns (at least 0), u_core/u_cfg_regs/local_mac[18]$_DFFE_PN0P_/Q to HOST_OUT_DATA[14]
   * - hold/shift/typ_1p20V_25C
     - pass
     - 0.10867 ns (at least 0), u_core/g_port[5].u_gc_buf/wdata_q[6]$_DFF_PN0_/Q to u_core/g_port[5].u_gc_buf/u_macro/A_BIST_DIN[6]
   * - output_hold/shift/typ_1p20V_25C
     - pass
     - 2.6154 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/shift/typ_1p20V_25C
     - pass
     - 4.4202 ns (at least 0), u_core/u_clk_rst/phase[0]$_DFF_PN0_/CLK
   * - setup/shift/fast_1p32V_m40C
     - pass
     - 3.3315 ns (at least 0), u_core/g_port[5].u_rmii_tx/txd[1]$_DFF_PN0_/Q to scan_5_590_lockup/D
   * - recovery/shift/fast_1p32V_m40C
     - pass
     - 6.5425 ns (at least 0), RST_N to u_core/g_port[3].u_tx_fifo/storage[101]$_DFFE_PN0P_/RESET_B
   * - output_setup/shift/fast_1p32V_m40C
     - pass
     - 26.917 ns (at least 0), u_core/u_cfg_regs/counter[704]$_DFFE_PN0P_/Q to HOST_OUT_DATA[13]
   * - hold/shift/fast_1p32V_m40C
     - pass
     - 0.018852 ns (at least 0), u_core/g_port[4].u_rx_fifo/storage[34]$_DFFE_PN0P_/Q to u_core/g_port[4].u_seg_decoder/in_word[0]$_DFFE_PN0P_/D
   * - output_hold/shift/fast_1p32V_m40C
     - pass
     - 1.7142 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/shift/fast_1p32V_m40C
     - pass
     - 4.6344 ns (at least 0), u_core/u_clk_rst/phase[0]$_DFF_PN0_/CLK
   * - recovery/capture/slow_1p08V_125C
     - pass
     - 0.59076 ns (at least 0), RST_N to u_core/g_port[3].u_tx_fifo/storage[135]$_DFFE_PN0P_/RESET_B
   * - setup/capture/slow_1p08V_125C
     - pass
     - 0.63717 ns (at least 0), u_core/u_host_in/cfg_addr[4]$_DFFE_PN0P_/Q to u_core/u_cfg_regs/counter[636]$_DFFE_PN0P_/D
   * - output_setup/capture/slow_1p08V_125C
     - pass
     - 23.145 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/slow_1p08V_125C
     - pass
     - 0.1541 ns (at least 0), u_core/g_port[5].u_gc_buf/wdata_q[6]$_DFF_PN0_/Q to u_core/g_port[5].u_gc_buf/u_macro/A_BIST_DIN[6]
   * - output_hold/capture/slow_1p08V_125C
     - pass
     - 4.605 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/capture/slow_1p08V_125C
     - pass
     - 4.0729 ns (at least 0), u_core/u_clk_rst/phase[0]$_DFF_PN0_/CLK
   * - recovery/capture/typ_1p20V_25C
     - pass
     - 4.3638 ns (at least 0), RST_N to u_core/g_port[3].u_tx_fifo/storage[135]$_DFFE_PN0P_/RESET_B
   * - setup/capture/typ_1p20V_25C
     - pass
     - 3.1043 ns (at least 0), u_core/g_port[5].u_rmii_tx/txd[1]$_DFF_PN0_/Q to scan_5_590_lockup/D
   * - output_setup/capture/typ_1p20V_25C
     - pass
     - 26.1 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/typ_1p20V_25C
     - pass
     - 0.10867 ns (at least 0), u_core/g_port[5].u_gc_buf/wdata_q[6]$_DFF_PN0_/Q to u_core/g_port[5].u_gc_buf/u_macro/A_BIST_DIN[6]
   * - output_hold/capture/typ_1p20V_25C
     - pass
     - 2.6154 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/capture/typ_1p20V_25C
     - pass
     - 4.4202 ns (at least 0), u_core/u_clk_rst/phase[0]$_DFF_PN0_/CLK
   * - setup/capture/fast_1p32V_m40C
     - pass
     - 3.3315 ns (at least 0), u_core/g_port[5].u_rmii_tx/txd[1]$_DFF_PN0_/Q to scan_5_590_lockup/D
   * - recovery/capture/fast_1p32V_m40C
     - pass
     - 6.5425 ns (at least 0), RST_N to u_core/g_port[3].u_tx_fifo/storage[101]$_DFFE_PN0P_/RESET_B
   * - output_setup/capture/fast_1p32V_m40C
     - pass
     - 27.581 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/fast_1p32V_m40C
     - pass
     - 0.018826 ns (at least 0), u_core/g_port[4].u_rx_fifo/storage[34]$_DFFE_PN0P_/Q to u_core/g_port[4].u_seg_decoder/in_word[0]$_DFFE_PN0P_/D
   * - output_hold/capture/fast_1p32V_m40C
     - pass
     - 1.7142 ns (at least 0), u_core/g_port[4].u_rmii_tx/txd[0]$_DFF_PN0_/Q to RMII4_TXD[0]
   * - pulse_width/capture/fast_1p32V_m40C
     - pass
     - 4.6344 ns (at least 0), u_core/u_clk_rst/phase[0]$_DFF_PN0_/CLK
