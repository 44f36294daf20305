eco-clock-4: a trimmed leaf keeps the tree's size
=================================================

In signoff-6 and signoff-7 the ECO's clock trim took port 4's transmit leaf from the tree's ``sg13g2_buf_4`` to
``sg13g2_buf_2`` behind an ``sg13g2_buf_1`` delay cell, and the own clock report read 0.167 ns of slew at slow on
the leaf and its three registers, which lie 160 um apart along the south pad edge. On the ECO's own input (signoff-7's
``5_3_fill.odb`` with its extracted parasitics, in a session of its own) the leaf reads 0.099 ns at ``sg13g2_buf_4``
and 0.166 ns at ``sg13g2_buf_2``, so the trim's limit for a leaf's own net (0.110 ns, from 1a12b79) would have
refused that size had it read extracted figures; in the ECO session it did not. Why the session reads that net
differently after the size change was not found. The change (commit 6fba716): a trimmed leaf keeps at least
the size that the tree gave it, and the delay comes from the cell in front of it.

Run: the ECO stage of that commit on a copy of signoff-7's build folder (``5_3_fill.odb`` and the ECO's inputs of
signoff-7, 8 threads, 18 minutes), then ``make views`` for the SPEF of each corner (extracted as the sign-off
extracts) and ``make clock-report`` on them in all nine sessions. Nothing else of the ECO changed: the same 33 cells
sized for setup, 70 hold endpoints mended with 86 cells, routed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (896bd2d)
     - eco-clock-4
   * - port 4's transmit leaf
     - ``sg13g2_buf_1`` + ``sg13g2_buf_2``, 1.526 ns (ECO's figure)
     - ``sg13g2_buf_1`` + ``sg13g2_buf_4``, 1.504 ns (ECO's figure)
   * - ports 2 and 5's transmit leaves
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_16``, the tree's size
   * - clock report, limits missed
     - 4 in each mode at slow, 0 at typical and fast
     - 0 in all nine sessions
   * - worst clock-pin slew at slow
     - 0.167 ns (port 4's transmit leaf)
     - 0.139 ns (``ref_group2_port2_1_1_root_524021``)
   * - transmit branch, slow / fast
     - 1.501 to 1.527 / 0.641 to 0.651 ns
     - 1.505 to 1.527 / 0.636 to 0.656 ns
   * - RMII outputs: setup at slow / hold at fast (own report)
     - +0.054 / +0.059 ns
     - +0.106 / +0.062 ns
   * - ref_clk port registers from the mean, slow
     - 0.508 ns
     - 0.508 ns

This is an ECO on a copy of the release build, not a sign-off: the layout of release 1.0 stays signoff-7's. The
change is in no full ``make signoff`` yet.
