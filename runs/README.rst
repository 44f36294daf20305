Runs
====

One row per run that decided something. Timing figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainties unless the record says otherwise. Figures before routing use estimated parasitics.

RTL freeze: the RTL is frozen at commit 8d09ff9, after run signoff-1, with a square die of 2,660 um and the core
from (355.20, 355.32) to (2,304.96, 2,302.02) um (1,949.76 x 1,946.70 um, what the pad ring leaves; 50.5% at the
floor plan). A later RTL change names the report, review finding or failing test that calls for it.

``signoff.csv`` holds the figures that the sign-off recorded (``--record``) in the build of the current release,
signoff-14 (release 1.2; the same as ``signoff-14/signoff.csv``). ``signoff-12/``, ``signoff-13/``, ``signoff-16/`` and ``signoff-17/`` hold those
of runs signoff-12, signoff-13, signoff-16 and signoff-17, which are not releases.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - dabbae3, encoder not yet committed
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,036,472
     - `synth-1 <synth-1.rst>`__
   * - place-1
     - 3a75591
     - detailed placement
     - -1.041
     - -11.205
     - --
     - --
     - --
     - 1,018,953
     - `place-1 <place-1.rst>`__
   * - place-2
     - 8d09ff9
     - detailed placement
     - -0.067
     - -0.067
     - --
     - --
     - --
     - 1,022,130
     - `place-2 <place-2.rst>`__
   * - function-1
     - ff3543d
     - coverage and mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - `function-1 <function-1.rst>`__
   * - function-2
     - 4e2f465
     - coverage and mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - `function-2 <function-2.rst>`__
   * - scan-1
     - b422636
     - scan stitch
     - -0.157
     - --
     - --
     - --
     - --
     - --
     - `scan-1 <scan-1.rst>`__
   * - cts-1
     - 5552ef0
     - clock tree and repair
     - +0.048
     - 0
     - +0.083 (fast)
     - --
     - --
     - --
     - `cts-1 <cts-1.rst>`__
   * - route-1
     - 825cbfc
     - detailed route (placed database, no tree)
     - -1.828 (global route)
     - -3.497
     - --
     - 0
     - 0
     - --
     - `route-1 <route-1.rst>`__
   * - route-2
     - e6b4ba2 with later changes (3d39d33)
     - ECO, GDS, layout sign-off (placed database, no tree)
     - -2.639 before the ECO (ideal clocks)
     - --
     - -0.682 (fast) before the ECO
     - 0
     - fail (fill rules, pad straps)
     - 1,060,600
     - `route-2 <route-2.rst>`__
   * - signoff-1
     - 2810e9b
     - GDS with seal ring and fill; full sign-off and own checks
     - -2.002
     - -35.54 (121 endpoints, func)
     - +0.044 (func, fast); -0.704 (shift, slow)
     - 0
     - 0 violations
     - 1,119,759
     - `signoff-1 <signoff-1.rst>`__
   * - route-3
     - 2810e9b with repeaters on long wires (not committed)
     - global route (stopped on overflow)
     - --
     - --
     - --
     - 6,962
     - --
     - --
     - `route-3 <route-3.rst>`__
   * - signoff-2
     - 881dda3
     - ECO for the test modes, GDS; full sign-off and own checks
     - -2.090
     - -34.62 (122 endpoints, func)
     - +0.026 (shift and capture, fast)
     - 0
     - 0 violations
     - 1,122,372
     - `signoff-2 <signoff-2.rst>`__
   * - route-4
     - 3da1b9b (flow of signoff-2)
     - global route
     - -0.329 (estimated, platform RC)
     - -0.647
     - +0.074 (fast, after the tree)
     - 0
     - --
     - 1,075,912 at placement
     - `route-4 <route-4.rst>`__
   * - rc-1
     - 881dda3 database, flow of 4e9c10a
     - detailed route (side folder, from signoff-2's tree)
     - -0.839 (extracted, slow)
     - --
     - -0.021 (fast, before the ECO)
     - 0
     - --
     - 55.1% utilization
     - `rc-1 <rc-1.rst>`__
   * - cts-2
     - signoff-2 netlist, clock scripts after 3d3bdeb (committed with this row)
     - clock tree and repair (side folder)
     - +0.153 (estimated)
     - --
     - +0.059 (ref_clk, fast)
     - --
     - --
     - --
     - `cts-2 <cts-2.rst>`__
   * - signoff-3
     - d3e8b1a
     - GDS with seal ring and fill; full sign-off and own checks
     - -0.218
     - -0.454 (6 endpoints, func)
     - +0.019 (shift and capture, fast)
     - 0
     - 0 violations
     - 1,210,120
     - `signoff-3 <signoff-3.rst>`__
   * - signoff-4
     - d257626
     - GDS with seal ring and fill; full sign-off, own checks stopped after three
     - +0.064 (func); -0.512 (recovery, shift and capture)
     - -8.754 (28 endpoints, shift and capture)
     - +0.005 (func, fast)
     - 0
     - 0 violations
     - 1,249,739
     - `signoff-4 <signoff-4.rst>`__
   * - signoff-5
     - f4821b6
     - GDS with seal ring and fill; full sign-off (SIGNOFF OPEN) and own checks; stages to fill from signoff-4
     - +0.069
     - 0
     - +0.005 (func, fast)
     - 0
     - 0 violations
     - 1,250,417
     - `signoff-5 <signoff-5.rst>`__
   * - reset-1
     - reset trees of 4830361 on signoff-5's inputs
     - detailed placement (side folder)
     - -0.019 (estimated); asynchronous group +4.386
     - -0.046
     - --
     - --
     - --
     - 1,086,283 (placed)
     - `reset-1 <reset-1.rst>`__
   * - eco-clock-1
     - ECO of cd745c9 on signoff-5's filled layout
     - ECO, extraction, own clock report (side folder)
     - +0.055 (ECO session, before routing)
     - --
     - +0.058 (RMII outputs, fast)
     - --
     - 0 violations
     - --
     - `eco-clock-1 <eco-clock-1.rst>`__
   * - eco-clock-2, eco-clock-3
     - ECO of 3145923 and of 2c218af on signoff-5's filled layout
     - ECO, extraction, own clock report (side folder)
     - +0.055 (ECO session, before routing)
     - --
     - +0.058 (RMII outputs, fast)
     - --
     - 0 violations
     - --
     - `eco-clock-2 <eco-clock-2.rst>`__
   * - signoff-6
     - 3145923, empty build folder
     - GDS and views; sign-off stopped by a net and instance name clash in the reset trees (not the release)
     - +0.255
     - 0
     - +0.025 (shift, fast)
     - 0
     - 0 violations (router)
     - 1,254,300
     - `signoff-6 <signoff-6.rst>`__
   * - signoff-7
     - 896bd2d, empty build folder (release 1.0)
     - full sign-off and own checks: SIGNOFF OPEN, open only on the pending rows
     - +0.126 (+0.054 at an RMII output)
     - 0
     - +0.021 (shift, fast)
     - 0
     - 0 violations
     - 1,254,059
     - `signoff-7 <signoff-7.rst>`__
   * - eco-clock-4
     - ECO of the leaf-size rule on signoff-7's filled layout
     - ECO, views' extraction, own clock report (copy of the build folder)
     - +0.107 (ECO session, before routing)
     - --
     - +0.062 (RMII outputs, fast)
     - --
     - 0 violations
     - --
     - `eco-clock-4 <eco-clock-4.rst>`__
   * - eco-clock-5
     - a1dc0c5, ECO on a copy of signoff-7's filled layout
     - clock stage, ECO judged on a new extraction, views' extraction, own clock report (all nine sessions pass)
     - +0.102 (ECO session, before routing; +0.102 at an RMII output, own report)
     - --
     - +0.059 (RMII outputs, fast)
     - --
     - 0 violations
     - --
     - `eco-clock-5 <eco-clock-5.rst>`__
   * - stamps-1
     - a1fe260, empty build folder, then moved and checked out anew
     - detailed placement; ``make -n`` after a move and a new checkout, and after an RTL change
     - --
     - --
     - --
     - --
     - --
     - --
     - `stamps-1 <stamps-1.rst>`__
   * - signoff-8 trial
     - f73f119, empty build folder
     - stopped in its ECO: 18 clock fanout nets named as other fanout cells, 1,001 STA-1652 warnings a session
       (fixed in 932b6c1)
     - --
     - --
     - --
     - --
     - 0 violations (router)
     - --
     - `signoff-8 <signoff-8.rst>`__
   * - signoff-8
     - 932b6c1, empty build folder (not the release: the ECO's hold-cell list named none of its cells)
     - full sign-off and own checks: SIGNOFF OPEN, open only on the pending rows; clock report passes
     - +0.126 (+0.102 at an RMII output)
     - 0
     - +0.026 (shift, fast)
     - 0
     - 0 violations
     - 1,254,079
     - `signoff-8 <signoff-8.rst>`__
   * - hold-list-1
     - dfa0efb, ECO on a copy of signoff-8's layout
     - ECO only: the same final DEF, all 86 ECO delay cells listed; hold-fixing share 1.00%
     - --
     - --
     - --
     - --
     - 0 violations
     - --
     - `signoff-8 <signoff-8.rst>`__
   * - signoff-9
     - 5ce5652, empty build folder (release 1.0.1)
     - full sign-off and own checks: SIGNOFF OPEN, open only on the pending rows; every own check passes, the
       hold-fixing cells 1.00%; final DEF identical to signoff-8's
     - +0.126 (+0.102 at an RMII output)
     - 0
     - +0.026 (shift, fast)
     - 0
     - 0 violations
     - 1,254,079
     - `signoff-9 <signoff-9.rst>`__
   * - power-1
     - 04594bf script, signoff-9's files
     - power split of signoff-9's workload power by unit, tree level and register group: 129.42 mW against the
       sign-off's 129.44 mW; 50.8 to 55.9 mW to gain by gating groups of 16 flops or more
     - --
     - --
     - --
     - --
     - --
     - --
     - `power-1 <power-1.rst>`__
   * - cts-3
     - 9ca4ffe RTL, flow of e9104da
     - gated RTL to the repaired clock tree, six versions of the clock stage: setup at slow -0.061 ns on three
       reset paths, enables +1.229 / +0.190 ns, own clock report fails (ref_clk port registers 0.62 ns off the
       mean, one macro lead, seven gate slews), 82.14 mW estimated; not routed
     - -0.061
     - -0.108
     - +0.075 (fast)
     - --
     - --
     - 922,064 (synthesis)
     - `cts-3 <cts-3.rst>`__
   * - cts-4
     - 9ca4ffe RTL, flow of this commit
     - clock stage versions 8 to 13 on the gated RTL: receive FIFO gates copied to leaf runs, macro routes ending
       at the halo, shared gate taps, buffers brought to their gate; own clock report passes in all nine sessions,
       enables +0.960 / +0.200 ns, 81.38 mW estimated; version 10 routed globally with no overflow
     - -0.068
     - -0.068
     - +0.068 (fast)
     - 0 (version 10)
     - --
     - 922,064 (synthesis)
     - `cts-4 <cts-4.rst>`__
   * - route-5
     - cts-4's clock tree; 2402e48, 7ee0e7f and d321873 (layer adjustments)
     - global route, before its repairs (side folders)
     - -2.823 (0.60 / 0.35, estimated from the guides)
     - --
     - -0.158 (0.60 / 0.35; -1.228 at 0.65 / 0.45)
     - 1 at 0.65 / 0.45, 0 at 0.60 / 0.45 and 0.60 / 0.35
     - --
     - --
     - `route-5 <route-5.rst>`__
   * - signoff-10
     - d321873, taken on at d63663b and c1d6b2c (clock trim and ECO fixes); not a release build
     - GDS and views; the whole sign-off ends SIGNOFF OPEN (29 passed, only the routing tool row open, the power
       goal passing). 81.10 mW on the bench workload (signoff-9: 129.44 mW). Own checks, read after the landing:
       the clock report misses 0.151 ns of slew at one trim repeater, and two planted cases of their test no
       longer fit the gated design (mended in c43931a, 98848b5 and 1f41f41)
     - +0.053 (func, slow, extracted)
     - 0
     - +0.045 (shift and capture, fast)
     - 0
     - 0 router violations; DRC clean
     - --
     - `signoff-10 <signoff-10.rst>`__
   * - eco-clock-6
     - 1f41f41 (a release build, stopped at the ECO); 2612803 on copies of it and of signoff-10 from the filled
       layout
     - clock stage and ECO; the sign-off's extraction and the own clock report on the copies
     - +0.051 (ECO estimate, the release build's copy)
     - --
     - +0.051 (ECO estimate)
     - --
     - 0 router violations
     - --
     - `eco-clock-6 <eco-clock-6.rst>`__
   * - signoff-11
     - ffc57e8 (release 1.1), from an empty build folder
     - GDS and views; the whole sign-off ends SIGNOFF OPEN (29 passed, only the routing tool row open, the power
       goal passing). 81.07 mW on the bench workload (signoff-9: 129.44 mW). Every own check passes, the clock report in all nine sessions (0.140 ns worst clock-pin slew at slow); the test of the own checks fails only its pending case. ``--release`` on 5da26bc: SIGNOFF FAIL on the routing tool row alone, record 18 of 18
     - +0.049 (func, slow, extracted)
     - 0
     - +0.046 (shift and capture, fast)
     - 0
     - 0 router violations; DRC clean
     - 1,188,040
     - `signoff-11 <signoff-11.rst>`__
   * - repeat-1
     - ffc57e8 on a copy of the clock-tree database; the fix after release 1.1
     - clock-tree repair only: the mirroring after it took nets of equal length in address order, so two builds
       could differ in one flop's orientation; in a session of its own it repeated in four runs
     - --
     - --
     - --
     - --
     - --
     - --
     - `repeat-1 <repeat-1.rst>`__
   * - function-3
     - cfb2af2 (mends), 3c57fa5 (tests)
     - bench and mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - `function-3 <function-3.rst>`__
   * - signoff-12
     - cfb2af2 to 5_3_fill, cd7171f clock stage, 0abf511 ECO and sign-off; empty build folder
     - sign-off and own checks (SIGNOFF FAIL)
     - -0.387
     - -1.165
     - +0.034
     - 0
     - 0
     - 1,190,392
     - `signoff-12 <signoff-12.rst>`__
   * - signoff-13
     - e301cf1 (stages to 5_3_fill from signoff-12's build, inputs unchanged)
     - sign-off and own checks (SIGNOFF FAIL)
     - -0.047
     - -0.047
     - +0.035
     - 0
     - 0
     - 1,190,520
     - `signoff-13 <signoff-13.rst>`__
   * - signoff-14
     - cdc3c89 (stages to 6_0_eco_clock from signoff-13's build, inputs unchanged); release 1.2
     - sign-off and own checks (SIGNOFF OPEN, routing tool row only)
     - +0.066
     - 0
     - +0.035
     - 0
     - 0
     - 1,190,689
     - `signoff-14 <signoff-14.rst>`__
   * - signoff-15
     - 12a2db0 (release 1.2's flow inputs); empty build folder
     - sign-off and own checks (SIGNOFF OPEN, routing tool row only); every database and the final DEF equal to signoff-14's
     - +0.066
     - 0
     - +0.035
     - 0
     - 0
     - 1,190,689
     - `signoff-15 <signoff-15.rst>`__
   * - diodes-1
     - 18d0fb1
     - clock stage (stopped on port 5's gate-command macro lead); ``antenna_gds`` on the filled layout passes (2 gates at 200.1)
     - -0.026 (global route)
     -
     -
     - 0
     - 0
     -
     - `diodes-1 <diodes-1.rst>`__
   * - signoff-16
     - 7f1b9d3; stages to ``5_3_fill`` from diodes-1
     - sign-off and own checks (SIGNOFF FAIL: electrical, two pins of one net over their slew limit; routing tool row);
       ``antenna_gds`` passes with 44b0fae's paths (2 gates at 200.1)
     - +0.093
     - 0
     - +0.022
     - 0
     - 0
     - 1,200,637
     - `signoff-16 <signoff-16.rst>`__
   * - signoff-17
     - da475e1 (own check script of 44b0fae); stages to the clock stage from signoff-16
     - sign-off (SIGNOFF OPEN, routing tool row only); own checks by hand, ``antenna_gds`` passes (2 gates at 200.1)
     - +0.093
     - 0
     - +0.021
     - 0
     - 0
     - 1,200,652
     - `signoff-17 <signoff-17.rst>`__
