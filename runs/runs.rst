Runs
====

Every run below used the slow corner (SS, 0.63 V, 100 C) with the 5% derates,
the 10% bank derate and the clock uncertainty of the functional constraints,
8 threads, and ideal clocks, since no clock tree is built yet. A dash means
that the stage was not reached or the figure was not measured. Hold is
judged only after the clock tree, and overflow is the global placer's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First placement
     - detailed placement, checks failed
     - +13.4
     - 0
     - -
     - 0.10
     - -
     - 13,972
     - `placement_checks.rst`
   * - Equivalence, first job
     - scan stitching
     - -
     - -
     - -
     - -
     - -
     - -
     - `equivalence.rst`
   * - Early sign-off, first
     - scan stitching
     - -
     - -
     - -
     - 0.10
     - -
     - -
     - `early_signoff.rst`
   * - Placement with checks clean
     - detailed placement
     - +28.0
     - 0
     - -
     - 0.10
     - -
     - 13,464
     - `placement_timing.rst`

Area is the design area after repair (cells, taps and banks). The first two
runs were made on earlier versions of the RTL, which changed between them.
