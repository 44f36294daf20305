cts-3: data clock gates of release 1.1 at the clock tree
=========================================================

Release 1.1 puts 222 new data clock gates (``sg13g2_slgcp_1``) in front of 6,539 flops, 234 gates in all with
the hold buffers' twelve. We built the gated RTL of 9ca4ffe through synthesis, placement, scan stitching, the tree
and the post-tree repair in the main build folder, 8 threads, and judged each version of the clock stage on
``4_2_cts_repair.odb`` with estimated parasitics: the flow's own timing summary, ``make gate-timing`` (every
gate's enable at slow and fast), the own clock report in all nine sessions, and the power split
(``make power-split`` with no SPEF, signoff-9's workload activity by pin name and every gate's enable duty from
``make power-duty``). Signoff-9's tree database, read the same way, passes the clock report in all nine sessions
and splits to 129.32 mW. Nothing of this build is routed.

Synthesis
---------

40,202 cells and 922,064 um2 (signoff-9: 50,823 cells, 1,016,804 um2), 10,047 flops and 234 data clock gates.
The hold multiplexers of the gated groups are gone (``sg13g2_mux2_1`` in ``cfg_regs`` from 1,009 to 55 in a
synthesis of the unit alone). The hold-buffer units' share rises from 5.56% to 6.13% of the smaller area.

Global placement
----------------

