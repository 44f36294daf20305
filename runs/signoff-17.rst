signoff-17: the layout with the macro pin diodes, the ECO's slew fix
======================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit da475e1 (the script of the own check ``antenna_gds``
as mended in 44b0fae, which no flow stage reads), in a second worktree whose build folder held a copy of run
signoff-16's flow folder, started at 18:58 on 31 December. ``make`` found every stage up to the clock stage
(``6_0_eco_clock``) current by its input checksums: the stages to ``5_3_fill`` are run diodes-1's (an empty build
folder at 18d0fb1), the clock stage signoff-16's (7f1b9d3). The ECO, the GDS, the views and the sign-off ran at
da475e1.

.. image:: signoff-17/layout.png
   :width: 500
   :alt: signoff-17's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is this run's GDS, drawn by ``scripts/layout_picture.py`` at 1,000 pixels with the kit's layer colours.

Result: **SIGNOFF OPEN**, 29 checks passed, open only on the ``routing/top_layer`` tool row, the standing of
releases 1.1 and 1.2. ``antenna_gds`` passes on its GDS. It is not a release: no ``--release`` run, pinout, power
split or release notes were made for it.

ECO
---

As in signoff-16 but for one buffer: setup -0.895 ns at slow before it; 35 cells sized; 11 ``sg13g2_buf_4`` after
loaded drivers, the eleventh after the ``sg13g2_nor2_1`` whose net failed signoff-16's slew check::

  buffer ECO: u_core/u_cfg_regs/_11489_/Y: sg13g2_buf_4 in the site of hold20666, 0.000 -> 0.000 ns at its endpoint

(it is on no path within the buffer margin, so it has no endpoint to read); +0.093 ns estimated; 51 hold endpoints
mended with 62 cells; 2 macro pin diodes joined to a new net of their pin. Round 2 on the routed layout's own
extraction: setup +0.093 ns, hold +0.051 ns, and the 38 pad pins over their load limit, which the buffer step leaves
alone. The ECO took 25 minutes, the GDS 10.

An earlier start at d984669 stopped in the ECO's placement check (DPL-0005): the buffer took the site of a cell that
the setup sizing had widened at its old origin beside a FIRM clock buffer. da475e1 leaves such cells out of the
rooms.

Sign-off
--------

::

  PASS  electrical   28 of 28 items passed, 225 s
  OPEN  routing      4 of 5 items passed, 516 s
  PASS  lvs          20 of 20 items passed, 1826 s
  PASS  drc          3 of 3 items passed, 3168 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       10 of 10 items passed, 141 s
  SIGNOFF OPEN lupine (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Worst slack (ns), sign-off timing on extracted parasitics:

- func setup +0.093 / +2.518 / +3.669 at slow / typical / fast; func hold +0.110 / +0.077 / +0.051;
- shift and capture setup +1.070 at slow, hold +0.021 at fast.

Power 81.32 mW on the workload at typical (clock network 46.04, sequential 14.71, combinational 1.80, macros 0.13,
pads 18.64 mW), within the 85 mW goal (release 1.2: 78.86 mW). IR 0.43%; DRC 0; LVS 20 of 20; 56,653 placed cells,
1,200,652 um2, 56.84% of the core; 5,292,586 um of wire, 459,879 vias. No pin over a slew, load or fanout limit.

``signoff-17/signoff.csv`` holds the figures that this run's sign-off recorded; ``runs/signoff.csv`` keeps release
1.2's.

Own checks
----------

``make signoff`` runs the own checks after the sign-off. To have them before this stop, they were also run by hand
with their ``make`` targets in this run's worktree, beside the sign-off's DRC and LVS (19:54 to 20:14,
``NUM_CORES=3 CHECK_THREADS=2``), and ``antenna_gds`` by its script into a folder of its own (6 threads, 19:39 to
19:58). Each of these passes:

- ``antenna_gds`` on this run's final GDS::

    Metal3       200.1 against 200, stands: lupine_chip polygon: (2251.085,1132.67;...)
    Metal3       200.1 against 200, stands: lupine_chip polygon: (2251.085,1130.865;...)
    antenna_gds PASS no gate over a metal ratio of 220, 2 over 200, no item of other rules

  The same two gate polygons as in signoff-16, in a clock buffer of a ``cfg_regs`` counter gate, 196 um from the
  nearest SRAM.
- the clock report in all nine sessions: worst clock-pin slew 0.141 ns at slow (limit 0.150 ns), macro leads 0.760
  to 0.855 ns (window 0.7 to 0.9 ns), transmit branch 1.491 to 1.546 ns at slow and 0.637 to 0.656 ns at fast;
- the reset report; chains (8 of 8); the shift simulation (16 chains, 10,041 flops, 22 lockup latches, 2 planted
  faults caught); the BIST simulation (12 macros, 5,138 core cycles, 1 fault caught); the pinout;
- hold buffers 6.08% at synthesis and 4.87% final; hold-fixing cells 1.26% after the tree repair and 1.60% final
  (1,197 cells); utilization 49.73% at the start, 56.84% final; the power sources;
- IR at 1.25 times the power per rail: shift VDD 0.56%, VSS 0.57%; workload VDD 0.98%, VSS 0.83%;
- TopMetal2 spacing (0 violations), signal layers, scan enable (10,041 flops and 369 data clock gates).

Not run by hand: ``latency`` and ``xcheck``, which read the RTL only (unchanged since signoff-16, where both pass).
The test of the own checks, run by hand while the sign-off was still writing its report (20:21 to 20:31), passed 27
and failed 2: its pending IR case (VDD 1.33% in shift with the TopMetal2 straps taken out, under the 2% limit) and
the record-tables case on the sign-off's own report, which did not exist yet at that time, so that case was not a
fair run. The three ``antenna_gds`` cases gave FAIL, FAIL and PASS as they must, with the test's relative work
folder. ``make signoff``'s own run of the own checks was still going when this record was written; its results are
not in this record.
