signoff-6: the first full build with reset trees and the clock trim
===================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 3145923 with an empty build
folder, meant as the build of release 1.0. Every stage ran from synthesis on. Against signoff-5 it carries the reset
trees of reset-1 (7 loads a buffer, nets dont_touch), the ECO's clock trim of eco-clock-2 and the exact BIST length
in the benches.

It is not the release. The reset tree stage gave every net it created the name of the buffer that drives it
(``reset10_l1_1`` both), which a DEF or odb allows and a Verilog module does not. The sign-off writes its netlist of
the final layout in Verilog, and every check that reads it stopped on the first clash::

  ERROR rtl          0 of 1 items passed, 18 s
        error run: yosys exited with 1: .../layout/final.v:78400: ERROR: Cannot add cell `\reset10_l1_1' because a
        signal with the same name was already created at .../layout/final.v:58190.7-58190.19!
  FAIL  parasitics   0 of 3 items passed, 414 s
        fail slow_1p08V_125C: 1698 of 64910 loaded nets have no or partial parasitics (unrouted or open?):
        reset10_l1_78, reset10_l1_81, reset15_l1_82, reset15_l2_10, reset15_l1_6 and 1693 more

Fix (commit 0abcc52): the tree's nets take the buffer's name with ``_net``, and the ECO stops on any net that shares
its name with an instance. That check fails on this run's database (1,703 clashes) and passes on signoff-5's. The
session ended before the sign-off's DRC and before the own checks of ``make signoff``; the figures
below are what had been judged by then, and the own figures come from the project's scripts run on this build by
hand, with the view sessions' SPEF (extracted as the sign-off extracts).

.. list-table:: Stages (8 threads, other runs beside it)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to scan stitching
     - 54,903 cells after synthesis; reset trees built after global placement
     - 11 min
   * - clock tree and repair
     - as in signoff-5
     - 18 min
   * - global and detailed routing, fill
     - no overflow, no violation; antennas clean
     - 64 min
   * - ECO
     - clock trim (below); test modes: no cell to size; func setup -0.564 to +0.054 ns at slow before routing
       (27 cells sized); 71 hold endpoints mended with 89 delay cells; routed with no violation
     - 26 min
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 18 min

.. image:: ../doc/img/signoff-6.png
   :width: 500
   :alt: signoff-6's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is signoff-6's GDS, drawn by ``scripts/layout_picture.py``.

Sign-off checks
---------------

Mutants: 25 of 30 over all modules and the same survivors as signoff-5 (4, 13, 17, 24, 29; 94 and 101 in control
logic), with the exact BIST check in the bench.

To see what the name clash hid, the 1,703 clashing nets were renamed with ``_net`` in a copy of this run's final
database (what commit 0abcc52 does when it builds them), and ``signoff run signoff/lupine.toml --only
rtl,structure,equiv,crossings,gatesim,parasitics,power,ir`` ran on it at commit 3145923. All eight pass: gatesim
24 of 24, equivalence, crossings (13,073), parasitics at all three corners, power 129.4 mW on the bench workload
and static IR 0.76% (9.1 mV). This copy is not a flow output, so these are not sign-off figures of a build.

Judged before the session ended: lock, design, size, bench, placement, antenna, coverage, grid, macros, electrical,
slack, corners, clocks, exceptions, constrained, sdc and LVS (20 of 20) pass; routing and mutants are open on their
pending rows alone. rtl,
structure, equiv, crossings, power, ir and gatesim (final netlist) stopped on the name clash, and parasitics failed
for the 1,698 nets of the reset trees. The slack check passed, but without parasitics on those nets, so its
recovery and removal figures are not sign-off figures.

.. list-table:: Worst slack per check, mode and corner (sign-off timing, ns)
   :header-rows: 1

   * - Mode
     - Check
     - slow
     - typical
     - fast
   * - func
     - setup
     - +0.255
     - +3.355
     - +5.014
   * - func
     - hold
     - +0.154
     - +0.094
     - +0.056 (``g_port[5].u_sample_buf`` ``A_BIST_ADDR[0]``)
   * - func
     - RMII output setup / hold
     - +0.054 (``RMII4_TXD[1]``) / +3.445
     - +2.496 / +1.144
     - +3.699 / +0.059 (``RMII5_TXD[1]``)
   * - func
     - recovery / removal (reset nets without parasitics)
     - +3.824 / +0.369
     - +5.390 / +0.169
     - +6.263 / +0.069
   * - shift and capture
     - setup
     - +1.723
     - +4.680
     - +6.173
   * - shift and capture
     - recovery
     - +5.995
     - +7.541
     - +8.431
   * - shift and capture
     - hold
     - +0.140 (shift), +0.154 (capture)
     - +0.082
     - +0.025

Against signoff-5, func setup rose from +0.069 to +0.255 ns, the test modes' setup and recovery from +0.492 to
+1.723 ns with no ECO sizing, and the RMII output hold at fast from +0.005 to +0.059 ns. RMII output setup at slow
fell from +0.185 to +0.054 ns, since the transmit branch moved up into its window.

Clock report
------------

Own clock report on the final layout, nine sessions (extracted parasitics of the views):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Limits missed
     - Note
   * - func, shift, capture at slow
     - 4 each
     - clock-pin slew 0.167 ns at port 4's transmit leaf (``sg13g2_buf_2``) and its three registers
   * - func, shift, capture at typical and fast
     - 0
     - worst clock-pin slew 0.128 ns (typical)

- Transmit branch 1.500 to 1.526 ns at slow (window 1.47 to 1.67 ns) and 0.641 to 0.651 ns at fast (at least 0.62
  ns).
- RMII outputs at the pins: setup +0.054 to +0.168 ns at slow, hold +0.059 to +0.081 ns at fast.
- ref_clk port registers at most 0.510 ns from the mean (0.600 allowed); macro leads up to 0.865 ns (0.7 to 0.9).

The ECO's session had put port 4's leaf at 1.526 ns with ``sg13g2_buf_2``, within 0.140 ns of slew on the old route;
the new route of that net read 0.167 ns. Commit 1a12b79 holds a leaf's own net to the reroute margin as well.

Reset trees
-----------

Reset report, extracted parasitics of the views on the final layout, estimated at detailed placement (ns):

.. list-table::
   :header-rows: 1

   * - Database
     - Deepest tree
     - Recovery, slow: func / shift / capture
     - Removal, fast: func
   * - detailed placement
     - 5
     - 4.767 / 4.227 / 4.227
     - 0.431
   * - final
     - 6 (limit 5)
     - 3.824 / 5.995 / 5.995
     - 0.069

The ECO's test-mode sessions found no cell to size (signoff-5: 24, all on port 5's reset chain). Three trees ended
one deeper than built: the final electrical repair on the global routes ran with the flag lifted and split leaves
to which an antenna diode had been added, since the resizer counts a diode as fanout (the sign-off does not). The
split buffers are ``sg13g2_buf_1``. Commit 951b570 keeps the flag for that repair. Test modes have no removal check,
since the test constraints declare no hold path from ``RST_N``.

Own checks run by hand
----------------------

- hold_share PASS, 4.65% of standard-cell area (65,418 cells, 1,254,300 um2); utilization PASS, 51.99% at the
  start and 58.25% final.
- clock_report: 4 limits missed at slow in each mode (above).
- reset_report: FAIL on depth (6 of 5) in every session on the final layout; PASS at placement.

Not finished in this session: the sign-off's DRC. Its front, back, well and density decks and five of its six
extra rule sets had ended with the same result databases as signoff-5's passing DRC (the back deck's 1,217
``Pad.fR`` items in both, every other count 0); the sixth extra rule set was still running. Not run: the sign-off's
final steps and the own checks of ``make signoff``
(scan chains, shift and BIST simulations, IR, pinout, check_tests). runs/signoff.csv still holds signoff-5's record.

After this run
--------------

Committed after it, each in no full run yet: 0abcc52 (net names, and the ECO's name check), 2c218af (the repeater
rule of eco-clock-3), 1a12b79 (the leaf margin), 951b570 (dont_touch kept through the final electrical repair) and
17675c8 (a repeater that does not fit is taken out by odb; ``remove_buffers`` had also taken a resized load with it
and stopped the session, seen on signoff-5's layout with repeaters held to ``sg13g2_buf_1``).
The release build is the next full run from an empty build folder at the commit that carries them.
