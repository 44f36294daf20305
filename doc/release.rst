Releases
========

Release 1.2
-----------

Release 1.2 is the layout of the release commit cdc3c89, built by run signoff-14 (``runs/signoff-14.rst``): ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at that commit in a new worktree. Unlike releases 1.0.1 and 1.1, its
build folder was not empty: it held the flow folder of run signoff-13, and ``make`` found every stage up to the
clock stage current by the checksums of its inputs. Those stages come from earlier builds of the same flow inputs:
synthesis to ``5_3_fill`` from run signoff-12 (an empty build folder at cfb2af2), the clock stage (``6_0_eco_clock``)
from run signoff-13 at e301cf1. The ECO, the GDS, the views, the sign-off and the own checks ran anew at cdc3c89.
Commit 0cc1fa7 records the run (``runs/signoff.csv`` as the run wrote it, the pinout from its database, the power
split and the tables against signoff-11); the commit tagged ``v1.2`` documents the release (this document, the
integration notes, the specification's measured power and the README). Between cdc3c89 and that commit only
``runs/``, ``doc/``, the README and the reasons on the pending list change.

Run signoff-15 (``runs/signoff-15.rst``, recorded in the commit after the tag) then built the same flow inputs
(commit 12a2db0) from an empty build folder: every flow database but the global route's, and the final DEF, are
signoff-14's byte for byte, the GDS differs only in its time stamps, and its sign-off and own checks repeat
signoff-14's results.

It is release 1.1's chip, with the same outline, pads, clock gating and register map, and with three mends of its
RTL against the interface specification (commit cfb2af2, run function-3), each with a directed test of the chip
testbench that fails before its mend:

- Receive (``rmii_rx``): two low ``CRS_DV`` samples that end a carrier inside its preamble clear the SFD search, so
  the next frame's leading 00 di-bits are skipped again and the frame is received (test ``runt_preamble``).
- Transmit (``rmii_tx``): the gap counter leaves reset at the full gap, so ``TX_EN`` stays low at least 48
  ``REF_CLK`` cycles after a frame that a soft reset or ``RST_N`` cut, or after a reset in the gap after a frame
  (test ``tx_gap_reset``; the transmit monitor checks the gap before every frame of every test).
- Host-out (``host_out``): the turn passes from the answers to the records only when a record's header goes out,
  so a record that a port reset drops before its header leaves the turn where it was, and a waiting answer lets at
  most one record begin ahead of it (test ``host_out_turn``).

The flow changes that close the mended RTL's layout (runs signoff-12 to signoff-14): a clock gate's repeater takes a
nearby logic cell's site (cd7171f); the clock trim sets a macro's clock lead again by the sizes on its route
(e301cf1); the ECO buffers loaded drivers in a neighbour's site, looking within 40 um where 20 um has no room
(86427b4, 424b664, ce070b7), and runs its buffer step once more on the routed layout's own extraction (cdc3c89).

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - 1.1 (signoff-11)
     - 1.2 (signoff-14)
   * - Power, bench workload at typical
     - 81.07 mW
     - 78.86 mW
   * - of which clock network, sequential cells, pads
     - 45.75, 14.72, 18.64 mW
     - 43.57, 14.73, 18.64 mW
   * - Cells after synthesis (sign-off count), placed cells, cell area
     - 42,401, 54,480, 1,188,040 um2
     - 42,211, 54,566, 1,190,689 um2
   * - Utilization at start and final
     - 49.5%, 56.5%
     - 49.5%, 56.6%
   * - Func setup at slow, registers and ports
     - +0.049 ns (registers; RMII outputs +0.053 ns)
     - +0.066 ns (registers; RMII outputs +0.098 ns)
   * - Worst hold over all modes and corners
     - +0.046 ns
     - +0.035 ns
   * - RMII output window, setup at slow and hold at fast
     - +0.053 ns, +0.065 ns
     - +0.098 ns, +0.054 ns
   * - Clock-pin slew at typical (sign-off)
     - 96.2 ps
     - 87.2 ps
   * - Mean insertion at slow, ref_clk and host_clk
     - 2.26 ns, 2.06 ns
     - 2.27 ns, 2.03 ns
   * - Static IR on the workload (sign-off)
     - 0.44%
     - 0.44%
   * - Hold-fixing cells after the clock-tree repair, final
     - 1.19%, 1.67% (1,228 cells)
     - 1.61%, 2.14% (1,584 cells)
   * - Mutants, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.9%, 98.8%
     - 99.1%, 99.0%

The release is **not signed off**. ``make signoff`` ends SIGNOFF OPEN: 29 checks pass, the goals among them, and
only the ``routing/top_layer`` item of the routing check is open, a row of the pending list (tried again with the
sign-off of this machine, version 1.6d). ``signoff run signoff/lupine.toml --release`` on commit 0cc1fa7 ends SIGNOFF FAIL with 30 checks passed; it fails routing alone, on that pending row, since a release admits no open row, and its record check passes (18 of 18 figures against ``runs/signoff.csv``). Every one of the project's own checks passes, and the
test of the own checks fails only its pending case.

Closed
~~~~~~

- The three faults of release 1.1 against the interface specification, each with a directed test that fails on the
  unmended RTL.
- The power goal: 78.86 mW on the bench workload at typical, within 85 mW.
- Timing in func, shift and capture at the slow, typical and fast corners on extracted parasitics: core setup
  +0.066 ns at slow, RMII output setup +0.098 ns at slow and hold +0.054 ns at fast at the pins, worst hold of all
  modes +0.035 ns (shift and capture, fast), test-mode setup +0.783 ns and recovery from ``RST_N`` +3.274 ns at
  slow.
- No slew, load or fanout over its limit at any corner or mode, and no clock pin over 150 ps at typical (87.2 ps at
  most).
- DRC with no violation, LVS 20 of 20, antennas, the power grid, static IR 0.44% at 78.9 mW on the bench workload.
- Function: the bench (100% line rate on six ports both ways, the three new tests among its runs), gate-level
  simulation of synthesis and the final netlist (24 runs), equivalence, crossings, coverage 99.1% of lines and
  99.0% of branches, mutants 27 of 30 and 19 of 20, and the eight planted faults.
- The die-area goal (2,660 um square).
- Every own check: the clock report in all nine sessions (worst clock-pin slew 0.140 ns at slow; transmit branch
  1.476 to 1.539 ns at slow and 0.634 to 0.653 ns at fast, receive registers within 0.464 ns of ref_clk's mean,
  macro leads 0.778 to 0.861 ns), reset trees 5 deep with recovery from ``RST_N`` +3.274 ns in the test modes, the
  hold-fixing cells 2.14% (1,584 cells) and the hold-buffer units 4.89%, IR at 1.25 times the power (0.91% on VSS
  at most), TopMetal2 spacing, signal layers, scan enable (10,041 scan flops and 372 data clock gates), scan chains,
  the shift and BIST simulations of the final netlist, the pinout, the internal latency (130.2 ns) and the
  four-state check.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - ``routing/top_layer``
     - 81 nets above Metal5 as the check counts them
     - A tool row: the check counts the ports on the bond pads (TopMetal2); ``make check-signal-layers`` finds no
       signal shape above Metal5
   * - Own check tests
     - 28 of 29 planted cases
     - The IR fault without VDD's TopMetal2 straps reads 1.52% in shift, under the 2% limit (on the pending
       list); the case that also narrows the TopMetal1 straps fails as it must (3.01%)
   * - Clock-pin slew margin at slow
     - 0.140 ns (limit 0.150 ns)
     - The clock stage's rounds judge against the limit itself; no guard band is kept
   * - Setup margin at slow
     - +0.066 ns
     - The ECO's estimate for the nets that it routes again reads better than the extraction (0.36 ns in
       signoff-12, 0.146 ns in signoff-13); its round on the routed layout's own extraction stands behind it

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds them from the final database into ``build/flow/views/``: the GDS with seal ring and fill,
the LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins,
SPEF at each corner and the SDC of func, shift and capture. ``doc/pinout.rst`` is the pinout and
``doc/integration.rst`` the integration notes, both with the figures of signoff-14.

