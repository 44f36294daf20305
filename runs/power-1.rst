Power split of signoff-9 (power-1)
==================================

Release 1.0.1 (run signoff-9) draws 129.4 mW on the bench workload at the typical corner. We split that
figure by unit, by clock-tree level and by register group, to decide which registers release 1.1 gates.
The split is ``make power-split`` (scripts/power/split.tcl in one OpenROAD session, then
scripts/power/tables.py), run on the sign-off's own files of signoff-9: final.odb, the typical SPEF and the
workload's per-pin activity.

Method
------

- The session repeats the sign-off's power method: the typical standard-cell, pad and SRAM libraries of
  the kit, the extracted SPEF, the sign-off's port loads and drivers, the workload's activity on every pin
  it names, and ``sta::instance_power`` on every leaf cell.
- The clock tree is found by connectivity, from the three clock pads through buffers, inverters, delay
  cells, muxes (A0, the functional input, only) and clock gates down to the register and memory clock
  pins. Dummy loads and antenna diodes on a tree net belong to the tree.
- Level a runs from the pad to the group gates (sg13g2_lgcp_1, included), level c is the last buffer in
  front of the clock pins with its net, and level b is everything between, data clock gates included.
- The clock-pin part of a register's internal power is computed again with every other pin of the
  register at zero transitions, duty kept. The remainder is the data part.
- Cells added by the flow (placement, repair and hold buffers) are counted with the cell that drives them.
- A register group is the flops of one name stem. A flattened vector wider than 64 bits is taken in 16-bit
  slices (the counters of cfg_regs are one 960-bit vector). A leaf net's power is shared equally among the
  clock pins that it drives.
- A group's load share is estimated from toggle rates only: its Q pins' transitions per second over the
  clock frequency. The busiest bit gives a lower bound, the sum over its bits (at most 1) an upper bound.
  The saving of a gate is the group's clock-pin and leaf power times one minus the load share, so the
  "saving low" column uses the upper share.

The split totals 129.421 mW against the sign-off's 129.440 mW (-0.015%, limit 0.5%). The clock tree comes
to 66.78 mW and the pads to 18.65 mW, as in the sign-off's record.

::

  power split PASS: 129.421 mW against the sign-off's 129.440 mW, -0.015% (limit 0.5%)

Power by unit

============================  ======  =====  ========  =========  =======  ==========  ======  ===============
unit                          cells   flops  internal  switching  leakage  total (mW)  share   clock pins (mW)
============================  ======  =====  ========  =========  =======  ==========  ======  ===============
cfg_regs                      13882   2496   12.89     0.05       0.00     12.94       10.0%   12.89
sram_512x32 collar registers  3311    972    5.09      0.01       0.00     5.11        3.9%    5.07
sram_512x32 read registers    409     384    1.68      0.02       0.00     1.70        1.3%    1.67
sram_512x32 macro             12      0      0.90      0.00       0.00     0.90        0.7%    0.00
cdc_fifo rx                   5309    948    1.83      0.06       0.00     1.90        1.5%    1.76
cdc_fifo tx                   5329    948    3.84      0.09       0.00     3.94        3.0%    3.80
cdc_fifo host                 3055    572    1.73      0.09       0.00     1.83        1.4%    1.67
frame_encoder                 8300    1115   5.45      0.79       0.00     6.24        4.8%    4.93
seg_decoder                   8565    660    2.90      0.15       0.00     3.05        2.4%    2.80
hold_buffer                   1665    798    1.11      0.01       0.00     1.13        0.9%    1.06
sample_writer                 3322    468    2.18      0.02       0.00     2.20        1.7%    2.17
host_in                       574     119    0.49      0.07       0.00     0.56        0.4%    0.45
host_out                      1196    128    0.61      0.21       0.00     0.82        0.6%    0.54
rmii_rx                       1034    288    0.73      0.14       0.00     0.86        0.7%    0.50
rmii_tx                       959     72     0.21      0.12       0.00     0.33        0.3%    0.13
mbist                         485     56     0.29      0.00       0.00     0.29        0.2%    0.29
clk_rst_ctrl                  1853    25     0.10      0.01       0.00     0.11        0.1%    0.09
clock tree                    4191    0      45.27     21.50      0.00     66.78       51.6%   0.00
pads                          200     0      7.81      10.84      0.00     18.65       14.4%   0.00
other                         132162  24     0.08      0.02       0.00     0.10        0.1%    0.07
total                         195813  10073  95.20     34.20      0.02     129.42      100.0%  39.89
============================  ======  =====  ========  =========  =======  ==========  ======  ===============

Clock power by tree level

===============================================  =============  ========  =======  ========  ==========
level                                            cells or pins  core_clk  ref_clk  host_clk  total (mW)
===============================================  =============  ========  =======  ========  ==========
a pad to group gates                             33             0.50      0.01     0.01      0.52
b group branches to data gates and last buffers  1588           27.57     1.65     0.48      29.71
c leaf buffers and their nets                    2570           34.90     0.98     0.67      36.54
c register clock pins (internal)                 10073          37.00     2.27     0.62      39.89
clock trees and clock pins                                      99.98     4.91     1.78      106.67
===============================================  =============  ========  =======  ========  ==========

