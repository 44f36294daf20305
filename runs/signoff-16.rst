signoff-16: the layout with the macro pin diodes, to the sign-off
=================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 7f1b9d3 in the build folder of run diodes-1, started
at 16:35 on 31 December. ``make`` found every stage up to ``5_3_fill`` current by its input checksums: those are
diodes-1's, built from an empty build folder at 18d0fb1 (the commits since change no input of those stages). The
clock stage, the ECO, the GDS, the views, the sign-off and the own checks ran at 7f1b9d3.

.. image:: signoff-16/layout.png
   :width: 500
   :alt: signoff-16's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is this run's GDS, drawn by ``scripts/layout_picture.py`` at 1,000 pixels with the kit's layer colours.

Result: **SIGNOFF FAIL**, 28 checks passed. The electrical check fails on two pins over their slew limit at slow
(one net), and routing is open on its tool row. ``antenna_gds`` on the final GDS: see Own checks.

Clock stage
-----------

Three earlier starts of this stage (at 18d0fb1, b918aa6 and ff9094c, on the same ``5_3_fill``) stopped on macro
clock leads; commits b918aa6, ff9094c and 7f1b9d3 changed the clock trim's lead step (a removed delay cell for a
lead too short, an added one for a lead too long, the added one in a neighbour's site). This run's trim, on the
extraction of ``5_3_fill``, had 71 items: five transmit leaves, five macro leads, and 61 clock nets over the slew
target at slow, 58 of which took a repeater. The leads, on estimates for what changed (``eco_clock.txt``, shortened)::

  port 0 sample buffer: lead 0.893 ns -> 0.830 ns after the slew fixes, kept
  port 1 sample buffer: lead 0.965 ns (0.911 ns after the slew fixes) -> leaf sg13g2_buf_8, delay cell added in a neighbour's site: 0.797 ns
  port 2 sample buffer: lead 0.903 ns -> 0.793 ns after the slew fixes, kept
  port 3 sample buffer: lead 0.949 ns (0.920 ns after the slew fixes) -> leaf sg13g2_buf_2, delay cell added in a hold cell's site: 0.803 ns
  port 5 gate-command buffer: lead 0.683 ns -> leaf sg13g2_buf_16, the delay cell beside the leaf removed: 0.799 ns

Round 2 on the stage's own extraction left four clock nets over the slew target (0.155 to 0.241 ns) and no lead
out of its window; it trimmed them, and round 3 found nothing. The stage took 25 minutes.

Of the 71 items, 61 clock nets over the slew target is many more than earlier builds' trims had (signoff-8 and
signoff-9: four). A probe of ``5_3_fill``'s global-route guides finds 31 clock nets (of 4,852) whose guides are over
three times their half perimeter plus 100 um, typically 300 to 440 um of half perimeter on 1,400 to 2,050 um of
guides; for example a ``sg13g2_buf_8`` 253 um below its one load, with 1,490 um of guides and 0.415 ns at slow.
Release 1.1's build had 49 clock nets over twice their half perimeter (run route-5). The cause was not traced.

ECO
---

Setup -0.895 ns at slow before it; 35 cells sized, 10 ``sg13g2_buf_4`` after loaded drivers, +0.093 ns estimated;
51 hold endpoints mended with 62 cells; 2 macro pin diodes joined to a new net of their pin (two hold buffers
ahead of ``A_BIST_DIN`` pins). Round 2 on the routed layout's own extraction: setup +0.093 ns, hold +0.051 ns, 38
pad pins over their load limit, no buffer. The round did not look at slew limits, and read the failing pin below at
2.666 ns. The clock stage and the ECO took 53 minutes, the GDS 10.

Sign-off
--------

::

  FAIL  electrical   25 of 28 items passed, 157 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_cfg_regs/_11490_/B 2.669 ns (at most 2.507), u_core/u_cfg_regs/_11489_/Y 2.666 ns (at most 2.507)
          (the same two pins in shift and capture)
  OPEN  routing      4 of 5 items passed, 444 s
  PASS  drc          3 of 3 items passed, 3213 s
  PASS  lvs          20 of 20 items passed, 1378 s
  PASS  faults       10 of 10 items passed, 130 s
  SIGNOFF FAIL lupine (not signed off): 28 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, record

The two pins are one net: a ``sg13g2_nor2_1`` of ``cfg_regs`` (a read-data bit of banks 0 and 1) that placement
left 454 um west of its one load, a ``sg13g2_nand2_2``, from the detailed placement on. Commit d984669 makes the
ECO buffer the driver of a pin over its slew limit (run signoff-17).

Worst slack (ns), sign-off timing on extracted parasitics:

- func setup +0.093 / +2.518 / +3.669 at slow / typical / fast; func hold +0.111 / +0.078 / +0.051;
- shift and capture setup +1.065 at slow, hold +0.022 at fast.

Power 81.33 mW on the workload at typical (clock network 46.04, sequential 14.71, combinational 1.80, macros 0.13,
pads 18.64 mW), within the 85 mW goal; release 1.2 read 78.86 mW, 2.47 mW less on the clock network. IR 0.43%;
DRC 0; LVS 20 of 20; 56,652 placed cells, 1,200,637 um2, 56.84% of the core.

``signoff-16/signoff.csv`` holds the figures that this run's sign-off recorded.

Own checks
----------

Every own check passes but two, as ``make signoff`` ran them at 7f1b9d3:

- ``antenna_gds`` failed: klayout found no report to write, since the script handed it a relative report path,
  which its DRC takes from the GDS's folder. Commit 44b0fae makes the paths absolute; that script, run by hand on
  this run's final GDS (6 threads, 18 minutes beside other runs), passes::

    Metal3       200.1 against 200, stands: lupine_chip polygon: (2251.085,1132.67;...)
    Metal3       200.1 against 200, stands: lupine_chip polygon: (2251.085,1130.865;...)
    antenna_gds PASS no gate over a metal ratio of 220, 2 over 200, no item of other rules

  The same two gate polygons as on diodes-1's filled layout. They lie in the place of
  ``u_core/u_cfg_regs/g_port[5].g_counter[2].u_count_gate/..._clock_trim019661``, a ``sg13g2_buf_2`` on the clock
  route of a counter gate, 196 um from the nearest SRAM (found by position in the final database).
- The test of the own checks passed 28 and failed 4: its pending IR case (VDD 1.33% with the TopMetal2 straps taken
  out, under the 2% limit) and the three ``antenna_gds`` cases, for the same path fault.

The rest pass: the clock report in all nine sessions (worst clock-pin slew 0.141 ns at slow, limit 0.150 ns; macro
leads 0.756 to 0.855 ns; transmit branch 1.491 to 1.546 ns at slow), the reset report, chains (8 of 8), the shift
simulation (16 chains, 10,041 flops, 22 lockup latches, 2 planted faults caught), the BIST simulation (12 macros,
5,138 core cycles, 1 fault caught), hold-fixing cells 1.60% (1,197 cells), hold buffers 4.87%, utilization 56.84%,
IR at 1.25 times the power (0.98% at most), TopMetal2 spacing, signal layers, scan enable, pinout, latency and the
four-state check.
