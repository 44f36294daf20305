signoff-4: full make signoff with the rebuilt clock tree and the extracted ECO
==============================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit d257626, in a work tree of its own
with an empty build folder, so every stage was rebuilt from synthesis. This is the first full run of the clock tree
of cts-2 (5c29120), the SRAM input buffers at global route (92418a3), the ECO and views on the sign-off's extraction
(3d3bdeb) and the RTL follow-ups of efa4107. The run was stopped after the sign-off, during the own checks, so that
signoff-5 could start with the fix below. Hold share, utilization and power sources had finished; the clock report
and the workload IR check were then run by hand on this run's final database with the sign-off's parasitics.

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to scan stitching
     - 54,903 cells, 10,049 registers; 16 chains
     - 7 min
   * - clock tree and repair
     - core_clk +0.458 ns, ref_clk +0.090 ns estimated; macro leads 0.73 to 0.81 ns estimated
     - 12 min
   * - global route and repair
     - overflow 0 (24.25% usage); setup repair reached +0.126 ns, then core_clk -0.306 ns estimated after the
       antenna and electrical passes (two command writes from ``host_in`` into ``cfg_regs``)
     - 20 min
   * - detailed route
     - 0 router violations, antennas clean
     - 26 min
   * - ECO
     - setup -0.916 ns (14 endpoints) to +0.055 ns by sizing 29 cells; 67 hold endpoints mended with 84 delay
       cells, the worst the Gray-pointer synchronizers of the host FIFOs in shift and capture (-0.683 ns); the 18
       RMII outputs left at +0.005 to +0.023 ns
     - 8 min
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 16 min
   * - sign-off
     - DRC took 76 minutes of it
     - 77 min

Result: SIGNOFF FAIL with 26 checks passed; failed: slack and clocks; open: mutants and routing (the tool row).
Core setup now passes at every corner (+0.064 ns at slow) and the sign-off's clock-slew check passes, so the
pending rows for both failed as stale. The one real miss is recovery in shift and capture at slow::

  fail recovery/shift/slow_1p08V_125C: -0.51212 ns (at least 0), RST_N to
    u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B; 28 of 10049 endpoints miss

In the test modes ``RST_N`` reaches every register within the 10 ns bound. Behind port 5's bypass multiplexer the
placement repair had built that port's reset tree as a chain of twelve ``sg13g2_buf_1``, each driving the next and
five to eight flops::

     5  252.5145    1.5862    1.1953    5.0225 ^ fanout26035/X (sg13g2_buf_1)
     8   57.5247    0.3727    0.6745    5.6971 ^ fanout26034/X (sg13g2_buf_1)
     ...
     8   52.1072    0.3361    0.4155   10.1832 ^ place19047/X (sg13g2_buf_1)
                                       -0.5121   slack (VIOLATED)

In func the same tree starts at ``port_release[5]`` a core cycle ahead and passes (+0.336 ns). The flow's repairs
and the ECO timed func only, so nothing looked at this path. Commit 5728df2 lets the ECO's test-mode sessions at the
slow corner size cells along their own failing setup and recovery paths, and the ECO applies these sizes together
with its own. On this run's filled database the test-mode sessions sized 24 cells (-0.515 to +0.490 ns), and the
sign-off's slack check on the new ECO passed every item (setup +0.069 ns, hold +0.005 ns). signoff-5 carries it.

