eco-clock-2 and eco-clock-3: the slew part of the clock trim
============================================================

eco-clock-1 met the transmit window and the port-register spread on signoff-5's layout but left five clock pins
over 0.150 ns at slow, because a cell was sized on an estimate and because the nets of every changed cell are routed
again. Both runs below apply the ECO stage to signoff-5's ``5_3_fill.odb`` with its ECO inputs, as eco-clock-1 did
(4 threads, beside the release run), then extract the database with the flow's view sessions and run the own clock
report in every mode and corner. The transmit and receive trims are the same in all three runs.

eco-clock-2 (commit 3145923)
----------------------------

Changes: a slew fix must leave 0.04 ns to the target (0.110 ns at slow) for the new route, and a buffer whose own
net an earlier fix changed keeps its size. Result: 8 pins over at slow in each mode, up to 0.177 ns. More nets went
to a repeater, and the repeater was never checked. ``ref_group2_port2_1_1_root_424021`` drives seven tree buffers
spread over a few hundred microns. One ``sg13g2_buf_8`` halfway between its driver and their middle left all seven
at 0.169 ns, while the trim read 0.031 ns on the net in front of the repeater, the only one it measured::

   clock net ref_group2_port2_1_1_root_424021: slew 0.154 ns -> repeater clock_eco_repeat4 (sg13g2_buf_8): 0.031 ns
   MISS slew 0.169 ns at ref_group2_port1_0_0_root_024125/A over 0.150 ns

eco-clock-3 (after the release commit)
--------------------------------------

Changes: a repeater goes halfway to a single load or amid several, takes ``sg13g2_buf_8`` or ``_16``, and stays only
where both of its nets meet the target, else the smaller loads stand::

   clock net ref_group2_port2_1_1_root_424021: slew 0.154 ns -> repeater clock_eco_repeat4 (sg13g2_buf_16): 0.104 ns

.. list-table:: Own clock report on the extracted layout
   :header-rows: 1

   * - Item
     - signoff-5
     - eco-clock-1
     - eco-clock-2
     - eco-clock-3
   * - Transmit branch, slow / fast (ns)
     - 1.351-1.454 / 0.583-0.611
     - 1.491-1.523 / 0.638-0.650
     - 1.491-1.523 / 0.638-0.650
     - 1.491-1.523 / 0.638-0.650
   * - ref_clk port registers, worst offset (ns)
     - -0.606
     - -0.511
     - -0.575
     - -0.538
   * - Clock-pin slew at slow, worst (ns)
     - 0.184
     - 0.177
     - 0.177
     - 0.138
   * - Limits missed at slow, each mode
     - func 26, shift 5, capture 5
     - 5
     - 8
     - 0
   * - Limits missed at typical and fast
     - 18 (func, fast)
     - 0
     - 0
     - 0

In eco-clock-3 RMII output setup at slow is +0.114 to +0.166 ns and hold at fast +0.058 to +0.072 ns at the pins,
and the ECO's setup (+0.055 ns before routing) and hold repairs are unchanged. Every mode and corner of the own
clock report passes on this layout. The sign-off was not run on it.

The full run signoff-6 was started from commit 3145923, before eco-clock-3 had run, so it carries the ECO of
eco-clock-2. The change of eco-clock-3 is committed after that run and has been in no full run.
