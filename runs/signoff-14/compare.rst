.. Written by scripts/record/compare.py build/signoff/lupine build/signoff/lupine --before-table runs/signoff-11/compare.rst --groups 20 --out build/record/compare14.rst --before-name signoff-11 --after-name signoff-14 --after-power build/power/split --after-checks build/checks/signoff --after-reports build/flow/reports

.. list-table:: Power on the workload (sign-off)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - total (mW)
     - 81.07
     - 78.86
     - -2.21 (-2.7%)
   * - internal (mW)
     - 51.97
     - 50.82
     - -1.15 (-2.2%)
   * - switching (mW)
     - 29.08
     - 28.01
     - -1.07 (-3.7%)
   * - leakage (mW)
     - 0.020
     - 0.020
     - 0
   * - clock network (mW)
     - 45.75
     - 43.57
     - -2.18 (-4.8%)
   * - sequential cells (mW)
     - 14.72
     - 14.73
     - +0.01 (+0.1%)
   * - combinational cells (mW)
     - 1.82
     - 1.79
     - -0.03 (-1.7%)
   * - SRAM macros (mW)
     - 0.13
     - 0.13
     - 0
   * - pads (mW)
     - 18.64
     - 18.64
     - 0

.. list-table:: Power by unit (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - cfg_regs (mW)
     - 1.18
     - 1.18
     - 0
   * - sram_512x32 collar registers (mW)
     - 0.22
     - 0.22
     - 0
   * - sram_512x32 read registers (mW)
     - 1.70
     - 1.70
     - 0
   * - sram_512x32 macro (mW)
     - 0.13
     - 0.13
     - 0
   * - cdc_fifo rx (mW)
     - 0.97
     - 0.97
     - 0
   * - cdc_fifo tx (mW)
     - 0.92
     - 0.93
     - +0.01 (+1.1%)
   * - cdc_fifo host (mW)
     - 0.44
     - 0.44
     - 0
   * - frame_encoder (mW)
     - 3.92
     - 3.88
     - -0.04 (-1.0%)
   * - seg_decoder (mW)
     - 1.11
     - 1.09
     - -0.02 (-1.8%)
   * - hold_buffer (mW)
     - 1.13
     - 1.13
     - 0
   * - sample_writer (mW)
     - 2.20
     - 2.21
     - +0.01 (+0.5%)
   * - host_in (mW)
     - 0.42
     - 0.42
     - 0
   * - host_out (mW)
     - 0.56
     - 0.55
     - -0.01 (-1.8%)
   * - rmii_rx (mW)
     - 0.88
     - 0.88
     - 0
   * - rmii_tx (mW)
     - 0.38
     - 0.40
     - +0.02 (+5.3%)
   * - mbist (mW)
     - 0.29
     - 0.29
     - 0
   * - clk_rst_ctrl (mW)
     - 0.11
     - 0.11
     - 0
   * - clock tree (mW)
     - 45.75
     - 43.57
     - -2.18 (-4.8%)
   * - pads (mW)
     - 18.64
     - 18.64
     - 0
   * - other (mW)
     - 0.09
     - 0.10
     - +0.01 (+11.1%)
   * - total (mW)
     - 81.05
     - 78.84
     - -2.21 (-2.7%)

.. list-table:: Clock power by domain, trees and register clock pins (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - core_clk (mW)
     - 52.46
     - 50.37
     - -2.09 (-4.0%)
   * - ref_clk (mW)
     - 4.54
     - 4.49
     - -0.05 (-1.1%)
   * - host_clk (mW)
     - 0.92
     - 0.87
     - -0.05 (-5.4%)

.. list-table:: Clock power by tree level (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - a pad to group gates (mW)
     - 0.59
     - 0.59
     - 0
   * - b group branches to data gates and last buffers (mW)
     - 31.45
     - 29.19
     - -2.26 (-7.2%)
   * - c leaf buffers and their nets (mW)
     - 13.71
     - 13.79
     - +0.08 (+0.6%)
   * - c register clock pins (internal) (mW)
     - 12.16
     - 12.16
     - 0
   * - clock trees and clock pins (mW)
     - 57.92
     - 55.73
     - -2.19 (-3.8%)
   * - clock-tree cells
     - 5361
     - 5357
     - -4
   * - clock pins
     - 10095
     - 10091
     - -4

.. list-table:: Register clock power by unit, clock pins and leaf nets (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - cfg_regs (mW)
     - 2.61
     - 2.66
     - +0.05 (+1.9%)
   * - sram_512x32 collar registers (mW)
     - 0.37
     - 0.39
     - +0.02 (+5.4%)
   * - sram_512x32 read registers (mW)
     - 3.68
     - 3.69
     - +0.01 (+0.3%)
   * - cdc_fifo rx (mW)
     - 0.69
     - 0.70
     - +0.01 (+1.4%)
   * - cdc_fifo tx (mW)
     - 0.95
     - 0.87
     - -0.08 (-8.4%)
   * - cdc_fifo host (mW)
     - 0.46
     - 0.49
     - +0.03 (+6.5%)
   * - frame_encoder (mW)
     - 5.50
     - 5.20
     - -0.30 (-5.5%)
   * - seg_decoder (mW)
     - 1.66
     - 1.79
     - +0.13 (+7.8%)
   * - hold_buffer (mW)
     - 2.28
     - 2.29
     - +0.01 (+0.4%)
   * - sample_writer (mW)
     - 4.24
     - 4.42
     - +0.18 (+4.2%)
   * - host_in (mW)
     - 0.61
     - 0.63
     - +0.02 (+3.3%)
   * - host_out (mW)
     - 0.67
     - 0.68
     - +0.01 (+1.5%)
   * - rmii_rx (mW)
     - 0.78
     - 0.76
     - -0.02 (-2.6%)
   * - rmii_tx (mW)
     - 0.21
     - 0.22
     - +0.01 (+4.8%)
   * - mbist (mW)
     - 0.58
     - 0.61
     - +0.03 (+5.2%)
   * - clk_rst_ctrl (mW)
     - 0.24
     - 0.22
     - -0.02 (-8.3%)
   * - other (mW)
     - 0.19
     - 0.23
     - +0.04 (+21.1%)
   * - total (mW)
     - 25.72
     - 25.85
     - +0.13 (+0.5%)
   * - ungated flops in groups of 16 or more
     - 994
     - 994
     - 0

.. list-table:: Data clock gates (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - data clock gates
     - 367
     - 372
     - +5
   * - data clock gates, cells (mW)
     - 0.06
     - 0.06
     - 0

.. list-table:: Register groups with the largest change in clock power, first 20 of 1106 (power split)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - u_cfg_regs/bank_addr (mW)
     - --
     - 0.56
     - --
   * - u_cfg_regs/tx_segments (mW)
     - --
     - 0.55
     - --
   * - u_frame_encoder/gc_addr (mW)
     - --
     - 0.55
     - --
   * - g_port[0].u_sample_buf/rdata (mW)
     - --
     - 0.34
     - --
   * - g_port[1].u_gc_buf/rdata (mW)
     - --
     - 0.33
     - --
   * - g_port[2].u_sample_buf/rdata (mW)
     - --
     - 0.33
     - --
   * - g_port[2].u_gc_buf/rdata (mW)
     - --
     - 0.32
     - --
   * - g_port[2].u_hold_buffer/last_word (mW)
     - --
     - 0.32
     - --
   * - g_port[3].u_gc_buf/rdata (mW)
     - --
     - 0.32
     - --
   * - g_port[5].u_hold_buffer/last_word (mW)
     - --
     - 0.32
     - --
   * - g_port[0].u_hold_buffer/last_word (mW)
     - --
     - 0.31
     - --
   * - g_port[1].u_hold_buffer/last_word (mW)
     - --
     - 0.31
     - --
   * - g_port[3].u_hold_buffer/last_word (mW)
     - --
     - 0.31
     - --
   * - g_port[4].u_gc_buf/rdata (mW)
     - --
     - 0.31
     - --
   * - g_port[4].u_hold_buffer/last_word (mW)
     - --
     - 0.31
     - --
   * - g_port[5].u_gc_buf/rdata (mW)
     - --
     - 0.31
     - --
   * - g_port[0].u_gc_buf/rdata (mW)
     - --
     - 0.31
     - --
   * - u_frame_encoder/fifo_word (mW)
     - --
     - 0.30
     - --
   * - g_port[1].u_sample_buf/rdata (mW)
     - --
     - 0.29
     - --
   * - g_port[4].u_sample_buf/rdata (mW)
     - --
     - 0.28
     - --

.. list-table:: Cells, area and wiring
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - cells after synthesis
     - 42401
     - 42211
     - -190
   * - logic cells, buffers and ties aside
     - 39336
     - 39149
     - -187
   * - registers
     - 10047
     - 10043
     - -4
   * - placed cells
     - 54480
     - 54566
     - +86
   * - standard-cell area (um2)
     - 1188040
     - 1190689
     - +2649
   * - core utilization (%)
     - 56.50
     - 56.57
     - +0.07
   * - wire length (um)
     - 5410671
     - 5322592
     - -88079
   * - vias
     - 458921
     - 460772
     - +1851
   * - global-route usage (%)
     - 22.71
     - 22.36
     - -0.35

.. list-table:: Worst slack by mode and corner (sign-off)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - setup, func slow (ns)
     - 0.049
     - 0.066
     - +0.017
   * - setup, func typ (ns)
     - 2.492
     - 2.517
     - +0.025
   * - setup, func fast (ns)
     - 3.632
     - 3.594
     - -0.038
   * - setup, shift slow (ns)
     - 0.963
     - 0.783
     - -0.180
   * - setup, shift typ (ns)
     - 3.352
     - 3.310
     - -0.042
   * - setup, shift fast (ns)
     - 3.516
     - 3.478
     - -0.038
   * - setup, capture slow (ns)
     - 0.963
     - 0.783
     - -0.180
   * - setup, capture typ (ns)
     - 3.352
     - 3.310
     - -0.042
   * - setup, capture fast (ns)
     - 3.516
     - 3.478
     - -0.038
   * - hold, func slow (ns)
     - 0.194
     - 0.137
     - -0.057
   * - hold, func typ (ns)
     - 0.117
     - 0.093
     - -0.024
   * - hold, func fast (ns)
     - 0.059
     - 0.054
     - -0.005
   * - hold, shift slow (ns)
     - 0.194
     - 0.137
     - -0.057
   * - hold, shift typ (ns)
     - 0.114
     - 0.093
     - -0.021
   * - hold, shift fast (ns)
     - 0.046
     - 0.035
     - -0.011
   * - hold, capture slow (ns)
     - 0.194
     - 0.137
     - -0.057
   * - hold, capture typ (ns)
     - 0.114
     - 0.093
     - -0.021
   * - hold, capture fast (ns)
     - 0.046
     - 0.035
     - -0.011
   * - recovery, func slow (ns)
     - 2.539
     - 2.218
     - -0.321
   * - recovery, func typ (ns)
     - 4.466
     - 4.213
     - -0.253
   * - recovery, func fast (ns)
     - 5.583
     - 5.379
     - -0.204
   * - recovery, shift slow (ns)
     - 4.479
     - 3.274
     - -1.205
   * - recovery, shift typ (ns)
     - 6.284
     - 5.250
     - -1.034
   * - recovery, shift fast (ns)
     - 7.309
     - 6.493
     - -0.816
   * - recovery, capture slow (ns)
     - 4.479
     - 3.274
     - -1.205
   * - recovery, capture typ (ns)
     - 6.284
     - 5.250
     - -1.034
   * - recovery, capture fast (ns)
     - 7.309
     - 6.493
     - -0.816
   * - removal, func slow (ns)
     - 0.733
     - 0.457
     - -0.276
   * - removal, func typ (ns)
     - 0.436
     - 0.239
     - -0.197
   * - removal, func fast (ns)
     - 0.268
     - 0.119
     - -0.149

.. list-table:: Clock insertion by clock, mode and corner (sign-off)
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - insertion, latest (ns)
     - 3.583
     - 3.578
     - -0.005
   * - skew, largest (ns)
     - 2.925
     - 2.968
     - +0.043
   * - port-register skew, largest (ns)
     - 0.542
     - 0.546
     - +0.004
   * - clock-pin slew, worst (ps)
     - 96.2
     - 87.2
     - -9.0
   * - core_clk, func slow (ns)
     - 3.250
     - 3.319
     - +0.069
   * - host_clk, func slow (ns)
     - 2.056
     - 2.027
     - -0.029
   * - ref_clk, func slow (ns)
     - 2.265
     - 2.269
     - +0.004
   * - core_clk, func typ (ns)
     - 2.074
     - 2.114
     - +0.040
   * - host_clk, func typ (ns)
     - 1.309
     - 1.293
     - -0.016
   * - ref_clk, func typ (ns)
     - 1.448
     - 1.453
     - +0.005
   * - core_clk, func fast (ns)
     - 1.398
     - 1.425
     - +0.027
   * - host_clk, func fast (ns)
     - 0.872
     - 0.863
     - -0.009
   * - ref_clk, func fast (ns)
     - 0.972
     - 0.977
     - +0.005
   * - scan_clk0_core, shift slow (ns)
     - 3.285
     - 3.286
     - +0.001
   * - scan_clk0_host, shift slow (ns)
     - 2.439
     - 2.371
     - -0.068
   * - scan_clk0_ref, shift slow (ns)
     - 3.481
     - 3.445
     - -0.036
   * - scan_clk1_core, shift slow (ns)
     - 3.237
     - 3.331
     - +0.094
   * - scan_clk1_ref, shift slow (ns)
     - 3.131
     - 3.092
     - -0.039
   * - scan_clk2_core, shift slow (ns)
     - 3.253
     - 3.338
     - +0.085
   * - scan_clk2_host, shift slow (ns)
     - 2.756
     - 2.734
     - -0.022
   * - scan_clk2_ref, shift slow (ns)
     - 3.583
     - 3.578
     - -0.005
   * - scan_clk3_core, shift slow (ns)
     - 3.235
     - 3.324
     - +0.089
   * - test_clk, shift slow (ns)
     - 1.093
     - 1.086
     - -0.007
   * - scan_clk0_core, shift typ (ns)
     - 2.104
     - 2.100
     - -0.004
   * - scan_clk0_host, shift typ (ns)
     - 1.551
     - 1.507
     - -0.044
   * - scan_clk0_ref, shift typ (ns)
     - 2.222
     - 2.198
     - -0.024
   * - scan_clk1_core, shift typ (ns)
     - 2.064
     - 2.119
     - +0.055
   * - scan_clk1_ref, shift typ (ns)
     - 1.998
     - 1.969
     - -0.029
   * - scan_clk2_core, shift typ (ns)
     - 2.069
     - 2.125
     - +0.056
   * - scan_clk2_host, shift typ (ns)
     - 1.752
     - 1.741
     - -0.011
   * - scan_clk2_ref, shift typ (ns)
     - 2.292
     - 2.295
     - +0.003
   * - scan_clk3_core, shift typ (ns)
     - 2.065
     - 2.115
     - +0.050
   * - test_clk, shift typ (ns)
     - 0.699
     - 0.694
     - -0.005
   * - scan_clk0_core, shift fast (ns)
     - 1.423
     - 1.422
     - -0.001
   * - scan_clk0_host, shift fast (ns)
     - 1.052
     - 1.020
     - -0.032
   * - scan_clk0_ref, shift fast (ns)
     - 1.509
     - 1.492
     - -0.017
   * - scan_clk1_core, shift fast (ns)
     - 1.390
     - 1.427
     - +0.037
   * - scan_clk1_ref, shift fast (ns)
     - 1.361
     - 1.340
     - -0.021
   * - scan_clk2_core, shift fast (ns)
     - 1.393
     - 1.429
     - +0.036
   * - scan_clk2_host, shift fast (ns)
     - 1.179
     - 1.174
     - -0.005
   * - scan_clk2_ref, shift fast (ns)
     - 1.559
     - 1.565
     - +0.006
   * - scan_clk3_core, shift fast (ns)
     - 1.392
     - 1.423
     - +0.031
   * - test_clk, shift fast (ns)
     - 0.473
     - 0.469
     - -0.004
   * - scan_clk0_core, capture slow (ns)
     - 3.285
     - 3.286
     - +0.001
   * - scan_clk0_host, capture slow (ns)
     - 2.439
     - 2.371
     - -0.068
   * - scan_clk0_ref, capture slow (ns)
     - 3.481
     - 3.445
     - -0.036
   * - scan_clk1_core, capture slow (ns)
     - 3.237
     - 3.331
     - +0.094
   * - scan_clk1_ref, capture slow (ns)
     - 3.131
     - 3.092
     - -0.039
   * - scan_clk2_core, capture slow (ns)
     - 3.253
     - 3.338
     - +0.085
   * - scan_clk2_host, capture slow (ns)
     - 2.756
     - 2.734
     - -0.022
   * - scan_clk2_ref, capture slow (ns)
     - 3.583
     - 3.578
     - -0.005
   * - scan_clk3_core, capture slow (ns)
     - 3.235
     - 3.324
     - +0.089
   * - test_clk, capture slow (ns)
     - 1.093
     - 1.086
     - -0.007
   * - scan_clk0_core, capture typ (ns)
     - 2.104
     - 2.100
     - -0.004
   * - scan_clk0_host, capture typ (ns)
     - 1.551
     - 1.507
     - -0.044
   * - scan_clk0_ref, capture typ (ns)
     - 2.222
     - 2.198
     - -0.024
   * - scan_clk1_core, capture typ (ns)
     - 2.064
     - 2.119
     - +0.055
   * - scan_clk1_ref, capture typ (ns)
     - 1.998
     - 1.969
     - -0.029
   * - scan_clk2_core, capture typ (ns)
     - 2.069
     - 2.125
     - +0.056
   * - scan_clk2_host, capture typ (ns)
     - 1.752
     - 1.741
     - -0.011
   * - scan_clk2_ref, capture typ (ns)
     - 2.292
     - 2.295
     - +0.003
   * - scan_clk3_core, capture typ (ns)
     - 2.065
     - 2.115
     - +0.050
   * - test_clk, capture typ (ns)
     - 0.699
     - 0.694
     - -0.005
   * - scan_clk0_core, capture fast (ns)
     - 1.423
     - 1.422
     - -0.001
   * - scan_clk0_host, capture fast (ns)
     - 1.052
     - 1.020
     - -0.032
   * - scan_clk0_ref, capture fast (ns)
     - 1.509
     - 1.492
     - -0.017
   * - scan_clk1_core, capture fast (ns)
     - 1.390
     - 1.427
     - +0.037
   * - scan_clk1_ref, capture fast (ns)
     - 1.361
     - 1.340
     - -0.021
   * - scan_clk2_core, capture fast (ns)
     - 1.393
     - 1.429
     - +0.036
   * - scan_clk2_host, capture fast (ns)
     - 1.179
     - 1.174
     - -0.005
   * - scan_clk2_ref, capture fast (ns)
     - 1.559
     - 1.565
     - +0.006
   * - scan_clk3_core, capture fast (ns)
     - 1.392
     - 1.423
     - +0.031
   * - test_clk, capture fast (ns)
     - 0.473
     - 0.469
     - -0.004

.. list-table:: Static IR drop
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - sign-off, worst (%)
     - 0.44
     - 0.44
     - 0
   * - sign-off, worst (mV)
     - 5.28
     - 5.34
     - +0.06
   * - sign-off, VSS (%)
     - 0.43
     - 0.40
     - -0.03
   * - sign-off, VDD (%)
     - 0.44
     - 0.44
     - 0
   * - workload, core power (mW)
     - 62.87
     - 60.64
     - -2.23
   * - workload, VDD at 1.25 x power (%)
     - 0.82
     - 0.81
     - -0.01
   * - workload, VSS at 1.25 x power (%)
     - 1.00
     - 0.88
     - -0.12
   * - shift, core power (mW)
     - 68.53
     - 68.08
     - -0.45
   * - shift, VDD at 1.25 x power (%)
     - 0.59
     - 0.57
     - -0.02
   * - shift, VSS at 1.25 x power (%)
     - 0.56
     - 0.91
     - +0.35

.. list-table:: Hold-fixing cells and hold buffers
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - after the tree repair, cells
     - 852
     - 1156
     - +304
   * - final, cells
     - 1228
     - 1584
     - +356
   * - final, func, cells
     - 1178
     - 1515
     - +337
   * - final, shift, cells
     - 18
     - 38
     - +20
   * - final, capture, cells
     - 32
     - 31
     - -1
   * - final, area (um2)
     - 19864
     - 25529
     - +5665
   * - final, share of cell area (%)
     - 1.67
     - 2.14
     - +0.47
   * - hold buffers, share of cell area (%)
     - 4.96
     - 4.89
     - -0.07
   * - inserted at cts_repair
     - 852
     - 1156
     - +304
   * - inserted at global_route
     - 326
     - 358
     - +32
   * - inserted at eco
     - 50
     - 70
     - +20

.. list-table:: Mutants
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
     - change
   * - caught, all (%)
     - 90.00
     - 90.00
     - 0
   * - caught, control logic (%)
     - 95.00
     - 95.00
     - 0
   * - caught, all
     - 27
     - 27
     - 0
   * - survived, all
     - 3
     - 3
     - 0
   * - equivalent, all
     - 1
     - 1
     - 0
   * - caught, control logic
     - 19
     - 19
     - 0
   * - survived, control logic
     - 1
     - 1
     - 0
   * - equivalent, control logic
     - 1
     - 1
     - 0
   * - set aside, control logic
     - 1
     - 1
     - 0

.. list-table:: Clock report
   :header-rows: 1

   * - Figure
     - before (signoff-11)
     - after (signoff-14)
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
     - 0.053
     - 0.098
     - +0.045
   * - func slow, RMII TX hold, worst (ns)
     - 3.452
     - 3.430
     - -0.022
   * - func slow, RMII TX branch, earliest (ns)
     - 1.498
     - 1.476
     - -0.022
   * - func slow, RMII TX branch, latest (ns)
     - 1.562
     - 1.539
     - -0.023
   * - func slow, ref_clk port registers, worst offset (ns)
     - -0.474
     - -0.464
     - +0.010
   * - func slow, host_clk port registers, worst offset (ns)
     - -0.338
     - -0.375
     - -0.037
   * - func typ, RMII TX setup, worst (ns)
     - 2.492
     - 2.517
     - +0.025
   * - func typ, RMII TX hold, worst (ns)
     - 1.151
     - 1.135
     - -0.016
   * - func typ, RMII TX branch, earliest (ns)
     - 0.953
     - 0.938
     - -0.015
   * - func typ, RMII TX branch, latest (ns)
     - 0.986
     - 0.972
     - -0.014
   * - func typ, ref_clk port registers, worst offset (ns)
     - -0.306
     - -0.311
     - -0.005
   * - func typ, host_clk port registers, worst offset (ns)
     - -0.217
     - -0.243
     - -0.026
   * - func fast, RMII TX setup, worst (ns)
     - 3.696
     - 3.705
     - +0.009
   * - func fast, RMII TX hold, worst (ns)
     - 0.065
     - 0.054
     - -0.011
   * - func fast, RMII TX branch, earliest (ns)
     - 0.640
     - 0.634
     - -0.006
   * - func fast, RMII TX branch, latest (ns)
     - 0.656
     - 0.653
     - -0.003
   * - func fast, ref_clk port registers, worst offset (ns)
     - -0.210
     - -0.220
     - -0.010
   * - func fast, host_clk port registers, worst offset (ns)
     - -0.137
     - -0.161
     - -0.024

