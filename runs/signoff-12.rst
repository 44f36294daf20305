signoff-12: the mended RTL
==========================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a new worktree with an empty build folder. The stages up to
the filled layout (``5_3_fill``) ran at commit cfb2af2, the three RTL mends of run function-3, from synthesis on.
The clock stage stopped the first ECO, was mended (cd7171f) and ran again from ``5_3_fill``; the ECO then left
setup at -0.289 ns, was mended (0abf511) and ran again from ``6_0_eco_clock``. ``make signoff`` at commit 0abf511
found every stage up to the views current by its input checksums (only the testbench, the model,
documents and the two flow mends changed since cfb2af2, and the mends enter only the stages that ran after them),
so its sign-off and own checks judge this build. A CI run, bench runs and mutant runs shared the machine during
routing.

.. image:: signoff-12/layout.png
   :width: 500
   :alt: signoff-12's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is this run's GDS, drawn by ``scripts/layout_picture.py`` at 1,000 pixels with the kit's layer colours.

Stages
------

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floor plan, power grid
     - 42,211 cells after synthesis
     - 2 min
   * - global and detailed placement, reset trees, scan stitching
     - 16 chains
     - 5 min
   * - clock tree and repair
     - hold repair: 1,156 cells listed; setup -0.059 ns at slow on estimated parasitics (2 endpoints)
     - 9 min
   * - global and detailed routing, fill
     - global route 0 overflow, demand 727,002 gcell edges; hold repair on the global routes: 358 cells listed,
       setup -0.125 ns estimated (15 endpoints, a transmit FIFO's read pointer into the frame encoder); detailed
       route with no violation
     - 50 min
   * - clock stage, first run (cfb2af2)
     - 68 items on the filled layout's extraction; two transmit FIFO word gates of port 3 left over the slew
       target after four rounds (0.178 and 0.196 ns), so the ECO stopped
     - 40 min
   * - clock stage (cd7171f)
     - the same 68 items; 17 gate repeaters in a neighbour's site; round 2: one net at 0.159 ns, its repeater
       sized down (0.127 ns); round 3: nothing left
     - 24 min
   * - ECO, first run (cd7171f)
     - before it setup -0.977 ns at slow (296 endpoints), hold +0.015 ns; four sizing rounds (151 cells) to -0.289
       ns; routed, but left failing
     - 15 min
   * - ECO (0abf511)
     - the same start; logic sizing to -0.289 ns, then two launch registers sized to -0.026 ns estimated; 62 hold
       endpoints mended with 71 cells; routed with no violation
     - 11 min
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 11 and 3 min
   * - sign-off
     - SIGNOFF FAIL: 27 passed, slack and electrical failed, routing open on its tool row
     - 62 min
   * - own checks
     - two fail: the clock report and the shift simulation (see Own checks)
     - 31 min

Clock stage
-----------

The first clock stage put a repeater beside each clock gate whose net was over the target, as release 1.1 does.
Two word gates of port 3's transmit FIFO stand in rows between the SRAM columns that are full (four single-site
gaps within 25 um), and legalization moved their repeaters 53 and 68 um away. Each gate then drove a longer wire
than before (0.141 and 0.162 ns at slow before the trim), and each round added one more repeater beside the gate,
which legalization moved away again:

::

  clock trim round 3: clock net u_core/g_port\[3\].u_tx_fifo/g_word\[0\].g_gated.word_clk: slew 0.178 ns -> repeater ...
  clock trim round 3: clock net u_core/g_port\[3\].u_tx_fifo/g_word\[2\].g_gated.word_clk: slew 0.196 ns -> repeater ...
  Error: eco.tcl, 87 the clock trim misses on extracted parasitics: ... (see .../eco_clock.txt)

A smaller load cannot replace the gate's repeater here: the gate's only load is a ``sg13g2_buf_16`` 4 um away, and
as a ``sg13g2_buf_8`` it leaves its own net at 0.182 ns. Since cd7171f the repeater of a gate takes the site of the
nearest logic cell within 20 um that is at least as wide, has 1 ns of setup slack at every pin and no clock pin or
clock net; that cell moves to the nearest free site and is routed again, and the repeater is a ``sg13g2_buf_4``
where the site allows no more. 17 of the 58 repeaters took such a site, most of them in place of hold-fixing delay
cells, and the stage closed in its third round.

