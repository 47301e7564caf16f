Release 1.3
===========

Release 1.3 fixes the AHB-Lite slave's entry into the fabric reset, in Release
1.1's routed layout, as a metal-only change on the spare cells. The four-lane
derivative takes the same fix in its RTL copy and is rebuilt from it on its
locked outline. ``metal/README.rst`` describes the change and its scripts.

Clean run
---------

``make signoff`` ran from a clean clone of commit 30fa69a, with ``build/``
a new, empty folder, in 65 min 59.9 s of wall time, and ended with exit
status 0. Each of its four sign-offs ran under the release bars:

::

    signoff run signoff/prs_engine.toml --release
    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run signoff/prs_engine_eco.toml --release
    SIGNOFF PASS prs_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/prs_engine_metal.toml --release
    SIGNOFF PASS prs_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/prs_engine_x4.toml --release
    SIGNOFF PASS prs_engine_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run rebuilt Release 1.0.1's layout from the frozen RTL, applied Release
1.1's functional change, made the metal-only change on that layout and
rebuilt the derivative from RTL with the fix. Each sign-off's record check
compared its figures with the committed rows of ``runs/signoff.csv`` and
passed (17 of 17 items each), so the run reproduced the figures of the
records below. Before each sign-off it ran the project's checks and wrote
and read back the views (``check: 108 passed, 0 failed`` each time). It ran
the fabric reset entry bench on the change's final netlist (``fab-reset:
PASS, 2 runs on prs_engine after 77 s``) and on the derivative's copy
(``fab-reset: PASS, 2 runs on prs_engine_x4 after 11 s``), and the
four-state reset run on the block's copy and on the derivative's copy and
routed netlist, each ending in ``FOUR-STATE PASS``.

The fault
---------

``rst_fab_n`` is registered once into ``fab_rst_n``, which delays the release
of the fabric reset by one edge, as the first transfer after it needs, but
delays its entry too. The slave took its reset from ``fab_rst_n`` alone, and
its ``take`` term has no reset. At the first ``clk_fab`` edge that samples
``rst_fab_n`` low, a transfer was still taken: in the next cycle, with
``rst_fab_n`` low, the slave returned read data, or drove ``ahb_hreadyout`` 0
and ``ahb_hresp`` 1 for an unmapped address or a bad size. The second cycle of
an ERROR that began one edge earlier also fell in reset, and a report captured
at that edge set DONE and ``irq`` for one cycle. The interface guide asks that
no transfer be taken while ``rst_fab_n`` is low, with ``ahb_hreadyout`` 1 and
``ahb_hresp`` 0. No state survived, since everything cleared one edge later.
The testbench did not see the fault: its fabric resets start with the bus
idle, its ``irq`` check skips the first two reset cycles, and it ties
``ahb_hready`` to ``ahb_hreadyout`` and never drives BUSY.

