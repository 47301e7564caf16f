PRS engine integration
======================

``prs_engine`` is a flat ASAP7 block of 202.23 by 135.54 um with eight
256x64 SRAM banks, clocked by ``clk_core`` at 1228.8 MHz and ``clk_fab`` at
400 MHz. Its 220 signal pins lie on the south edge, where the positioning DSP
abuts, and its supplies enter from above on M9. This guide gives what you need
to place the block in the modem.

Unless a row names another run, the figures come from Release 1.1 (commit
2e6f2c6). Its ``make signoff`` ran in a clean clone
(``runs/release_1.1.rst``). It rebuilt the layout of Release 1.0.1 and signed
it off, took the functional change into that routed database
(``runs/eco_1.1.rst``), wrote the change's views and read them back, and
passed the change's sign-off with the release bars. The layout described here
is therefore that of Release 1.0.1 with the functional change. Figures named
after a check of the sign-off (routing, power, ir, clocks, slack) are from the
change's report. The clock tree and scan enable figures are from
``make eco-checks``, which runs the block's own checks on the changed layout,
and the latency from the clock pins and the models' figures are from
``make check-views``, all in the same run.


Outline and pins
----------------

The origin is the lower left corner of the die. The core is inset by 1.08 um
on every side.

==========  ==========  ===========  ============  ==========================
Outline     Width (um)  Height (um)  Area (um²)    Corners (um)
==========  ==========  ===========  ============  ==========================
die         202.23      135.54       27,410.3      (0, 0) to (202.23, 135.54)
core        200.07      133.38       26,685.3      (1.08, 1.08) to
                                                   (201.15, 134.46)
==========  ==========  ===========  ============  ==========================

Every signal pin is a rectangle of 0.024 by 0.4 um on M5 that touches the
south edge of the die (y from 0 to 0.4 um). The centres lie on the M5 tracks,
0.816 um apart within a group and 1.92 um apart for the clocks and resets at
the centre. The order comes from ``flow/prs_engine.pins`` and runs west to
east, every bus with its LSB first. The positions below are pin centres read
from the final DEF.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - x of centres (um)
   * - ``scan_en``, ``scan_in[11:0]``
     - 13
     - 14.028 to 23.820
   * - input stream: ``s_axis_tdata``, ``s_axis_tid``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - 37
     - 24.636 to 54.012
   * - AHB inputs: ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - 52
     - 54.828 to 96.444
   * - ``clk_fab``
     - 1
     - 98.220
   * - ``rst_fab_n``
     - 1
     - 100.140
   * - ``clk_core``
     - 1
     - 102.060
   * - ``rst_core_n``
     - 1
     - 103.980
   * - AHB outputs: ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - 35
     - 105.756 to 133.500
   * - output stream: ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - 67
     - 134.316 to 188.172
   * - ``scan_out[11:0]``
     - 12
     - 188.988 to 197.964

The positioning DSP abuts the south edge, and the two stream groups face its
stream pins in its own pin order, the input stream west of the AHB-Lite group
and the output stream east of it. The other groups share that edge, so you
bring the AHB-Lite, clock, reset, interrupt and scan nets to it as well. No
pin lies on the west, north or east edge. ``make views`` writes every placed
pin with its layer, centre and size to ``prs_engine_pins.csv``.


Layers
------

The block routes its signals on M2 to M7 and keeps M8 and M9 for its supply
grid. The sign-off's routing check found no net above M7, and gave the signal
wire of each layer.

=====  ===========================================================  ===========
Layer  Contents                                                     Signal wire
                                                                    (mm)
=====  ===========================================================  ===========
M1     cell pins, supply rails on the cell rows                     0
M2     supply rails on the cell rows, signals                       65.1
M3     signals                                                      100.5
M4     signals, the banks' supply stripes                           90.4
M5     signal pins, signals, straps 0.12 um wide at 5.4 um for      59.3
       each rail, and 0.12 um straps at 2.16 um over each bank
M6     signals, straps 0.288 um wide at 5.4 um for each rail        58.3
M7     signals, straps 0.544 um wide at 10.8 um for each rail       19.7
M8     horizontal straps 1.6 um wide at 5.4 um for each rail        0
M9     vertical straps 1.6 um wide at 5.4 um for each rail, which   0
       form the VDD and VSS pins
=====  ===========================================================  ===========

The banks' own LEF obstructs M1 to M4 over each bank. On M8 and M9 the straps
of the two rails alternate every 2.7 um across the whole core, which leaves
gaps of 1.1 um. The technology asks for 1.0 um of space beside a wire of 1 um
or wider over a parallel run of 1.8 um, so no signal wire fits between the
straps. The LEF abstract obstructs M1 to M9 where the block has metal. You
must therefore route your signals around the block on every layer up to M9,
and you must not place metal of your own in the gaps between the straps.
Nothing of the block lies above M9.


Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Each pin is
the set of its rail's 37 M9 straps, 1.6 um wide, which run the full height of
the core from y = 1.071 to 134.469 um.

====  =====================================  ======
Pin   Strap centres (um)                     Straps
====  =====================================  ======
VDD   x = 5.78 + 5.4 k, for k = 0 to 36      37
VSS   x = 3.08 + 5.4 k, for k = 0 to 36      37
====  =====================================  ======

The drop figures assume that the chip's bumps sit over the block on a pitch
of 50 um for each rail, the two rails staggered by half a pitch in both
directions, with pads 16 um wide. The VDD array is centred on the die, at
(101.115, 67.77) um. Only pads that lie wholly inside the die are counted, and
each feeds the three M9 straps of its rail that run under it.
``scripts/bump_sources.py`` (``make bump-sources``) writes these feed points
from the final DEF, and they stand in the ``[power]`` sources of
``signoff/prs_engine.toml``.

====  ===========================  ================  ====  ===========
Rail  Bump centres, x (um)         y (um)            Pads  Feed points
====  ===========================  ================  ====  ===========
VDD   51.115, 101.115, 151.115     17.77, 67.77,     9     27
                                   117.77
VSS   26.115, 76.115, 126.115,     42.77, 92.77      8     24
      176.115
====  ===========================  ================  ====  ===========

The drop check holds each feed point at the ideal supply, so the figures
leave out the package and your own grid. At the power of the workload below
(TT corner) the sign-off's ir check gave:

====  ========  =====  ==================================================  ======
Rail  Drop (%)  (mV)   Worst point (um)                                    Limit
====  ========  =====  ==================================================  ======
VDD   1.17      8.2    ``u_bank6.u_ram`` at (192.79, 113.616)              2.5 %
VSS   1.39      9.7    ``clkbuf_3_1__f__009081_`` at (66.96, 122.04)       2.5 %
====  ========  =====  ==================================================  ======

Your grid must feed each rail at least as densely as this, with pads of at
least 16 um over the same straps, or the figures do not hold. With other
feeds, change the pitch and pad width in ``scripts/bump_sources.py``, write
the sources again and run the sign-off's ir check on the new points. Note
that the worst VDD point lies at bank 6 on the east edge, beyond the last
column of VDD bumps.


Power
-----

The sign-off's power check ran the workload case (``test=workload``, three
occasions of four hops with the impulse response sent) on the final netlist
with its extracted parasitics, in functional mode at the TT corner. It gave
43.40 mW on average over the run's 32,345 ns, or 1,404 nJ. The split below
is from the same check and its power per instance, rounded to 0.1 mW.

============================================  ==========
Part                                          Power (mW)
============================================  ==========
clock tree (buffers and clock gates)          2.1
registers                                     5.0
combinational cells                           3.8
banks, from their Liberty view                8.5
banks, 3.0 mW added to each of the eight      24.0
total                                         43.4
============================================  ==========

Leakage is 1.11 mW of the total, of which the banks' Liberty view gives
1.03 mW (0.129 mW a bank) and the standard cells 0.08 mW. The 3.0 mW a bank
is the specification's macro power, which the sign-off adds to the Liberty
power of every bank. Of the Liberty power, each bank of set A (banks 0 to 3)
draws 0.93 to 0.96 mW and each bank of set B (banks 4 to 7) 1.18 to 1.19 mW.

The activity comes from a simulation without cell delays, so glitch power is
left out. The figure is an average over a sustained workload. No peak or
idle power was measured.


Clocks
------

