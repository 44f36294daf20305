signoff-13: the mended RTL with the ECO's buffers and the macro lead trim
=========================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit e301cf1 in a new worktree whose build folder was a copy
of run signoff-12's. ``make`` found every stage up to the filled layout (``5_3_fill``) current by its input
checksums (those stages' inputs are the same at cfb2af2 and e301cf1) and ran the clock stage, the ECO, GDS, views,
the sign-off and the own checks. A probe of the commit after it and the ECO of ce070b7 (below) shared the machine.

Changes judged
--------------

- 424b664: the ECO's buffer step and the clock trim share one helper for a neighbour's site; a pin over its load
  limit that finds no room within 20 um looks within 40 um.
- e301cf1: the clock trim sets a macro's clock lead again by the sizes on its own clock route when it lies within
  0.03 ns of its window's edge, or outside it, after the slew fixes.

Clock stage and ECO
-------------------

The clock stage planned 72 items on the filled layout's extraction, four of them macro leads. Port 1's gate-command
macro, at 0.676 ns, got a ``sg13g2_buf_4`` leaf, a ``sg13g2_dlygate4sd2_1`` and a ``sg13g2_buf_2`` on its route
(``sg13g2_buf_2``, ``dlygate4sd1_1`` and ``dlygate4sd2_1`` before) and came to 0.806 ns; the three sample-buffer
leads over 0.87 ns came to 0.84 to 0.86 ns once their collar gates' slew was fixed, and were kept. Round 2 sized the
loads of one net (0.157 to 0.123 ns), round 3 found nothing.

The ECO started from setup -0.977 ns at slow, sized 151 cells to -0.289 ns and put 8 ``sg13g2_buf_4`` after
loaded drivers (two of them after the two ``cfg_regs`` pins over their load limit, one 40 um out), for +0.099 ns
estimated; 61 hold endpoints were mended with 70 cells, and the layout routed with no violation. The ECO stage took
40 minutes with its extractions.

Sign-off
--------

::

  PASS  electrical   28 of 28 items passed, 191 s
  FAIL  slack        56 of 57 items passed, 194 s
        fail setup/func/slow_1p08V_125C: -0.046647 ns (at least 0), u_core/g_port[3].u_tx_fifo/u_rd_gray_sync/q[2]$_DFF_PN0_/Q to u_core/u_frame_encoder/s1[3]$_DFF_PN0_/D; 1 of 21485 endpoints miss, by 0.04665 ns in all
  OPEN  routing      4 of 5 items passed, 469 s
  PASS  lvs          20 of 20 items passed, 1452 s
  PASS  drc          3 of 3 items passed, 3186 s
  SIGNOFF FAIL lupine (not signed off): 28 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, record

Every other check passes: no pin over a load limit, DRC 0, LVS 20 of 20, IR 0.44% (5.3 mV) at 78.85 mW on the
workload, coverage 99.1% and 99.0%, mutants 27 of 30 and 19 of 20, gate-level simulation 24 of 24. Routing is open
on its tool row ``routing/top_layer`` (81 ports on the bond pads), tried again, as before.

Worst slack (ns): func setup -0.047 / +2.517 / +3.594 at slow / typical / fast, func hold +0.137 / +0.093 / +0.054;
shift and capture setup +0.773 at slow, hold +0.035 at fast.

The one failing endpoint is reached through the next read-pointer bit's branch. The buffers after the first bit's
gates took the paths that the ECO saw; this branch starts at a ``sg13g2_sdfrbpq_1`` driving 96.9 fF (0.617 ns of
slew, 0.748 ns) and runs through four ``nand2_2`` that the ECO had sized and a ``nand2_1`` into 77 fF. The ECO's
estimate put it more than 0.2 ns from failing, since the nets that it sizes and routes again are estimated.

Own checks
----------

Every own check passes but the sign-off itself: the clock report in all nine sessions (no lead outside its window),
the shift simulation (16 chains, 10,041 flops, 24 lockup latches, 2 planted faults caught), the BIST simulation,
chains, reset report, hold-fixing cells 2.14% (1,584 cells), IR at 1.25 times the power, pinout, latency and the
four-state check; the test of the own checks passes 28 of 29, failing its pending IR case as before. The ``make``
that ran them was stopped by hand after the last of them had written its result.

After it
--------

A probe (``flow/eco.tcl``'s buffer step, loaded into a session with this run's final database and the sign-off's
slow extraction) put a buffer after the failing path's launching flop, 40 um from it, for +0.151 ns at the endpoint.
Two changes followed: ce070b7 takes paths within 0.2 ns of failing in up to three passes and lets a path's driver
look within 40 um for room, and cdc3c89 adds a round on the routed ECO's own extraction. The ECO of ce070b7 ran in
a copy of this build and put 13 buffers after 15 drivers, none after that flop (the branch was still more than
0.2 ns from failing in its estimate); it was stopped after its buffer step once that was seen, and gave no figures beyond
its log.

``signoff-13/signoff.csv`` holds the figures that this run's sign-off recorded. No layout picture was drawn.