The whole-core pass diverged (GPL-0305): its overflow stalled at 0.14 while the density penalty grew to
1e30. The REF_CLK band cells, placed first in their regions and then held, had been spread on a 32 x 128 bin grid
(64 x 256 in release 1.0.1, where the receive FIFOs' hold multiplexers made the mean cell smaller). Held on the
whole-core pass's 7.6 um bins they overlapped by 32,430 um2 (3,563 um2 in release 1.0.1), an overflow that pass
can never remove. Neither a target density of 0.65, nor placement without timing, nor the gated clock nets left
out (three diagnostic runs, all diverged) changed that. The band cells are now legalized before they are held
(2.4 um mean displacement), and the pass converges (overflow 0.099 at iteration 2,553).

Clock stage
-----------

1. Taps one gate at a time, as in release 1.0.1. Every join through odb costs a full parasitic estimate and about
   8 s of timing, so 55 of 234 gates took 25 minutes. Stopped; the taps are now made in batches.
2. Batch taps: setup at slow -0.488 ns on 96 endpoints, all from ``port_release`` into the encoder. The tree
   balance counted each gate's registers through the gate, before the gate taps take them back to a plain sink's
   arrival, so groups with many gates were balanced 0.7 ns early. It now counts them at the gate's clock pin.
3. Gates whose registers spread over more than 500 um (half perimeter) are split: 23 gates, 37 copies on the same
   clock, enable and scan-enable nets, each at the middle of its part (the widest groups spread 1.1 mm, and their
   registers ended up to 1.5 ns after the gate). Setup -0.029 ns on one endpoint. The clock report missed 129
   limits: gate outputs at up to 0.51 ns of slew, three macro leads (0.37 to 0.50 ns) for want of a free early
   net once the gates had taken them, and the transmit registers 0.62 ns off the ref_clk mean.
4. Macros tapped before the gates; each gate moved next to its tree's first buffer; taps of up to two buffer
   spacings on ``sg13g2_buf_8``. Slew at the gate outputs down to 0.181 ns, but every lead fell to 0.22 to 0.49 ns,
   since the collar registers were still late by their gate when the macros were tapped.
5. Leads set against the wrapper registers not behind a gate: 10 of 12 in the window.
6. Gates still late after the first tap take the nearest tree net of their group that is early enough (35 gates):
   21 gates left more than 0.2 ns late (44 before).

Results of the last version (e9104da), against signoff-9's tree database read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (4_2_cts_repair)
     - gated, version 6
   * - Setup at slow, core_clk (flow's summary)
     - +0.174 ns
     - -0.061 ns, 3 endpoints (``port_release[5]`` through its reset tree into the encoder)
   * - Setup at slow, ref_clk / host_clk
     - +0.090 / +3.411 ns
     - +0.019 / +3.469 ns
   * - Hold at fast, core / ref / host
     - +0.079 / +0.064 / +0.127 ns
     - +0.075 / +0.068 / +0.095 ns
   * - Gate enables (``make gate-timing``, 271 gates)
     - 12 gates, +3.852 ns setup, +0.341 ns hold
     - +1.229 ns setup at slow, +0.190 ns hold at fast
   * - Own clock report, nine sessions
     - pass, 0 limits missed
     - fail, 60 limits missed, all at slow: 15 ref_clk port registers 0.60 to 0.63 ns off the mean (limit 0.60),
       port 3's sample buffer lead 0.579 ns, 7 gate outputs at 0.151 to 0.181 ns of slew
   * - ref_clk mean arrival at slow
     - 2.492 ns
     - 2.636 ns
   * - Workload power, power split at the clock tree
     - 129.32 mW
     - 82.14 mW (target 85 mW)

::

  clock report func slow: 30 limits missed
  MISS u_core/g_port[0].u_rmii_tx/txd[0]$_DFF_PN0_/CLK at 2.012 ns is -0.624 ns off the mean of ref_clk
  MISS lead 0.579 ns of u_core/g_port[3].u_sample_buf/u_macro outside 0.70 to 0.90 ns
  gate_timing: 271 gates, worst enable setup 1.229 ns at slow, worst enable hold 0.190 ns at fast

Power at the clock tree
-----------------------

The split reads the new tree with estimated parasitics and signoff-9's activity wherever a pin keeps its name;
below each gate the clock's activity is scaled by the gate's enable duty in the workload. On signoff-9's own tree
database this reading gave 129.32 mW against the sign-off's 129.44 mW. It is an estimate until the sign-off runs
the workload on the final netlist.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - signoff-9 tree
     - version 3
     - version 4
     - version 5
     - version 6
   * - Total
     - 129.32
     - 83.94
     - 78.69
     - 81.17
     - 82.14
   * - Clock tree, level b (group branches, gate taps)
     - 29.09
     - 31.80
     - 26.70
     - 29.12
     - 30.10
   * - Clock tree, level c (leaf buffers and nets)
     - 37.14
     - 14.30
     - 14.19
     - 14.24
     - 14.23
   * - Register clock pins
     - 39.88
     - 12.34
     - 12.31
     - 12.31
     - 12.31
   * - Gate taps (cells of the hand-built routes to the gates)
     - --
     - 17.55
     - 12.93
     - 15.27
     - 16.21

The routes that take each gate's clock pin up its branch cost 13 to 18 mW, because every gate gets a chain of
buffers from an upper tree net at the full clock rate. Version 5 put the long ones back on ``sg13g2_buf_16`` for
the ref tree's reach, at 2.5 mW, and version 6's second taps added 0.9 mW more. Version 6 leaves 2.9 mW below
the 85 mW target, too little for an estimate, so the taps' power is the first thing to win back. The first reading of
version 3 (84.75 mW) found no duty for the 37 gate copies and took their enables' propagated rates. The split now
gives a copy the duty of the gate on its enable net (83.94 mW), and the 7 copies whose enable net the repair
buffered still take theirs.

What is open
------------

- The ref_clk mean. The receive FIFO's 816 gated flops end 0.07 to 0.39 ns after their neighbours: their
  ancestors run back to a root at the pad corner, two millimetres of route away, and no nearer net of their group
  arrives early enough. The mean moves 0.14 ns later and the transmit registers, held by the output window, fall
  0.62 ns from it. This is the case of design review finding P5, still open at the clock tree.
- A seventh version, not kept, copied every ref_clk gate down to clusters of at most eight registers and built no
  tree below them. The receive gates' lateness after their taps fell to a median of -0.044 ns, but each gate then
  drove its clusters' clock pins alone: 72 of those pins went over the slew limit and the ref_clk mean moved to
  2.728 ns (func, slow: 46 limits missed; func, typ: 21). The flow stays at version 6.
- Port 3's sample buffer lead (0.579 ns) and seven gate outputs slightly over the slew limit.
- Setup -0.061 ns on three paths from ``port_release[5]`` into the encoder, through the port's reset tree (2.5 ns
  of it), which the repairs after routing must close.
- The gate taps' power (13 to 18 mW).
- Nothing is routed: the stage did not yet show the clock report passing, so no routing was started.