Both clocks enter at the south centre. Each drives one buffered tree, and the
two are asynchronous to each other. Your tree delivers each clock to its pin,
and the block's tree takes it on to the registers. Balance each clock pin as a
sink whose latency is the block's mean register arrival counted from that pin,
at the slew that your tree delivers there. The timing models count from the
pin in the same way, without derates. ``make check-views`` gave these
figures, where the range runs from the earliest early arrival to the latest
late one at a sharp edge.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      7,893      229.9        219.7 to 250.4    240.3
``clk_core``  TT      7,893      174.0        165.4 to 189.0    182.2
``clk_core``  FF      7,893      142.0        132.4 to 153.8    148.1
``clk_fab``   SS      721        101.7        97.5 to 105.7     112.8
``clk_fab``   TT      721        77.7         74.5 to 81.0      87.0
``clk_fab``   FF      721        63.9         61.3 to 66.8      71.2
============  ======  =========  ===========  ================  ===========

The latency grows with the slew at the pin, as the second mean shows, and the
models' tables carry that growth, so a top that times the models gets it for
the slew it delivers. Each model's clock tree paths run from the pin to the
earliest sink, which is a bank (below), and to the latest register, for
example 157.8 to 250.4 ps for ``clk_core`` at SS. Your own clock driver adds
its whole delay in front of the pin, which your timer takes from your
netlist. A ``BUFx4_ASAP7_75t_R`` driving the ``clk_core`` pin at SS in the
small top of ``make check-views``, for example, takes 46.1 to 46.9 ps, and
the registers then see the edge 289.8 ps after its input on average.

The block's own checks instead put the constraints' driving cell
(``BUFx4_ASAP7_75t_R``) on each clock port, of which the timer counts only
the delay above the cell's delay with no load, together with the effect of
its slew. They therefore read the registers 34 ps later at SS and 12 ps later
at FF than the table above. The clock check of ``make eco-checks`` (that of
``make check-clocks-final``, run on the changed layout) gave these figures,
which are the block's internal references and not a latency to balance to.

============  ======  =========  ==============  ================  =========
Clock         Corner  Registers  Insertion (ps)  Range (ps)        Skew (ps)
============  ======  =========  ==============  ================  =========
``clk_core``  SS      7,893      264.2           258.2 to 278.5    20.4
``clk_core``  FF      7,893      154.4           146.7 to 162.9    16.2
``clk_fab``   SS      721        126.1           124.3 to 127.6    3.3
``clk_fab``   FF      721        73.6            72.3 to 75.0      2.7
============  ======  =========  ==============  ================  =========

The banks and the clock gates are left out of these counts. Each bank is
clocked ahead of the registers, because a bank input needs 50 ps of hold
(55 ps with the derate of its typical-only view), and the tree aims each
bank's clock feed at 60 ps ahead at SS. The same check gave each bank's
offset from the mean register arrival.

======  ===========  ===========
Bank    SS (ps)      FF (ps)
======  ===========  ===========
0       60.4         35.7
1       68.8         37.4
2       65.8         40.7
3       66.3         40.8
4       50.8         32.0
5       50.7         32.0
6       61.5         36.6
7       60.3         35.0
======  ===========  ===========

The offsets lie within the window of 40 to 80 ps at SS and above the floor of
20 ps at FF that the check applies. They are internal to the block and need
nothing from you.

Port budgets
~~~~~~~~~~~~

The port delays do not count from the clock pins. They count from the mean
clock arrival at the block's registers, which the constraints take from the
register whose arrival lies nearest the mean at every corner. The sign-off's
clocks check measured these references, with the constraints' driving cell
on the clock ports as above.

============  ========  ========  ========
Clock         SS (ps)   TT (ps)   FF (ps)
============  ========  ========  ========
``clk_core``  264.5     194.5     155.0
``clk_fab``   125.4     91.9      73.4
============  ========  ========  ========

They differ from the block's own check above by up to 0.7 ps, because the
sign-off extracts the layout afresh. To use the budgets as they stand, your
tree must deliver the edge to the DSP's stream registers and to the fabric's
AHB-Lite registers when the block's registers receive it, that is, with the
block's clock pins balanced as sinks of the latency from the pin given under
Clocks, at every corner. Do not balance them to these references, which hold
the constraints' driving cell. The stand-alone constraint files of ``make
views`` have the reference resolved to numbers for each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
     - Load (fF)
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk_core``
     - 325 / 0
     - 325 / 0
     - 4
   * - ``ahb_*``, ``rst_fab_n``, ``irq``
     - ``clk_fab``
     - 1,250 / 0
     - 1,250 / 0
     - 10
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk_core``
     - 325 / 0
     - 325 / 0
     - 4
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_fab``
     - 325 / 0
     - 325 / 0
     - 4
   * - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``scan_en``
     - none
     - none
     - none
     - none