ECO
---

The filled layout's extraction gave setup -0.977 ns at slow on 296 endpoints, against -0.438 ns in signoff-11.
The worst paths start at port 3's transmit FIFO read-pointer synchronizer and end in the frame encoder's pick
logic: the launching register is clocked 0.44 ns later than the capturing one (its branch carries a balancing
delay cell), its ``sg13g2_sdfrbpq_1`` drives 97 fF (0.752 ns), and a ``sg13g2_nand3_1`` that has no larger size
drives 73 fF (0.893 ns). Four rounds of logic sizing stopped at -0.289 ns. Since 0abf511 the ECO also sizes the
registers on the failing paths once the logic is at its largest; two synchronizer flops went to
``sg13g2_sdfrbpq_2`` and the estimate came to -0.026 ns. Nothing else was tried in this session: a buffer after
the ``nand3_1`` needs room in the same full rows, and a new placement of the channel between the SRAM columns needs
a build from placement on.

Sign-off
--------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  placement    3 of 3 items passed, 39 s
  PASS  antenna      1 of 1 items passed, 78 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  crossings    11 of 11 items passed, 122 s
  PASS  grid         11 of 11 items passed, 151 s
  PASS  bench        17 of 17 items passed, 161 s
  PASS  parasitics   3 of 3 items passed, 189 s
  PASS  macros       7 of 7 items passed, 190 s
  FAIL  electrical   25 of 28 items passed, 190 s
  PASS  corners      15 of 15 items passed, 192 s
  FAIL  slack        56 of 57 items passed, 194 s
  PASS  coverage     3 of 3 items passed, 272 s
  PASS  clocks       60 of 60 items passed, 435 s
  PASS  exceptions   3 of 3 items passed, 436 s
  PASS  constrained  26 of 26 items passed, 436 s
  PASS  sdc          34 of 34 items passed, 438 s
  PASS  power        5 of 5 items passed, 513 s
  OPEN  routing      4 of 5 items passed, 611 s
  PASS  gatesim      24 of 24 items passed, 629 s
  PASS  rtl          6 of 6 items passed, 762 s
  PASS  ir           2 of 2 items passed, 827 s
  PASS  mutants      2 of 2 items passed, 1274 s
  PASS  lvs          20 of 20 items passed, 1776 s
  PASS  drc          3 of 3 items passed, 3444 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 108 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL lupine (not signed off): 27 passed; failed: slack, electrical; open: routing; not applicable: frozen, rebuilt, levels, record

The verdict is **SIGNOFF FAIL**. Slack fails on setup in func at the slow corner: -0.387 ns, 7 of 21,485 endpoints,
1.165 ns in all, from ``u_core/g_port[3].u_tx_fifo/u_rd_gray_sync/q[2]`` into the frame encoder's ``s1[3]``.
Electrical fails on two pins over 300 fF at slow in all three modes (``u_core/u_cfg_regs/_12065_/Y`` 311.7 fF and
``u_core/u_cfg_regs/g_port[5].peer_mac_low[16]``'s ``Q`` 304.9 fF). Routing is open on its tool row
``routing/top_layer`` only, tried again with this version of the command and counting the 81 ports on the bond pads
as before. Everything else passes: DRC 0, LVS 20 of 20, IR 0.44% (5.3 mV) at 78.86 mW on the workload, the three
goals, gate-level simulation 24 of 24 with the chained runs, coverage 99.1% of lines and 99.0% of branches, mutants
27 of 30 and 19 of 20 (survivors 3, 14, 23 and 94, those of signoff-11), the eight planted faults.

.. list-table:: Worst slack per mode and corner (sign-off timing on extracted parasitics, ns)
   :header-rows: 1

   * - Mode
     - Check
     - slow
     - typical
     - fast
   * - func
     - setup (registers)
     - -0.387
     - +3.093
     - +4.953
   * - func
     - hold (registers)
     - +0.129
     - +0.088
     - +0.051
   * - func
     - RMII outputs, setup / hold
     - +0.099 / +3.430
     - +2.517 / +1.135
     - +3.705 / +0.054
   * - func
     - recovery / removal
     - +2.214 / +0.468
     - +4.210 / +0.246
     - +5.377 / +0.124
   * - shift and capture
     - setup / hold
     - +0.783 / +0.129
     - +4.014 / +0.088
     - +5.792 / +0.034

The worst path at slow, as the sign-off reports it (its clock path and the cells between shortened)::

  3.4896 ^ u_core/g_port[3].u_tx_fifo/u_rd_gray_sync/q[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)   (0.3291 of it a balancing sg13g2_dlygate4sd2_1)
  4.0922 ^ .../u_rd_gray_sync/q[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)       103.4 fF
  5.4322 v u_core/g_port[3].u_tx_fifo/_347_/Y (sg13g2_nand3_1)       74.4 fF, slew 1.022, delay 0.902
  6.6874 v u_core/g_port[3].u_tx_fifo/_359_/Y (sg13g2_nand2_2)       82.0 fF
  7.3813 ^ u_core/u_frame_encoder/place11214/X (sg13g2_buf_8)        81.2 fF
 11.3137 ^ u_core/u_frame_encoder/s1[3]$_DFF_PN0_/D, required 10.926 (capture clock 3.087)

The ECO's own estimate after sizing was -0.026 ns; the difference is in the nets that the ECO routed again (the two
sized registers' and their neighbours'), which it estimates from placement.