Register groups by unit

============================  ======  =====  ==========  =====  =====================  ===============  ================
unit                          groups  flops  clock pins  leaf   flops in groups >= 16  saving low (mW)  saving high (mW)
============================  ======  =====  ==========  =====  =====================  ===============  ================
cfg_regs                      177     2496   12.89       10.90  2365                   22.59            22.60
sram_512x32 collar registers  132     972    5.07        4.28   768                    7.40             7.41
sram_512x32 read registers    12      384    1.67        1.70   384                    2.60             3.32
cdc_fifo rx                   102     948    1.76        0.87   768                    1.68             1.79
cdc_fifo tx                   102     948    3.80        3.82   768                    6.34             6.48
cdc_fifo host                 48      572    1.67        1.63   512                    2.67             2.92
frame_encoder                 97      1115   4.93        4.59   888                    4.09             5.89
seg_decoder                   102     660    2.80        3.38   492                    3.25             4.41
hold_buffer                   48      798    1.06        1.23   0                      0.00             0.00
sample_writer                 114     468    2.17        2.33   0                      0.00             0.00
host_in                       22      119    0.45        0.44   64                     0.06             0.34
host_out                      23      128    0.54        0.48   68                     0.17             0.45
rmii_rx                       66      288    0.50        0.22   192                    0.00             0.30
rmii_tx                       24      72     0.13        0.08   0                      0.00             0.00
mbist                         22      56     0.29        0.26   0                      0.00             0.00
clk_rst_ctrl                  19      25     0.09        0.15   0                      0.00             0.00
other                         24      24     0.07        0.07   0                      0.00             0.00
total                         1134    10073  39.89       36.44  7269                   50.84            55.92
============================  ======  =====  ==========  =====  =====================  ===============  ================

The 30 groups with the largest saving follow (build/power/split/groups.csv holds all 1,134, with the
ports in full). Every group of the list has a load share below 6%, so the bounds lie close together.

Register groups of 16 flops or more, by saving (first 30 of 372)

=======================================  ============================  =====  =====  =====  ==========  ====  ==============  ===============  ===============  ================
group                                    unit                          flops  clock  gated  clock pins  leaf  load share low  load share high  saving low (mW)  saving high (mW)
=======================================  ============================  =====  =====  =====  ==========  ====  ==============  ===============  ===============  ================
u_core/u_cfg_regs/config_addr            cfg_regs                      48     core          0.25        0.21  0.0002          0.0026           0.45             0.45
u_core/u_cfg_regs/bank_addr              cfg_regs                      48     core          0.25        0.20  0.0003          0.0030           0.45             0.45
u_core/u_cfg_regs/tx_segments            cfg_regs                      42     core          0.22        0.19  0.0000          0.0004           0.41             0.41
u_core/u_frame_encoder/header_local_mac  frame_encoder                 48     core          0.21        0.20  0.0018          0.0412           0.39             0.41
u_core/u_frame_encoder/header_peer_mac   frame_encoder                 48     core          0.20        0.19  0.0018          0.0561           0.37             0.39
u_core/g_port[2].u_sample_buf/expect_q   sram_512x32 collar registers  32     core          0.17        0.19  0.0000          0.0009           0.36             0.36
u_core/g_port[1].u_sample_buf/expect_q   sram_512x32 collar registers  32     core          0.17        0.18  0.0000          0.0009           0.35             0.35
u_core/g_port[0].u_sample_buf/wdata_q    sram_512x32 collar registers  32     core          0.17        0.18  0.0000          0.0000           0.35             0.35
u_core/g_port[1].u_sample_buf/wdata_q    sram_512x32 collar registers  32     core          0.17        0.18  0.0000          0.0000           0.35             0.35
u_core/g_port[2].u_sample_buf/wdata_q    sram_512x32 collar registers  32     core          0.17        0.18  0.0000          0.0000           0.35             0.35
u_core/g_port[0].u_sample_buf/expect_q   sram_512x32 collar registers  32     core          0.17        0.18  0.0000          0.0009           0.35             0.35
u_core/g_port[3].u_gc_buf/wdata_q        sram_512x32 collar registers  32     core          0.17        0.16  0.0000          0.0000           0.33             0.33
u_core/g_port[3].u_gc_buf/expect_q       sram_512x32 collar registers  32     core          0.17        0.14  0.0000          0.0009           0.31             0.31
u_core/g_port[4].u_gc_buf/expect_q       sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0009           0.29             0.30
u_core/g_port[5].u_sample_buf/wdata_q    sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0000           0.29             0.29
u_core/g_port[5].u_sample_buf/expect_q   sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0009           0.29             0.29
u_core/g_port[2].u_gc_buf/wdata_q        sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0000           0.29             0.29
u_core/g_port[1].u_gc_buf/expect_q       sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0009           0.29             0.29
u_core/g_port[4].u_sample_buf/wdata_q    sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0000           0.29             0.29
u_core/g_port[3].u_sample_buf/wdata_q    sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0000           0.29             0.29
u_core/g_port[0].u_gc_buf/expect_q       sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0009           0.29             0.29
u_core/g_port[5].u_gc_buf/expect_q       sram_512x32 collar registers  32     core          0.17        0.12  0.0000          0.0009           0.29             0.29
u_core/g_port[0].u_gc_buf/wdata_q        sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0000           0.29             0.29
u_core/g_port[1].u_gc_buf/wdata_q        sram_512x32 collar registers  32     core          0.17        0.13  0.0000          0.0000           0.29             0.29
u_core/g_port[4].u_gc_buf/wdata_q        sram_512x32 collar registers  32     core          0.17        0.12  0.0000          0.0000           0.29             0.29
u_core/u_cfg_regs/resp_data              cfg_regs                      32     core          0.17        0.12  0.0003          0.0013           0.29             0.29
u_core/g_port[3].u_sample_buf/expect_q   sram_512x32 collar registers  32     core          0.17        0.12  0.0000          0.0009           0.29             0.29
u_core/g_port[2].u_gc_buf/expect_q       sram_512x32 collar registers  32     core          0.17        0.12  0.0000          0.0009           0.29             0.29
u_core/g_port[4].u_sample_buf/expect_q   sram_512x32 collar registers  32     core          0.17        0.12  0.0000          0.0009           0.29             0.29
u_core/g_port[5].u_gc_buf/wdata_q        sram_512x32 collar registers  32     core          0.17        0.12  0.0000          0.0000           0.28             0.28
=======================================  ============================  =====  =====  =====  ==========  ====  ==============  ===============  ===============  ================