These are the functional budgets. The scan ports get the stream budget there
so that the first and last flop of every chain are timed in functional mode
too. In scan shift every port has 2.5 ns on each side of the 10 ns period,
``scan_en`` has it against both clocks, and every output drives 10 fF. The
constraints drive every input through a BUFx4_ASAP7_75t_R, so your drivers
must be at least that strong, and your loads must not exceed those in the
table. ``rst_core_n`` has no budget. It is bounded instead by a maximum delay
of 813.8 ps from the pin to the first stage of its synchronizer, with hold
not checked. In functional mode the port registers of ``clk_core`` lie
within 11.0 ps of the mean at SS (6.8 ps at FF), and those of ``clk_fab``
within 1.5 ps (the sign-off's clocks check).

The sign-off of the change timed the block at these budgets with 5 % OCV on
the cells and wires and 10 % on the banks. Its worst slack in ps:

======  =====  ========  ========  ========
Mode    Check  SS        TT        FF
======  =====  ========  ========  ========
func    setup  +14.6     +226.2    +270.0
func    hold   +28.8     +19.0     +10.9
shift   setup  +469.0    +586.9    +653.0
shift   hold   +28.8     +19.0     +10.9
======  =====  ========  ========  ========

In the same sign-off the worst path to an output port had +208.9 ps of setup
at SS (``m_axis_tvalid``) and +51.6 ps of hold at FF (``m_axis_tdata[5]``).

Release 1.3 changed that layout in metal only, to fix the slave's entry into
the fabric reset. The section Release 1.3 gives what it changed. Its
sign-off gave the same worst setup and hold slack, power and clock figures as
Release 1.1's, so the figures elsewhere in this guide hold for both.


Resets
------

Each clock domain has its own active-low reset, and every register resets
synchronously. Both clocks must therefore run while a reset is held.

============== ===============================================================================
Reset          Use
============== ===============================================================================
``rst_core_n`` Asynchronous at the pin. You may assert and release it at any time relative
               to ``clk_core``. It enters a two-flop synchronizer in ``clk_core`` whose stages
               have no reset, so both the assertion and the release reach the core two
               ``clk_core`` edges later, and the registers then reset at the next edge.
``rst_fab_n``  The AHB-Lite HRESETn. You must drive it synchronous to ``clk_fab``, because it
               is timed as an AHB-Lite input with the 1.25 ns budget and registered once. The
               slave enters reset at the first ``clk_fab`` edge at which ``rst_fab_n`` is low,
               and takes a transfer whose address phase is sampled at the first ``clk_fab``
               edge after the edge at which ``rst_fab_n`` is first seen high.
============== ===============================================================================

Each domain sees the other's reset through a synchronizer, and the endpoints
of both crossings are held in reset while either domain is in reset. After
either reset the report handshake stays busy for 15 ``clk_core`` cycles.

A reset of one domain while traffic runs has these outcomes, which the
interface specification gives in full.

=====================  =============================================================================
Reset                  Outcome
=====================  =============================================================================
core reset alone       The occasion in progress is dropped and the calibration state clears.
                       ``s_axis_tready`` and ``m_axis_tvalid`` stay low, so an output packet that
                       was being sent ends without ``m_axis_tlast``. Your DSP should drop the
                       partial output and send the next occasion from hop 0, because the rest of
                       an interrupted input would be taken as a new occasion and fail with
                       BAD_HOP or BAD_LENGTH. The AHB-Lite slave keeps working, with
                       STATUS.CORE_RESET at 1 and configuration writes refused. When the core
                       leaves reset with ENABLE at 1, it copies the configuration and resumes,
                       and the next occasion number is 0.
fabric reset alone     Every register returns to 0, so ENABLE and IRQ_ENABLE are 0 and ``irq``
                       is low. The core finishes the occasion in progress and takes no new one.
                       Its report is copied, with DONE set and ``irq`` masked, if the fabric has
                       left reset when the report is offered, and dropped otherwise. Software
                       must write the configuration again.
=====================  =============================================================================

The testbench asserts the core reset in mid-ingest, mid-transform and
mid-output, at several phases to the clock, and holds it for 12 or 16
``clk_core`` cycles and then through an AHB-Lite read and write. It holds the
fabric reset for 8 ``clk_fab`` cycles, and once for over 200. At power-up it
holds both resets for 24 ``clk_core`` cycles and releases ``rst_fab_n`` at a
falling ``clk_fab`` edge and ``rst_core_n`` two ``clk_core`` cycles later.
Shorter pulses were not run, so keep each reset asserted at least that long.
The four-state run (``runs/targets.rst``) holds both resets for 123
``clk_core`` edges and finds no output unknown after the release.


Scan
----

Every register is a scan flop on one of twelve chains, and no chain mixes
clocks. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The functional
change put its new registers on the shortest core chains. The lengths are
those of the change's scan stitch, and the scan shift run of
``make eco-checks`` found the same lengths on the changed netlist.

=====================  ============  =====
Chains                 Clock         Flops
=====================  ============  =====
0, 1, 5, 6, 7 and 9    ``clk_core``  718
2, 3, 4, 8 and 10      ``clk_core``  717
11                     ``clk_fab``   721
=====================  ============  =====

``scan_en`` at 1 selects the scan input of every flop and opens every clock
gate. Shift runs at 100 MHz, with both clocks at 10 ns
(``constraints/prs_engine_shift.sdc``). The kit's scan flop passes only its
inverted output to the next scan input, so a bit shifted into a chain of L
flops appears at its ``scan_out`` L - 1 shifts later, inverted if L is odd.
Chains 2, 3, 4, 8, 10 and 11 therefore invert, and chains 0, 1, 5, 6, 7
and 9 do not.

In functional mode you must hold ``scan_en`` at 0. Each ``scan_out`` is the
last flop of its chain ANDed with ``scan_en`` and driven through a buffer of
its own, so it stays at 0 in functional mode.

In shift mode ``scan_en`` is free and timed against both clocks, with the
budget of every shift-mode port: it may change from 0 to 2.5 ns after the
clock's mean register arrival. Its tree reaches the SE pin of every scan flop
and clock gate and the gates on ``scan_out`` through four levels of buffers,
at most 16 loads a net, and the capture paths between its edges are timed at
the tester's 10 ns too. The table gives the routed block's insertion from the
pin and its worst slack on the SE pins, from the scan enable check of
``make eco-checks``.

======  ==============  ============================  ============================
Corner  Insertion (ps)  Against ``clk_core``          Against ``clk_fab``
======  ==============  ============================  ============================
SS      243.7 to 423.7  setup 6.78 ns, hold 181.3 ps  setup 6.92 ns, hold 53.5 ps
FF      151.3 to 251.2  setup 7.04 ns, hold 120.6 ps  setup 7.12 ns, hold 46.2 ps
======  ==============  ============================  ============================

Measured from a rising clock edge, with both clocks in phase as the tester
drives them and the clock pins and ``scan_en`` driven by like cells (the
constraints put a ``BUFx4_ASAP7_75t_R`` on each), the block needs ``scan_en``
to change no earlier than the clock's mean register arrival less the hold
slack, and no later than that arrival plus 2.5 ns plus the setup slack. The
mean arrivals are those behind the driving cell, from the clock check of
``make eco-checks``, which the Clocks section sets against the latency from
the bare pin.

=============  ======  ===============  =========================  ========================
Clock          Corner  Mean arrival     Earliest change after      Latest change after
                       (ps)             the edge (ps)              the edge (ns)
=============  ======  ===============  =========================  ========================
``clk_core``   SS      264.2            82.9                       9.54
``clk_fab``    SS      126.1            72.6                       9.55
``clk_core``   FF      154.4            33.8                       9.69
``clk_fab``    FF      73.6             27.4                       9.70
=============  ======  ===============  =========================  ========================

So at the ``scan_en`` pin the tester must meet a hold of 83 ps after each
rising edge and a setup of 0.46 ns before the next, with both clocks running.
The clocks need not be stopped while ``scan_en`` changes.

The scan shift run shifted every chain with both clocks in phase, then each
clock's chains with the other clock stopped, and covered shifting alone.
No capture run was simulated and no test patterns were made.


Spare cells
-----------

Twenty-four groups of spare cells stand on a 6 by 4 grid over the core, each
moved toward the core's centre until it clears the banks and their channels
by 3 um. Each group is set into the cell row under its site, and detailed
placement legalizes it with the rest. The sites are those that the spare
cell stage of the layout (``make spares``) reported. The functional change
used none of the spare cells and moved no cell. The metal-only change of
Release 1.3 connected the NAND2x2 and one INVx2 of group 2 (``spare2_6`` and
``spare2_10``), so that group has one INVx2 and no NAND2x2 left, and the other
23 groups are whole and in place.

=========  ===================================================================
Groups     Sites, west to east (x, y in um)
=========  ===================================================================
0 to 5     (17.75, 17.75), (51.10, 17.75), (84.44, 17.75), (117.79, 17.75),
           (151.13, 17.75), (184.48, 17.75)
6 to 11    (26.09, 52.76), (51.10, 51.10), (84.44, 51.10), (117.79, 51.10),
           (151.13, 51.10), (176.14, 52.76)
12 to 17   (26.09, 82.78), (51.10, 84.44), (84.44, 84.44), (117.79, 84.44),
           (151.13, 84.44), (176.14, 82.78)
18 to 23   (26.09, 112.78), (68.30, 100.59), (93.94, 89.30), (108.29, 89.30),
           (133.93, 100.59), (176.14, 112.78)
=========  ===================================================================

Each group holds fifteen RVT cells, from which an adder bit, a
multiplexer (AO22 with an inverter) and a register can be built:

* ``FAx1``, ``XOR2x2``, ``XNOR2x2``, ``AO22x1``, ``AOI22x1``, ``OAI22x1``
* ``NAND2x2``, ``NOR2x2``, ``AND2x2``, ``OR2x2``, two ``INVx2``, ``BUFx4``
* ``SDFHx2``, a scan flop
* ``TIELOx1``, which ties every input of the group low

The cells are named ``spare<group>_<index>`` and ``spare<group>_tie``, their
outputs are open, and every cell but the flop is dont_touch. The 360 cells
cover 49.3 um² (``make check-placed``). They are left out of the design's own
cell, utilization and SLVT figures, which the floorplan check reports without
them and beside them. After placement the core of Release 1.0.1 was 50.6 %
used without the spares and 50.8 % with them. The functional change adds
177.6 um² of cells (8,386 against 8,208 um² in the two sign-offs), about
0.7 % of the core, and no check reports the utilization after it. The
metal-only change adds no cell.


Release 1.3
-----------

Release 1.3 changes the layout of Release 1.1 in metal only, so that the
AHB-Lite slave enters reset at the first ``clk_fab`` edge at which
``rst_fab_n`` is low. Two spare cells of group 2 are connected by new wires
on M2 to M4, and no cell is added, removed, moved or resized. The masks of
M1, V1, M2, V2, M3, V3 and M4 change, and the change's sign-off holds V4 and
every layer above it, the base layers and the placement as released
(``runs/release_1.3.rst``).

At the pins, only ``rst_fab_n`` changes its paths. It now reaches every
register of the slave through the NAND and the slave's reset tree, with
+202.5 ps of setup at SS in functional mode (+1013.0 ps before, to the
reset's flop alone), and +37.1 ps of hold at FF (+26.5 ps before). Its budget
is still the AHB-Lite 1.25 ns. The outline, the pins, the clock trees, the
scan chains and the supplies are those of Release 1.1, and the clock and
skew figures in this guide hold for both.

=============================  ==============================================================
View                           Change from Release 1.1
=============================  ==============================================================
GDS                            M1 to M4 and V1 to V3 in the rewired region
LEF abstract                   the same outline, pins and obstructions, with the supply
                               pins written in another order
pin file                       the same
netlists                       two spare cells connected, sixteen pins on other nets
SPEF                           extracted again; the changed nets and their neighbours differ
Liberty models                 ``rst_fab_n``'s setup and hold arcs, and small changes of
                               other arcs from the new extraction
stand-alone SDC                the same constraints, with the mean-arrival port references
                               moved by under 1 ps by the new extraction
=============================  ==============================================================

``make check-views`` read the views of Release 1.3 back with the same 108
checks as Release 1.1's, all passed.


Views
-----

``make views`` writes the hand-off views of the released layout into
``build/prs_engine_metal/views/``, which is that of Release 1.3. Release 1.1's
views come from ``make views VIEWS_SOURCE=build/prs_engine_eco``. The
read-back of these views, with their sizes, is recorded in
``runs/handoff.rst`` for Release 1.1 and in ``runs/release_1.3.rst`` for
Release 1.3.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``prs_engine.gds``             merged layout with the kit's cells and the fill cells, in
                               which the banks keep their LEF abstract
``prs_engine.lef``             abstract with the outline, the signal pins on M5, VDD and VSS
                               on M9, and obstructions on M1 to M9
``prs_engine_func_ss.lib``     timing model of the routed block in functional mode, at SS
                               (0.63 V, 100 C)
``prs_engine_func_tt.lib``     the same at TT (0.7 V, 25 C)
``prs_engine_func_ff.lib``     the same at FF (0.77 V, 0 C)
``prs_engine_shift_ss.lib``    timing model of the routed block in scan shift mode, at SS
``prs_engine_shift_tt.lib``    the same at TT
``prs_engine_shift_ff.lib``    the same at FF
``prs_engine.v``               scan-inserted final netlist, without supply pins
``prs_engine_pg.v``            the same netlist with VDD and VSS
``prs_engine_ss.spef``         extracted parasitics, named for SS
``prs_engine_ff.spef``         the same parasitics, named for FF
``prs_engine_func_ss.sdc``     stand-alone functional constraints at SS, with the port
                               delays resolved to numbers for that corner
``prs_engine_func_tt.sdc``     the same at TT
``prs_engine_func_ff.sdc``     the same at FF
``prs_engine_shift_ss.sdc``    stand-alone scan shift constraints at SS, resolved in the
                               same way
``prs_engine_shift_tt.sdc``    the same at TT
``prs_engine_shift_ff.sdc``    the same at FF
``prs_engine_pins.csv``        placed pins with port, direction, layer, centre x and y,
                               width and height in um
=============================  ==============================================================

The functional models hold ``scan_en`` at 0, so they have no arc on it or on
the scan outputs. The shift models time the scan ports at the tester rate:
``scan_in`` against the first flop of its chain, ``scan_out`` from the last
flop of its chain and from ``scan_en`` through its output gate, and
``scan_en`` against the flops of both clocks. Every model
carries the block's derates (5 % on cells and wires, 10 % on the banks) in
its setup and hold arcs, and leaves its delays and clock tree paths nominal.
Time the models with derates of your own on, equal to the block's, so that
they scale the delays. ``make check-views`` timed the slow models so in a
small top and agreed with the routed netlist within 2.8 ps.

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics and the corners differ only in their cells. The kit has no layout
of ``fakeram_256x64``, so the GDS holds each bank as its LEF abstract, pins
and obstructions only. You must replace that cell with the SRAM's layout
before you stream out the chip.


Four-lane derivative
--------------------

``prs_engine_x4`` is the block with four butterfly lanes (``LANES`` = 4), the
functional change of Release 1.1 and the fabric reset fix of Release 1.3,
which the derivative takes in its RTL copy and synthesizes. It takes the
transform in 2,650 cycles against the block's 5,210. It is a layout of its
own, built by the block's flow scripts on a larger outline, so its outline,
pin positions, supplies, clock latency, scan chains and power differ from the
block's, and this section gives them. Its ports, pin order, layers, clocks,
modes, port budgets, resets, spare cell groups and kinds of view are those of
the block, and the sections above apply to it unchanged. The LEF macro, the
Liberty cell and the netlist module are named ``prs_engine_x4``, so a library
can hold both blocks.

The settings of ``flow/prs_engine_x4.mk`` lock the outline (``CORE_WIDTH``
and ``CORE_HEIGHT``), so that a change of a few gates cannot move it. Two
more differ from the block's. The bank clocks run through a stronger trunk
and stronger feeds, which the Clocks subsection below describes. The repair
stage also takes placement's buffers off the ports before it buffers every
port (``PORT_BUFFERS_ANEW``), because setup repair had once removed the buffer
that placement put on ``ahb_haddr[1]`` and left that port driving logic
directly. Every port of the derivative meets a buffer of its own, as in the
block.

The figures in this section come from the rebuild at commit 884961d, whose
layout carries the fix. That run made the derivative's copy again and redid
the layout from the repair stage to the GDS, with the synthesis, floorplan
and placement that the same build had already made from unchanged inputs. It
ran the project's checks on the layout (``check-clocks-final``,
``check-scan-enable``, the scan shift in both simulators, ``check-targets``
and the four-state reset runs on the copy and on the routed netlist, each as
``make x4-TARGET``), wrote the views and read them back (``check: 108
passed, 0 failed``), and signed the layout off with ``signoff run
signoff/prs_engine_x4.toml --record``, without the release bars (``SIGNOFF
PASS``, 29 checks passed). The clean ``make signoff`` of Release 1.3, at
commit 30fa69a, rebuilt the derivative from RTL with these inputs and signed
it off under the release bars (``SIGNOFF PASS``, 30 checks passed), and its
record check found the same figures.

Outline and pins
~~~~~~~~~~~~~~~~

The origin is the lower left corner of the die, and the core is inset by
1.08 um on every side, as in the block.

==========  ==========  ===========  ============  ===========================
Outline     Width (um)  Height (um)  Area (um²)    Corners (um)
==========  ==========  ===========  ============  ===========================
die         217.134     145.530      31,599.5      (0, 0) to (217.134, 145.530)
core        214.974     143.370      30,820.8      (1.08, 1.08) to
                                                   (216.054, 144.450)
==========  ==========  ===========  ============  ===========================

The signal pins are the block's rectangles of 0.024 by 0.4 um on M5 on the
south edge, in the order of ``flow/prs_engine.pins``. Because the edge is
longer, their centres stand 0.864 um apart within a group (18 tracks of M5),
against 0.816 um in the block, and 1.92 um apart for the clocks and resets,
which lie at the centre of the die. The positions below are pin centres from
``prs_engine_x4_pins.csv``, which the read-back found equal to the abstract's
pins.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - x of centres (um)
   * - ``scan_en``, ``scan_in[11:0]``
     - 13
     - 16.620 to 26.988
   * - input stream
     - 37
     - 27.852 to 58.956
   * - AHB inputs
     - 52
     - 59.820 to 103.884
   * - ``clk_fab``
     - 1
     - 105.708
   * - ``rst_fab_n``
     - 1
     - 107.628
   * - ``clk_core``
     - 1
     - 109.548
   * - ``rst_core_n``
     - 1
     - 111.468
   * - AHB outputs
     - 35
     - 113.292 to 142.668
   * - output stream
     - 67
     - 143.532 to 200.556
   * - ``scan_out[11:0]``
     - 12
     - 201.420 to 210.924

The groups hold the same ports as in the block (Outline and pins). The
router kept every signal net on M2 to M7, as in the block, with 472.3 mm of
signal wire against the block's 393.3 mm.

Supplies
~~~~~~~~

The supply grid is the block's, with the same strap widths and pitches on
every layer, repeated over the wider core. Each supply pin is the set of its
rail's M9 straps, 1.6 um wide, which run from y = 1.071 to 144.459 um.

====  =====================================  ======
Pin   Strap centres (um)                     Straps
====  =====================================  ======
VDD   x = 5.78 + 5.4 k, for k = 0 to 38      39
VSS   x = 3.08 + 5.4 k, for k = 0 to 39      40
====  =====================================  ======

The drop figures rest on the block's assumed bumps (50 um a rail, the rails
staggered by half a pitch, 16 um pads), centred on the derivative's die at
(108.567, 72.765) um. The wider die takes five columns of VDD pads where the
block takes three. Each pad feeds the straps of its rail that lie within its
width, which are three under every pad but two under the westmost and
eastmost VDD columns. ``make x4-bump-sources`` writes these feed points, and
they stand in the ``[power]`` sources of ``signoff/prs_engine_x4.toml``.

