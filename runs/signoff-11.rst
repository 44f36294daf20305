signoff-11: release 1.1
========================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit ffc57e8 in a new worktree with an
empty build folder, started at 01:27 on 29 December: every stage ran from synthesis on, and nothing was taken from
an earlier build. This is the build of release 1.1, the design of release 1.0.1 with the data registers' clocks
gated. Against signoff-10 (the first build of the gated design, taken on at c1d6b2c) its flow carries the clock
trim's repeater placed without counting antenna diodes as loads (c43931a), the ECO's sizing of a clock net's buffer
driver on extracted wires (1f41f41) and the clock stage closing on its own extraction (2612803, run eco-clock-6);
the rest are the own checks' test (98848b5) and documents. No other build shared the machine; a 4-thread study of
the clock-tree repair (run repeat-1) ran beside it until 01:50.

Every database up to ``4_2_cts_repair.odb`` is signoff-10's byte for byte, and the logs of global and detailed
routing are signoff-10's but for run times (the databases after them differ in bytes only). The release build of
1f41f41, which stopped at its ECO, had the same inputs and differed from ``4_2_cts_repair.odb`` on; run repeat-1
finds the cause. The final DEF is byte for byte that of eco-clock-6's copy of signoff-10, which ran the clock stage
and the ECO of 2612803 from signoff-10's filled layout at 7 threads.

.. image:: signoff-11/layout.png
   :width: 500
   :alt: signoff-11's GDS: seal ring, pad ring, core with fill, twelve SRAMs in four rows

The picture is this run's GDS, drawn by ``scripts/layout_picture.py`` at 1,000 pixels with the kit's layer colours;
the README shows it too.

