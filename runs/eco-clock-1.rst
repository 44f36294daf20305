eco-clock-1: clock windows trimmed on the extracted layout
=========================================================

The own clock report of signoff-5 missed three windows of the specification on the extracted layout, although the
tree of cts-2 met all of them on estimated parasitics:

- the 18 RMII transmit registers at 1.351 to 1.454 ns at slow (window 1.47 to 1.67 ns) and 0.583 to 0.611 ns at
  fast (at least 0.62 ns), which left RMII output hold at +0.005 ns at fast,
- port 2's receive pad registers 0.606 ns ahead of ref_clk's mean (0.600 ns allowed),
- five clock pins up to 0.184 ns of slew at slow (0.150 ns).

The extraction put the transmit branch 0.02 to 0.12 ns short of the estimate. Rather than correct the tree's
targets by a mean offset, which differs by port, the ECO now measures each branch on the extracted parasitics and
trims it there (``flow/eco_clock.tcl``, commit cd745c9):

- Each transmit leaf below 1.49 ns at slow (target 1.52 ns, 0.03 ns tolerance) or below 0.62 ns at fast gets one
  delay cell in front of it (``sg13g2_buf_1`` or ``_2``, ``dlygate4sd1`` to ``sd3``) and the leaf size that comes
  closest to the target. The target sits near the window's low end, since output setup at slow falls as the branch
  grows.
- Each receive leaf whose registers lie further ahead of ref_clk's mean than the allowed spread less 0.10 ns gets
  delay the same way.
- Each clock net with a pin over 0.140 ns at slow gets a larger driver where the driver is a buffer smaller than
  ``sg13g2_buf_16``, else smaller buffers among its loads, else a repeater halfway to its loads.
- Every choice must keep the slew at its loads within 0.140 ns. A resized cell keeps its nets' extracted
  parasitics; the two nets at an added cell are estimated from placement.

This run applies the ECO stage to signoff-5's ``5_3_fill.odb`` with signoff-5's ECO inputs (extracted SPEF, the
test modes' hold lists and sizes), 6 threads, in its own folder. Its database was extracted again with the flow's
view sessions (the sign-off's extraction rules) and the own clock report ran in every mode and corner.

Result
------

The trims in the ECO's session:

::

   transmit port 1: 1.376 ns slow, 0.585 ns fast -> sg13g2_buf_1 and leaf sg13g2_buf_16: 1.525 ns slow, 0.650 ns fast
   transmit port 5: 1.352 ns slow, 0.583 ns fast -> sg13g2_buf_2 and leaf sg13g2_buf_8: 1.515 ns slow, 0.653 ns fast
   receive port 2: earliest 1.771 ns, at least 1.878 ns -> sg13g2_buf_1 and leaf sg13g2_buf_8: 1.906 ns
   clock net ...g_slot_0_u_slot_gate_u_cell_clock_124774: slew 0.185 ns -> repeater clock_eco_repeat3 (sg13g2_buf_8): 0.040 ns

The ECO then repaired setup (-0.916 to +0.055 ns at slow, 47 cells sized) and hold (67 endpoints, 84 cells) as
before, and routed with no violation.

.. list-table:: Own clock report on the extracted layout, before (signoff-5) and after the trim (eco-clock-1)
   :header-rows: 1

   * - Item
     - Window
     - signoff-5
     - eco-clock-1
   * - Transmit branch, slow
     - 1.47 to 1.67 ns
     - 1.351 to 1.454 ns
     - 1.491 to 1.523 ns
   * - Transmit branch, fast
     - at least 0.62 ns
     - 0.583 to 0.611 ns
     - 0.638 to 0.650 ns
   * - RMII output setup at slow, at the pins
     - at least 0
     - +0.185 to +0.321 ns
     - +0.114 to +0.166 ns
   * - RMII output hold at fast, at the pins
     - at least 0
     - +0.005 to +0.037 ns
     - +0.058 to +0.072 ns
   * - ref_clk port registers, worst offset from the mean
     - 0.600 ns
     - -0.606 ns
     - -0.511 ns
   * - Clock-pin slew, slow
     - 0.150 ns
     - 5 pins over, up to 0.184 ns
     - 5 pins over, up to 0.177 ns
   * - Clock-pin slew, typical and fast
     - 0.150 ns at typical
     - none over
     - none over
   * - Limits missed at slow (func, shift, capture)
     - 0
     - 26, 5, 5
     - 5, 5, 5
   * - Limits missed at typical and fast (func, shift, capture)
     - 0
     - 0, 0, 0 and 18, 0, 0
     - none

Open
----

The windows and the port-register spread are met. The slew target at slow is not: the five pins over it moved
rather than went. Two causes show in the report.

- The nets of a resized cell are routed again after the ECO, and the new routes read up to 0.04 ns more slew than
  the trim measured on the old ones (``clkbuf_0_u_core/g_port[2].u_hold_buffer/slot_clk/X`` at 0.177 ns after a
  smaller size was chosen for it at 0.140 ns).
- A repeater's two nets are estimated from placement, which misses the detour of the route around a macro row.
  ``clock_eco_repeat2`` was put on a 325 um net, whose first half then read 0.158 ns where the estimate gave
  0.042 ns, and a later fix on the net above it took its driver a size down on that estimate.

A second trim on the routed and extracted database would see both. The sign-off's clock-slew check, at the typical
corner, passes before and after.