====  ================================  ===============  ====  ===========
Rail  Bump centres, x (um)              y (um)           Pads  Feed points
====  ================================  ===============  ====  ===========
VDD   8.567, 58.567, 108.567, 158.567,  22.765, 72.765,  15    39
      208.567                           122.765
VSS   33.567, 83.567, 133.567, 183.567  47.765, 97.765   8     24
====  ================================  ===============  ====  ===========

At the power of the workload below the sign-off's ir check gave:

====  ========  =====  ===========================================  ======
Rail  Drop (%)  (mV)   Worst point (um)                             Limit
====  ========  =====  ===========================================  ======
VDD   0.81      5.65   ``hold7089`` at (128.007, 128.79)            2.5 %
VSS   1.33      9.33   ``u_bank6.u_ram`` at (207.694, 123.216)      2.5 %
====  ========  =====  ===========================================  ======

The worst VSS point lies at bank 6 on the east edge, beyond the last column
of VSS bumps. The rules of the block's Supplies section for your own grid
apply here too.

Power
~~~~~

The sign-off's power check ran the block's workload case on the final
netlist with its extracted parasitics, in functional mode at the TT corner.
It gave 46.54 mW on average over the run's 26,095 ns, or 1,214 nJ. The run
is shorter than the block's 32,345 ns because each transform takes about half
the cycles, so the energy of the workload is lower than the block's 1,404 nJ
although the power is higher. The split is from the same check. Each part
and the total are rounded to 0.1 mW separately, so the parts add up to
0.1 mW more than the total.

