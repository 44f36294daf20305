cts-4: receive FIFO gates at leaf level, macro routes and shared gate taps
==========================================================================

Run cts-3 left the own clock report failing at the clock tree: the receive FIFOs' 816 gated flops ended up to
0.39 ns after their neighbours and moved the ``ref_clk`` mean 0.14 ns later, so that the transmit registers fell
0.60 to 0.63 ns from it (design review P5). This run takes the clock stage from version 6 to version 13 on the
same gated RTL (9ca4ffe) and placement, in the main build folder with 5 or 6 threads, and judges each version on
``4_2_cts_repair.odb`` with estimated parasitics, as cts-3 did: the flow's timing summary, ``make gate-timing``,
the own clock report in all nine sessions, and the power split with signoff-9's activity and the bench's enable
duties.

Cause
-----

The ref tree starts at the REF_CLK pad corner, and a far port's registers are reached after some 2 mm of
buffered route. A receive FIFO word gate sat below its group branch like a register, and below the gate the tree
builder put a buffer and a level of leaves, 0.36 ns after the gate's own 0.21 ns. Its tap could not take that back,
because even the group gate's own output (1.07 ns at slow) reaches a far port's FIFO only at 2.30 to 2.37 ns.

::

  PORT 2 gate CLK 2.362  GCLK 2.574
  rxstore, port 2   136 flops  mean 2.932
  other,   port 2    78 flops  mean 2.376
  port,    port 2     6 flops  mean 2.062

Changes
-------

8. The gates of the ref tree are copied down to their leaf runs (at most eight registers, the same runs as the
   flow's own ref leaves), each copy driving its run through one ``sg13g2_buf_4`` beside it, and the tree builder
   leaves these nets alone. The copies of one gate share its tap. 24 gates, 133 copies; a receive gate's registers
   now come 0.34 to 0.41 ns after its clock pin instead of 0.50 to 0.65 ns.
10. A macro clock pin lies on the macro's edge, inside the halo, where the route's last leg along that edge counted
    as blocked and sent port 3's sample buffer round the west side of its row (1,700 um instead of 1,200). Routes
    now end at the halo's edge. A macro still under its lead window after its first tap takes the nearest early
    tree net of its group. Gate taps from one group share their way out: the farthest gate's route is laid first,
    and a nearer gate branches off the planned route buffer closest to it (20 of 271 routes in version 10, 24 in version 13).
11. Gates stay FIRM after their move to their first tree buffer.
12. Where the rows round that buffer are full and the gate lands too far from it, the buffer comes to the gate
    (100 buffers).
13. A buffer driven by a gate of one strength (a data gate or a group gate) is not sized up where that puts the
    gate's own net over the slew target. Version 12 had sized the buffer after group gate 3 from ``sg13g2_buf_8``
    to ``sg13g2_buf_16``, and the gate's output went to 0.163 ns.

A ninth version stopped at the late slew repair with a Tcl error (``wrong # args`` for ``incr``); the same script
ran through from the start as version 10, so the cause is put down to the file changing while the stage read it.
This was not confirmed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - version 6 (cts-3)
     - version 8
     - version 10
     - version 12
     - version 13
   * - Setup at slow, core_clk / ref_clk (ns)
     - -0.061 / +0.019
     - --
     - -0.030 / +0.019
     - -0.078 / +0.019
     - -0.068 / +0.019
   * - Hold at fast, core / ref / host (ns)
     - +0.075 / +0.068 / +0.095
     - --
     - --
     - +0.080 / +0.068 / +0.099
     - +0.082 / +0.068 / +0.099
   * - Gate enables, setup at slow / hold at fast (ns)
     - +1.229 / +0.190
     - +1.156 / +0.209
     - +1.073 / +0.213
     - +1.028 / +0.179
     - +0.960 / +0.200
   * - Data clock gates with copies
     - 271
     - 367
     - 367
     - 367
     - 367
   * - Own clock report, limits missed (nine sessions)
     - 60
     - 6 (two macro leads)
     - 6 (one gate output slew)
     - 6 (group gate 3 output slew)
     - 0
   * - ref_clk mean at slow / worst port register offset (ns)
     - 2.636 / -0.63
     - 2.535 / -0.561
     - 2.535 / -0.561
     - 2.540 / -0.566
     - 2.541 / -0.567
   * - Macro leads, least / most (ns; window 0.70 to 0.90)
     - 0.579 / 0.842
     - 0.578 / 1.005
     - 0.725 / 0.896
     - 0.711 / 0.896
     - 0.711 / 0.896
   * - Workload power, power split at the clock tree (mW)
     - 82.14
     - 81.90
     - 81.51
     - 81.40
     - 81.38

Version 8 fixed the ``ref_clk`` mean; its macro re-tap took the last free load of group gate 0's output, and port
5's sample buffer collar gate then tapped a band root late, which made that macro's lead 1.005 ns. From version 10
a macro is tapped again only when its lead is under the window.

Global route
------------

Version 6, routed in a side build on the way to a full run, left 30 overflow after 50 extra iterations (Metal5 25,
Metal3 5), every one in the column of global-route cells at x = 1,166 to 1,174 um across the band between the
second and third macro rows, the core's only east-west corridor between the macros. The gates' tap routes from the
group gates in the middle of that band cross it. Version 10 routed globally with no overflow, also only after the
extra iterations; its repair at global route left setup at -0.005 ns on one host FIFO input.

Version 13 passes the own clock report in all nine sessions at the clock tree (worst clock-pin slew 0.149 ns),
with every macro lead inside its window and every enable met by 0.960 ns of setup and 0.200 ns of hold::

  clock_report PASS 0 limits missed in every mode and corner
  gate_timing: 367 gates, worst enable setup 0.960 ns at slow, worst enable hold 0.200 ns at fast
  power split total 81.379 mW

What is open
------------

- The gate taps still cost most of level b of the tree. Sharing joined only 20 of 271 routes, because most gates
  need their tap's arrival within a few tens of ps of the deepest early net, and a shared route is longer.
- Setup at slow after the tree's repair is negative on a port reset path into the encoder (2.5 ns of reset tree),
  which the repairs at global route closed in version 10.
- The margin of the transmit registers to the ``ref_clk`` mean is 0.04 ns at the clock tree.
