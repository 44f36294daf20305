Releases
========

Release 1.0.1
-------------

Release 1.0.1 is the layout of the release commit 5ce5652, built by run signoff-9 (``runs/signoff-9.rst``): ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of that commit in a new worktree with an empty
build folder, so that every stage from synthesis to the hand-off views ran anew and nothing was taken from an earlier
build. Commit 239bb8f records the run (``runs/signoff-9.rst``, the pinout from its database; the run wrote
``runs/signoff.csv`` anew with signoff-8's figures, so its content did not change);
commit 7d91485 documents the release (this document, the integration notes and the README) and carries the tag
``v1.0.1``. Between 5ce5652 and 7d91485, only ``runs/``, ``doc/`` and the README change.

The release is **not signed off**. ``make signoff`` ends SIGNOFF OPEN: 28 checks pass, and the two that do not
(mutants and one item of the routing check) are both on the pending list. ``signoff run signoff/lupine.toml
--release`` on commit 239bb8f ends SIGNOFF FAIL with 29 checks passed; it fails mutants and
routing, the same two rows, since a release admits no open row, and its record check passes (18 of 18 figures
against ``runs/signoff.csv``). Every one of the project's own checks passes, and the test of the own
checks fails only its pending case.

It is the design of release 1.0 with four items fixed at their cause:

- The ECO's clock trim measures slew at every load pin (it read none at register clock pins, and so kept port 4's
  transmit leaf too small: 0.167 ns of clock slew at slow in 1.0, limit 0.150 ns). The trim runs in a stage of its
  own, routed and filled, and the ECO judges it on a new extraction against the clock report's limits before its
  repairs (run eco-clock-5).
- The clock stage names its fanout and slew buffers and their nets flat, so every ECO session reads extracted
  parasitics on every net (0 STA-1648/1650/1652 warnings, 260 in 1.0).
- Each hold repair lists the cells that it inserts, and the own check ``hold_fix_share`` holds them under 8% of the
  standard-cell area on the clock-tree repair's database and on the final one; the hold-buffer units keep their own
  check ``hold_share``.
- Every product of the flow is remade on the content of its inputs, with paths relative to the checkout (run
  stamps-1): after ``make signoff``, signoff-9's worktree was moved and ``make -n`` of every stage listed nothing
  to redo.

A first full build for 1.0.1, signoff-8 (932b6c1), wrote the same final DEF byte for byte, but its own check of the
hold-fixing cells counted none of the ECO's 86 cells (listed under the names asked for, not those made) and passed
at 0.91%; dfa0efb mends the list and fails the check on a listed cell that the database does not hold (run
hold-list-1). signoff-9 counts all 785 cells: 1.00%.

Closed
~~~~~~

- Timing in func, shift and capture at the slow, typical and fast corners on extracted parasitics: core setup
  +0.126 ns at slow, RMII output setup +0.102 ns at slow and hold +0.059 ns at fast at the pins, worst hold of all
  modes +0.026 ns (shift, fast), test-mode setup +1.092 ns and recovery from ``RST_N`` +3.179 ns at slow.
- No slew, load or fanout over its limit at any corner or mode, and no clock pin over 150 ps at typical (81.2 ps at
  most).
- DRC with no violation, LVS 20 of 20, antennas, the power grid, static IR 0.76% at 129.4 mW on the bench workload.
- Function: the bench (100% line rate on six ports both ways), gate-level simulation of synthesis and the final
  netlist (24 runs), equivalence, crossings, coverage 98.8% of lines and 98.6% of branches.
- The die-area goal (2,660 um square).
- Every own check: the clock report in all nine sessions (worst clock-pin slew 0.139 ns at slow; transmit branch
  1.501 to 1.527 ns at slow and 0.637 to 0.651 ns at fast, receive registers within 0.484 ns of ref_clk's mean,
  macro leads 0.718 to 0.856 ns), reset trees 5 deep with recovery from ``RST_N`` +3.179 ns in the test modes, the
  hold-fixing cells 1.00% (785 cells) and the hold-buffer units 4.65%, IR at 1.25 times the power (1.47% on VDD at
  most), TopMetal2 spacing, signal layers, scan enable, scan chains, the shift and BIST simulations of the final
  netlist, the pinout, the internal latency (130.2 ns) and the four-state check.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - Mutants
     - 25 of 30 caught (26 needed), 18 of 20 in control logic (signoff-5 to signoff-9)
     - The check's proofs run under a fixed limit that its patience does not raise (survivors 4, 17 and 94, a tool
       row); the other survivors act in unreachable states or show only on a memory fault inside the design, which
       a bench at the pins cannot inject. ``make sim-bist`` stands in for survivor 29.
   * - ``routing/top_layer``
     - 81 nets above Metal5 as the check counts them
     - A tool row: the check counts the ports on the bond pads (TopMetal2); ``make check-signal-layers`` finds no
       signal shape above Metal5
   * - Own check tests
     - 23 of 24 planted cases
     - The IR fault without VDD's TopMetal2 straps reads 1.20%, under the 2% limit (on the pending list); the case
       that also narrows the TopMetal1 straps fails as it must (2.58%)
   * - Own check ``pinout`` in ``make signoff``
     - --
     - It writes ``doc/pinout.rst`` in the checkout without a run name, so a checkout is not clean after ``make
       signoff``; the committed pinout is written with ``make pinout HANDOFF_RUN=...``; mended after the release in
       b87bdc3 (it writes ``build/checks/pinout.rst``), not yet in a full run

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds them from the final database into ``build/flow/views/``: the GDS with seal ring and fill,
the LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins,
SPEF at each corner and the SDC of func, shift and capture. ``doc/pinout.rst`` is the pinout and
``doc/integration.rst`` the integration notes, both with the figures of signoff-9.