============================================  ==========  ==========
Part                                          Derivative  Block
                                              (mW)        (mW)
============================================  ==========  ==========
clock tree (buffers and clock gates)          2.2         2.1
registers                                     5.7         5.0
combinational cells                           4.4         3.8
banks, from their Liberty view                10.3        8.5
banks, 3.0 mW added to each of the eight      24.0        24.0
total                                         46.5        43.4
============================================  ==========  ==========

Leakage is 1.12 mW, of which the banks give 1.03 mW (0.129 mW a bank) and the
standard cells 0.09 mW. Of the Liberty power, each bank of set A draws 1.13 to
1.15 mW and each bank of set B 1.41 to 1.46 mW. The limits of the block's
figure (no glitch power, an average over a sustained workload, no peak or idle
power) hold here too.

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the derivative's own
latency from the pin. The read-back of its views gave these figures, where the
range runs from the earliest early arrival to the latest late one at a sharp
edge.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      9,822      207.8        196.3 to 221.4    218.1
``clk_core``  TT      9,822      158.9        150.0 to 168.7    166.8
``clk_core``  FF      9,822      131.4        122.5 to 138.9    137.3
``clk_fab``   SS      721        89.4         84.9 to 93.9      99.6
``clk_fab``   TT      721        70.1         66.2 to 73.4      78.1
``clk_fab``   FF      721        59.1         55.6 to 61.8      65.0
============  ======  =========  ===========  ================  ===========

Against the block, ``clk_core`` arrives 22.1 ps earlier at SS and
``clk_fab`` 12.3 ps earlier, so a top that holds both blocks must balance
each pin to its own figure. The models' clock tree paths of ``clk_core`` at
SS run from 140.0 ps at the earliest bank to 221.4 ps at the latest register.
A ``BUFx4_ASAP7_75t_R`` driving the ``clk_core`` pin at SS in the small top
takes 45.8 to 46.5 ps, and the registers then see the edge 267.1 ps after its
input on average.

The block's own clock check, with the constraints' driving cell on each
clock port, reads both clocks about 34 ps later at SS and 12 ps later at FF
than the table above, as for the block. These are internal references, not
a latency to balance to.

============  ======  =========  ==============  ================  =========
Clock         Corner  Registers  Insertion (ps)  Range (ps)        Skew (ps)
============  ======  =========  ==============  ================  =========
``clk_core``  SS      9,822      241.5           236.1 to 249.4    13.3
``clk_core``  FF      9,822      143.5           138.3 to 147.7    9.4
``clk_fab``   SS      721        123.5           121.9 to 124.8    2.9
``clk_fab``   FF      721        71.3            69.5 to 72.3      2.7
============  ======  =========  ==============  ================  =========

The same check gave each bank's offset ahead of the mean register arrival.

======  ===========  ===========
Bank    SS (ps)      FF (ps)
======  ===========  ===========
0       58.3         30.9
1       59.5         32.7
2       62.3         35.7
3       62.6         35.7
4       63.7         37.0
5       64.6         37.8
6       57.2         30.3
7       56.1         29.6
======  ===========  ===========

The offsets lie within the check's window of 40 to 80 ps at SS and above its
floor of 20 ps at FF. The nearest bank to a bound is bank 7, 16.1 ps inside
the window at SS and 9.6 ps above the floor at FF. They need nothing from you.

The banks' clock feeds are stronger than the block's. A ``BUFx16f`` trunk
buffer drives the feeds of banks 0 to 3 and another those of banks 4 to 7, in
place of the block's ``BUFx12``, and each feed is a ``BUFx6f`` in place of a
``BUFx4``, aimed at the block's 60 ps ahead at SS. The flow picks the feeds
on the global routes' estimate, and the derivative's extracted tree put the
banks 14 to 16 ps nearer the registers than that estimate. With the block's
cells a rebuild left banks 0, 1, 2, 3, 6 and 7 only 33.5 to 38.3 ps ahead at
SS, and banks 0, 1, 6 and 7 only 15.7 to 19.2 ps ahead at FF, outside the
window.

The port budgets count from the mean register arrival, as in the block (Port
budgets). The sign-off's clocks check measured these references, with the
constraints' driving cell on the clock ports.

============  ========  ========  ========
Clock         SS (ps)   TT (ps)   FF (ps)
============  ========  ========  ========
``clk_core``  241.0     178.3     143.6
``clk_fab``   123.6     90.1      71.5
============  ========  ========  ========

In functional mode the port registers of ``clk_core`` lie within 2.5 ps of
the mean at SS (4.7 ps at FF), and those of ``clk_fab`` within 1.8 ps
(1.9 ps at FF). Of ``clk_fab``, 708 registers now count as port registers,
against 196 in the derivative of Release 1.2, because ``rst_fab_n`` reaches
every register of the slave, as in Release 1.3. The sign-off timed the
derivative at the block's budgets and derates. Its worst slack in ps:

======  =====  ========  ========  ========
Mode    Check  SS        TT        FF
======  =====  ========  ========  ========
func    setup  +16.7     +197.2    +252.2
func    hold   +30.8     +19.3     +12.2
shift   setup  +493.3    +601.4    +663.0
shift   hold   +30.8     +19.3     +12.2
======  =====  ========  ========  ========

The worst path to an output port had +233.9 ps of setup at SS
(``m_axis_tdata[28]``) and +55.0 ps of hold at FF (``m_axis_tdata[43]``).

Scan
~~~~

The twelve chains run as in the block, from ``scan_in[i]`` to
``scan_out[i]``, with no chain mixing clocks, but the core chains are
longer. The lengths are those of the derivative's scan stitch, and the scan
shift in Verilator and in the four-state simulator found the same lengths on
the routed netlist.

=====================  ============  =====
Chains                 Clock         Flops
=====================  ============  =====
0 to 9                 ``clk_core``  893
10                     ``clk_core``  892
11                     ``clk_fab``   721
=====================  ============  =====

A bit shifted into a chain of L flops appears at its ``scan_out`` L - 1
shifts later, inverted if L is odd (Scan). Chains 0 to 9 and 11 therefore
invert, and chain 10 does not.

The scan enable is built as in the block. Its tree reaches 10,570 pins
(10,558 SE pins and the 12 gates on ``scan_out``) through 707 buffers, at
most four deep, and the worst slew at an SE pin is 123.3 ps. The clock tree
stage added no delay at its root, because it met hold with 142.7 ps to
spare. The scan enable check of the derivative gave:

======  ==============  ============================  ============================
Corner  Insertion (ps)  Against ``clk_core``          Against ``clk_fab``
======  ==============  ============================  ============================
SS      291.5 to 417.4  setup 6.78 ns, hold 239.8 ps  setup 6.90 ns, hold 134.9 ps
FF      161.7 to 246.9  setup 7.04 ns, hold 127.0 ps  setup 7.12 ns, hold 63.7 ps
======  ==============  ============================  ============================

As in the block, the tester's window for ``scan_en`` opens at the clock's mean
register arrival less the hold slack and closes at that arrival plus 2.5 ns
plus the setup slack. The mean arrivals are those of the clock check above.

=============  ======  ===============  =========================  ========================
Clock          Corner  Mean arrival     Earliest change after      Latest change after
                       (ps)             the edge (ps)              the edge (ns)
=============  ======  ===============  =========================  ========================
``clk_core``   SS      241.5            1.7                        9.52
``clk_fab``    SS      123.5            -11.4                      9.53
``clk_core``   FF      143.5            16.5                       9.69
``clk_fab``    FF      71.3             7.6                        9.69
=============  ======  ===============  =========================  ========================

So at the ``scan_en`` pin the tester must meet a hold of 17 ps after each
rising edge and a setup of 0.48 ns before the next, with both clocks
running, against 83 ps and 0.46 ns for the block. A tester program that
changes ``scan_en`` between 83 ps and 9.52 ns after the edge serves both.
The scan shift covered shifting alone, as for the block.

Spare cells
~~~~~~~~~~~

