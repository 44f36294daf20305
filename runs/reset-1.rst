reset-1: reset nets built as balanced trees
===========================================

In signoff-4 recovery from ``RST_N`` failed in shift and capture by -0.512 ns at the slow corner, through port 5's
core reset. The ECO of signoff-5 closed it by sizing every buffer on that path to ``sg13g2_buf_16``. The cause lies
earlier. Timing-driven global placement runs the resizer while the cells are still spread out, and its buffers on
the sixteen reset nets stay where they were put while the flops move on. The reset report on signoff-5's databases
shows the result. The trees are already built in ``3_1_global_place.odb``, detailed placement leaves them alone,
and every port core reset is 8 to 12 buffers deep, where a fanout-8 tree of 578 loads needs 3.

This run rebuilds the flow from synthesis to detailed placement with the reset trees of commit 4830361 (its copy
differed only in comments and in naming each root by its net), 4 threads, in its own build folder. Everything up to the end of global placement is signoff-5's (the placer's log is the same line for line),
so the difference at placement is the reset trees alone. Figures are from ``make reset-report`` on
``3_2_detail_place.odb`` with estimated parasitics, ideal clocks, one session a mode and a corner.

Change
------

``flow/reset_tree.tcl``, called at the end of global placement:

- The reset nets are found from the registers' ``RESET_B`` and ``SET_B`` pins, back through buffers to their root,
  the test bypass mux behind each reset synchronizer or the ``RST_N`` pad.
- The placer's buffers on each net are removed. The loads are halved along the longer side of their spread into
  groups of at most 8 (Liberty's fanout limit), each driven by a buffer at its middle, level by level, with one
  buffer beside the root. This is done in odb alone, since estimating a net that briefly holds 3,917 pins took
  minutes.
- Each buffer takes the smallest of ``sg13g2_buf_2`` to ``_16`` that keeps the slew at its loads within 0.30 ns
  at slow, from the leaves up.
- The tree's nets are marked dont_touch, so the later repairs leave them alone. The ECO's hold repair leaves a
  removal miss on such a net as a miss rather than buffering it.

Result
------

.. list-table:: Reset trees at detailed placement (estimated parasitics)
   :header-rows: 1

   * - Root
     - Loads
     - Depth, signoff-5
     - Depth, reset-1
     - Buffers, signoff-5
     - Buffers, reset-1
   * - ``u_core_rst_sync``
     - 3,917
     - 7
     - 4
     - 664
     - 561
   * - ``u_hostif_core_bypass``
     - 1,018
     - 7
     - 4
     - 173
     - 147
   * - port core resets (6)
     - 578 each
     - 8 to 12
     - 4
     - 89 to 98
     - 86
   * - port ref resets (6) and ``u_hostif_host_rst_sync``
     - 218, 342
     - 6 to 8
     - 3
     - 34 to 54
     - 33, 50

The buffers are 1,259 ``sg13g2_buf_2``, 126 ``_4``, 52 ``_8`` and 39 ``_16``.

.. list-table:: Worst recovery (slow) and removal (fast) slack at detailed placement (ns)
   :header-rows: 1

   * - Mode
     - Recovery, signoff-5
     - Recovery, reset-1
     - Removal, signoff-5
     - Removal, reset-1
   * - func
     - 0.882
     - 4.386
     - 0.313
     - 0.456
   * - shift
     - 0.141
     - 4.158
     - none
     - none
   * - capture
     - 0.141
     - 4.158
     - none
     - none

The test modes have no removal check, because the test constraints bind ``RST_N`` to one test clock period and
declare no hold path from it. The asynchronous path group at placement went from 0.882 to 4.386 ns, and the core
clock's worst setup slack moved from -0.014 to -0.019 ns (4 endpoints, the same as before, left to the later
repairs). Standard-cell area rose by 3,728 um2 to 1,086,283 um2 (53.8% utilization).

Open
----

The figures after routing, and whether the ECO still sizes anything on a reset net, come from the next full run.

Follow-up
---------

The first full run with these trees stopped in global routing: odb refuses to join an antenna diode to a dont_touch
net (``ODB-0373`` on ``reset14_root``). The flag is now lifted around the antenna repairs and the final electrical
repair on the global routes, and the trees are built with at most 7 loads a buffer, so that one diode leaves a leaf
within Liberty's fanout limit of 8. The core reset tree is then 5 deep (4.246 ns recovery in shift at slow on the
same placement).