Probe and ECO trial
-------------------

``signoff-12/buffer_probe.tcl`` loads the final database with the sign-off's extracted parasitics and puts a
``sg13g2_buf_4`` after ``_347_`` and after ``_359_`` at the drivers' own places, estimating only the changed nets::

  before: worst setup -0.3870202046163297
  after a buf_4 at u_core/g_port[3].u_tx_fifo/_347_: worst setup -0.10651568817342662
  after a buf_4 at u_core/g_port[3].u_tx_fifo/_359_: worst setup 0.06595613131229809

An ECO step that buffers such drivers followed (``eco_buffer_drivers`` in ``flow/eco.tcl``): every driver with an
output slew over 0.3 ns on the 50 worst failing paths, and every standard-cell pin over its load limit, gets a
``sg13g2_buf_4`` that takes all its loads, in the site of a neighbour with 1 ns of setup slack (the clock stage's
rule), and a buffer that does not improve its path's endpoint is taken out again. A trial of its first form ran the
ECO stage from signoff-12's ``6_0_eco_clock`` in a copy of the build folder at 4 threads:

::

  buffer ECO: u_core/g_port[3].u_tx_fifo/_347_/Y: sg13g2_buf_4 in the site of hold21686, -0.020 -> 0.426 ns at its endpoint
  buffer ECO: u_core/g_port[3].u_tx_fifo/_359_/Y: sg13g2_buf_4 in the site of hold20728, 0.426 -> 0.583 ns at its endpoint
  buffer ECO: 7 buffers, worst setup 0.099 ns at slow
  after the ECO, before routing: setup 0.099 ns at slow, hold 0.043 ns

The trial's layout was routed with no violation, and ``signoff run signoff/lupine.toml --only
parasitics,slack,electrical`` on it gives::

  PASS  parasitics   3 of 3 items passed, 207 s
  PASS  electrical   28 of 28 items passed, 207 s
  PASS  slack        57 of 57 items passed, 208 s
  figures: period_ns=8.333 setup_slack_ns=0.08211 hold_slack_ns=0.033548

So on the sign-off's own extraction the trial closes setup (+0.082 ns) and the load limits. It still carried
0abf511's two sized scan flops, and it had no GDS, no other sign-off check and no own check.

The committed form differs from the trial in three points, found in its log: a buffer that leaves its endpoint
unchanged is taken out (the trial kept one after ``_351_``), the pad cells' pins, which the sign-off judges against
their own limits, are no longer taken as load violators, and a neighbour is never a reset tree's buffer (the trial
moved ``reset9_l4_2`` for the buffer after ``peer_mac_low[16]``; the clock stage of signoff-12 moved none). The
committed form has not run; it needs the clock stage, the ECO, GDS and a whole sign-off.

