stamps-1: a stage is redone when its inputs' content changes
=============================================================

The stamps of the flow held absolute paths in their settings: synthesis the RTL files as the worktree names them,
the clock tree and global routing their input database. A checkout at another path with the same build folder
therefore reran every stage. Other products (the ECO's parasitics and test-mode lists, the GDS, the views, the
stitched netlist, the chain list, the placement picture) were remade by the dates of their scripts, so a new
checkout, whose files all carry the checkout's date, remade them too.

Change (a1fe260): every product of the flow is remade on a stamp (``flow/stamp.sh``) with the checksum and name of
each input; settings hold paths relative to the repository (``FLOW/`` for the build folder); a stamp is rewritten
only when its content changes. Stamp recipes carry ``+``, so that ``make -n`` runs them and lists only what a build
would redo; under ``-n`` an input not built yet is written as missing, which the next real build replaces.

Run
---

Commit a1fe260, ``make place NUM_CORES=6`` in a new worktree ``/work/s3a`` with an empty build folder (synthesis
61 s, floor plan 3 s, scan replacement 2 s, grid 59 s, global placement 199 s, detailed placement 40 s), then:

.. list-table::
   :header-rows: 1

   * - Step
     - ``make -n place`` lists (stamp lines left out)
   * - the same worktree, after the build
     - nothing
   * - ``git worktree move /work/s3a /work/s3b`` (the build folder moves with it)
     - nothing
   * - a new worktree ``/work/s3c`` of the same commit (every file newer than the build) on the same build folder
     - nothing
   * - in ``/work/s3c``, ``rtl/rmii_tx.sv`` changed (reset value of ``tx_en``, in this scratch worktree only)
     - synthesis (``rm -f .../1_*``, the ORFS ``synth`` call)

The dry run stops at synthesis because the next stamp is judged on the synthesized database as it stands; a real
``make place`` after the change then redid synthesis (50 s), floor plan, scan replacement, grid, global placement
(210 s) and detailed placement (44 s) with the picture, every stage after the changed file. The stamp of synthesis
after the build reads, in part::

   rtl/lupine_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv ...
   47fdbfae666c39e7d8c0e4e2e6d1e815a022bc68c316af21cdc6fac7bec3977e  lupine_pkg.sv

The stages after placement use the same stamps and recipes; the release build signoff-8 exercises them from an
empty build folder, and its worktree is moved in the same way after the run.
