cts-2: REF_CLK bands, lockup latches on their own branch, trees kept off the macros
===================================================================================

The clock report of run signoff-2 missed four limits on the final layout. We traced each one on signoff-2's
databases, changed placement, scan stitching and the tree stage, and rebuilt from signoff-2's ``2_3_pdn.odb``
(copied before later runs replaced it) through global and detailed placement, scan stitching, the tree and the
post-tree repair in a side folder, 4 threads. The netlist is signoff-2's. Detailed placement onward ran with the
flow's fitted RC (``flow/rc.tcl``), global placement with the platform's. The figures after the change are from
the clock report on ``4_2_cts_repair.odb`` of that build, with estimated parasitics, in all three modes at all
three corners. Nothing of it is routed yet.

Causes
------

Lockup latches. The ref and host trees split a group's loads by port or unit, and a lockup latch, whose name has
no unit, fell into a cluster of its own for each group. Two to four latches up to 1.2 mm apart then hung on one
net. On the extracted layout ``scan_3_569_lockup/GATE_N`` read a slew of 2.17 ns at the slow corner. The tree stage
also moved the RMII pad registers to their pads after stitching and left their latches behind
(``scan_9_571_lockup`` 1,291 um from ``g_port[0].u_rmii_rx/rxd_pad[0]``). Our clock report did not see any of this,
since it read slew only on pins whose LEF use is SIGNAL. That skips every register and latch clock pin, and the
report checked 5,751 pins where the sign-off checks 9,338.

REF_CLK insertion. The 3.715 ns (derated, extracted, slow) was that same latch, at 3.538 ns bare. The latest
register was in port 2's receive FIFO, which the placer had put in the north band at x = 950 to 1,190 um. It read
2.51 ns bare in the extraction against 2.765 ns estimated on the same database, and a trunk stage read 0.14 ns
extracted against 0.17 ns estimated. So in signoff-2 the extraction was faster than the estimate on the ref
trunk, not slower.

::

   u_core/u_clk_rst/g_group[2].u_ref_gate/ref_group2_gate_out22068/X     1.018   (extracted)
   ref_group2_port2_root_222251/A  sg13g2_buf_16  (19, 900)             1.303
   ref_group2_port2_root_522248/A  sg13g2_buf_16  (283, 1818)           1.734
   u_core/g_port[2].u_rx_fifo/storage[57]$_DFFE_PN0P_/CLK                2.508

Macro leads and clock-pin slew. At the typical corner 37 clock pins read over 0.150 ns in the extraction, the worst
0.939 ns at ``clkbuf_6_55_0_core_group1_root_122178_slew22339/A``. The report listed only its first 20, up to 0.260
ns. Every one of them sits on a net from the middle channel across a macro row, for example from (1,055, 971) to
(790, 1,270) um. Over a macro the router has no free upward layer and takes such a net round through the gaps.
The tree builder had spread each core group over the whole core. The registers of ``g_port[0]`` and ``g_port[1]``
``u_gc_buf`` hung on such trees, so their mean arrival rose by 0.14 ns in the extraction while the macro clock
pins did not, and the leads went from 0.80 to 0.92 ns.

Changes
-------

- Global placement (``flow/global_place.tcl``) finds the REF_CLK registers by their clock and places them, with
  ``rmii_rx``, both FIFOs and ``rmii_tx`` of their port, in regions along the west (ports 0 to 2) and south (ports
  3 to 5) pad edges, 325 um deep. The placer keeps every other cell out of a region, so these cells are placed
  first, held, and the second placement spreads the rest over the whole core. The regions are then removed,
  because the detailed placer would push later clock and repair buffers out of them. The stage stops if a
  REF_CLK register lies outside its band.
- Scan stitching puts a lockup latch at the flop that launches into it. The tree stage moves a latch with a
  moved pad register and puts it in its launching flop's cluster.
- The tree stage splits every cluster whose loads lie on both sides of a macro by free area (the bands between
  the row pairs, the strips beside them, the gaps), and then into parts of at most 300 um and 64 sinks. Each part
  gets its own route from the gate buffer, or taps a trunk buffer on the way. In the ref tree the flow places
  each part's leaves itself, since the tree builder put 0.35 ns of its own levels ahead of them.
- Also in the tree stage: group gate buffers are ``sg13g2_buf_8``, since one ``sg13g2_buf_16`` left the gate at a
  0.152 ns slew. A slew pass now covers the hand-built nets and the balance cells, and a buffer with more than 8
  loads is split. Each macro lead is trimmed again after legalization. Repair buffers between a transmit
  register and its pad are removed.