Which groups to gate
--------------------

In order of gain, at the upper load share: cfg_regs (22.6 mW, of which the 60 counter slices and the
MAC, configuration and bank registers), the memory collars (7.4 mW, BIST bus registers that load while
BIST runs only) with the read registers (2.6 mW), the transmit FIFO storage (6.3 mW), the frame encoder
(4.1 mW), the segment decoders (3.3 mW), the host FIFOs (2.7 mW), the receive FIFO storage (1.7 mW) and
the host units (0.2 mW). These add up to 50.8 mW, and 55.9 mW at the lower load share, against the
44.4 mW that release 1.1 needs.

- The sample writers' registers (468 flops) form no group of 16 or more by name (address and count
  registers of 9 and 10 bits each). Gated together on their common load condition they save at most
  their clock-pin and leaf power, 4.5 mW.
- The read registers load every cycle from A_DOUT by design (a 6.5 ns path). Their low toggle rate does
  not mean a low load rate, and gating them is a decision for the memory wrapper.
- rmii_rx's shift registers (192 flops) include the pad registers, which stay ungated.

Clock-tree database
-------------------

The second mode reads a database without a sign-off run: signoff-9's 4_2_cts_repair.odb (the clock
stage's output, CTS_DB of the Makefile) with parasitics estimated from placement after the flow's typical
wire and layer values, the sign-off's activity by pin name, and each data clock gate's nets at the clock's
activity times the gate's enable duty. The duties come from ``make power-duty``, which binds
scripts/power/gate_duty_probe.sv into every data_clock_gate and runs the bench's workload run.

====================================  ==========  ================
figure (mW)                           final.odb   4_2_cts_repair
====================================  ==========  ================
total                                 129.42      129.32
clock tree                            66.78       66.75
level a                               0.52        0.52
level b                               29.71       29.09
level c buffers and nets              36.54       37.14
register clock pins                   39.89       39.88
pads                                  18.65       18.65
saving of the listed groups           50.8-55.9   51.2-56.3
====================================  ==========  ================

The probe's duties of the twelve hold-buffer gates match the rate that the sign-off's activity shows at
their GCLK pins to the fourth digit (slot gates 0.0141 to 0.0335, last-word gates 0.983 to 0.993).

Unchecked and left out
----------------------

- 768 pins have no activity of their own with the kit's SRAM Liberty: the D pins of the read registers,
  behind A_DOUT, which that library gives a clocked arc. The sign-off reads a copy of the library with a
  combinational arc and annotates them. The difference is 0.02 mW in total.
- Load shares rest on toggle rates. A load of an unchanged value, or a clear of a register already at 0,
  does not toggle and is not seen, so the enable duty of a new gate can exceed the share given here.
- The savings leave out the gates' own power, the tree above the gates (level b stays as it is until the
  clock stage rebuilds it), the removed hold multiplexers and any change of the data paths.
- The bad-input check: with an instances.tsv whose totals were raised by 1%, the split stops with
  "power split FAIL: 129.421 mW against the sign-off's 130.735 mW, -1.005% (limit 0.5%)".
