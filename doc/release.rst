Release 1.0
===========

The candidate for release 1.0 is still the layout of commit f4821b6, built and judged by run signoff-5
(``runs/signoff-5.rst``). The rebuild from an empty build folder with the reset trees and the clock trim,
signoff-6, stopped in the sign-off on a naming fault of its reset trees (``runs/signoff-6.rst``), and the release
build waits for the next full run. The candidate is **not signed off**. ``make signoff`` ends SIGNOFF OPEN, with every check passed but the two rows of the pending
list, and ``signoff run signoff/lupine.toml --release`` ends SIGNOFF FAIL, since a release admits no open row. We
hand it off as the best routed database, with the open items below.

Closed
------

- Timing in func, shift and capture at the slow, typical and fast corners on extracted parasitics: core setup
  +0.069 ns at slow, hold +0.005 ns at fast (an RMII output at the pin), test-mode setup and recovery +0.492 ns.
- No slew, load or fanout over its limit at any corner or mode, and no clock pin over 150 ps at typical.
- DRC with no violation, LVS 20 of 20, antennas, the power grid, static IR 0.76% at 129.4 mW on the bench workload.
- Function: the bench (12 runs, 100% line rate on six ports both ways), gate-level simulation of synthesis and the
  final netlist (24 runs), equivalence, crossings, coverage 98.8% of lines and 98.6% of branches.
- The die-area goal (2,660 um square) and the planted faults of the project's own checks.

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - Mutants
     - 25 of 30 caught (26 needed), 18 of 20 in control logic (signoff-5)
     - The survivors act in redundant or unreachable logic, or show only on a memory fault inside the design,
       which a bench at the pins cannot inject
   * - ``routing/top_layer``
     - 81 nets above Metal5 as the check counts them
     - A tool row: the check counts the ports on the bond pads (TopMetal2); no signal shape lies above Metal5
   * - Own clock report
     - transmit branch 1.351 to 1.454 ns at slow (window from 1.47 ns) and 0.583 to 0.611 ns at fast (from
       0.62 ns); port 2's receive pad registers 0.606 ns off ref_clk's mean (0.600 allowed); five clock pins
       up to 0.184 ns at slow (limit 0.150 ns)
     - The tree of cts-2 was built on estimated parasitics; the extracted branch delays and slews at slow stay a
       few tens of picoseconds outside the project's windows, while the sign-off's pin timing and clock slew pass
   * - Own check tests
     - 17 of 18 planted cases; the IR fault without VDD's TopMetal2 straps reads 1.20%, under the 2% limit
     - The TopMetal1 straps alone carry the shift load; the case that also narrows them fails at 2.58%

Hand-off views
--------------

``make views`` builds them from the final database into ``build/flow/views/``: the GDS with seal ring and fill,
the LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins,
SPEF at each corner and the SDC of func, shift and capture. ``doc/pinout.rst`` is the pinout and
``doc/integration.rst`` the integration notes, both with the figures of signoff-5.
