signoff-14: the mended RTL, closed
==================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit cdc3c89 in a new worktree whose build folder held a
copy of run signoff-13's flow folder. ``make`` found every stage up to the clock stage (``6_0_eco_clock``) current by
its input checksums (the stages to ``5_3_fill`` are those of signoff-12's build of cfb2af2, the clock stage that of
signoff-13 at e301cf1, with unchanged inputs) and ran the ECO, GDS, views, the sign-off and the own checks.

.. image:: signoff-14/layout.png
   :width: 500
   :alt: signoff-14's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is this run's GDS, drawn by ``scripts/layout_picture.py`` at 1,000 pixels with the kit's layer colours.

ECO
---

As in signoff-13 up to its routing: setup -0.977 ns at slow before it, 151 cells sized to -0.289 ns, 13
``sg13g2_buf_4`` after 15 drivers (ce070b7's three passes found nothing more after the first), +0.099 ns
estimated, 61 hold endpoints mended with 70 cells, routed. Round 2 (cdc3c89) extracted the routed layout::

  ECO round 2, on the extraction of the routed ECO: setup -0.039 ns at slow, hold 0.054 ns, 38 pins over their load limit
  buffer ECO: u_core/g_port[3].u_tx_fifo/u_rd_gray_sync/q[2]$_DFF_PN0_/Q: sg13g2_buf_4 in the site of hold21670, -0.039 -> 0.194 ns at its endpoint
  buffer ECO: 3 buffers, worst setup 0.065 ns at slow
  ECO round 2, before routing: setup 0.065 ns at slow, hold 0.054 ns

The 38 pins over their load limit are the pad cells' pins, which the sign-off judges against their own limits and
the buffer step leaves alone. The ECO stage took 36 minutes.

Sign-off
--------

::

  OPEN  routing      4 of 5 items passed, 619 s
  SIGNOFF OPEN lupine (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Every check passes but routing, which is open on its tool row ``routing/top_layer`` alone (the 81 ports on the bond
pads, tried again), as in release 1.1. Worst slack (ns), sign-off timing on extracted parasitics:

- func setup +0.066 / +2.517 / +3.594 at slow / typical / fast (slow: ``u_host_in/cfg_port[1]`` into a counter
  gate of ``cfg_regs``); RMII outputs setup +0.098 at slow, hold +0.054 at fast;
- func hold +0.137 / +0.093 / +0.054; shift and capture setup +0.783 at slow, hold +0.035 at fast.

Power 78.86 mW on the workload at typical; IR 0.445%; DRC 0, LVS 20 of 20; no pin over a load limit.

Own checks
----------

Every own check passes: the clock report in all nine sessions, the shift simulation (16 chains, 10,041 flops, 24
lockup latches, 2 planted faults caught), the BIST simulation, chains, reset report, hold-fixing cells 2.14% (1,584
cells), hold buffers 4.89%, IR at 1.25 times the power (0.91% at most), TopMetal2 spacing, signal layers, scan enable,
pinout, latency and the four-state check. The test of the own checks passes 28 of 29, failing its pending IR case
as before.

``signoff-14/signoff.csv`` holds the figures that this run's sign-off recorded; commit 0cc1fa7 copies them to
``runs/signoff.csv`` for the release, with the pinout that ``make pinout HANDOFF_RUN=...`` wrote from this run's
database (only its source line differs from the own check's copy).

Power
-----

The sign-off's power check on the bench workload at typical reads **78.86 mW**, against 81.07 mW in signoff-11
(release 1.1); signoff-12, whose layout is the same up to the clock stage, read 78.86 mW as well. The project's split
(``make power-split`` on this run's sign-off files, with the enable duty of each of the 234 data clock gates, the
hold buffers' twelve among them, from ``make power-duty``) gives 78.84 mW, -0.024% from the sign-off's figure. Its
tables are in ``signoff-14/power_split.rst``.

Against signoff-11
------------------

``signoff-14/compare.rst`` holds the before-and-after tables against signoff-11 (253 figures in 14 tables), written by
``scripts/record/compare.py`` with signoff-11's figures taken from ``signoff-11/compare.rst`` (its build folder is
gone). Twenty figures have no partner: the register groups of the twenty largest changes that signoff-11's table
does not list. The main lines:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-14
   * - power on the workload, total (sign-off)
     - 81.07 mW
     - 78.86 mW
   * - clock network, sequential, combinational, macros, pads
     - 45.75, 14.72, 1.82, 0.13, 18.64 mW
     - 43.57, 14.73, 1.79, 0.13, 18.64 mW
   * - clock trees and register clock pins (split)
     - 57.92 mW
     - 55.73 mW
   * - of which group branches to data gates and last buffers
     - 31.45 mW
     - 29.19 mW
   * - cells after synthesis, placed cells, cell area
     - 42,401, 54,480, 1,188,040 um2
     - 42,211, 54,566, 1,190,689 um2
   * - wire length, vias
     - 5,410,671 um, 458,921
     - 5,322,592 um, 460,772
   * - func setup at slow, typical, fast
     - +0.049, +2.492, +3.632 ns
     - +0.066, +2.517, +3.594 ns
   * - worst hold, func and test modes (fast)
     - +0.059, +0.046 ns
     - +0.054, +0.035 ns
   * - setup and recovery in shift and capture at slow
     - +0.963, +4.479 ns
     - +0.783, +3.274 ns
   * - hold-fixing cells after the tree repair, on the global routes, in the ECO
     - 852, 326, 50
     - 1,156, 358, 70
   * - hold-fixing cells final, share of cell area
     - 1,228, 1.67%
     - 1,584, 2.14%
   * - IR at 1.25 times the power, worst rail, workload and shift
     - 1.00%, 0.59%
     - 0.88%, 0.91%

Synthesis gives 4 registers and 190 cells fewer than for release 1.1's RTL. The clock network draws 2.18 mW less, all of
it in the group branches to the data gates. The hold-fixing cells rose by 356, 304 of them at the clock-tree
repair; the cause was not looked for (signoff-12, whose stages up to ``5_3_fill`` this run shares, counted the
same 1,156 there).

Release run
-----------

``signoff run signoff/lupine.toml --release -j 6 --out build/signoff/release`` on commit 0cc1fa7, the commit that
carries this run's ``runs/signoff.csv``, pinout, power split and tables. It ran in this run's worktree, checked out
at 0cc1fa7 (only ``runs/``, ``doc/``, the README and the pending list differ from cdc3c89), with this run's build
folder, from 21:57 to 22:36 on 30 December (38 minutes), beside another build at 8 threads::

  FAIL  routing      4 of 5 items passed, 574 s
          fail top_layer: 81 nets above Metal5: BIST_DONE on TopMetal2 at 2216.000 105.000 um, ... [open: tool: ...]
  PASS  drc          3 of 3 items passed, 1297 s
  PASS  mutants      2 of 2 items passed, 1339 s
  PASS  lvs          20 of 20 items passed, 2177 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 154 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL lupine (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The release admits no open row, so the one pending row of the sign-off, ``routing/top_layer`` (the tool row for the
81 ports on the bond pads, tried again), fails it. Every other check passes: the goals (``power_mw`` 78.856 mW), the
mutants (27 of 30, 19 of 20), the faults (8 of 8) and the record check, 18 of 18 figures of the build against
``runs/signoff.csv``.