Release 1.1
-----------

Release 1.1 is the layout of the release commit ffc57e8, built by run signoff-11 (``runs/signoff-11.rst``): ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of that commit in a new worktree with an empty
build folder, so that every stage from synthesis to the hand-off views ran anew and nothing was taken from an earlier
build. Commit 5da26bc records the run (``runs/signoff-11.rst``, the power split, the pinout from its database and the
``runs/signoff.csv`` that it wrote); the commit tagged ``v1.1`` documents the release (this document, the
integration notes, the specification's measured power and the README). Between ffc57e8 and that commit only
``runs/``, ``doc/`` and the README change.

It is release 1.0.1's chip, with the same outline, pads and function, and with the clocks of its data registers
gated. The RTL change after the freeze has one reason, the power report of signoff-9 (129.44 mW on the bench
workload, 108 mW of it in the clock trees and the sequential cells):

- 222 data clock gates (``sg13g2_slgcp_1``, ``SCE`` on ``SCAN_EN``) over 6,539 flops of ``cfg_regs``, the memory
  collars (gated on ``bist_busy``), the FIFO storage words, the frame encoder, the segment decoders and the host
  units. Each enable is exactly the condition under which release 1.0.1 loads its group, and hold assertions in the
  RTL, which every bench run executes, show that a closed gate never skips a load. A planted wrong enable of each
  unit fails the bench (``tests/faults/gate_*.patch``).
- The clock stage taps the gates in batches, counts gated registers at their gate when it balances the tree, moves
  each gate's clock pin up its branch by its leaf tree's delay, splits widely spread gates and copies the receive
  FIFO gates down to leaf runs (runs cts-3 and cts-4).
- Global route with Metal2 and Metal3 cut 60% and 35% (run route-5).
- The clock trim on the filled layout closes on its own extraction, and the ECO sizes the test modes' cells and a
  clock net's buffer driver where the trim still misses (run eco-clock-6).

.. list-table:: Release 1.1 against release 1.0.1
   :header-rows: 1

   * - Figure
     - 1.0.1 (signoff-9)
     - 1.1 (signoff-11)
   * - Power, bench workload at typical
     - 129.44 mW
     - 81.07 mW
   * - of which clock network, sequential cells, pads
     - 66.78, 41.16, 18.65 mW
     - 45.75, 14.72, 18.64 mW
   * - Cells after synthesis (sign-off count), placed cells, cell area
     - 54,903, 65,396, 1,254,079 um2
     - 42,401, 54,480, 1,188,040 um2
   * - Utilization at start and final
     - 52.0%, 58.2%
     - 49.5%, 56.5%
   * - Func setup at slow, registers and ports
     - +0.102 ns (an RMII output; registers +0.126 ns)
     - +0.049 ns (registers; RMII outputs +0.053 ns)
   * - Worst hold over all modes and corners
     - +0.026 ns
     - +0.046 ns
   * - RMII output window, setup at slow and hold at fast
     - +0.102 ns, +0.059 ns
     - +0.053 ns, +0.065 ns
   * - Clock-pin slew at typical (sign-off)
     - 81.2 ps
     - 96.2 ps
   * - Mean insertion at slow, ref_clk and host_clk
     - 2.24 ns, 1.97 ns
     - 2.26 ns, 2.06 ns
   * - Static IR on the workload (sign-off)
     - 0.76%
     - 0.44%
   * - Hold-fixing cells after the clock-tree repair, final
     - 0.89%, 1.00% (785 cells)
     - 1.19%, 1.67% (1,228 cells)
   * - Mutants, all and control logic
     - 25 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.8%, 98.6%
     - 98.9%, 98.8%

The release is **not signed off**. ``make signoff`` ends SIGNOFF OPEN: 29 checks pass, the three goals among them,
and only the ``routing/top_layer`` item of the routing check is open, a row of the pending list. ``signoff run
signoff/lupine.toml --release`` on commit 5da26bc ends SIGNOFF FAIL with 30 checks passed; it fails routing alone, on that pending
row, since a release admits no open row, and its record check passes (18 of 18 figures against
``runs/signoff.csv``). Every one of the project's own checks passes, and the
test of the own checks fails only its pending case.

Closed
~~~~~~

- The power goal: 81.07 mW on the bench workload at typical, within 85 mW.
- Timing in func, shift and capture at the slow, typical and fast corners on extracted parasitics: core setup
  +0.049 ns at slow, RMII output setup +0.053 ns at slow and hold +0.065 ns at fast at the pins, worst hold of all
  modes +0.046 ns (shift and capture, fast), test-mode setup +0.963 ns and recovery from ``RST_N`` +4.479 ns at slow.
- No slew, load or fanout over its limit at any corner or mode, and no clock pin over 150 ps at typical (96.2 ps at
  most).
- DRC with no violation, LVS 20 of 20, antennas, the power grid, static IR 0.44% at 81.1 mW on the bench workload.
- Function: the locked bench (100% line rate on six ports both ways), gate-level simulation of synthesis and the
  final netlist (24 runs), equivalence, crossings, coverage 98.9% of lines and 98.8% of branches, mutants 27 of 30
  and 19 of 20, and the eight planted faults, the wrong gate enables among them.
- The die-area goal (2,660 um square).
- Every own check: the clock report in all nine sessions (worst clock-pin slew 0.140 ns at slow; transmit branch
  1.498 to 1.562 ns at slow and 0.640 to 0.656 ns at fast, receive registers within 0.474 ns of ref_clk's mean,
  macro leads 0.751 to 0.892 ns), reset trees 5 deep with recovery from ``RST_N`` +4.479 ns in the test modes, the
  hold-fixing cells 1.67% (1,228 cells) and the hold-buffer units 4.96%, IR at 1.25 times the power (1.00% on VSS
  at most), TopMetal2 spacing, signal layers, scan enable (10,045 scan flops and 367 data clock gates), scan chains,
  the shift and BIST simulations of the final netlist, the pinout, the internal latency (130.2 ns) and the
  four-state check.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - ``routing/top_layer``
     - 81 nets above Metal5 as the check counts them
     - A tool row: the check counts the ports on the bond pads (TopMetal2); ``make check-signal-layers`` finds no
       signal shape above Metal5
   * - Own check tests
     - 28 of 29 planted cases
     - The IR fault without VDD's TopMetal2 straps reads 1.74% in shift, under the 2% limit (on the pending
       list); the case that also narrows the TopMetal1 straps fails as it must (3.19%)
   * - Clock-pin slew margin at slow
     - 0.140 ns (limit 0.150 ns)
     - The clock stage's rounds judge against the limit itself, and the ECO's routing moves a net's slew by a few
       ps afterwards; no guard band is kept
   * - Repeatable builds
     - --
     - Two builds of the same inputs at 8 threads differ from the clock-tree repair on (run eco-clock-6), so only a
       build's own folder repeats its layout. Run repeat-1 traced it to the mirroring after the repair, which takes
       nets of equal length in the order of their memory addresses; the fix came after this release

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds them from the final database into ``build/flow/views/``: the GDS with seal ring and fill,
the LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins,
SPEF at each corner and the SDC of func, shift and capture. ``doc/pinout.rst`` is the pinout and
``doc/integration.rst`` the integration notes, both with the figures of signoff-11.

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