Stages
------

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floor plan, power grid
     - 42,401 cells after synthesis
     - 2 min
   * - global and detailed placement, reset trees, scan stitching
     - 16 chains
     - 6 min
   * - clock tree and repair
     - hold repair: 852 cells listed
     - 9 min
   * - global and detailed routing, fill
     - global route 0 overflow, demand 738,519 gcell edges; hold repair on the global routes: 326 cells listed;
       detailed route with no violation
     - 45 min
   * - clock stage (``6_0_eco_clock``)
     - 70 items on the filled layout's extraction (five transmit branches, 65 clock nets over the slew target);
       round 2 on the extraction of its routed layout: one repeater's net at 0.156 ns, its ``sg13g2_buf_8``
       driver sized to ``sg13g2_buf_16`` (0.110 ns); round 3: nothing left
     - 20 min, 23 with its extractions
   * - ECO
     - the trim judged on a new extraction: nothing missing; before it setup -0.438 ns at slow (func), hold +0.037
       ns at fast; test modes: 15 cells to size, 42 hold endpoints below the margin (worst -0.384 ns, the host
       FIFOs' synchronizer inputs); setup rounds of 25 and 3 cells (42 sized in all) to +0.053 ns estimated; 42
       hold endpoints mended with 50 cells; routed with no violation
     - 19 min, 23 with the extraction and the test-mode sessions
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 10 and 2 min
   * - sign-off
     - SIGNOFF OPEN: 29 passed, routing open on its tool row ``routing/top_layer`` only
     - 70 min
   * - own checks
     - below
     - --

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  placement    3 of 3 items passed, 35 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  antenna      1 of 1 items passed, 66 s
  PASS  grid         11 of 11 items passed, 104 s
  PASS  bench        17 of 17 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  macros       7 of 7 items passed, 141 s
  PASS  crossings    11 of 11 items passed, 148 s
  PASS  parasitics   3 of 3 items passed, 161 s
  PASS  electrical   28 of 28 items passed, 171 s
  PASS  corners      15 of 15 items passed, 192 s
  PASS  slack        57 of 57 items passed, 192 s
  PASS  coverage     3 of 3 items passed, 274 s
  PASS  clocks       60 of 60 items passed, 393 s
  PASS  constrained  26 of 26 items passed, 401 s
  PASS  exceptions   3 of 3 items passed, 416 s
  PASS  sdc          34 of 34 items passed, 443 s
  PASS  gatesim      24 of 24 items passed, 463 s
  PASS  power        5 of 5 items passed, 508 s
  OPEN  routing      4 of 5 items passed, 578 s
  PASS  ir           2 of 2 items passed, 818 s
  PASS  rtl          6 of 6 items passed, 1190 s
  PASS  mutants      2 of 2 items passed, 1229 s
  PASS  lvs          20 of 20 items passed, 1863 s
  PASS  drc          3 of 3 items passed, 4021 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 101 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN lupine (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The verdict is **SIGNOFF OPEN**: 29 checks pass, the three goals among them (``power_mw`` at 85 or less, the die
area and the line rate), and routing is open on its tool row ``routing/top_layer`` only (the 81 ports on the bond
pads, a row of the pending list). The DRC finds no violation outside the kit's cells and, as in signoff-9, notes the
1,217 markers inside black boxes where a bond pad meets its I/O cell. Mutants: 27 of 30 caught (90%), 19 of 20 in
control logic (95%); the survivors are 3, 14 and 23, with 94 in control logic and 101 set aside by the check's rule,
the same as in signoff-10. Coverage 98.9% of lines and 98.8% of branches; gate-level simulation 24 of 24; static IR
0.44% (5.3 mV) at the workload; 94,771 timed endpoints.

.. list-table:: Worst slack per mode and corner (sign-off timing on extracted parasitics, ns; registers and ports)
   :header-rows: 1

   * - Mode
     - Check
     - slow
     - typical
     - fast
   * - func
     - setup
     - +0.049
     - +2.492
     - +3.632
   * - func
     - hold
     - +0.194
     - +0.117
     - +0.059
   * - func
     - recovery / removal
     - +2.540 / +0.733
     - +4.466 / +0.436
     - +5.583 / +0.268
   * - shift
     - setup / hold
     - +0.963 / +0.194
     - +3.352 / +0.114
     - +3.516 / +0.046
   * - capture
     - setup / hold
     - +0.963 / +0.194
     - +3.352 / +0.114
     - +3.516 / +0.046
   * - shift and capture
     - recovery
     - +4.479
     - +6.284
     - +7.310

The worst func setup path runs from a sample writer's record register of port 3 into the host output's push data
(+0.049 ns at slow). The RMII output window holds by +0.053 ns of setup at slow (``RMII3_TX_EN``) and +0.065 ns of
hold at fast (``RMII5_TX_EN``); signoff-9 had +0.102 and +0.059 ns. The worst hold of all modes is +0.046 ns (shift
and capture at fast, a host-input FIFO word into ``cfg_wdata``). Mean clock arrival at slow: core_clk 3.25 ns,
ref_clk 2.26 ns, host_clk 2.06 ns (signoff-9: 3.54, 2.24 and 1.97 ns); worst clock-pin slew at typical 96.2 ps
(limit 150 ps); no slew, load or fanout over its limit.

Own checks
----------

The own checks of ``make signoff`` were still running when this record was first committed; their results follow
with the release run.

Power
-----

The sign-off's power check on the bench workload at typical reads **81.07 mW**, against 129.44 mW in signoff-9
(release 1.0.1) and 81.10 mW in signoff-10. The project's split (``make power-split`` on this run's sign-off files,
with the enable duty of each data clock gate from the bench probe) gives 81.05 mW, -0.024% from the sign-off's figure.
Its tables, with every data clock gate and its duty, are in ``signoff-11/power_split.rst``.

Gating: 222 data clock gates in the RTL over 6,539 flops, 64.9% of the 10,071 registers and latches of the final
netlist (7,307 with the 768 flops under the hold buffers' twelve gates of release 1.0.1). The final netlist holds
367 gate cells, counting the hold buffers' gates, the split parts of widely spread gates and the leaf copies of the
receive FIFO gates.

Release run
-----------

``signoff run signoff/lupine.toml --release`` runs on the commit that carries this record.
