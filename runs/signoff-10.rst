signoff-10: the gated design through the whole flow (not a release build)
=========================================================================

The first build of release 1.1's design (data clock gates, clock stage version 13) that reached the GDS and the
hand-off views. It is **not** the release run: it started from an empty build folder at commit d321873 (``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a new worktree), stopped twice at the ECO, and was taken on at two
later commits in the same worktree and build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - How it ended
   * - d321873 (Metal3 cut 35% at global route, run route-5)
     - every stage from synthesis (synthesis 1 min, floor plan 1, placement 9, scan 0, clock tree 11, routing 55
       minutes; 8 threads, beside another build of 7ee0e7f until 17:00)
     - the ECO stopped: the clock trim still missed on the extraction of its routed layout (three clock-gate nets
       at 0.153 to 0.170 ns of slew, limit 0.150 ns)
   * - d63663b (a gate net's repeater next to the gate)
     - the clock stage and the ECO; the stamps redid nothing before them
     - the trim met every limit on the extraction (0 items); the ECO stopped on the first test-mode sizing that any
       build has needed (a cell name looked up under the timer's spelling among the database's)
   * - c1d6b2c (the ECO finds the test-mode cells through the timer)
     - the ECO, GDS, views, the sign-off and the own checks; the stamps redid nothing before the ECO
     - see below

Since only flow scripts of the clock trim and the ECO changed between the three commits, and the stamps of every
earlier stage matched, the layout is the one a build of c1d6b2c from an empty folder would make at 8 threads; that
was not shown by such a build.

.. image:: signoff-10/layout.png
   :width: 500
   :alt: signoff-10's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is signoff-10's GDS, drawn by ``scripts/layout_picture.py`` at 1,000 pixels with the kit's layer
colours. The README's picture stays that of release 1.0.1.

Stages
------

- Global route (Metal2 cut 60%, Metal3 35%): 0 overflow, demand 738,519 gcell edges, the figures of route-5's
  side run to the digit. Its repairs: 13 setup endpoints; 347 hold endpoints, 326 cells listed; after them core_clk
  setup +0.078 ns and ref_clk +0.048 ns on the global routes (the build of 7ee0e7f, Metal3 cut 45%: -0.691 ns on 41
  endpoints and 1,014 hold cells). Detailed routing: no violation (32 minutes).
- Clock-tree repair: 852 hold cells listed (``hold_fix_cts`` 1.19%).
- Clock stage on the filled layout's extraction: 70 items (five transmit branches and 65 clock nets over the slew
  aim); after the trim, on the extraction of its routed layout, nothing missing. The five trimmed transmit branches
  1.503 to 1.538 ns at slow and 0.638 to 0.667 ns at fast after the trim (estimated).
- ECO: before it, setup -0.455 ns at slow (func), hold +0.040 ns at fast; test modes 42 hold endpoints below the
  margin (worst -0.386 ns, the host FIFOs' synchronizer inputs) and 15 cells to size on their setup and recovery
  paths; two setup rounds (25 and 3 cells, 42 sized in all) to +0.053 ns; 42 hold endpoints mended with 50 cells;
  routed with no violation (28 minutes in all).

Sign-off figures
----------------

While the sign-off of ``make signoff`` was still running (its DRC takes about an hour), the figures here
come from ``signoff run signoff/lupine.toml --only parasitics,electrical,slack,clocks,power,goals -j 4 --out
<side folder>`` on the same build, run beside it:

::

  PASS  power        5 of 5 items passed, 261 s
  PASS  parasitics   3 of 3 items passed, 271 s
  PASS  electrical   28 of 28 items passed, 271 s
  PASS  slack        57 of 57 items passed, 272 s
  PASS  clocks       60 of 60 items passed, 509 s
  ERROR goals        1 of 3 items passed, 0 s
          error bench_line_rate_pct: this run measured no figure bench_line_rate_pct; ...
          error die_area_um2: this run measured no figure die_area_um2; ...
  figures: power_mw=81.101 period_ns=8.333 setup_slack_ns=0.0528 hold_slack_ns=0.045257

The goals check errs in this partial run only because the checks that measure line rate and die area were left
out; the goal on ``power_mw`` (85 or less) is its item that passed. It is judged in full only by a whole run.

.. list-table:: Power on the bench workload at typical (sign-off), against signoff-9
   :header-rows: 1

   * - Figure
     - signoff-9 (release 1.0.1)
     - signoff-10
   * - total
     - 129.44 mW
     - **81.10 mW**
   * - clock network
     - 66.78 mW
     - 45.78 mW
   * - sequential cells
     - 41.16 mW
     - 14.72 mW
   * - combinational cells
     - 1.95 mW
     - 1.82 mW
   * - SRAM macros
     - 0.91 mW
     - 0.13 mW
   * - pads
     - 18.65 mW
     - 18.64 mW

.. list-table:: Worst slack per mode and corner (sign-off timing, ns)
   :header-rows: 1

   * - Mode
     - Check
     - slow
     - typical
     - fast
   * - func
     - setup
     - +0.053
     - +2.492
     - +3.632
   * - func
     - hold
     - +0.202
     - +0.111
     - +0.050
   * - shift
     - setup / hold
     - +0.819 / +0.202
     - +3.352 / +0.111
     - +3.516 / +0.045
   * - capture
     - setup / hold
     - +0.819 / +0.202
     - +3.352 / +0.111
     - +3.516 / +0.045

The project's power split (``make power-split`` on this build's sign-off files of the side run) gives 81.08 mW,
-0.024% from the sign-off's figure (the split fails beyond 0.5%): clock trees and register clock pins 57.95 mW
(signoff-9, run power-1: 106.7 mW), of which group branches to the data gates and last buffers 31.48 mW, leaf
buffers and their nets 13.71 mW and register clock pins 12.16 mW; pads 18.64 mW. Its tables, with each of the 367
data clock gates (split parts and leaf copies counted) and its enable duty from the bench probe, are in
``runs/signoff-10/power_split.rst``.

