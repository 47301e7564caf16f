Clock trees and routing
=======================

This run took the placed design through the clock trees, setup and hold
repair at both corners, global and detailed routing, fill, a timing repair
on the routed database and extraction, at 8 threads up to detailed
placement and 12 from global routing on. All figures below come from this
run unless a row says otherwise.

Outline
-------

Synthesized cells and banks take 12,544.4 um2. At the starting utilization
of 47% and the 3:2 outline, the core needs 26,690 um2, which the site width
of 0.054 um and the row height of 0.27 um round to the figures below. The die
adds the 1.08 um margin on each side.

==========  ==========  ===========  ============
Outline     Width (um)  Height (um)  Area (um2)
==========  ==========  ===========  ============
Core        200.07      133.38       26,685.3
Die         202.23      135.54       27,410.3
==========  ==========  ===========  ============

Clock trees
-----------

Each bank's clock gate (``u_bankN.u_bank_gate.u_icg``) is sized up from x1
to x4, because the x1 gate gave the bank's clock pin a 441 ps edge at the
slow corner. The gates are built into the tree as leaves and are then hung
one to three buffers higher, or on a nearer free tree net, with a trim
buffer where a height overshoots. The tree builder made 12.4 ps of skew
between 230.5 and 242.9 ps of latency on ``clk_core`` and 1.5 ps on
``clk_fab``.

The first floorplan's tree reached the window of 45 to 80 ps at the slow
corner for every bank. After the stacked banks were moved apart (see
routing below), placement and the tree changed, and the east column no
longer has a net that clocks it early enough, because every net above its
leaves runs a long unbuffered wire to the east edge:

::

    cts: bank 6 3 above its leaf on clk_core: 15.0 ps ahead slow, -24.0 fast
    cts: bank 7 2 above its leaf on clknet_0_clk_core: -30.6 ps ahead slow, -37.8 fast

The tree is about twice as fast at the fast corner, so an offset of 40 to
80 ps at the slow corner gives 20 to 40 ps at the fast one. The hold repair
covers the bank inputs where the offset falls short.

Routing
-------

Global routing on M2 to M7 left no overflow beyond the free tracks. The
two fullest gcell edges lie at the centre of the core, where the bank data
meet the lanes:

::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    bbox = (119.7000, 67.2600) - (120.2700, 67.8300)  capacity:21 usage:22

The first detailed route, on the first floorplan, left two spacing
violations on M4 where banks 0 and 1, and 6 and 7, abutted. A bank's lowest
pin (``rd_out[0]``) lies 48 nm above its edge, and the obstruction of the
bank below counts as wide metal, which needs 72 nm. The stacked banks now
stand 96 nm apart, and the route closes with no violation. ASAP7's
technology LEF has no antenna rules, so the antenna checks find nothing to
judge.

The routed database was then repaired on extracted wires with the scan
enable left free, so that the shift paths keep their hold margin. The
repair added 463 hold buffers and routed clean.

Figures
-------

Slack is the worst of each corner, in ps, with the func constraints. After
the tree it is read on estimated wires, after routing on extracted ones.

===========================  ==========  =========  ==========  =========
Stage                        Setup SS    Hold SS    Setup FF    Hold FF
===========================  ==========  =========  ==========  =========
Clock tree and repair        +2.2        +24.0      +214.8      +9.4
Global route and repair      +10.0       +10.6      -           -
Detailed route               +7.0        +7.6       +243.4      -4.5
Routed repair (ECO)          +7.0        +12.3      -           -
===========================  ==========  =========  ==========  =========

The worst setup path after the tree is the enable of bank 6's gate, which
the early clock shortens. After routing it is ``s_axis_tready``. The
detailed route's hold miss at the fast corner is a shift path
(``u_output.m_axis_tdata[8]`` SI), which the routed repair mended. The
routed repair's figures are the worst over both corners.

Each stage's wall time: clock trees and repair 32 s, global route and
repair 16 s, detailed route and fill 16 s, routed repair 40 s, extraction
and reports 9 s, GDS merge 35 s.

Clock check on the routed design
--------------------------------

``make check-clocks-final`` read the detailed route (before the routed
repair) with its extracted parasitics. Skew at the registers is small, but
the tree's insertion came out 85 ps longer than the estimate on which the
bank gates were hung, so every bank now runs too far ahead at the slow
corner:

::

    check: clk_core slow  7839 registers, insertion 314.6 ps (301.5 to 322.6), skew 21.1 ps
    check: clk_core fast  7839 registers, insertion 185.1 ps (175.6 to 196.0), skew 20.5 ps
    check: bank 1 slow clock pin at 209.7 ps, 104.9 ps ahead of the registers
    check: bank 4 slow clock pin at 155.9 ps, 158.7 ps ahead of the registers
    check: bank 4 fast clock pin at 103.1 ps, 82.0 ps ahead of the registers
    check: 8 faults

At the fast corner seven banks lie 46 to 80 ps ahead. The gates must be
hung again on extracted or globally routed clock wires, which was not done.
The same check failed at the tree stage of the first floorplan on banks 0
to 3, so it is seen to fail on a bad input.
