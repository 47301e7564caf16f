Runs
====

Every run below used the 5% derates, the 10% bank derate and the clock
uncertainty of the functional constraints. Setup is the slow corner's
(SS, 0.63 V, 100 C). The placement runs had ideal clocks and 8 threads, and
their overflow is the global placer's. The routed runs have propagated
clocks, hold as the worst of SS and FF, overflow as the global router's
tracks beyond the adjusted capacity, and DRC as the router's count. A dash
means that the stage was not reached or the figure was not measured.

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
   * - Clock trees, first floorplan
     - detailed route, 2 violations
     - +11.2
     - 0
     - +10.1
     - 2
     - 2
     - 13,811
     - `clock_tree_and_routing.rst`
   * - Clock trees and routing, banks apart
     - routed repair, GDS
     - +7.0
     - 0
     - +12.3
     - 2
     - 0
     - 13,837
     - `clock_tree_and_routing.rst`
   * - Bank feeds, port buffers, denser M8 and M9
     - routed repair, GDS
     - +20.4
     - 0
     - +12.4
     - 1
     - 0
     - 13,823
     - `signoff_closing.rst`
   * - Clean checkout, make signoff
     - GDS and whole sign-off, PASS
     - +29.7
     - 0
     - +12.2
     - 1
     - 0
     - 13,823
     - `signoff_clean.rst`
   * - Release 1.0, make signoff under the release bars
     - GDS, views and whole sign-off, PASS
     - +29.7
     - 0
     - +12.2
     - 1
     - 0
     - 13,823
     - `release_1.0.rst`
   * - Mutants, three draws
     - RTL and benches
     - -
     - -
     - -
     - -
     - -
     - -
     - `mutants.rst`
   * - Hand-off views and their read-back
     - views of the routed block
     - +20.4
     - 0
     - +12.4
     - -
     - -
     - -
     - `handoff.rst`
   * - Release 1.0.1, scan enable tree and spare cells, make signoff under the release bars
     - GDS, views of both modes and whole sign-off, PASS
     - +15.4
     - 0
     - +11.9
     - 5
     - 0
     - 13,923
     - `release_1.0.1.rst`
   * - Functional change on Release 1.0.1, changed register cones in the routed layout, sign-off under the release bars
     - GDS, views and whole sign-off, PASS
     - +14.6
     - 0
     - +10.9
     - 13
     - 0
     - 14,101
     - `eco_1.1.rst`
   * - Release 1.1, make signoff of the released layout and the change from a clean checkout
     - both sign-offs under the release bars, PASS
     - +14.6
     - 0
     - +10.9
     - 13
     - 0
     - 14,101
     - `release_1.1.rst`

Area is the design area after the last repair of the run (cells, taps and banks). The first two
runs were made on earlier versions of the RTL, which changed between them.