The fix resets the slave from ``fab_rst_n & rst_fab_n`` (``metal/rtl.patch``,
applied to a copy after Release 1.1's patches), so that it enters reset at the
first edge at which ``rst_fab_n`` is low and leaves it with ``fab_rst_n``. The
crossings keep ``fab_rst_n``.

The bench, before and after
---------------------------

The fabric reset entry bench (``metal/fab_reset_tb.sv``) presents a
configuration write, a read, an unmapped read, a write of a bad size, the
second cycle of an ERROR and a report at the first edge that samples
``rst_fab_n`` low, and drives BUSY and another slave's wait states. On Release
1.1's copy (``make metal-bench-eco``) it fails:

.. code-block:: text

   ERROR 427870: read at entry: HRDATA 00000015 after edge 171 in fabric reset
   ERROR 657870: unmapped read at entry: HREADYOUT 0 and HRESP 1 after edge 263, with rst_fab_n sampled low
   ERROR 887870: write of a bad size at entry: HREADYOUT 0 and HRESP 1 after edge 355, with rst_fab_n sampled low
   ERROR 1120370: error response whose first cycle ends at entry: HREADYOUT 1 and HRESP 1 after edge 448, with rst_fab_n sampled low
   ERROR 24851480: report at entry: irq high after edge 3294 in fabric reset
   ERROR 25051480: report at entry: irq rose at edge 3294 with rst_fab_n low from edge 3294
   ERROR 33321850: report one edge before entry: irq high after edge 3295 in fabric reset

It failed with the same lines on Release 1.1's synthesized and final
netlists. On the fixed copy it passes at RTL (``make metal-bench``, 12 s, in
CI), on the fixed copy's synthesized netlist, and on the change's final
netlist:

.. code-block:: text

   fab-reset: netlist build/prs_engine_metal/final.v, top prs_engine, 16 sequential cells modelled
   fab-reset: test=transfers PASS in 0.1 s
   fab-reset: test=report PASS in 2.7 s
   fab-reset: PASS, 2 runs on prs_engine after 73 s

The change's sign-off runs the bench as an extra bench, and its fault
``slave_reset_registered`` removes the RTL patch from a copy of the project and
sees ``make metal-bench`` fail at reset entry. The configuration write and the
BUSY and wait-state cases pass on Release 1.1 as well, because the reset one
edge later clears the write. The review table of ``doc/design_review.rst``
holds the case as U1.

Spares and nets
---------------

``make metal-layout`` maps the NAND and the inverter onto the nearest free
spares, both of group 2, moves 16 pins and routes four nets anew, with every
other wire held fixed. It ran in 47 s.

=====================  ==========  ===================  ==================================================
Spare                  Cell        Place (um)           Function
=====================  ==========  ===================  ==================================================
``spare2_10``          INVx2       89.316, 17.820       registered reset, asserted low
``spare2_6``           NAND2x2     88.128, 17.550       slave reset, asserted high while either is low
=====================  ==========  ===================  ==================================================

=====================  ==============================================  ===================================
Net                    Pins                                            Wiring
=====================  ==============================================  ===================================
``metal_slave_reset``  new, NAND to the slave's four root inverters    routed, 45 statements, M2 to M4
``metal_fab_rst_n``    new, inverter to the NAND and four crossing     routed, 75 statements, M2 to M4
                       loads
``_008404_``           flop QN, less four inverters, plus the          routed again, 99 statements,
                       inverter, seven crossing gates and one scan     M2 to M4
                       input
``net7809``            ``rst_fab_n`` after its hold buffers, plus the  routed again, 38 statements,
                       NAND                                            M2 to M4
``net529``             four pins fewer                                 cut, 15 of 131 statements removed
``net533``             eight pins fewer                                cut, 41 of 131 statements removed
``spare2_low``         three spare inputs fewer                        cut, 4 of 107 statements removed
=====================  ==============================================  ===================================

The sign-off counts seven rerouted nets. The cut keeps every wire and via on
M5 and above, with the M4 shapes under their vias, so two ends of ``net529``
and two of ``net533`` are left on held wires that reach no pin. The largest is
the M5 to M7 branch of ``net533`` that ran to the scan input of
``u_regs.ahb_hrdata[19]``. The router's wiring check counts 33 dead ends on
the changed layout and none on Release 1.1's, and the sign-off's routing check
passes them.

.. image:: metal_changed.png

The picture shows the region from (82, 14) to (127, 46) um with the seven
changed nets highlighted over the cells (``make metal-picture``). Group 2
stands at the lower left.

Masks
-----

The change's sign-off starts from Release 1.1's final DEF and holds the
placement, the base layers (cells, places, fill, wells and implants), pins,
pin order, outline, clock tree and ports, and the wires, vias and fill of V4,
M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad. Its goals hold the added,
removed, moved and resized cells to 0. The masks that change are M1, V1, M2,
V2, M3, V3 and M4: the new and removed vias to the cell pins, and the wires of
the changed nets on M2 to M4.

Paths from rst_fab_n
--------------------

``make metal-paths`` times every path from ``rst_fab_n`` in Release 1.1's
layout and in the change's, at SS for setup and FF for hold. The port has the
AHB-Lite budget of 1.25 ns against ``clk_fab`` (2.5 ns in functional mode, 10
ns in shift mode). In Release 1.1 its only endpoint was the reset's flop. Now
it also reaches every register of the slave through the NAND and the
slave's reset tree.

=====  =====  =====================================  ======================================
Mode   Check  Release 1.1                            Release 1.3
=====  =====  =====================================  ======================================
func   setup  +1013.0 ps, ``fab_rst_n`` flop         +202.5 ps, ``u_regs.report[458]``
func   hold   +26.5 ps, ``fab_rst_n`` flop           +37.1 ps, ``fab_rst_n`` flop; +109.7 ps
                                                     to the slave (``u_regs.plan_error``)
shift  setup  +7263.0 ps, ``fab_rst_n`` flop         +6452.5 ps, ``u_regs.report[458]``
shift  hold   +26.5 ps, ``fab_rst_n`` flop           +37.1 ps, ``fab_rst_n`` flop
=====  =====  =====================================  ======================================

The worst setup path runs from the port through its input buffer and two hold
buffers, the NAND, three inverters of the slave's tree and the reset gates of
the report registers. The NAND's extra load on ``net7809`` slows the flop's
input by about 6 ps at FF, which adds to its hold margin. The worst slack of
the whole layout is unchanged, +3.20 ps setup and +11.23 ps hold in the
router's final report, as in Release 1.1.

Checks of the changed layout
----------------------------

``make metal-checks`` ran the project's checks on the changed layout. The
clock trees are Release 1.1's: ``clk_core`` reaches 7,893 registers with
20.4 ps of skew at SS and 16.2 ps at FF, ``clk_fab`` 721 registers with 3.3
and 2.7 ps, and the banks stand 50.7 to 68.8 ps ahead of the registers at SS
and 32.0 to 40.8 ps at FF. ``scan_en`` reaches 8,641 pins through 581
buffers. All twelve chains shifted end to end in Verilator and in the
four-state simulator, with the lengths of Release 1.1's stitch report (717 to
721 flops). The SLVT share is 8.83% of 58,950 cells, and the starting
utilization of the changed copy's synthesis on the block's floorplan is
46.82%.