Own checks
----------

::

  === signoff                FAIL  SIGNOFF FAIL, exit 2
  === hold_share_synth       pass  6.08% of standard-cell area, limit 8%
  === hold_share_final       pass  4.89% of standard-cell area, limit 8%
  === hold_fix_cts           pass  1.61% of standard-cell area in 1156 hold-fixing cells (18877 um2), limit 8%
  === hold_fix_final         pass  2.15% of standard-cell area in 1585 hold-fixing cells (25536 um2), limit 8%
  === utilization            pass  core 1949.76 x 1946.70 um (expected 1950.00), start 49.47%, final 56.57%
  === power_sources          pass  [power] sources are the 30 terminal pins of the database
  === ir_shift               pass  VDD 0.57%, VSS 0.91% at 1.25 x 68.1 mW, limit 2.0% per rail
  === ir_workload            pass  VDD 0.81%, VSS 0.88% at 1.25 x 60.6 mW, limit 2.0% per rail
  === tm2_spacing            pass  0 violations of 5 um beside lines over 5 um wide for over 50 um
  === signal_layers          pass  no signal or clock shape above Metal5 outside the bond pads
  === scan_enable            pass  all 10041 scan flops and 372 data clock gates take SCAN_EN through buffers only
  === clock_report           FAIL  3 limits missed, in func/slow shift/slow capture/slow
  === reset_report           pass  reset_report PASS 6_1_eco: every mode and corner
  === check_chains           pass  8 passed, 0 failed
  === sim_shift              FAIL  sim-shift FAIL no chain order
  === sim_bist               pass  sim-bist PASS 12 macros, 5120 operations each, 5138 core cycles, 1 fault caught
  === pinout                 pass  pinout of 100 pads, 4 supply nets, modes func, shift, capture: build/checks/pinout.rst
  === latency                pass  latency fault PASS: the check fails on latency_drain_delay.patch
  === xcheck                 pass  XCHECK PASS
  === check_tests            open  28 passed, 1 failed
  make signoff: 3 failed outside the pending lists; logs in build/checks/signoff

Two own checks fail:

- The clock report misses one limit in each mode at slow: the clock lead of port 1's gate-command macro is 0.677
  ns, outside its window of 0.70 to 0.90 ns (signoff-11: 0.751 to 0.892 ns over all macros). Its cause was not
  looked for in this run. Every clock pin's slew is within the limit.
- The shift simulation stops before it starts: its chain tracer knows a scan flop by the master
  ``sg13g2_sdfrbpq_1``, and the ECO of 0abf511 sized the two synchronizer flops on the worst path into
  ``sg13g2_sdfrbpq_2``; the tracer stops in chain 8 after three elements (``chain 8: 0 scan inputs after 3
  elements``). That the sized flops are the elements it misses follows from the tracer's code and was not confirmed
  by a rerun. The flow states the rule that repair must not change a
  flop's master (``fixed_flops``), and 0abf511 broke it; 86427b4 takes the register sizing out again and buffers
  the loaded drivers instead. The chain check, which finds the chains in the database, passes.

``signoff-12/compare.rst`` holds the before-and-after tables against signoff-11, written by
``scripts/record/compare.py`` with signoff-11's figures taken from ``signoff-11/compare.rst`` (its build folder is
gone); ``signoff-12/power_split.rst`` the power split (78.85 mW, -0.024% from the sign-off) and
``signoff-12/signoff.csv`` the figures that the sign-off recorded.

Noticed and left alone
----------------------

- The hold repair at the clock tree listed 1,156 cells (signoff-11: 852), and the final hold-fixing cells are
  2.15% of the cell area (1.67%).
- The ECO's estimate of setup after sizing (-0.026 ns) was 0.36 ns better than the sign-off's extraction; the
  ECO's judgement of setup rests on estimates for every net that it routes again.
- The clock stage's SPEF reads still warn on 40 nets and pins of ``cfg_regs`` whose names carry the hierarchy
  twice (STA-1648, STA-1650), as in earlier runs.
- No ``--release`` run was made: the sign-off fails, and the release bars admit no failed or open check.