The 24 groups of the block's fifteen spare cells stand on a 6 by 4 grid over
the derivative's core, moved clear of the banks as in the block (Spare
cells). The sites are those that ``make x4-spares`` reported.

=========  ===================================================================
Groups     Sites, west to east (x, y in um)
=========  ===================================================================
0 to 5     (18.99, 19.00), (54.82, 19.00), (90.65, 19.00), (126.48, 19.00),
           (162.31, 19.00), (198.14, 19.00)
6 to 11    (18.99, 54.84), (54.82, 54.84), (90.65, 54.84), (126.48, 54.84),
           (162.31, 54.84), (198.14, 54.84)
12 to 17   (27.95, 88.89), (54.82, 90.69), (90.65, 90.69), (126.48, 90.69),
           (162.31, 90.69), (189.18, 88.89)
18 to 23   (27.95, 121.15), (76.83, 104.51), (100.00, 98.48), (117.14, 98.48),
           (140.30, 104.51), (189.18, 121.15)
=========  ===================================================================

After placement the core was 50.5 % used without the spares and 50.7 % with
them (``make x4-check-placed``).

Views
~~~~~

The derivative's views stand in ``build/prs_engine_x4/views/``. They are the
block's set of files (Views), with ``prs_engine_x4`` in place of
``prs_engine`` in every name. The read-back timed the slow models in the
small top and agreed with the routed netlist within 3.1 ps.

Estimates
~~~~~~~~~

The estimates of the next section apply to the derivative as well. Its
sign-off's DRC ran on 66 of the die's 330 windows and left out 69,109
markers in the 13 rules that the kit's own blocks also break. These points
are the derivative's own:

* The figures come from the rebuild at commit 884961d, not yet from a clean
  run of the release.
* The sign-off of that run was not under the release bars. It ran with
  ``--record``, so its record check wrote the figures to ``runs/signoff.csv``
  and compared none. Every other check that applies passed, and the faults
  check saw the four-state reset runs of the copy and of the routed netlist
  fail on their planted faults.
* The bank clock window rests on the banks' typical-only view, so the bank
  offsets above are estimates.


Low-power revision
------------------

``prs_engine_lp`` is the block with both of its changes, laid out anew from
RTL with 28 clock gates more than the block, so that registers that hold
their value take no clock edge. Its function, ports, pin order and pin
positions, outline, layers, supplies, modes, port budgets, resets, spare cell
groups and kinds of view are the block's, and the sections above apply to it
unchanged. The die is 202.23 by 135.54 um, and the routed DEF's pins equal
the block's, so the revision drops into the block's place. The LEF macro, the
Liberty cell and the netlist module are named ``prs_engine_lp``, so a library
can hold it beside ``prs_engine`` and ``prs_engine_x4``. What differs is the
clock latency, the scan chains' clock gates and the power, which this section
gives. ``make lp-views`` and ``make lp-check-views`` write and read its views
in ``build/prs_engine_lp/views/``.

The figures come from the revision's layout as built at commit 0696bf5,
whose inputs commit 38be1e0 left unchanged: the project's checks and views of
``make lp-layout-signoff``, whose read-back gave ``check: 108 passed, 0
failed``, and ``signoff run signoff/prs_engine_lp.toml --record`` (``SIGNOFF
PASS``, 29 checks passed).

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the revision's own
latency from the pin, which the read-back of its views gave as follows.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      7,893      202.9        187.5 to 217.3    213.2
``clk_core``  TT      7,893      153.8        141.3 to 166.4    161.9
``clk_core``  FF      7,893      126.2        115.4 to 136.9    132.2
``clk_fab``   SS      721        118.7        112.4 to 123.9    129.3
``clk_fab``   TT      721        90.6         86.4 to 94.4      99.2
``clk_fab``   FF      721        74.5         71.2 to 78.0      81.1
============  ======  =========  ===========  ================  ===========

Against the block, ``clk_core`` arrives 27.0 ps earlier at SS and ``clk_fab``
17.0 ps later, because the AHB registers' report and configuration now sit
behind clock gates of their own. A top that replaces the block by the
revision must balance both pins again. The eight banks are clocked 139.6 to
159.0 ps after the ``clk_core`` pin at SS. The block's own clock check, with
the constraints' driving cell on each clock port, reads ``clk_core`` at
237.3 ps (230.3 to 245.5) with 15.2 ps of skew at SS, and ``clk_fab`` at
148.4 ps with 3.5 ps of skew, as internal references.

Clock gates
~~~~~~~~~~~

Besides the block's seven unit gates and eight bank gates, the revision has
these gates, each an ICG cell whose test enable is ``scan_en``.

====================================================  =====  =========  ==========================
Gate                                                  Count  Registers  Opens on
====================================================  =====  =========  ==========================
``u_transform.u_network.g_bank[b].u_data_gate``       8      64 each    the bank's write enable
``u_transform.u_network.g_bank[b].u_address_gate``    8      8 each     the bank's select
``u_regs.u_report_gate``                              1      512        a report capture
``u_regs.u_config_gate``                              1      181        a register write
``u_config_crossing.u_copy_gate``                     1      157        the copy for an occasion
``u_output.g_entry[e].u_entry_gate``                  8      65 each    a write to the entry
``u_search.u_gather_gate``                            1      130        the gathering of the taps
====================================================  =====  =========  ==========================

Every gate also opens in reset, so each register still takes its reset
value. The gates are not seen at the ports and need nothing from the top.

Scan
~~~~

The revision's scan stitch gave 718 flops on chains 0 to 5, 717 on chains
6 to 10 and 721 on chain 11 (``clk_fab``), the block's lengths on other core
chains. Chains 6 to 11 therefore invert (Scan), and chains 0 to 5 do not.
The scan shift in
Verilator and in the four-state simulator shifted every chain end to end on
the routed netlist, through every clock gate. ``scan_en`` reaches 8,657 SE
pins (8,614 flops and 43 clock gates) and the 12 gates on ``scan_out``
through 580 buffers, at most 4 deep.

Power
~~~~~

The sign-off's power check on the same workload gave 40.69 mW, against the
block's 43.40 mW.

============================================  ==========  ==========
Part                                          Block (mW)  Revision
============================================  ==========  ==========
clock tree (buffers and clock gates)          2.1         1.5
registers                                     5.0         3.4
combinational cells, hold and repair buffers  3.8         3.2
banks, from their Liberty view                8.5         8.5
banks, 3.0 mW added to each of the eight      24.0        24.0
total                                         43.4        40.7
============================================  ==========  ==========

The bank write data and addresses now hold their last value between
accesses, where the block's went to zero, so the banks see fewer input
toggles. The record of Release 1.4 gives the split by unit.

Faster speed grade
------------------

``prs_engine_fast`` runs the low-power revision's function with ``clk_core``
at 1474.56 MHz, a period of 678.1 ps, and takes the two-lane transform in
5,210 cycles, or 3.53 us. It is a layout of its own, built by the block's
flow scripts from RTL on an outline derived from its own cells, so its
outline, pin positions, supplies, clock latency, port timing, scan chains and
power differ from the block's, and this section gives them. Its ports, pin
order, layers, ``clk_fab``, modes, port budgets, resets, clock gates, spare
cell groups and kinds of view are the revision's, and the sections above
apply to it unchanged. The LEF macro, the Liberty cell and the netlist module
are named ``prs_engine_fast``. ``make fast-views`` and ``make
fast-check-views`` write and read its views in ``build/prs_engine_fast/views/``.

Its constraints are the block's with ``clk_core`` and every bound of one
core cycle at 678.1 ps (``constraints/prs_engine_fast_func.sdc`` and
``constraints/prs_engine_fast_shift.sdc``). The port budgets are the block's
in ps, so the stream's 325 ps now take 48 % of the core period.

The figures come from the grade's layout at commit 0e0baab: the project's
checks and views of ``make fast-layout-signoff``, whose read-back gave
``check: 108 passed, 0 failed``, and ``signoff run
signoff/prs_engine_fast.toml --record`` (``SIGNOFF PASS``, 29 checks passed).

Outline and pins
~~~~~~~~~~~~~~~~

The origin is the lower left corner of the die, and the core is inset by
1.08 um on every side, as in the block.

==========  ==========  ===========  ============  ===========================
Outline     Width (um)  Height (um)  Area (um²)    Corners (um)
==========  ==========  ===========  ============  ===========================
die         203.418     136.350      27,736.0      (0, 0) to (203.418, 136.350)
core        201.258     134.190      27,006.8      (1.08, 1.08) to
                                                   (202.338, 135.270)
==========  ==========  ===========  ============  ===========================

