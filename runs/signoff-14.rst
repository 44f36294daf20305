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

``signoff-14/signoff.csv`` holds the figures that this run's sign-off recorded. Not yet done for this run: the
power split, the compare tables against signoff-11, the pinout copy in ``doc/``, the ``--release`` run and the
release documents.