``make views`` wrote the change's views into ``build/prs_engine_metal/views/``
and ``make check-views`` read them back with ``check: 108 passed, 0 failed``.
The integration notes give what differs from Release 1.1's views.

Sign-off
--------

``signoff run signoff/prs_engine_metal.toml --release`` passed every check.
These lines are from the clean run (commit 30fa69a); the times count from
the start of the run.

::

    PASS  frozen       19 of 19 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  routing      5 of 5 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  rtl          7 of 7 items passed, 456 s
    PASS  drc          3 of 3 items passed, 470 s
    PASS  power        4 of 4 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 7, with no bound
    PASS  faults       2 of 2 items passed, 26 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal Release 1.1's where the change could not move them: setup
+14.6 ps at SS, hold +28.8 ps at SS and +10.9 ps at FF, 43.40 mW on the
workload, 1.17% and 1.39% of drop on VDD and VSS, and 5,210 transform cycles.
The worst setup path of the shift mode moved: it is now the path from the
reset's flop through the spare inverter to the fabric reset synchronizers'
first stages, held to 813.8 ps, with +432.7 ps at SS against Release 1.1's
worst of +469.0 ps. The drc check ran its deck on 59 of the die's 294
windows, which the sign-off draws, and the routing check judged every wire of
the layout with the technology LEF's rules.


Four-lane derivative
--------------------

The derivative ``prs_engine_x4`` now carries the fabric reset fix. Its copy
applies the fix's RTL patch (``metal/rtl.patch``) after Release 1.1's
patches, so its AHB slave takes ``fab_rst_n & rst_fab_n`` as its reset while
the crossings keep the registered reset. The derivative is synthesized from
that copy, where the block has the fix in metal. Its outline is locked in
``flow/prs_engine_x4.mk`` (``CORE_WIDTH`` and ``CORE_HEIGHT``) at the core of
214.974 by 143.370 um that its first synthesis gave, so the die stays
217.134 by 145.530 um and no longer follows the utilization. Two settings of
the same file changed as well.

* The bank clocks run through a ``BUFx16f`` trunk buffer for banks 0 to 3
  and another for banks 4 to 7, in place of the block's ``BUFx12``, and every
  feed is a ``BUFx6f`` in place of a ``BUFx4``. The feeds are picked on the
  global routes' estimate, and the derivative's extracted tree put the banks
  14 to 16 ps nearer the registers than that estimate, too near with the
  block's cells.
* ``PORT_BUFFERS_ANEW = 1`` makes the repair stage take placement's buffers
  off the ports (four in this run) before ``buffer_ports``. Placement had
  buffered ``ahb_haddr[1]``, so ``buffer_ports`` passed that port by, and
  setup repair then removed the buffer and left the port on logic.

