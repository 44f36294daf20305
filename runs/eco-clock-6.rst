eco-clock-6: the clock stage closes on its own extraction
=========================================================

The release build of 1f41f41 (``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a new worktree with an empty
build folder, started 21:31) stopped at the ECO after 76 minutes: the clock trim's judgement on the extraction of
its routed layout found four clock nets over the slew target, and the ECO's new sizing of a net's buffer driver
(1f41f41) could mend none of them. Nothing after the ECO ran, so that build is no release and has no record of its
own beyond this one; its ``make signoff`` table ended ``build_eco FAIL`` with every later row not run.

Why the release build differed from the trials
----------------------------------------------

Every stage input of that build up to the clock stage equalled signoff-10's, and synthesis, the floor plan,
placement, scan and the clock tree gave the same databases (``3_3_scan_stitch.odb`` and ``4_1_cts.odb`` byte for
byte, the same 852 hold cells of the clock-tree repair), but from the clock-tree repair's database on the builds
differ: global route demand 735,821 against 738,519 gcell edges, 371 hold cells on the global routes against 326,
core_clk setup +0.114 against +0.078 ns after that repair. So two builds of the same commit at the same thread
count do not give the same layout here, and the trials on a copy of signoff-10's filled layout (runs below) could
not foretell the release build's clock stage. The cause of the difference was not found.

The four nets
-------------

On the extraction of the release build's routed clock stage (``6_0_eco_clock``), slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Before the trim
     - The trim's change (estimated)
     - Extracted after
   * - ``u_core/g_port[2].u_tx_fifo/g_word[0].g_gated.word_clk``
     - clock gate ``sg13g2_slgcp_1``
     - 0.150 ns
     - repeater ``sg13g2_buf_8`` at the gate: 0.073 ns
     - 0.151 ns: legalization put the repeater's cell 51 um from the gate's
   * - ``u_core/u_host_in/u_fifo/g_word[4].g_gated.word_clk``
     - clock gate
     - 0.145 ns
     - repeater at the gate: 0.073 ns
     - 0.154 ns: 61 um apart
   * - ``u_core_u_cfg_regs_g_port_1__u_config_gate_u_cell_part2_net``
     - clock gate
     - 0.162 ns
     - repeater at the gate: 0.073 ns
     - 0.174 ns: 66 um apart
   * - ``clknet_1_1_0_u_core/u_cfg_regs/g_port[2].tx_period_clk``
     - ``sg13g2_buf_16``
     - 0.402 ns
     - none: a repeater amid its six loads did not fit (five registers beside the driver, a slew buffer 300 um
       off)
     - 0.233 ns; no larger driver exists

In the trials of c43931a on a copy of signoff-10's layout, a repeater estimated at 0.064 ns read 0.156 ns, and in
signoff-10 one estimated at 0.094 ns read 0.151 ns. The trim's estimates from placement, made before legalization,
run low on these clock wires by up to 0.1 ns, which its margin of 0.040 ns does not cover.

The change (2612803)
--------------------

- After the trim is routed and filled, the clock stage extracts its own layout in sessions of their own
  (``flow/views.tcl``, as the ECO's extraction), judges the clock report's limits on it (the ECO's judgement), and
  trims the clock nets still over the slew target again, routed and filled, for up to four rounds in all; the last
  round only judges. A size change on a later round keeps the wires that the extraction read, so it aims within
  0.010 ns of the target; a new repeater keeps the full margin. Transmit or receive items left over are not
  trimmed twice, and the ECO's judgement still stops the flow on anything left.
- A repeater takes over only the far loads (beyond half the distance of the farthest load from the driver) and
  goes halfway to their centre; amid all the loads it left the driver the wire to a far cluster. A clock gate's
  repeater still goes next to the gate and takes every load.
- The ECO keeps the sizing of a buffer driver on the extracted wires (1f41f41) for what the rounds leave.

Trials
------

Two copies, each in a worktree of 2612803 with 7 threads, the two side by side: the clock stage and the ECO
redone from the filled layout (``5_3_fill.odb``) of signoff-10 (build of d321873) and of the stopped release build
of 1f41f41; then the sign-off's extraction alone (``signoff run --only parasitics``, its own ``--out``) and the
own clock report on it. Neither copy went on to the GDS, the whole sign-off or the other own checks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Round 1 (the trim on the filled layout's extraction)
     - Round 2 (on the extraction of round 1)
     - Round 3
     - ECO
     - Own clock report, final layout
   * - release build of 1f41f41
     - 70 items; 62 repeaters; the far-load rule now gives the ``tx_period_clk`` net a repeater
     - 2 gate nets over the target (0.154 and 0.173 ns): each gate's repeater sized down on the extracted wires
       (0.120 and 0.140 ns)
     - 0 items
     - nothing missing; setup -1.050 ns before, +0.051 ns after sizing; 48 hold endpoints mended with 56 cells;
       routed with no violation (13 minutes)
     - **PASS** in all nine sessions; worst clock-pin slew 0.148 ns at slow (limit 0.150 ns), on the net that
       no repeater fitted in round 1 (0.145 ns before the trim)
   * - signoff-10 (d321873)
     - 70 items
     - 1 net over the target: ``clock_eco_repeat31``'s output, 0.156 ns, its driver sized up to
       ``sg13g2_buf_16`` on the extracted wires (0.110 ns)
     - 0 items
     - nothing missing; setup -0.438 ns before, +0.053 ns after; 42 hold endpoints mended with 50 cells (21
       minutes)
     - **PASS** in all nine sessions; worst clock-pin slew 0.140 ns at slow

The stage took 25 minutes at 7 threads with the other copy beside it (13 minutes for one round before).

Open
----

- The margin left at the worst clock pin is small (0.148 ns on the release build's copy): a net that neither a
  size nor a repeater clears at 0.145 ns stays as it is, since the rounds judge against the limit itself, and the
  ECO's routing moved it by 3 ps. A round that also trims nets within a guard of the limit was not tried.
- Why two builds of one commit at one thread count part at the clock-tree repair's database was not found.
- No release build of 2612803 has run. Two release builds before that of 1f41f41, of 4ced153 and c43931a, were
  stopped by hand in their clock-tree and routing stages when signoff-10's own checks showed the faults that
  c43931a and 98848b5 mend; with the build of 1f41f41 they left no time for another whole build.