Release 1.0
-----------

The text of release 1.0 as it was documented at f503865; its open clock report and the planted reset chain of
the own checks' test are closed in 1.0.1 (above).

Release 1.0 is the layout of commit 896bd2d, built by run signoff-7 (``runs/signoff-7.rst``): ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of that commit with an empty build folder, so that every
stage from synthesis to the hand-off views ran anew. Commit b1b2125 recorded its figures in ``runs/signoff.csv``
(renewed since by signoff-8 and signoff-9); between 896bd2d and the commit that documents the release (f503865), only ``runs/``,
``doc/`` and the README change.

The release is **not signed off**. ``make signoff`` ends SIGNOFF OPEN: 28 checks pass, and the two that do not
(mutants and one item of the routing check) are both on the pending list. ``signoff run signoff/lupine.toml
--release`` on commit b1b2125 ends SIGNOFF FAIL with 29 checks passed; it fails mutants and routing, the same two
rows, since a release admits no open row, and its record check passes (18 of 18 figures). The project's own clock
report fails on one leaf, and the test of the own checks on two cases, as listed under Open.

Closed in 1.0
~~~~~~~~~~~~~

- Timing in func, shift and capture at the slow, typical and fast corners on extracted parasitics: core setup
  +0.126 ns at slow, RMII output setup +0.054 ns at slow and hold +0.059 ns at fast at the pins, worst hold of all
  modes +0.021 ns (shift, fast), test-mode setup +1.089 ns and recovery from ``RST_N`` +3.175 ns at slow.
- No slew, load or fanout over its limit at any corner or mode, and no clock pin over 150 ps at typical (101.7 ps at
  most).
- DRC with no violation, LVS 20 of 20, antennas, the power grid, static IR 0.76% at 129.4 mW on the bench workload.
- Function: the bench (100% line rate on six ports both ways), gate-level simulation of synthesis and the final
  netlist (24 runs), equivalence, crossings, coverage 98.8% of lines and 98.6% of branches.
- The die-area goal (2,660 um square).
- The project's own checks but two: reset trees 5 deep with recovery from ``RST_N`` +3.175 ns in the test modes,
  IR at 1.25 times the power (1.47% on VDD at most), TopMetal2 spacing, signal layers, scan enable, scan chains,
  the shift and BIST simulations of the final netlist, the pinout, the internal latency (130.2 ns) and the
  four-state check; the clock report meets every window: transmit branch 1.501 to 1.527 ns at slow and 0.641 to
  0.651 ns at fast, receive registers within 0.508 ns of ref_clk's mean, macro leads 0.718 to 0.856 ns.

Open in 1.0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - Mutants
     - 25 of 30 caught (26 needed), 18 of 20 in control logic (signoff-7)
     - The check's proofs run under a fixed limit that its patience does not raise (survivors 4, 17 and 94, a tool
       row); the other survivors act in unreachable states or show only on a memory fault inside the design, which
       a bench at the pins cannot inject. ``make sim-bist`` stands in for survivor 29.
   * - ``routing/top_layer``
     - 81 nets above Metal5 as the check counts them
     - A tool row: the check counts the ports on the bond pads (TopMetal2); ``make check-signal-layers`` finds no
       signal shape above Metal5
   * - Own clock report
     - 4 limits missed at slow in each mode: port 4's transmit leaf and its three registers at 0.167 ns of clock
       slew (0.150 ns); none at typical or fast
     - The ECO's clock trim chose ``sg13g2_buf_2`` for that leaf; on the extracted parasitics that size reads
       0.166 ns, so the trim's slew check did not read extracted figures for the leaf's net after the size change.
       Two attempts (eco-clock-3, 1a12b79) have not reached it
   * - Own check tests
     - 18 of 20 planted cases
     - The IR fault without VDD's TopMetal2 straps reads 1.20%, under the 2% limit (on the pending list); the planted
       reset chain cannot be made on the final layout, whose reset nets stay dont_touch (ODB-0372), and is not on
       the pending list

Hand-off views of 1.0
~~~~~~~~~~~~~~~~~~~~~

``make views`` builds them from the final database into ``build/flow/views/``: the GDS with seal ring and fill,
the LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins,
SPEF at each corner and the SDC of func, shift and capture. The pinout and the integration notes of release 1.0
had the figures of signoff-7; they are release 1.0.1's now.
