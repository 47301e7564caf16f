Placement timing
================

This run took the complete RTL through synthesis, floorplan, scan swap,
global placement, scan stitching, repair and detailed placement, with every
check of the placed design clean. A second run from an empty folder gave the
same figures, so the flow repeats at 8 threads.

Setup is met at the slow corner with OCV, uncertainty, scan flops and clock
gates included, under ideal clocks:

===========  ==========  ========  =================================
Clock        WNS (ps)    TNS (ps)  Worst endpoint
===========  ==========  ========  =================================
clk_core     +28.0       0         ``u_estimator.phase[2]``
clk_fab      +411.3      0         ``u_regs`` read data
===========  ==========  ========  =================================

No slew, capacitance or fanout limit is broken after repair.

Worst path classes
------------------

The worst slack of each unit's clk_core endpoints:

==========================  ===========  ===================================
Unit                        Slack (ps)   Path
==========================  ===========  ===================================
``u_estimator``             +28.0        phase and slope registers, 14 levels
                                         of control logic
``u_search``                +29.3        tap power squares
``u_derotator``             +31.5        complex multiply
``u_transform.g_lane``      +34.1        butterfly multiply
``u_estimator.u_sincos``    +39.1        sine table
``u_transform.u_network``   +40.0        bank read crossbar
``u_cal_loop``              +44.6        loop update
``u_estimator.u_cordic``    +46.5        CORDIC iteration
``u_output``                +129.7       bank read into the output buffer
==========================  ===========  ===================================

The worst bank read path, from ``u_bank6`` to ``u_output.data_word[49]``,
has 180.7 ps of slack with the bank's 239.8 ps clock-to-output under its
10% derate, and the worst bank input has 472 ps. At this stage logic depth
sets the limit, not wire: the worst path has 14 cells of 20 to 90 ps each
and short nets. The clock tree is not built yet. The banks' early clock and
the skew between gated branches will take some of the margin, and hold to the
bank inputs is not judged before that.

Cells by unit
-------------

Counted on the synthesized netlist with ``scripts/unit_cells.tcl``. Each
register counts in the unit of its RTL path, and each other cell in the unit
of the first register whose data it reaches. Sequential cells include the
clock gates, and the banks count as cells of ``u_bank``.

==========================  ========  ==========  =============  ======
Unit                        Cells     Sequential  Area (um2)     SLVT
==========================  ========  ==========  =============  ======
``u_transform.g_lane`` (2)  10,688    1,542       1,462.2        1,780
``u_estimator``             9,623     963         1,214.8        1,817
``u_derotator``             7,011     832         905.7          1,383
``u_search``                5,526     1,137       808.0          622
``u_transform``             5,171     1,274       777.2          248
``u_output``                3,243     850         486.0          107
``u_cal_loop``              3,207     596         439.5          337
``u_regs``                  3,065     705         420.0          2
``u_ingest``                1,825     456         277.6          44
``u_bank`` (8)              619       16          5,647.6        2
``u_config_crossing``       610       157         77.2           7
``u_control``               118       28          15.7           1
other                       108       27          12.5           0
total                       50,814    8,583       12,544.4       6,350
==========================  ========  ==========  =============  ======

The first synthesis of an earlier version of the RTL gave 54,942 cells.
SLVT cells are 12.5% of the synthesized cells and 8.7% of the standard cells
after repair, under the limit of 32%.

Utilization
-----------

The core is 200.07 x 133.38 um. Synthesized cells and banks fill 47.0% of
it, and 50.5% after the scan swap, port buffers, taps and repair. Global
placement ended at an overflow of 0.10.

Not run
-------

No clock tree, routing, hold repair, fast corner or extraction was run, so
hold, overflow at global route and DRC are not known. The bank timing rests on
its typical-only view and is an estimate.

The picture ``placed.png`` was drawn by ``make picture`` (``flow/picture.tcl``)
from the detailed placement and halved with ImageMagick
(``convert -resize 50% -colors 64``) to keep the repository small.
