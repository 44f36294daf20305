repeat-1: why two builds of the same inputs differed after the clock-tree repair
================================================================================

The release build of 1f41f41 and the build of signoff-10 had the same flow inputs and ran at 8 threads, and their
databases were byte for byte the same up to ``4_1_cts.odb``. From ``4_2_cts_repair.odb`` on they differed, and
the global route after it read 735,821 against 738,519 gcell edges of demand and listed 371 against 326 hold cells
(run eco-clock-6). The release build of release 1.1 (signoff-11) wrote signoff-10's ``4_2_cts_repair.odb`` again.

Cause
-----

The two ``4_2_cts_repair.odb`` files differ in the orientation of one flop
(``u_core/g_port[4].u_tx_fifo/storage[108]``, R180 against MX); no cell was added, moved or sized differently, and
the stage's seven reports, its hold-cell list among them, are the same. The logs first differ at the mirroring::

  [INFO DPL-0020] Mirrored 22592 instances      (signoff-10)
  [INFO DPL-0020] Mirrored 22591 instances      (1f41f41)

Runs of the stage from the same ``4_1_cts.odb`` on a copy, each dumping the database after every command, showed
it identical after ``repair_design``, the setup and hold repairs and ``detailed_placement``, and different only
after ``optimize_mirroring``:

.. list-table::
   :header-rows: 1

   * - Script
     - Threads
     - Runs
     - Mirrored
     - ``4_2_cts_repair.odb``
   * - as built
     - 4
     - 4
     - 22,592 in two, 22,591 in two
     - signoff-10's in two, 1f41f41's in two
   * - as built
     - 1
     - 2
     - 22,592
     - signoff-10's
   * - mirroring in its own session
     - 4
     - 3
     - 22,591
     - the same in all
   * - mirroring in its own session
     - 1
     - 1
     - 22,591
     - the same as at 4 threads

With the tool's debug output on, every run saw the same 48,367 candidates, in a different order in each of two
runs at 4 threads and in a third order at 1 thread. The installed OpenROAD keeps the mirroring's nets in a hash map
keyed by their addresses and sorts them by wire length alone, so nets of equal length come in address order, and
the nets that the multi-threaded repairs add lie at addresses that vary from run to run. Upstream OpenROAD has
since broken the tie on the net's id (pull request "dpl: make optimize_mirroring deterministic"); the installed
build predates it. Why the thread count matters is inferred from the allocator, not measured.

Fix
---

The fix is committed after release 1.1, whose build ran without it. The stage writes the legalized database, runs ``optimize_mirroring`` on it in a new single-thread OpenROAD session
(``flow/mirror.tcl``), where the nets are laid out from the file alone, and copies the orientations that it chose
back by instance name. In 24 fresh sessions on one legalized database (12 with address randomization off), the
mirroring chose the same 22,591 instances every time, and the fixed stage wrote the same database in all four
runs above, with equal reports and logs. It takes 80 to 83 s at 4 threads, against 67 to 101 s before on the
same shared machine.

A build with the fix
--------------------

``make eco NUM_CORES=8`` from an empty build folder at df041bf (the fix, 49a9871, plus documents), 05:12 to 07:02:
every database up to ``4_1_cts.odb`` is signoff-11's, and ``4_2_cts_repair.odb`` (22,591 instances mirrored) is
byte for byte the one of the four runs above. The global route then reads the stopped build of 1f41f41's figures
(demand 735,821 gcell edges, 371 hold cells), the clock stage found 2 items in its second round and none in its
third, and the ECO judged the trim with nothing missing and ended at +0.051 ns of setup (estimated), 48 hold
endpoints mended with 56 cells. Its final DEF is byte for byte the one of eco-clock-6's copy of 1f41f41's filled
layout. The GDS, views, sign-off and own checks were not run on it.

Not checked
-----------

- No whole ``make signoff`` with the fix: the build above stopped after the ECO.
- Whether global routing and the later stages repeat on an identical ``4_2_cts_repair.odb``. signoff-10 and
  signoff-11 agree there (326 hold cells at the global route, demand 738,519 in both).
- ``flow/detail_place.tcl`` also runs ``optimize_mirroring`` after a multi-threaded ``repair_design``. Every build
  so far agreed at that stage, and it is left as it is.
- The copy-back was checked against a fresh session's mirroring on the same database, and the stage was run
  directly with the environment that make exports, not through make.