- The clock report reads every clock pin. It holds the slow corner to the tree's own target of 0.150 ns, except
  for nets that input pads drive, since the pad's p2c fall transition is 0.208 ns or more at any load in the
  kit's Liberty. It also checks each lockup latch's distance from its launching flop (50 um at most) and its
  clock, and the REF_CLK bands. ``tests/clock_report.sh`` plants a fault for each of these.

Results
-------

Slow corner unless noted. Insertion is from the pad port and carries the 5% derate. Leads are bare. The middle
column is the clock report of this change on signoff-2's ``4_2_cts_repair.odb``, with the platform's RC.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2, final, extracted
     - signoff-2, after the tree, estimated
     - cts-2, after the tree, estimated
   * - ref_clk insertion, most (limit 3.5 ns)
     - 3.715 (lockup latch), 2.64 (registers)
     - 2.898
     - 2.631
   * - ref_clk skew over registers
     - 1.842
     - 0.971
     - 0.695
   * - lockup latch clock slew, worst
     - 2.17 (1.870 typical)
     - not listed
     - under 0.148
   * - lockup latch to its launching flop, farthest
     - 1,291 um
     - 1,291 um
     - 27 um
   * - REF_CLK registers outside their band
     - 430 (at placement)
     - 426
     - 0
   * - macro lead (window 0.7 to 0.9 ns)
     - 0.733 to 0.921
     - 0.781 to 0.814
     - 0.719 to 0.822
   * - clock-pin slew, worst, typical (limit 0.150 ns)
     - 0.939 at a buffer, 1.870 at a latch (37 and 6 pins over)
     - not run
     - 0.136 (the CORE_CLK pad's p2c)
   * - clock-pin slew, worst, slow (target 0.150 ns)
     - 2.17
     - 0.208 (pad), 0.152 (gate), 45 pins over
     - 0.148
   * - host_clk insertion, most
     - 2.129
     - 2.227
     - 2.236

Every session of the clock report (func, shift and capture at slow, typical and fast) ends with
``0 limits missed``. From the slow func report:

::

   ref_clk              1329      0    1.936    2.631    2.394    0.695
   Lockup latches: 26, at most 27 um from their launching flops (allowed 50 um)
   REF_CLK registers: 1320, 0 outside the band along their port's pad edge
   Clock-pin slew: 17287 pins, worst 0.148 ns at core_group0_band0_1_1_1_1_root_222469/A, limit 0.150 ns
     3 nets driven by input pads left out at this corner

The latest REF_CLK register, in port 5's receive FIFO at the east end of the south band, reads 2.506 ns bare. Of
that, 0.82 ns is the pad, the test mux and the group gate, and 1.03 ns the gate buffer and five trunk stages along
the south edge. With the clock wires' R and C both raised by 25% it reads 2.665 ns (2.80 derated). If the whole
path from the gate buffer on ran 25% slow, it would be 2.93 ns bare (3.08 derated). After the repair, setup is met at +0.153 ns on
core_clk and +0.097 ns on ref_clk, and hold at +0.087 ns (core_clk) and +0.059 ns (ref_clk) at the fast corner.
The 16 scan chains hold 570 to 594 flops (4.2%), and ``scripts/scan/check_chains`` passes.

Not checked, and costs
----------------------

- Nothing was routed or extracted, so the margins above rest on the estimate. The thinnest are a lead of 0.719 ns
  (``g_port[1].u_sample_buf``), 19 ps above the window, and a slew of 0.148 ns at a part root behind a trunk
  buffer with eight loads. In signoff-2 routing moved leads by -0.07 to +0.12 ns.
- The RTL with the new pipeline registers was not placed. The scripts find the bands, latches and parts by
  clock and by query, but their figures on it are open.
- Global placement now takes two passes. Its HPWL rose from 3.08 to 3.52 m, and core_clk setup at detailed
  placement from -0.067 to -0.318 ns, on ``cfg_regs`` ``read_addr`` to ``resp_data`` (ideal clocks). The RTL change
  pipelines that path.
- The tree stage adds 4,433 cells, against 3,237 in signoff-2: 226 roots, 422 balance delay cells and 51 cells on
  the macro routes. Clock power was not measured. The stage takes 13 minutes at 4 threads.
- The core tree's mean insertion is 3.74 ns, as before. The sign-off's clock and electrical checks were not run on
  this build.
