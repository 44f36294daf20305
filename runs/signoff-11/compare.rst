.. Written by scripts/record/compare.py /var/cache/lupine9/signoff/lupine /var/cache/lupine_rel14/signoff/lupine --groups 20 --out runs/signoff-11/compare.rst --before-name signoff-9 --after-name signoff-11 --before-power build/power/signoff9 --after-power /var/cache/rec11/split14 --before-checks /var/cache/lupine9/checks/signoff --after-checks /var/cache/lupine_rel14/checks/signoff --before-reports /var/cache/lupine9/flow/reports --after-reports /var/cache/lupine_rel14/flow/reports

.. list-table:: Power on the workload (sign-off)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - total (mW)
     - 129.44
     - 81.07
     - -48.37 (-37.4%)
   * - internal (mW)
     - 95.22
     - 51.97
     - -43.25 (-45.4%)
   * - switching (mW)
     - 34.20
     - 29.08
     - -5.12 (-15.0%)
   * - leakage (mW)
     - 0.020
     - 0.020
     - 0
   * - clock network (mW)
     - 66.78
     - 45.75
     - -21.02 (-31.5%)
   * - sequential cells (mW)
     - 41.16
     - 14.72
     - -26.44 (-64.2%)
   * - combinational cells (mW)
     - 1.95
     - 1.82
     - -0.13 (-6.5%)
   * - SRAM macros (mW)
     - 0.91
     - 0.13
     - -0.78 (-85.5%)
   * - pads (mW)
     - 18.65
     - 18.64
     - 0

