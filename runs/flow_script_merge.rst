Flow: one GDS merge and one fill procedure for both levels
==========================================================

The top's GDS merge (``flow/adapt_top/gds_merge.py``) repeated the common
script and added the lane's GDS as a block, and the top's ``fill_rows``
procedure repeated a block of the lane's route stage. Both are now one:
``flow/common/gds_merge.py`` takes the block as an option, and
``flow/common/fill.tcl`` holds the fill that the lane's route stage and the
top's route and ECO stages call (commit df531e0).

The common scripts are part of every stage's inputs, so the change reran every
stage of the lane. We rebuilt the lane in a separate build folder at six
threads, the count the flow is pinned to, and compared it with the build it
replaced:

.. list-table::
   :header-rows: 1

   * - File
     - Comparison
     - Result
   * - lane ``final.def``
     - ``diff``, sha256
     - identical (db36ecea...)
   * - lane ``route.def``, ``final.v``, ``final.spef`` and the earlier stages' DEFs
     - byte for byte
     - identical
   * - lane ``final.gds``
     - KLayout, cell by cell (249 cells), and a flat XOR on each of 38 layers
     - identical, XOR empty
   * - top ``final.gds``, merged again by the common script
     - cell by cell (305 cells), and a flat XOR on each of 52 layers
     - identical, XOR empty

The GDS files carry a time stamp, so they differ as bytes. The comparison
script was seen to report a difference when one M2 shape was moved by 4 nm,
and the merge stops with an error on an empty cell list and on a block GDS
without ``adapt_lane``. The top's stages were not rerun for this check alone;
they ran again with the later changes of the day.