The signal pins are the block's rectangles of 0.024 by 0.4 um on M5 on the
south edge, in the order of ``flow/prs_engine.pins``, 0.816 um apart within a
group and 1.92 um apart for the clocks and resets. The positions below are
pin centres from ``prs_engine_fast_pins.csv``.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - x of centres (um)
   * - ``scan_en``, ``scan_in[11:0]``
     - 13
     - 14.652 to 24.444
   * - input stream
     - 37
     - 25.260 to 54.636
   * - AHB inputs
     - 52
     - 55.452 to 97.068
   * - ``clk_fab``
     - 1
     - 98.844
   * - ``rst_fab_n``
     - 1
     - 100.764
   * - ``clk_core``
     - 1
     - 102.684
   * - ``rst_core_n``
     - 1
     - 104.604
   * - AHB outputs
     - 35
     - 106.380 to 134.124
   * - output stream
     - 67
     - 134.940 to 188.796
   * - ``scan_out[11:0]``
     - 12
     - 189.612 to 198.588

The supply grid is the block's, repeated over this core. Each supply pin is
the set of its rail's M9 straps, 1.6 um wide, which run from y = 1.071 to
135.279 um: VDD at x = 5.78 + 5.4 k and VSS at x = 3.08 + 5.4 k, for k = 0 to
36, 37 straps each.

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the grade's own latency
from the pin, which the read-back of its views gave as follows.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      7,893      229.2        213.3 to 244.0    239.6
``clk_core``  TT      7,893      173.0        161.4 to 185.4    181.2
``clk_core``  FF      7,893      140.9        130.3 to 153.3    147.0
``clk_fab``   SS      721        145.3        139.2 to 151.2    155.7
``clk_fab``   TT      721        110.6        103.8 to 115.1    118.7
``clk_fab``   FF      721        90.7         83.4 to 94.5      96.7
============  ======  =========  ===========  ================  ===========

The eight banks are clocked 152.6 to 169.6 ps after the ``clk_core`` pin at
SS. The block's own clock check, with the constraints' driving cell on each
clock port, reads ``clk_core`` at 263.0 ps (250.5 to 271.4) with 20.9 ps of
skew at SS, and the banks 65.5 to 71.0 ps ahead of the registers at SS and
37.6 to 43.0 ps at FF.

Port timing
~~~~~~~~~~~

The read-back timed each model's port arcs against the stand-alone
constraints at input and clock transitions up to 40 ps. The tightest margins
are these.

==============================  ======  ===========  ======================
Arc                             Corner  Margin (ps)  Port
==============================  ======  ===========  ======================
stream input setup              SS      6.7          ``s_axis_tdata[22]``
stream input hold               FF      13.9         ``s_axis_tdata[23]``
stream output, late             SS      105.7        ``m_axis_tvalid``
stream output, early            FF      18.2         ``m_axis_tdata[42]``
AHB input setup                 SS      357.0        ``ahb_haddr[2]``
AHB input hold                  FF      26.9         ``ahb_haddr[1]``
==============================  ======  ===========  ======================

The stream inputs have little room at SS. A driver in your design that is
slower than the budget's ``BUFx4_ASAP7_75t_R`` with 4 fF, or an input
transition over 40 ps at the pin, can take the rest. The grade's input hold
buffers were trimmed to the 10 ps hold margin for that reason (the
specification, Faster speed grade).

Scan and power
~~~~~~~~~~~~~~

The grade's scan stitch gave 718 flops on chains 0 to 5, 717 on chains 6 to
10 and 721 on chain 11 (``clk_fab``), as in the revision, so chains 6 to 11
invert. ``scan_en`` reaches 8,657 SE pins (8,614 flops and 43 clock gates)
and the 12 gates on ``scan_out`` through 580 buffers, at most 4 deep. Shift
stays at 100 MHz.

The sign-off's power check on the same workload, run at the grade's clock,
gave 44.34 mW against the limit of 47.0 mW, of which the banks draw 9.97 mW
by their Liberty view and 24.0 mW by the specification's 3.0 mW a bank. The
workload ends in 26,973 ns and takes 1,195.9 nJ. Leakage is 1.16 mW at TT,
with 16.66 % of the cells in SLVT. The estimates below
hold for the grade too.

Derivative with wide banks
--------------------------

``prs_engine_wide`` runs the low-power revision's function at 1228.8 MHz and
``LANES`` = 2 on four ``fakeram_256x128`` banks, and takes the two-lane
transform in 5,210 cycles, as the block. It is a layout of its own, built by
the block's flow scripts from RTL on an outline derived from its own cells,
so its outline, pin positions, supplies, clock latency, port timing, scan
chains and power differ from the block's, and this section gives them. Its
ports, pin order, layers, clocks, modes, port budgets, resets, spare cell
groups and kinds of view are the revision's, and the sections above apply to
it unchanged. The LEF macro, the Liberty cell and the netlist module are
named ``prs_engine_wide``. ``make wide-views`` and ``make wide-check-views``
write and read its views in ``build/prs_engine_wide/views/``. Its constraints
are the block's, with the banks' derate on the wide SRAM
(``constraints/prs_engine_wide_func.sdc`` and
``constraints/prs_engine_wide_shift.sdc``).

The figures come from the derivative's layout at commit 9e57978: the
project's checks and views of ``make wide-layout-signoff``, whose read-back
gave ``check: 108 passed, 0 failed``, and ``signoff run
signoff/prs_engine_wide.toml --record`` (``SIGNOFF PASS``, 29 checks passed).

Outline and pins
~~~~~~~~~~~~~~~~

The origin is the lower left corner of the die, and the core is inset by
1.08 um on every side, as in the block.

==========  ==========  ===========  ============  ===========================
Outline     Width (um)  Height (um)  Area (um²)    Corners (um)
==========  ==========  ===========  ============  ===========================
die         203.040     136.080      27,629.7      (0, 0) to (203.040, 136.080)
core        200.880     133.920      26,901.8      (1.08, 1.08) to
                                                   (201.960, 135.000)
==========  ==========  ===========  ============  ===========================

The four banks stand upright at the north edge, two at each end, so the
north third of the die is mostly memory: banks 0 and 1 cover x = 1.08 to
17.80 and 37.80 to 54.52 um, banks 2 and 3 x = 148.52 to 165.24 and 185.24 to
201.96 um, each from y = 51.0 to 135.0 um. The banks' own LEF obstructs M1 to
M4, so the block's signals cross them on M5 to M7. The LEF abstract obstructs
M1 to M9 where the block has metal, as for the block. The kit has no layout of
``fakeram_256x128`` either, so the GDS holds each bank as its LEF abstract,
and you must replace that cell with the SRAM's layout before you stream out
the chip.

The signal pins are the block's rectangles of 0.024 by 0.4 um on M5 on the
south edge, in the order of ``flow/prs_engine.pins``. The positions below are
pin centres from ``prs_engine_wide_pins.csv``.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - x of centres (um)
   * - ``scan_en``, ``scan_in[11:0]``
     - 13
     - 14.460 to 24.252
   * - input stream
     - 37
     - 25.068 to 54.444
   * - AHB inputs
     - 52
     - 55.260 to 96.876
   * - ``clk_fab``
     - 1
     - 98.652
   * - ``rst_fab_n``
     - 1
     - 100.572
   * - ``clk_core``
     - 1
     - 102.492
   * - ``rst_core_n``
     - 1
     - 104.412
   * - AHB outputs
     - 35
     - 106.188 to 133.932
   * - output stream
     - 67
     - 134.748 to 188.604
   * - ``scan_out[11:0]``
     - 12
     - 189.420 to 198.396

The supply grid is the block's, repeated over this core. Each supply pin is
the set of its rail's M9 straps, 1.6 um wide, which run from y = 1.071 to
135.009 um: VDD at x = 5.78 + 5.4 k and VSS at x = 3.08 + 5.4 k, for k = 0 to
36, 37 straps each.

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the derivative's own
latency from the pin, which the read-back of its views gave as follows.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      8,211      215.0        197.0 to 228.4    225.9
``clk_core``  TT      8,211      162.3        147.8 to 173.2    171.3
``clk_core``  FF      8,211      132.5        119.7 to 142.2    139.3
``clk_fab``   SS      721        117.3        111.9 to 122.2    128.0
``clk_fab``   TT      721        89.4         85.7 to 93.1      98.1
``clk_fab``   FF      721        73.5         70.5 to 76.4      80.1
============  ======  =========  ===========  ================  ===========