.. list-table:: Power by unit (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - cfg_regs (mW)
     - 12.94
     - 1.18
     - -11.76 (-90.9%)
   * - sram_512x32 collar registers (mW)
     - 5.11
     - 0.22
     - -4.89 (-95.7%)
   * - sram_512x32 read registers (mW)
     - 1.70
     - 1.70
     - 0
   * - sram_512x32 macro (mW)
     - 0.90
     - 0.13
     - -0.77 (-85.6%)
   * - cdc_fifo rx (mW)
     - 1.90
     - 0.97
     - -0.93 (-48.9%)
   * - cdc_fifo tx (mW)
     - 3.94
     - 0.92
     - -3.02 (-76.6%)
   * - cdc_fifo host (mW)
     - 1.83
     - 0.44
     - -1.39 (-76.0%)
   * - frame_encoder (mW)
     - 6.24
     - 3.92
     - -2.32 (-37.2%)
   * - seg_decoder (mW)
     - 3.05
     - 1.11
     - -1.94 (-63.6%)
   * - hold_buffer (mW)
     - 1.13
     - 1.13
     - 0
   * - sample_writer (mW)
     - 2.20
     - 2.20
     - 0
   * - host_in (mW)
     - 0.56
     - 0.42
     - -0.14 (-25.0%)
   * - host_out (mW)
     - 0.82
     - 0.56
     - -0.26 (-31.7%)
   * - rmii_rx (mW)
     - 0.86
     - 0.88
     - +0.02 (+2.3%)
   * - rmii_tx (mW)
     - 0.33
     - 0.38
     - +0.05 (+15.2%)
   * - mbist (mW)
     - 0.29
     - 0.29
     - 0
   * - clk_rst_ctrl (mW)
     - 0.11
     - 0.11
     - 0
   * - clock tree (mW)
     - 66.78
     - 45.75
     - -21.03 (-31.5%)
   * - pads (mW)
     - 18.65
     - 18.64
     - -0.01 (-0.1%)
   * - other (mW)
     - 0.10
     - 0.09
     - -0.01 (-10.0%)
   * - total (mW)
     - 129.42
     - 81.05
     - -48.37 (-37.4%)

.. list-table:: Clock power by domain, trees and register clock pins (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - core_clk (mW)
     - 99.98
     - 52.46
     - -47.52 (-47.5%)
   * - ref_clk (mW)
     - 4.91
     - 4.54
     - -0.37 (-7.5%)
   * - host_clk (mW)
     - 1.78
     - 0.92
     - -0.86 (-48.3%)

.. list-table:: Clock power by tree level (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - a pad to group gates (mW)
     - 0.52
     - 0.59
     - +0.07 (+13.5%)
   * - b group branches to data gates and last buffers (mW)
     - 29.71
     - 31.45
     - +1.74 (+5.9%)
   * - c leaf buffers and their nets (mW)
     - 36.54
     - 13.71
     - -22.83 (-62.5%)
   * - c register clock pins (internal) (mW)
     - 39.89
     - 12.16
     - -27.73 (-69.5%)
   * - clock trees and clock pins (mW)
     - 106.67
     - 57.92
     - -48.75 (-45.7%)
   * - clock-tree cells
     - 4191
     - 5361
     - +1170
   * - clock pins
     - 10097
     - 10095
     - -2

.. list-table:: Register clock power by unit, clock pins and leaf nets (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - cfg_regs (mW)
     - 23.79
     - 2.61
     - -21.18 (-89.0%)
   * - sram_512x32 collar registers (mW)
     - 9.35
     - 0.37
     - -8.98 (-96.0%)
   * - sram_512x32 read registers (mW)
     - 3.37
     - 3.68
     - +0.31 (+9.2%)
   * - cdc_fifo rx (mW)
     - 2.63
     - 0.69
     - -1.94 (-73.8%)
   * - cdc_fifo tx (mW)
     - 7.62
     - 0.95
     - -6.67 (-87.5%)
   * - cdc_fifo host (mW)
     - 3.30
     - 0.46
     - -2.84 (-86.1%)
   * - frame_encoder (mW)
     - 9.52
     - 5.50
     - -4.02 (-42.2%)
   * - seg_decoder (mW)
     - 6.18
     - 1.66
     - -4.52 (-73.1%)
   * - hold_buffer (mW)
     - 2.29
     - 2.28
     - -0.01 (-0.4%)
   * - sample_writer (mW)
     - 4.50
     - 4.24
     - -0.26 (-5.8%)
   * - host_in (mW)
     - 0.89
     - 0.61
     - -0.28 (-31.5%)
   * - host_out (mW)
     - 1.02
     - 0.67
     - -0.35 (-34.3%)
   * - rmii_rx (mW)
     - 0.72
     - 0.78
     - +0.06 (+8.3%)
   * - rmii_tx (mW)
     - 0.21
     - 0.21
     - 0
   * - mbist (mW)
     - 0.55
     - 0.58
     - +0.03 (+5.5%)
   * - clk_rst_ctrl (mW)
     - 0.24
     - 0.24
     - 0
   * - other (mW)
     - 0.14
     - 0.19
     - +0.05 (+35.7%)
   * - total (mW)
     - 76.33
     - 25.72
     - -50.61 (-66.3%)
   * - ungated flops in groups of 16 or more
     - 7269
     - 994
     - -6275

.. list-table:: Data clock gates (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - data clock gates
     - 12
     - 367
     - +355
   * - data clock gates, cells (mW)
     - 0.06
     - 0.06
     - 0

.. list-table:: Register groups with the largest change in clock power, first 20 of 1281 (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - u_cfg_regs/config_addr (mW)
     - 0.46
     - --
     - --
   * - u_frame_encoder/header_local_mac (mW)
     - 0.41
     - 0.00
     - -0.41 (-100.0%)
   * - u_frame_encoder/header_peer_mac (mW)
     - 0.39
     - 0.00
     - -0.39 (-100.0%)
   * - g_port[2].u_sample_buf/expect_q (mW)
     - 0.36
     - 0.00
     - -0.36 (-100.0%)
   * - g_port[0].u_sample_buf/expect_q (mW)
     - 0.35
     - 0.00
     - -0.35 (-100.0%)
   * - g_port[0].u_sample_buf/wdata_q (mW)
     - 0.35
     - 0.00
     - -0.35 (-100.0%)
   * - g_port[1].u_sample_buf/expect_q (mW)
     - 0.35
     - 0.00
     - -0.35 (-100.0%)
   * - g_port[1].u_sample_buf/wdata_q (mW)
     - 0.35
     - 0.00
     - -0.35 (-100.0%)
   * - g_port[2].u_sample_buf/wdata_q (mW)
     - 0.35
     - 0.00
     - -0.35 (-100.0%)
   * - g_port[0].u_seg_decoder/in_word (mW)
     - 0.34
     - 0.00
     - -0.34 (-100.0%)
   * - g_port[1].u_seg_decoder/in_word (mW)
     - 0.34
     - 0.00
     - -0.34 (-100.0%)
   * - g_port[2].u_seg_decoder/in_word (mW)
     - 0.34
     - 0.00
     - -0.34 (-100.0%)
   * - g_port[3].u_gc_buf/wdata_q (mW)
     - 0.33
     - 0.00
     - -0.33 (-100.0%)
   * - g_port[3].u_gc_buf/expect_q (mW)
     - 0.31
     - 0.00
     - -0.31 (-100.0%)
   * - g_port[0].u_seg_decoder/crc32 (mW)
     - 0.31
     - 0.00
     - -0.31 (-100.0%)
   * - g_port[1].u_seg_decoder/crc32 (mW)
     - 0.31
     - 0.00
     - -0.31 (-100.0%)
   * - g_port[2].u_seg_decoder/crc32 (mW)
     - 0.31
     - 0.00
     - -0.31 (-100.0%)
   * - g_port[0].u_gc_buf/expect_q (mW)
     - 0.30
     - 0.00
     - -0.30 (-100.0%)
   * - g_port[0].u_gc_buf/wdata_q (mW)
     - 0.30
     - 0.00
     - -0.30 (-100.0%)
   * - g_port[1].u_gc_buf/expect_q (mW)
     - 0.30
     - 0.00
     - -0.30 (-100.0%)

.. list-table:: Cells, area and wiring
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - cells after synthesis
     - 54903
     - 42401
     - -12502
   * - logic cells, buffers and ties aside
     - 49957
     - 39336
     - -10621
   * - registers
     - 10049
     - 10047
     - -2
   * - placed cells
     - 65396
     - 54480
     - -10916
   * - standard-cell area (um2)
     - 1254079
     - 1188040
     - -66039
   * - core utilization (%)
     - 58.24
     - 56.50
     - -1.74
   * - wire length (um)
     - 5637384
     - 5410671
     - -226713
   * - vias
     - 532417
     - 458921
     - -73496
   * - global-route usage (%)
     - 24.86
     - 22.71
     - -2.15

.. list-table:: Worst slack by mode and corner (sign-off)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - setup, func slow (ns)
     - 0.102
     - 0.049
     - -0.053
   * - setup, func typ (ns)
     - 2.525
     - 2.492
     - -0.033
   * - setup, func fast (ns)
     - 3.708
     - 3.632
     - -0.075
   * - setup, shift slow (ns)
     - 1.092
     - 0.963
     - -0.130
   * - setup, shift typ (ns)
     - 3.311
     - 3.352
     - +0.041
   * - setup, shift fast (ns)
     - 3.505
     - 3.516
     - +0.010
   * - setup, capture slow (ns)
     - 1.092
     - 0.963
     - -0.130
   * - setup, capture typ (ns)
     - 3.311
     - 3.352
     - +0.041
   * - setup, capture fast (ns)
     - 3.505
     - 3.516
     - +0.011
   * - hold, func slow (ns)
     - 0.133
     - 0.194
     - +0.061
   * - hold, func typ (ns)
     - 0.089
     - 0.117
     - +0.028
   * - hold, func fast (ns)
     - 0.050
     - 0.059
     - +0.008
   * - hold, shift slow (ns)
     - 0.133
     - 0.194
     - +0.061
   * - hold, shift typ (ns)
     - 0.083
     - 0.114
     - +0.031
   * - hold, shift fast (ns)
     - 0.026
     - 0.046
     - +0.020
   * - hold, capture slow (ns)
     - 0.133
     - 0.194
     - +0.061
   * - hold, capture typ (ns)
     - 0.083
     - 0.114
     - +0.031
   * - hold, capture fast (ns)
     - 0.026
     - 0.046
     - +0.020
   * - recovery, func slow (ns)
     - 0.889
     - 2.539
     - +1.651
   * - recovery, func typ (ns)
     - 3.165
     - 4.466
     - +1.300
   * - recovery, func fast (ns)
     - 4.538
     - 5.583
     - +1.045
   * - recovery, shift slow (ns)
     - 3.179
     - 4.479
     - +1.300
   * - recovery, shift typ (ns)
     - 5.149
     - 6.284
     - +1.136
   * - recovery, shift fast (ns)
     - 6.412
     - 7.309
     - +0.897
   * - recovery, capture slow (ns)
     - 3.179
     - 4.479
     - +1.300
   * - recovery, capture typ (ns)
     - 5.149
     - 6.284
     - +1.136
   * - recovery, capture fast (ns)
     - 6.412
     - 7.309
     - +0.897
   * - removal, func slow (ns)
     - 0.531
     - 0.733
     - +0.203
   * - removal, func typ (ns)
     - 0.295
     - 0.436
     - +0.141
   * - removal, func fast (ns)
     - 0.167
     - 0.268
     - +0.101

.. list-table:: Clock insertion by clock, mode and corner (sign-off)
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - insertion, latest (ns)
     - 3.629
     - 3.583
     - -0.046
   * - skew, largest (ns)
     - 3.161
     - 2.925
     - -0.236
   * - port-register skew, largest (ns)
     - 0.559
     - 0.542
     - -0.016
   * - clock-pin slew, worst (ps)
     - 81.2
     - 96.2
     - +15.0
   * - core_clk, func slow (ns)
     - 3.540
     - 3.250
     - -0.291
   * - host_clk, func slow (ns)
     - 1.970
     - 2.056
     - +0.086
   * - ref_clk, func slow (ns)
     - 2.243
     - 2.265
     - +0.021
   * - core_clk, func typ (ns)
     - 2.262
     - 2.074
     - -0.188
   * - host_clk, func typ (ns)
     - 1.253
     - 1.309
     - +0.056
   * - ref_clk, func typ (ns)
     - 1.439
     - 1.448
     - +0.010
   * - core_clk, func fast (ns)
     - 1.537
     - 1.398
     - -0.139
   * - host_clk, func fast (ns)
     - 0.839
     - 0.872
     - +0.032
   * - ref_clk, func fast (ns)
     - 0.972
     - 0.972
     - 0
   * - scan_clk0_core, shift slow (ns)
     - 3.476
     - 3.285
     - -0.191
   * - scan_clk0_host, shift slow (ns)
     - 2.595
     - 2.439
     - -0.157
   * - scan_clk0_ref, shift slow (ns)
     - 3.504
     - 3.481
     - -0.023
   * - scan_clk1_core, shift slow (ns)
     - 3.574
     - 3.237
     - -0.337
   * - scan_clk1_ref, shift slow (ns)
     - 3.135
     - 3.131
     - -0.005
   * - scan_clk2_core, shift slow (ns)
     - 3.483
     - 3.253
     - -0.231
   * - scan_clk2_host, shift slow (ns)
     - 2.632
     - 2.756
     - +0.124
   * - scan_clk2_ref, shift slow (ns)
     - 3.629
     - 3.583
     - -0.046
   * - scan_clk3_core, shift slow (ns)
     - 3.595
     - 3.235
     - -0.359
   * - test_clk, shift slow (ns)
     - 1.115
     - 1.093
     - -0.022
   * - scan_clk0_core, shift typ (ns)
     - 2.227
     - 2.104
     - -0.123
   * - scan_clk0_host, shift typ (ns)
     - 1.651
     - 1.551
     - -0.101
   * - scan_clk0_ref, shift typ (ns)
     - 2.242
     - 2.222
     - -0.020
   * - scan_clk1_core, shift typ (ns)
     - 2.283
     - 2.064
     - -0.218
   * - scan_clk1_ref, shift typ (ns)
     - 1.995
     - 1.998
     - +0.003
   * - scan_clk2_core, shift typ (ns)
     - 2.230
     - 2.069
     - -0.161
   * - scan_clk2_host, shift typ (ns)
     - 1.673
     - 1.752
     - +0.079
   * - scan_clk2_ref, shift typ (ns)
     - 2.325
     - 2.292
     - -0.033
   * - scan_clk3_core, shift typ (ns)
     - 2.292
     - 2.065
     - -0.227
   * - test_clk, shift typ (ns)
     - 0.712
     - 0.699
     - -0.013
   * - scan_clk0_core, shift fast (ns)
     - 1.514
     - 1.423
     - -0.091
   * - scan_clk0_host, shift fast (ns)
     - 1.121
     - 1.052
     - -0.069
   * - scan_clk0_ref, shift fast (ns)
     - 1.532
     - 1.509
     - -0.023
   * - scan_clk1_core, shift fast (ns)
     - 1.553
     - 1.390
     - -0.163
   * - scan_clk1_ref, shift fast (ns)
     - 1.354
     - 1.361
     - +0.007
   * - scan_clk2_core, shift fast (ns)
     - 1.515
     - 1.393
     - -0.122
   * - scan_clk2_host, shift fast (ns)
     - 1.133
     - 1.179
     - +0.046
   * - scan_clk2_ref, shift fast (ns)
     - 1.587
     - 1.559
     - -0.028
   * - scan_clk3_core, shift fast (ns)
     - 1.553
     - 1.392
     - -0.162
   * - test_clk, shift fast (ns)
     - 0.481
     - 0.473
     - -0.008
   * - scan_clk0_core, capture slow (ns)
     - 3.476
     - 3.285
     - -0.191
   * - scan_clk0_host, capture slow (ns)
     - 2.595
     - 2.439
     - -0.157
   * - scan_clk0_ref, capture slow (ns)
     - 3.504
     - 3.481
     - -0.023
   * - scan_clk1_core, capture slow (ns)
     - 3.574
     - 3.237
     - -0.337
   * - scan_clk1_ref, capture slow (ns)
     - 3.135
     - 3.131
     - -0.005
   * - scan_clk2_core, capture slow (ns)
     - 3.483
     - 3.253
     - -0.231
   * - scan_clk2_host, capture slow (ns)
     - 2.632
     - 2.756
     - +0.124
   * - scan_clk2_ref, capture slow (ns)
     - 3.629
     - 3.583
     - -0.046
   * - scan_clk3_core, capture slow (ns)
     - 3.595
     - 3.235
     - -0.359
   * - test_clk, capture slow (ns)
     - 1.115
     - 1.093
     - -0.022
   * - scan_clk0_core, capture typ (ns)
     - 2.227
     - 2.104
     - -0.123
   * - scan_clk0_host, capture typ (ns)
     - 1.651
     - 1.551
     - -0.101
   * - scan_clk0_ref, capture typ (ns)
     - 2.242
     - 2.222
     - -0.020
   * - scan_clk1_core, capture typ (ns)
     - 2.283
     - 2.064
     - -0.218
   * - scan_clk1_ref, capture typ (ns)
     - 1.995
     - 1.998
     - +0.003
   * - scan_clk2_core, capture typ (ns)
     - 2.230
     - 2.069
     - -0.161
   * - scan_clk2_host, capture typ (ns)
     - 1.673
     - 1.752
     - +0.079
   * - scan_clk2_ref, capture typ (ns)
     - 2.325
     - 2.292
     - -0.033
   * - scan_clk3_core, capture typ (ns)
     - 2.292
     - 2.065
     - -0.227
   * - test_clk, capture typ (ns)
     - 0.712
     - 0.699
     - -0.013
   * - scan_clk0_core, capture fast (ns)
     - 1.514
     - 1.423
     - -0.091
   * - scan_clk0_host, capture fast (ns)
     - 1.121
     - 1.052
     - -0.069
   * - scan_clk0_ref, capture fast (ns)
     - 1.532
     - 1.509
     - -0.023
   * - scan_clk1_core, capture fast (ns)
     - 1.553
     - 1.390
     - -0.163
   * - scan_clk1_ref, capture fast (ns)
     - 1.354
     - 1.361
     - +0.007
   * - scan_clk2_core, capture fast (ns)
     - 1.515
     - 1.393
     - -0.122
   * - scan_clk2_host, capture fast (ns)
     - 1.133
     - 1.179
     - +0.046
   * - scan_clk2_ref, capture fast (ns)
     - 1.587
     - 1.559
     - -0.028
   * - scan_clk3_core, capture fast (ns)
     - 1.553
     - 1.392
     - -0.162
   * - test_clk, capture fast (ns)
     - 0.481
     - 0.473
     - -0.008

.. list-table:: Static IR drop
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - sign-off, worst (%)
     - 0.76
     - 0.44
     - -0.32
   * - sign-off, worst (mV)
     - 9.10
     - 5.28
     - -3.82
   * - sign-off, VSS (%)
     - 0.60
     - 0.43
     - -0.16
   * - sign-off, VDD (%)
     - 0.76
     - 0.44
     - -0.32
   * - workload, core power (mW)
     - 111.68
     - 62.87
     - -48.81
   * - workload, VDD at 1.25 x power (%)
     - 1.47
     - 0.82
     - -0.65
   * - workload, VSS at 1.25 x power (%)
     - 0.90
     - 1.00
     - +0.10
   * - shift, core power (mW)
     - 65.39
     - 68.53
     - +3.14
   * - shift, VDD at 1.25 x power (%)
     - 0.56
     - 0.59
     - +0.03
   * - shift, VSS at 1.25 x power (%)
     - 0.59
     - 0.56
     - -0.03

.. list-table:: Hold-fixing cells and hold buffers
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - after the tree repair, cells
     - 678
     - 852
     - +174
   * - final, cells
     - 785
     - 1228
     - +443
   * - final, func, cells
     - 700
     - 1178
     - +478
   * - final, shift, cells
     - 52
     - 18
     - -34
   * - final, capture, cells
     - 33
     - 32
     - -1
   * - final, area (um2)
     - 12550
     - 19864
     - +7314
   * - final, share of cell area (%)
     - 1.00
     - 1.67
     - +0.67
   * - hold buffers, share of cell area (%)
     - 4.65
     - 4.96
     - +0.31
   * - inserted at cts_repair
     - 678
     - 852
     - +174
   * - inserted at global_route
     - 21
     - 326
     - +305
   * - inserted at eco
     - 86
     - 50
     - -36

.. list-table:: Mutants
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - caught, all (%)
     - 83.33
     - 90.00
     - +6.67
   * - caught, control logic (%)
     - 90.00
     - 95.00
     - +5.00
   * - caught, all
     - 25
     - 27
     - +2
   * - survived, all
     - 5
     - 3
     - -2
   * - equivalent, all
     - 1
     - 1
     - 0
   * - caught, control logic
     - 18
     - 19
     - +1
   * - survived, control logic
     - 2
     - 1
     - -1
   * - equivalent, control logic
     - 1
     - 1
     - 0
   * - set aside, control logic
     - --
     - 1
     - --

.. list-table:: Clock report
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-11)
     - change
   * - func slow, limits missed
     - 0
     - 0
     - 0
   * - func typ, limits missed
     - 0
     - 0
     - 0
   * - func fast, limits missed
     - 0
     - 0
     - 0
   * - shift slow, limits missed
     - 0
     - 0
     - 0
   * - shift typ, limits missed
     - 0
     - 0
     - 0
   * - shift fast, limits missed
     - 0
     - 0
     - 0
   * - capture slow, limits missed
     - 0
     - 0
     - 0
   * - capture typ, limits missed
     - 0
     - 0
     - 0
   * - capture fast, limits missed
     - 0
     - 0
     - 0
   * - RMII TX window, slow, from (ns)
     - 1.470
     - 1.470
     - 0
   * - RMII TX window, slow, to (ns)
     - 1.670
     - 1.670
     - 0
   * - RMII TX window, fast, at least (ns)
     - 0.620
     - 0.620
     - 0
   * - func slow, RMII TX setup, worst (ns)
     - 0.102
     - 0.053
     - -0.049
   * - func slow, RMII TX hold, worst (ns)
     - 3.446
     - 3.452
     - +0.006
   * - func slow, RMII TX branch, earliest (ns)
     - 1.501
     - 1.498
     - -0.003
   * - func slow, RMII TX branch, latest (ns)
     - 1.527
     - 1.562
     - +0.035
   * - func slow, ref_clk port registers, worst offset (ns)
     - -0.484
     - -0.474
     - +0.010
   * - func slow, host_clk port registers, worst offset (ns)
     - -0.072
     - -0.338
     - -0.266
   * - func typ, RMII TX setup, worst (ns)
     - 2.525
     - 2.492
     - -0.033
   * - func typ, RMII TX hold, worst (ns)
     - 1.144
     - 1.151
     - +0.007
   * - func typ, RMII TX branch, earliest (ns)
     - 0.951
     - 0.953
     - +0.002
   * - func typ, RMII TX branch, latest (ns)
     - 0.968
     - 0.986
     - +0.018
   * - func typ, ref_clk port registers, worst offset (ns)
     - -0.327
     - -0.306
     - +0.021
   * - func typ, host_clk port registers, worst offset (ns)
     - -0.046
     - -0.217
     - -0.171
   * - func fast, RMII TX setup, worst (ns)
     - 3.708
     - 3.696
     - -0.012
   * - func fast, RMII TX hold, worst (ns)
     - 0.059
     - 0.065
     - +0.006
   * - func fast, RMII TX branch, earliest (ns)
     - 0.637
     - 0.640
     - +0.003
   * - func fast, RMII TX branch, latest (ns)
     - 0.651
     - 0.656
     - +0.005
   * - func fast, ref_clk port registers, worst offset (ns)
     - -0.233
     - -0.210
     - +0.023
   * - func fast, host_clk port registers, worst offset (ns)
     - -0.028
     - -0.137
     - -0.109