Three rebuilds were run. The first, at 14f6cff with the block's bank clock
cells, stopped at ``check-clocks-final`` with 10 faults. Banks 0, 1, 2, 3, 6
and 7 stood 33.5 to 38.3 ps ahead of the registers at SS, under the window's
floor of 40 ps, and banks 0, 1, 6 and 7 stood 15.7 to 19.2 ps ahead at FF,
under the floor of 20 ps. The second, at df3a57a (5841a26 on main) with the
stronger trunk and feeds aimed at 75 ps, put the banks 52.0 to 63.1 ps ahead
at SS and 25.4 to 36.9 ps at FF, and passed the project's checks. Its
sign-off failed two checks and passed 28. The electrical check found
``ahb_haddr[1]`` meeting logic with no buffer between, and the faults check
found that the four-state run of the netlist with its planted fault did not
print ``FOUR-STATE FAIL``. Commit 4fc3e55 then made the four-state run print
the bench's verdict line apart from its excerpt, and 884961d set ``PORT_BUFFERS_ANEW``, aimed
the feeds at the block's 60 ps again and moved the netlist fault's script
out of ``tests/``, whose files the copies' keys read. The third rebuild, at
884961d, passed every check and its sign-off.

That third run redid the layout from the repair stage to the GDS, with the
synthesis, floorplan and placement that the same build had made from
unchanged inputs. It ran ``check-clocks-final``, ``check-scan-enable``, the
scan shift in both simulators, ``check-targets`` and the four-state reset
runs, wrote the views and read them back (``check: 108 passed, 0 failed``),
and ran ``signoff run signoff/prs_engine_x4.toml --record``, without the
release bars. Its figures are in ``runs/signoff.csv`` (ed03932). The clean
run at 30fa69a rebuilt the derivative from RTL and signed it off under the
release bars (``SIGNOFF PASS prs_engine_x4: 30 passed``), with the same
figures: its record check matched all 17 of them, and its own checks gave
the same skew, bank offsets, SLVT share and utilization as below.

.. image:: x4_routed_1.3.png

The routed derivative (``runs/x4_routed_1.3.png``, ``make x4-picture-routed``), with the placed one in
``runs/x4_placed_1.3.png``.

===================================  ==============================  ==============================
Figure                               Release 1.2 (ee37634)           Rebuild (884961d)
===================================  ==============================  ==============================
synthesized cells (sign-off count)   64,670                          64,287
placed cells, without the spares     72,083                          71,386
die (um)                             217.134 x 145.530               217.134 x 145.530
starting utilization, LEF / Liberty  47.0% / 46.60%                  46.8% / 46.47%
placed utilization, without spares   50.7%                           50.5%
setup, func, SS / TT / FF (ps)       +23.7 / +216.9 / +268.4         +16.7 / +197.2 / +252.2
hold, both modes, SS / TT / FF (ps)  +30.6 / +18.1 / +12.1           +30.8 / +19.3 / +12.2
setup, shift, SS / TT / FF (ps)      +449.2 / +568.7 / +636.1        +493.3 / +601.4 / +663.0
power on the workload, TT            46.57 mW (1,215 nJ)             46.54 mW (1,214 nJ)
static IR drop, VDD / VSS            0.85% / 1.34%                   0.81% / 1.33%
``clk_core`` insertion, skew, SS     242.5 ps, 11.1 ps               241.5 ps, 13.3 ps
``clk_fab`` insertion, skew, SS      141.2 ps, 8.8 ps                123.5 ps, 2.9 ps
banks ahead of the registers, SS     40.7 to 53.5 ps                 56.1 to 64.6 ps
banks ahead of the registers, FF     20.5 to 34.4 ps                 29.6 to 37.8 ps
signal wire (um)                     466,025                         472,342
SLVT share, at most 32%              8.49%                           8.63%
===================================  ==============================  ==============================

The synthesized count fell by 383 cells. The fix is one AND of two resets in
front of the slave, and the drop lies mostly in the lanes (306 fewer) and
the derotator (88 fewer), which the fix does not touch, so synthesis mapped
the changed design differently there. The placed count fell by 697 cells,
with the smaller netlist, 301 fewer hold buffers (2,066 against 2,367) and a
setup repair before the clock tree that removed 436 buffers and added 328.
The cell area fell from 8,858.8 to 8,820.1 um², which brings the starting
utilization of the locked core to 46.8 % by LEF areas and 46.47 % by Liberty
areas, and the placed utilization to 50.5 %.

