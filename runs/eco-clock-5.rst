eco-clock-5: the clock trim measured at register clock pins, judged on a new extraction
=========================================================================================

Release 1.0 (signoff-7) kept port 4's transmit leaf at ``sg13g2_buf_2`` behind an ``sg13g2_buf_1`` delay cell, and
the own clock report read 0.167 ns of slew at slow on the leaf and its three registers (limit 0.150 ns). The trim
had a limit for a leaf's own net (0.110 ns) that should have refused that size.

Probe
-----

A short session on signoff-7's filled layout (``5_3_fill.odb``) with the ECO's extracted parasitics of that layout
(``eco-clock-5/probe_leaf.tcl``, with the ECO's scripts of 4014b75) makes the trim's changes one by one on port 4's
transmit leaf ``ref_tx_port4_123321`` and its net ``ref_tx_port4_123320``, and prints what the session holds:

.. list-table::
   :header-rows: 1

   * - Step
     - Wire / pin capacitance (fF)
     - Net annotated
     - Slew at the three register clock pins, slow (ns)
     - What the trim's measure read (ns)
   * - as read, leaf ``sg13g2_buf_4``
     - 41.0 / 8.1 to 8.4
     - yes (extracted)
     - 0.0995 to 0.0996
     - 0.000
   * - ``sg13g2_buf_1`` inserted in front, its two nets estimated
     - 41.0 / 8.1 to 8.4
     - yes (extracted)
     - 0.0996 to 0.0998
     - 0.000
   * - leaf sized to ``sg13g2_buf_2``
     - 41.0 / 8.1 to 8.4
     - yes (extracted)
     - 0.1659 to 0.1660
     - 0.000
   * - leaf back at ``sg13g2_buf_4``
     - 41.0 / 8.1 to 8.4
     - yes (extracted)
     - 0.0996 to 0.0998
     - 0.000

The session held the leaf's net on its extracted parasitics through every change: the size change keeps the net's
extracted wire (41.0 fF), and the slew that it gives at ``sg13g2_buf_2`` (0.166 ns) is the extraction's. What failed
was the measure: ``eco_net_slew`` and ``eco_slew_nets`` read only load pins whose LEF use is ``SIGNAL``, and register
clock pins are of use ``CLOCK``, so the measure read 0 ns on every net whose loads are registers. The leaf limit
therefore never held a leaf, and the trim's plan never saw a register clock pin over the slew target. Only the
delay cell's two nets (the upstream net, whose new pin the extraction does not know, and the stub to the leaf) were
on placement estimates; the annotation report counts one more unannotated driver after the insertion and as many as
before once the two nets are estimated.

Changes
-------

- a1dc0c5: slews are read at every input pin of a clock net but supply pins. The leaf-size floor of 6fba716 goes:
  it stood in for a limit that read 0 ns, and with the measure mended the limit on extracted figures refuses
  ``sg13g2_buf_2`` for port 4 (0.166 ns against 0.110 ns) and the trim takes ``sg13g2_buf_4``.
- a1dc0c5: the trim runs in a stage of its own (``eco_clock_stage.tcl``, database ``6_0_eco_clock.odb``) on the
  parasitics of the filled layout, and its changes are routed and filled there. That layout is extracted again in
  sessions of their own, and the ECO (``eco.tcl``) first plans once more on that extraction against the limits that
  the clock report holds (transmit window at slow, least delay at fast, port-register spread, slew target): a kept
  candidate that misses there stops the flow before any repair. The ECO's test-mode lists and its setup and hold
  repairs time that extraction too, with the trimmed clock on extracted parasitics.
- a1dc0c5: the clock stage gives its fanout and slew buffers flat names (and their nets) where it makes them. The
  names that held the driver's hierarchy separator with its escapes dropped were read back from SPEF as
  hierarchical names that do not exist (STA-1648 and STA-1650), so those 14 buffers' nets went into the ECO on
  estimates. The ECO's renaming of them at its end is now a check that stops the stage on such a name.

Run
---

The ECO of a1dc0c5 (``make -o .../5_3_fill.odb eco``, 8 threads) on a copy of signoff-7's build folder, then the
views' SPEF of each corner (``make`` of the three SPEF views, extracted as the sign-off extracts) and ``make
clock-report`` on them in all nine sessions. The copy's ``5_3_fill.odb`` had its 14 fanout buffers and their nets
renamed first (``eco-clock-5/flatten_fanout.tcl``) to the flat names that the clock stage now gives them, since
signoff-7's layout was built before that change; nothing else in it changed.

- Clock stage (6 min): the same 13 items as signoff-7's ECO; port 4's transmit leaf ``sg13g2_buf_1`` +
  ``sg13g2_buf_4`` (1.504 ns at slow, 0.636 ns at fast on the trim's figures), ports 2, 3 and 5 ``sg13g2_buf_2`` +
  ``sg13g2_buf_8``, ports 0 and 1 ``sg13g2_buf_1`` + ``sg13g2_buf_16``, receive ports 1, 2 and 5 and four slew
  fixes as in signoff-7; routed with no violation and no antenna violation.
- Judgement in the ECO on the new extraction of ``6_0_eco_clock``: 0 items missing.
- STA-1648/1650 warnings: 0 in the clock stage, the four test-mode sessions and the ECO (signoff-7's ECO: 260).
- ECO (11 min): worst hold before it +0.040 ns at fast (signoff-7's ECO read +0.006 ns with the trim's two nets per
  leaf estimated), setup -0.619 ns at slow mended by 33 sizes to +0.102 ns, 70 hold endpoints mended with 86
  cells, routed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure (own clock report on the views' SPEF)
     - signoff-7 (896bd2d)
     - eco-clock-4 (6fba716)
     - eco-clock-5 (a1dc0c5)
   * - port 4's transmit leaf
     - ``sg13g2_buf_1`` + ``sg13g2_buf_2``
     - ``sg13g2_buf_1`` + ``sg13g2_buf_4`` (size floor)
     - ``sg13g2_buf_1`` + ``sg13g2_buf_4`` (slew limit)
   * - clock report, limits missed
     - 4 in each mode at slow
     - 0 in all nine sessions
     - 0 in all nine sessions
   * - worst clock-pin slew at slow
     - 0.167 ns (port 4's transmit leaf)
     - 0.139 ns
     - 0.139 ns (``ref_group2_port2_1_1_root_524021/A``)
   * - transmit branch, slow / fast
     - 1.501 to 1.527 / 0.641 to 0.651 ns
     - 1.505 to 1.527 / 0.636 to 0.656 ns
     - 1.501 to 1.527 / 0.637 to 0.651 ns
   * - RMII outputs: setup at slow / hold at fast
     - +0.054 / +0.059 ns
     - +0.106 / +0.062 ns
     - +0.102 / +0.059 ns
   * - ref_clk port registers from the mean, slow
     - 0.508 ns
     - 0.508 ns
     - 0.484 ns

The judgement was also run on an untrimmed layout, signoff-7's ``5_3_fill.odb`` with its extraction
(``eco-clock-5/judge_untrimmed.tcl``): it finds 10 items against the clock report's limits (the six transmit
leaves below 1.47 ns at slow, port 2's receive registers 0.012 ns early, three clock nets over 0.150 ns of slew),
so the ECO would stop there; the trim's aims, tighter, found 13 on the same layout.

This is an ECO on a copy of the release build, not a sign-off. The full run of these changes from an empty build
is signoff-8.