The four banks are clocked 162.1 to 178.2 ps after the ``clk_core`` pin at
SS. The block's own clock check, with the constraints' driving cell on each
clock port, reads ``clk_core`` at 243.3 ps (230.3 to 250.0) with 19.7 ps of
skew at SS, and the banks 69.6 to 76.6 ps ahead of the registers at SS and
37.7 to 43.3 ps at FF.

Port timing
~~~~~~~~~~~

The read-back timed each model's port arcs against the stand-alone
constraints at input and clock transitions up to 40 ps. The tightest margins
are these.

==============================  ======  ===========  ======================
Arc                             Corner  Margin (ps)  Port
==============================  ======  ===========  ======================
stream input setup              SS      18.8         ``m_axis_tready``
stream input hold               FF      30.9         ``s_axis_tdata[20]``
stream output, late             SS      229.0        ``m_axis_tdata[3]``
stream output, early            FF      21.0         ``m_axis_tdata[59]``
AHB input setup                 SS      424.2        ``ahb_haddr[0]``
AHB input hold                  FF      22.4         ``ahb_haddr[0]``
==============================  ======  ===========  ======================

Scan and power
~~~~~~~~~~~~~~

The derivative's scan stitch gave 747 flops on chains 0 to 4, 746 on chains
5 to 10 and 721 on chain 11 (``clk_fab``). ``scan_en`` reaches 8,975 pins
(8,932 flops, 31 clock gates and the 12 gates on ``scan_out``) through 601
buffers, at most 4 deep. Shift stays at 100 MHz.

The sign-off's power check on the sustained workload gave 36.99 mW against
the limit of 38.5 mW, of which the banks draw 4.84 mW by their Liberty view
and 24.0 mW by the specification's 6.0 mW a wide bank. The workload ends in
32,375 ns and takes 1,197.4 nJ. Leakage is 0.59 mW at TT, with 9.58 % of the
cells in SLVT. The estimates below hold for the derivative too, with 6.0 mW a
bank in place of 3.0 mW.

Area-recovery revision
----------------------

``prs_engine_compact`` runs the low-power revision's function at 1228.8 MHz
and ``LANES`` = 2, with its ports, pin order, layers, clocks, modes, port
budgets, resets, clock gates, spare cell groups and kinds of view, on a
smaller outline. It is a layout of its own, built by the block's flow scripts
from RTL on an outline derived from its own cells, so its outline, pin
positions, supplies, clock latency, scan chains and power differ from the
block's, and this section gives them. The sections above apply to it
otherwise. The LEF macro, the Liberty cell and the netlist module are named
``prs_engine_compact``. ``make compact-views`` and ``make
compact-check-views`` write and read its views in
``build/prs_engine_compact/views/``. Its constraints are the block's.

The figures come from the revision's layout at commit e153576: the
project's checks and views of ``make compact-layout-signoff``, whose read-back
gave ``check: 108 passed, 0 failed``, and ``signoff run
signoff/prs_engine_compact.toml --record``.

Outline and pins
~~~~~~~~~~~~~~~~

The origin is the lower left corner of the die, and the core is inset by
1.08 um on every side, as in the block.

==========  ==========  ===========  ============  ===========================
Outline     Width (um)  Height (um)  Area (um²)    Corners (um)
==========  ==========  ===========  ============  ===========================
die         193.806     129.870      25,169.6      (0, 0) to (193.806, 129.870)
core        191.646     127.710      24,475.1      (1.08, 1.08) to
                                                   (192.726, 128.790)
==========  ==========  ===========  ============  ===========================

The eight banks stand in the block's ring: banks 0 and 1 on the west edge,
banks 6 and 7 on the east edge and banks 2 to 5 along the north edge, each
flush with the core edge. The die is 8.4 um narrower and 5.7 um lower than
the block's, so the north channels between the banks and the corners below
the west and east pairs are smaller. The kit has no layout of
``fakeram_256x64``, so the GDS holds each bank as its LEF abstract, as for
the block.

The signal pins are the block's rectangles of 0.024 by 0.4 um on M5 on the
south edge, in the order of ``flow/prs_engine.pins``, at a pitch of 0.768 um
(0.816 um on the block) and 1.920 um around the clocks and resets. The
positions below are pin centres from ``prs_engine_compact_pins.csv``.

===============================  ====  ====================
Group, west to east              Pins  x of centres (um)
===============================  ====  ====================
``scan_en``, ``scan_in[11:0]``   13    14.748 to 23.964
input stream                     37    24.732 to 52.380
AHB inputs                       52    53.148 to 92.316
``clk_fab``                      1     94.044
``rst_fab_n``                    1     95.964
``clk_core``                     1     97.884
``rst_core_n``                   1     99.804
AHB outputs                      35    101.532 to 127.644
output stream                    67    128.412 to 179.100
``scan_out[11:0]``               12    179.868 to 188.316
===============================  ====  ====================

The supply grid is the block's, repeated over this core. Each supply pin is
the set of its rail's M9 straps, 1.6 um wide, which run the height of the
core: VDD at x = 5.78 + 5.4 k for k = 0 to 34, and VSS at x = 3.08 + 5.4 k for
k = 0 to 35. The sign-off's drop analysis feeds them from bumps assumed at a
50 um pitch for each rail, written in ``signoff/prs_engine_compact.toml``.

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the revision's own
latency from the pin, which the read-back of its views gave as follows.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      7,895      240.0        226.6 to 255.3    250.6
``clk_core``  TT      7,895      181.9        171.9 to 194.4    190.4
``clk_core``  FF      7,895      148.6        138.8 to 159.7    155.0
``clk_fab``   SS      721        139.1        133.0 to 144.7    150.0
``clk_fab``   TT      721        105.7        101.6 to 109.9    114.6
``clk_fab``   FF      721        86.6         83.7 to 90.1      93.4
============  ======  =========  ===========  ================  ===========

The eight banks are clocked 162.2 to 201.8 ps after the ``clk_core`` pin at
SS. The block's own clock check, with the constraints' driving cell on each
clock port, reads ``clk_core`` at 272.1 ps (264.9 to 281.2) with 16.3 ps of
skew at SS, and the banks 49.0 to 67.2 ps ahead of the registers at SS and
30.0 to 42.9 ps at FF. Every port arc of the six models fits its budget
(``make compact-check-views``).

Scan and power
~~~~~~~~~~~~~~

The revision's scan stitch gave 718 flops on chains 0 to 7, 717 on chains 8
to 10 and 721 on chain 11 (``clk_fab``). ``scan_en`` reaches 8,671 pins
(8,616 flops, 43 clock gates and the 12 gates on ``scan_out``) through 580
buffers, at most 4 deep. Shift stays at 100 MHz.

The sign-off's power check on the sustained workload gave 40.25 mW against
the limit of 41.0 mW, of which the banks draw 8.43 mW by their Liberty view
and 24.0 mW by the specification's 3.0 mW a bank. The workload ends in
32,345 ns and takes 1,301.8 nJ. Leakage is 1.09 mW at TT, with 9.80 % of the
cells in SLVT. The static drop is 1.12 % on VDD and 1.03 % on VSS at the
assumed bumps. The estimates below hold for this revision too.

Estimates and open items
------------------------

These figures are estimates, and these checks were not made.

* The drop figures rest on the assumed bumps above, because the package is
  not known here.
* The banks have a typical-only timing view, which the constraints derate by
  10 % at every corner. Every bank figure (read and write paths, hold at the
  bank pins and the bank clock offsets) is therefore an estimate.
* The bank power is the Liberty view's plus the specification's 3.0 mW a bank,
  and glitch power is left out.
* Both SPEF files come from one set of extraction rules.
* The sign-off's DRC ran on 59 of the die's 294 windows, and left out 60,759
  markers in 14 rules that the kit's own blocks also break. Its LVS traced the
  metal to the cells' pins with no device extraction, because the kit has no
  LVS deck. ASAP7 has no antenna rules, so the LEF carries no antenna data.
* Scan capture was not run.
* With the functional change, the phase-continuity check of the reference
  model (the design review, R1) keeps all 120 channels of model check j within
  its bound of 2^-12 turn (worst 0.808 of the bound). Outside check j, a sweep
  of 28 fixed delays over 120 channels left one channel of 3,360 at 1.19 of
  the bound (``eco/README.rst``).
* No top has read the views yet. ``make check-views`` timed the slow models
  in a small top on a few paths only. A top whose derates differ from the
  block's still times the block's inputs with the block's derates, which the
  models' setup and hold arcs carry.
* Four surviving mutants of the mutants check stay open
  (``runs/mutants.rst``). Two more, in the path search, are proved equal at
  unit level, which the sign-off's own draws do not count.