Global placement put the units elsewhere. Lane 3 now stands east of the
centre under bank 4, where the four lanes stood in a column in the west half
before. The placed wire was already 1.1 % longer after the clock tree stage
(418.2 against 413.5 mm by HPWL), and the routed signal wire is 1.4 % longer.
On this placement setup repair before the clock tree started from -45.2 ps
at 49 ends against -13.9 ps at 7, and resized 16,441 cells, 14,402 of them
to another threshold voltage, against 3,455 and 2,838. The SLVT share rose
by 0.14 points.

The worst setup end at SS moved from the derotator
(``u_derotator.imag_by_cosine[22]``) to the offset estimator
(``u_estimator.tone_product_b[22]``), both single-cycle multipliers, and
lost 7.1 ps. The ``clk_core`` tree, built anew on the new placement, has
2.2 ps more skew at SS (13.3 against 11.1 ps). At TT and FF the worst setup
end is still ``m_axis_tready`` into the output registers, 19.7 and 16.2 ps
lower. Hold moved by no more than 1.2 ps, because hold repair pads every end
to its 10 ps margin. The shift setup rose by 44.2 ps because the old worst
path, from ``fab_rst_n`` to the first stage of the fabric reset
synchronizer, lost most of its fanout. With the fix the slave's registers
take the AND, so the registered reset drives only the crossings and the
gate, and the worst shift end is now a configuration field
(``u_regs.hop_start[43]`` to ``u_config_crossing.cfg_hop_start[43]``).

The ``clk_fab`` tree, also built anew, reaches its 721 registers 17.7 ps
earlier and within 2.9 ps at SS, against 8.8 ps. On the new placement the
middle 80 % of the AHB registers spans 29 by 29 um against 34 by 35 um. The
banks stand 56.1 to 64.6 ps ahead at SS and 29.6 to 37.8 ps at FF because of
the stronger trunk and feeds, at least 16.1 ps inside the window at SS and
9.6 ps above the floor at FF. The ten bank clock buffers draw 0.10 mW against
0.08 mW, and the whole clock tree 2.21 against 2.22 mW. The power fell by
0.03 mW with the smaller netlist. The worst VDD point moved with the
placement, from ``_100787_`` at (74.5, 128.3) um to ``hold7089`` at
(128.0, 128.8) um in the channel between banks 4 and 5, and the VSS point
stayed at bank 6. With the fix, ``rst_fab_n`` reaches every register of the
slave, so the clocks check counts 708 port registers of ``clk_fab`` in
functional mode against 196.

The four-state reset run passed on the derivative's RTL copy and on its
routed netlist with the kit's cell models. Both held the resets low from an
unknown start for 123 ``clk_core`` and 40 ``clk_fab`` edges, watched 246 and
80 edges after the release, read 33 registers and found none wrong or
unknown. The sign-off's faults check planted a fault in each and saw each
run fail. ``x4_unreset_enable`` removes the reset of the CTRL enable register
in the copy (``tests/faults/unreset_enable.patch``) and failed 5 checks.
``x4_unreset_enable_netlist`` feeds that register's flop its own output in
``final.v`` (``scripts/reset_netlist_fault.py``) and failed 75 checks.

::

    check: clk_core slow  9822 registers, insertion 241.5 ps (236.1 to 249.4), skew 13.3 ps
    check: bank 7 slow clock pin at 185.4 ps, 56.1 ps ahead of the registers
    check: bank 7 fast clock pin at 113.9 ps, 29.6 ps ahead of the registers
    check: clock trees clean
    check: scan enable tree clean
    PASS slvt: SLVT share 8.63% of 71386 cells, limit 32%
    PASS utilization: starting utilization 46.47%, planned 47% +/- 1
    FOUR-STATE PASS: every output and clock gate enable is known after reset, and every register and idle output holds its reset value
    check: 108 passed, 0 failed
    signoff run signoff/prs_engine_x4.toml --record
    PASS  electrical   13 of 13 items passed, 268 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  clocks       16 of 16 items passed, 585 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 10 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prs_engine_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The sign-off of the rebuild at 884961d was not under the release bars, and
its record check compared nothing because it wrote the figures. The clean
run's sign-off of the derivative was under them and passed 30 checks, the
record check among them. Its DRC left out 69,109
markers in 13 rules that the kit's own blocks also break (68,728 in 14 rules
before). The fabric reset entry bench was not part of the rebuild at 884961d; the
clean run ran it on the derivative's copy and it passed.