The global-route estimate is no longer a good judge of the last tenths of a nanosecond: the stage's final report read
-0.306 ns, a fresh global route of the same database read -0.150 ns at another endpoint, and the extraction after
detailed routing -0.916 ns. The ECO on the sign-off's parasitics closed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (d3e8b1a)
     - signoff-4 (d257626)
   * - core_clk setup, func, slow / typical / fast (ns)
     - -0.218 (6 endpoints) / +2.519 / +3.647
     - +0.064 / +2.575 / +3.747
   * - setup and recovery, shift and capture, slow (ns)
     - +0.591
     - -0.512 (``RST_N`` into port 5's reset tree, 28 endpoints)
   * - hold, worst of all modes and corners (ns)
     - +0.019 (shift, fast)
     - +0.005 (func, fast, RMII5_TX_EN)
   * - pins over slew / load / fanout limits
     - 0 / 0 / 0
     - 0 / 0 / 0 at every corner and mode
   * - clock-pin slew, typical (sign-off)
     - 292.6 ps worst, 6 pins over
     - none over
   * - cells placed, cell area
     - 65,291, 1,210,121 um2 (57.1%)
     - 65,475, 1,249,739 um2 (58.1%)
   * - power on the bench workload (clock tree)
     - 108.2 mW (46.5 mW)
     - 129.4 mW (66.7 mW)
   * - IR drop (sign-off)
     - 0.65%
     - 0.76% (9.1 mV)
   * - DRC, LVS
     - 0, 20 of 20
     - 0, 20 of 20

The clock tree of cts-2 costs 20 mW: stronger gate buffers, the slew pass and the REF_CLK bands. It meets the
sign-off's slew limit where the old tree missed it.

Own checks. Hold share 5.39% at synthesis and 4.66% final (limit 8%), utilization start 51.99% and final 58.13%,
power sources pass. The workload IR check, run by hand afterwards, read VDD 1.46% at 1.25 times 111.6 mW of core
power (limit 2%). The others were not run in signoff-4.

The clock report on the final database with the sign-off's parasitics (nine sessions, run by hand):

- Insertion at slow: core_clk 3.74 ns mean, ref_clk 2.38 ns mean and 2.73 ns at most, host_clk 2.10 ns mean and
  2.14 ns at most.
- Macro leads 0.729 to 0.840 ns, all inside the 0.7 to 0.9 ns window (signoff-3: 0.995 and 1.024 ns).
- Transmit branch: the 18 RMII transmit registers at 1.351 to 1.454 ns at slow (window 1.47 to 1.67 ns) and 0.583
  to 0.611 ns at fast (at least 0.62 ns); the RMII pin timing passes, with output hold +0.005 ns at fast.
- Port 2's three receive pad registers sit 0.606 ns ahead of ref_clk's mean, where 0.600 ns is allowed.
- Clock-pin slew: 5 pins over 0.150 ns at slow in func, up to 0.185 ns at the clock buffer of a hold-buffer slot
  gate of port 4 (0.151 ns there at typical); none at fast (signoff-3: up to 0.531 ns at typical).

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
     - all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/lupine4/signoff/lupine/mutants/mutants.csv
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
     - FAIL
     - 55 of 58
     - recovery/shift/slow_1p08V_125C: -0.51212 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B; 28 of 10049 endpoints miss, by 8.754 ns in all; recovery/capture/slow_1p08V_125C: -0.51212 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B; 28 of 10049 endpoints miss, by 8.754 ns in all; and 1 more
   * - clocks
     - FAIL
     - 60 of 61
     - pending/slew/*: nothing fails under the pending row lupine:clocks:slew/*: remove the row
   * - electrical
     - pass
     - 28 of 28
     - --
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
     - 0.33565 ns (at least 0), u_core/u_clk_rst/port_release[5]$_DFF_PN0_/Q to u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B
   * - output_setup/func/slow_1p08V_125C
     - pass
     - 0.18492 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[1]$_DFF_PN0_/Q to RMII3_TXD[1]
   * - setup/func/slow_1p08V_125C
     - pass
     - 0.064404 ns (at least 0), u_core/u_host_in/cfg_port[0]$_DFFE_PN0P_/Q to u_core/u_host_in/gc_refused[0]$_DFF_PN0_/D
   * - removal/func/slow_1p08V_125C
     - pass
     - 0.55187 ns (at least 0), u_core/u_clk_rst/g_port[0].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[0].u_rx_fifo/storage[75]$_DFFE_PN0P_/RESET_B
   * - hold/func/slow_1p08V_125C
     - pass
     - 0.17475 ns (at least 0), u_core/g_port[5].u_sample_buf/addr_q[0]$_DFF_PN0_/Q to u_core/g_port[5].u_sample_buf/u_macro/A_BIST_ADDR[0]
   * - output_hold/func/slow_1p08V_125C
     - pass
     - 3.3061 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/func/slow_1p08V_125C
     - pass
     - 3.19 ns (at least 0), u_core/u_frame_encoder/g_context[5].segments_q[1]$_DFFE_PN0P_/CLK
   * - recovery/func/typ_1p20V_25C
     - pass
     - 3.4471 ns (at least 0), u_core/u_clk_rst/port_release[5]$_DFF_PN0_/Q to u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B
   * - output_setup/func/typ_1p20V_25C
     - pass
     - 2.575 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[1]$_DFF_PN0_/Q to RMII3_TXD[1]
   * - setup/func/typ_1p20V_25C
     - pass
     - 3.0934 ns (at least 0), u_core/u_host_in/cfg_port[0]$_DFFE_PN0P_/Q to u_core/u_host_in/gc_refused[0]$_DFF_PN0_/D
   * - removal/func/typ_1p20V_25C
     - pass
     - 0.29849 ns (at least 0), u_core/u_clk_rst/g_port[0].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[0].u_rx_fifo/storage[75]$_DFFE_PN0P_/RESET_B
   * - hold/func/typ_1p20V_25C
     - pass
     - 0.10953 ns (at least 0), u_core/g_port[5].u_sample_buf/addr_q[0]$_DFF_PN0_/Q to u_core/g_port[5].u_sample_buf/u_macro/A_BIST_ADDR[0]
   * - output_hold/func/typ_1p20V_25C
     - pass
     - 1.0593 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/func/typ_1p20V_25C
     - pass
     - 3.5427 ns (at least 0), u_core/u_frame_encoder/g_context[5].segments_q[1]$_DFFE_PN0P_/CLK
   * - recovery/func/fast_1p32V_m40C
     - pass
     - 5.2389 ns (at least 0), u_core/u_clk_rst/port_release[5]$_DFF_PN0_/Q to u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B
   * - output_setup/func/fast_1p32V_m40C
     - pass
     - 3.7473 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[1]$_DFF_PN0_/Q to RMII3_TXD[1]
   * - setup/func/fast_1p32V_m40C
     - pass
     - 3.7793 ns (at least 0), u_core/g_port[4].u_hold_buffer/slot_word0[14]$_DFF_PN0_/Q to scan_1_64_lockup/D
   * - removal/func/fast_1p32V_m40C
     - pass
     - 0.17113 ns (at least 0), u_core/u_clk_rst/g_port[0].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[0].u_rx_fifo/storage[75]$_DFFE_PN0P_/RESET_B
   * - hold/func/fast_1p32V_m40C
     - pass
     - 0.058308 ns (at least 0), u_core/g_port[1].u_seg_decoder/frame_segments[1]$_DFFE_PN0P_/Q to u_core/g_port[1].u_sample_buf/u_macro/A_DIN[9]
   * - output_hold/func/fast_1p32V_m40C
     - pass
     - 0.004622 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/func/fast_1p32V_m40C
     - pass
     - 3.7741 ns (at least 0), u_core/g_port[5].u_sample_buf/expect_q[27]$_DFF_PN0_/CLK
   * - recovery/shift/slow_1p08V_125C
     - fail
     - -0.51212 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B; 28 of 10049 endpoints miss, by 8.754 ns in all
   * - setup/shift/slow_1p08V_125C
     - pass
     - 0.39207 ns (at least 0), RST_N to u_core/u_frame_encoder/g_context[0].segments_q[6]$_DFFE_PN0P_/D
   * - output_setup/shift/slow_1p08V_125C
     - pass
     - 21.587 ns (at least 0), u_core/g_port[5].u_gc_buf/rdata[25]$_DFF_PN0_/Q to HOST_OUT_DATA[5]
   * - hold/shift/slow_1p08V_125C
     - pass
     - 0.14069 ns (at least 0), HOST_IN_DATA[12] to u_core/u_cfg_regs/counter[825]$_DFFE_PN0P_/SCD
   * - output_hold/shift/slow_1p08V_125C
     - pass
     - 4.5994 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/shift/slow_1p08V_125C
     - pass
     - 4.076 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/shift/typ_1p20V_25C
     - pass
     - 3.7187 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/write_addr[7]$_DFFE_PN0P_/RESET_B
   * - setup/shift/typ_1p20V_25C
     - pass
     - 3.3755 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/shift/typ_1p20V_25C
     - pass
     - 25.186 ns (at least 0), u_core/g_port[5].u_gc_buf/rdata[25]$_DFF_PN0_/Q to HOST_OUT_DATA[5]
   * - hold/shift/typ_1p20V_25C
     - pass
     - 0.094448 ns (at least 0), u_core/g_port[5].u_rx_fifo/rd_gray[0]$_DFFE_PN0P_/Q to u_core/g_port[5].u_rx_fifo/u_rd_gray_sync/stage1[0]$_DFF_PN0_/D
   * - output_hold/shift/typ_1p20V_25C
     - pass
     - 2.6092 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/shift/typ_1p20V_25C
     - pass
     - 4.4219 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/shift/fast_1p32V_m40C
     - pass
     - 6.1549 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/write_addr[7]$_DFFE_PN0P_/RESET_B
   * - setup/shift/fast_1p32V_m40C
     - pass
     - 3.5422 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/shift/fast_1p32V_m40C
     - pass
     - 27.048 ns (at least 0), u_core/g_port[5].u_gc_buf/rdata[25]$_DFF_PN0_/Q to HOST_OUT_DATA[5]
   * - hold/shift/fast_1p32V_m40C
     - pass
     - 0.024587 ns (at least 0), u_core/u_host_in/u_fifo/storage[191]$_DFFE_PN0P_/Q to u_core/u_host_in/header_type[3]$_DFFE_PN0P_/D
   * - output_hold/shift/fast_1p32V_m40C
     - pass
     - 1.711 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/shift/fast_1p32V_m40C
     - pass
     - 4.635 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/capture/slow_1p08V_125C
     - fail
     - -0.51212 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/read_addr[8]$_DFFE_PN0P_/RESET_B; 28 of 10049 endpoints miss, by 8.754 ns in all
   * - setup/capture/slow_1p08V_125C
     - pass
     - 0.39207 ns (at least 0), RST_N to u_core/u_frame_encoder/g_context[0].segments_q[6]$_DFFE_PN0P_/D
   * - output_setup/capture/slow_1p08V_125C
     - pass
     - 23.488 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/slow_1p08V_125C
     - pass
     - 0.16887 ns (at least 0), u_core/g_port[5].u_rx_fifo/rd_gray[0]$_DFFE_PN0P_/Q to u_core/g_port[5].u_rx_fifo/u_rd_gray_sync/stage1[0]$_DFF_PN0_/D
   * - output_hold/capture/slow_1p08V_125C
     - pass
     - 4.5993 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/capture/slow_1p08V_125C
     - pass
     - 4.076 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/capture/typ_1p20V_25C
     - pass
     - 3.7187 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/write_addr[7]$_DFFE_PN0P_/RESET_B
   * - setup/capture/typ_1p20V_25C
     - pass
     - 3.3755 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/capture/typ_1p20V_25C
     - pass
     - 26.337 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/typ_1p20V_25C
     - pass
     - 0.09448 ns (at least 0), u_core/g_port[5].u_rx_fifo/rd_gray[0]$_DFFE_PN0P_/Q to u_core/g_port[5].u_rx_fifo/u_rd_gray_sync/stage1[0]$_DFF_PN0_/D
   * - output_hold/capture/typ_1p20V_25C
     - pass
     - 2.6092 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/capture/typ_1p20V_25C
     - pass
     - 4.4219 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/capture/fast_1p32V_m40C
     - pass
     - 6.1549 ns (at least 0), RST_N to u_core/g_port[5].u_sample_writer/write_addr[7]$_DFFE_PN0P_/RESET_B
   * - setup/capture/fast_1p32V_m40C
     - pass
     - 3.5421 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/capture/fast_1p32V_m40C
     - pass
     - 27.777 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/fast_1p32V_m40C
     - pass
     - 0.024562 ns (at least 0), u_core/u_host_in/u_fifo/storage[191]$_DFFE_PN0P_/Q to u_core/u_host_in/header_type[3]$_DFFE_PN0P_/D
   * - output_hold/capture/fast_1p32V_m40C
     - pass
     - 1.711 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/capture/fast_1p32V_m40C
     - pass
     - 4.635 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - pending/setup/\*
     - fail
     - nothing fails under the pending row lupine:slack:setup/\*: remove the row
