signoff-15: release 1.2's inputs from an empty build folder
===========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 12a2db0 in a new worktree with an
empty build folder, started at 21:53 on 30 December and ended at 01:42 (3 hours 49 minutes), so that every stage
from synthesis to the hand-off views ran anew. Between cdc3c89, release 1.2's commit, and 12a2db0 only ``runs/``,
the README and the reasons on the pending list change, so the flow's inputs are those of release 1.2. The release
run of signoff-14 (38 minutes at 6 jobs) shared the machine until 22:36, and a ``.ci/run`` from 23:17 to 23:31.

Result: the layout of release 1.2, repeated.

- Every database of the flow is signoff-14's byte for byte (``1_synth``, ``2_1_floorplan``, ``3_3_scan_stitch``,
  ``4_1_cts``, ``4_2_cts_repair``, ``5_2_detail_route``, ``5_3_fill``, ``6_0_eco_clock``, ``6_1_eco.odb`` and the
  final DEF), but ``5_1_global_route.odb``, which has the same size and differs in bytes; the detailed route that
  reads it wrote the same database. The GDS differs only in the time stamps of its library and structure records
  (15,535,304 records compared with those two record types' contents left out).
- The sign-off ends **SIGNOFF OPEN** with 29 checks passed, open only on its tool row ``routing/top_layer``, with
  signoff-14's figures: setup +0.066228 ns, hold +0.034683 ns, 78.856 mW, IR 0.445%. The ``runs/signoff.csv`` that it
  wrote is the committed one (signoff-14's) byte for byte.
- Every own check passes with signoff-14's figures (hold-fixing cells 1.61% and 2.14%, hold buffers 6.08% and 4.89%,
  IR at 1.25 times 0.91% at most, the clock report in all nine sessions, the shift and BIST simulations), and the
  test of the own checks fails only its pending case (28 of 29).

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floor plan, placement, scan stitching
     - 5 min
   * - clock tree and repair
     - 9 min
   * - global and detailed routing, fill
     - 47 min
   * - clock stage and ECO, with their extractions
     - 67 min
   * - GDS, views
     - 9 and 2 min
   * - sign-off and own checks
     - the rest, to 01:42

No ``--release`` run was made on this build: its layout and recorded figures are signoff-14's, whose release run
is in ``signoff-14.rst``.