Mean clock arrival at slow: core_clk 3.25 ns, ref_clk 2.27 ns, host_clk 2.06 ns (signoff-9: 3.54, 2.24 and 1.97
ns); worst clock-pin slew at typical 96.2 ps (limit 150 ps; signoff-9: 81.2 ps); no slew, load or
fanout over its limit.

The whole sign-off of ``make signoff``
--------------------------------------

Its lines (times from its start at 19:23)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 54 s
  PASS  equiv        6 of 6 items passed, 90 s
  PASS  crossings    11 of 11 items passed, 102 s
  PASS  antenna      1 of 1 items passed, 140 s
  PASS  grid         11 of 11 items passed, 204 s
  PASS  coverage     3 of 3 items passed, 205 s
  PASS  slack        57 of 57 items passed, 213 s
  PASS  clocks       60 of 60 items passed, 413 s
  PASS  power        5 of 5 items passed, 439 s
  PASS  gatesim      24 of 24 items passed, 454 s
  OPEN  routing      4 of 5 items passed, 536 s
  PASS  ir           2 of 2 items passed, 717 s
  PASS  rtl          6 of 6 items passed, 1119 s
  PASS  mutants      2 of 2 items passed, 1174 s
  PASS  lvs          20 of 20 items passed, 1585 s
  PASS  drc          3 of 3 items passed, 3285 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 74 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN lupine (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

(with placement, size, structure, parasitics, electrical, corners, exceptions, constrained, sdc and macros also
passing). The verdict is **SIGNOFF OPEN**, the goal on ``power_mw`` (85 or less) passing among the three goals;
the DRC found no violation outside the kit's cells and notes the 1,217 markers inside black boxes where a bond pad
meets its I/O cell, as in signoff-9. Routing is open on its tool row ``routing/top_layer`` only (the 81 ports on the bond pads). Mutants, from
its table: 27 of 30 caught, 19 of 20 in control logic (survivors 3, 14 and 23; 94 in control logic; 20 and 93
equivalent, 101 set aside), the figures of the gated RTL's earlier ``--only`` run.

Own checks, read after the landing
----------------------------------

The landing stopped ``make signoff`` before its own checks. They were run afterwards, one make target at a time, in
the same worktree (c1d6b2c) and build folder, at low priority beside the next build; the sign-off's
``runs/signoff.csv`` of that worktree was not taken into the repository, since this is not the release run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-fixing cells after the clock-tree repair, final
     - pass: 1.19% (852 cells), 1.67% (1,228 cells: 20 shift, 30 capture, the rest func), limit 8%
   * - hold-buffer units, final
     - pass: 4.96%
   * - utilization, power sources, TopMetal2 spacing, signal layers
     - pass: start 49.50%, final 56.50%; the 30 terminal pins; 0 violations; no signal shape above Metal5 outside the
       bond pads
   * - IR at 1.25 times the power
     - pass: shift VDD 0.59%, VSS 0.56% at 1.25 x 68.5 mW; workload VDD 0.82%, VSS 1.00% at 1.25 x 62.9 mW
   * - scan enable
     - pass: 10,045 scan flops and 367 data clock gates take ``SCAN_EN`` through buffers only
   * - **clock report**
     - **FAIL**: 3 limits missed, one in each mode at slow: 0.151 ns of clock slew at the input of the clock
       trim's repeater ``clock_eco_repeat58`` (limit 0.150 ns); every other limit met in all nine sessions, the
       next worst clock pin at 0.140 ns
   * - reset report, scan chains, shift and BIST simulations, pinout
     - pass: trees 5 deep in every mode and corner; 8 of 8 chain cases; 16 chains, 10,045 flops, 24 lockup
       latches, 2 planted faults caught; 12 macros, 5,138 core cycles, 1 planted fault caught
   * - **test of the own checks**
     - **FAIL** on 3 of 29 cases: the pending IR case (TopMetal2-only, 1.73% in shift, under 2%), and two whose
       planted faults no longer fit the gated design (below)

Causes, each mended in its own commit:

- The repeater: the trim places a repeater halfway to a single load, or amid several. The net of
  ``clock_eco_repeat58`` had one far load (an ``sg13g2_buf_4``, 330 um from its ``sg13g2_buf_8`` driver) and an
  antenna diode beside it, which counted as a second load, so the repeater went beside the load and the driver kept
  the whole wire (0.094 ns estimated, 0.151 ns on the final extraction). Antenna diodes now move with the loads but
  do not place the repeater (c43931a).
- The utilization case planted 100,000 um2 more at the start; on the gated design (922,035 um2 of cells against
  1,016,804 before) that asks for a core 1,950.69 um a side, within the check's 4 um of snapping, so it was no
  fault. It now plants 300,000 um2 (the check fails, 2,046.89 um expected). The record-table case cut the power
  figure from a copy of the report but not the run's mutants table, so on a run with a mutant set aside it read two
  figures missing for one; the copy now keeps that table (98848b5). Both checks themselves are unchanged.

A trial of c43931a on a copy of this build (the clock stage and the ECO redone from its filled layout, 8 threads)
then stopped at the ECO: with ``clock_eco_repeat58`` at its new place, the neighbouring repeater
``clock_eco_repeat31`` (estimated 0.064 ns) read 0.156 ns on the extraction of the routed clock stage. The ECO now
sizes such a net's buffer driver on the extracted wires (here ``sg13g2_buf_8`` to ``sg13g2_buf_16``: 0.110 ns)
and stops only on what sizing cannot mend (1f41f41).
