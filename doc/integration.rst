PRS engine integration
======================

``prs_engine`` is a flat ASAP7 block of 202.23 by 135.54 um with eight
256x64 SRAM banks, clocked by ``clk_core`` at 1228.8 MHz and ``clk_fab`` at
400 MHz. Its 220 signal pins lie on the south edge, where the positioning DSP
abuts, and its supplies enter from above on M9. This guide gives what you need
to place the block in the modem.

The block's layout is new in Release 1.8. It is laid out from the RTL, which
holds the functional change of the offset estimator and the slave's fabric
reset entry, on the locked outline of earlier releases. Its outline, pins and
supply grid are those of Release 1.7, so it is pin-compatible with the block
of that release. Its other figures are new, and this guide gives them.

Unless a row names another run, the figures come from the Release 1.8
sign-off of the block (``make layout-signoff``). That run checked the layout
with the project's own checks, wrote the views and read them back, and ran
the sign-off with ``--record``, and the block's release sign-off passed on the
same layout (the record of Release 1.8). Figures named after a check of the
sign-off (routing, power, ir, clocks, slack) are from its report. The clock tree figures are
from ``make check-clocks-final``, the scan enable figures from
``make check-scan-enable``, and the latency from the clock pins and the
models' figures from ``make check-views``, all in the same run.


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
M2     supply rails on the cell rows, signals                       62.8
M3     signals                                                      97.8
M4     signals, the banks' supply stripes                           87.5
M5     signal pins, signals, straps 0.12 um wide at 5.4 um for      56.5
       each rail, and 0.12 um straps at 2.16 um over each bank
M6     signals, straps 0.288 um wide at 5.4 um for each rail        57.0
M7     signals, straps 0.544 um wide at 10.8 um for each rail       17.7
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
VDD   1.19      8.3    ``u_bank6.u_ram`` at (192.79, 113.616)              2.5 %
VSS   1.48      10.4   ``_065881_`` at (66.879, 122.58)                    2.5 %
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
43.23 mW on average over the run's 32,345 ns, or 1,398 nJ. The split below
is from the same check and its power per instance, rounded to 0.1 mW.

============================================  ==========
Part                                          Power (mW)
============================================  ==========
clock tree (buffers and clock gates)          2.1
registers                                     4.9
combinational cells                           3.7
banks, from their Liberty view                8.5
banks, 3.0 mW added to each of the eight      24.0
total                                         43.2
============================================  ==========

Leakage is 1.11 mW of the total, of which the banks' Liberty view gives
1.03 mW (0.129 mW a bank) and the standard cells 0.08 mW. The 3.0 mW a bank
is the specification's macro power, which the sign-off adds to the Liberty
power of every bank. Of the Liberty power, each bank of set A (banks 0 to 3)
draws 0.93 to 0.96 mW and each bank of set B (banks 4 to 7) 1.17 to 1.19 mW.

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
``clk_core``  SS      7,911      213.7        203.1 to 223.7    224.3
``clk_core``  TT      7,911      162.9        152.7 to 170.2    171.4
``clk_core``  FF      7,911      134.2        124.2 to 141.1    140.6
``clk_fab``   SS      721        100.1        95.6 to 104.4     110.9
``clk_fab``   TT      721        77.0         73.4 to 80.2      85.7
``clk_fab``   FF      721        63.7         60.7 to 66.3      70.3
============  ======  =========  ===========  ================  ===========

The latency grows with the slew at the pin, as the second mean shows, and the
models' tables carry that growth, so a top that times the models gets it for
the slew it delivers. Each model's clock tree paths run from the pin to the
earliest sink, which is a bank (below), and to the latest register, for
example 154.5 to 223.7 ps for ``clk_core`` at SS. Your own clock driver adds
its whole delay in front of the pin, which your timer takes from your
netlist. A ``BUFx4_ASAP7_75t_R`` driving the ``clk_core`` pin at SS in the
small top of ``make check-views``, for example, takes 44.2 to 45.0 ps, and
the registers then see the edge 270.9 ps after its input on average.

The block's own checks instead put the constraints' driving cell
(``BUFx4_ASAP7_75t_R``) on each clock port, of which the timer counts only
the delay above the cell's delay with no load, together with the effect of
its slew. They therefore read the registers about 30 ps later at SS and
11 ps later at FF than the table above. The clock check of
``make check-clocks-final`` gave these figures, which are the block's
internal references and not a latency to balance to.

============  ======  =========  ==============  ================  =========
Clock         Corner  Registers  Insertion (ps)  Range (ps)        Skew (ps)
============  ======  =========  ==============  ================  =========
``clk_core``  SS      7,911      245.3           238.8 to 250.6    11.8
``clk_core``  FF      7,911      145.9           138.2 to 149.9    11.7
``clk_fab``   SS      721        129.8           127.8 to 131.3    3.5
``clk_fab``   FF      721        74.8            73.2 to 75.8      2.7
============  ======  =========  ==============  ================  =========

The banks and the clock gates are left out of these counts. Each bank is
clocked ahead of the registers, because a bank input needs 50 ps of hold
(55 ps with the derate of its typical-only view), and the tree aims each
bank's clock feed at 60 ps ahead at SS. The same check gave each bank's
offset from the mean register arrival.

======  ===========  ===========
Bank    SS (ps)      FF (ps)
======  ===========  ===========
0       49.5         28.7
1       48.2         28.0
2       55.8         34.9
3       55.1         34.3
4       49.3         29.5
5       48.0         28.6
6       42.6         22.1
7       50.3         30.7
======  ===========  ===========

The offsets lie within the window of 40 to 80 ps at SS and above the floor of
20 ps at FF that the check applies. The nearest bank to a bound is bank 6,
2.6 ps inside the window at SS and 2.1 ps above the floor at FF. The offsets
are internal to the block and need nothing from you.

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
``clk_core``  246.4     182.6     146.8
``clk_fab``   129.5     94.4      74.7
============  ========  ========  ========

They differ from the block's own check above by up to 1.1 ps, because the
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
not checked. In functional mode the 221 port registers of ``clk_core`` lie
within 5.8 ps of the mean at SS (7.3 ps at FF), and the 708 of ``clk_fab``
within 1.9 ps (1.5 ps at FF), by the sign-off's clocks check.

The sign-off timed the block at these budgets with 5 % OCV on the cells and
wires and 10 % on the banks. Its worst slack in ps:

======  =====  ========  ========  ========
Mode    Check  SS        TT        FF
======  =====  ========  ========  ========
func    setup  +26.0     +221.3    +272.9
func    hold   +27.3     +16.5     +9.3
shift   setup  +480.5    +597.7    +659.7
shift   hold   +27.3     +16.5     +9.3
======  =====  ========  ========  ========

In the same sign-off the worst path to an output port had +268.5 ps of setup
at SS (``m_axis_tlast``) and +47.1 ps of hold at FF (``m_axis_tdata[3]``).


Resets
------

Each clock domain has its own active-low reset, and every register that has
a reset takes it synchronously. Both clocks must therefore run while a reset is held.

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
                       STATUS.CORE_RESET at 1 and configuration writes refused. Report words W0
                       to W4 keep their values, so a report that was being handed over is copied
                       whole. When the core leaves reset with ENABLE at 1, it copies the
                       configuration and resumes, and the next occasion number is 0.
fabric reset alone     Every register returns to its default, so ENABLE and IRQ_ENABLE are 0
                       and ``irq`` is low. The core finishes an occasion that has taken a beat,
                       drops one that has taken none, and then takes no new one. The report of
                       a finished occasion is copied, with DONE set and ``irq`` masked, if the
                       fabric has left reset when the report is offered, and dropped otherwise.
                       Software must write the configuration again.
=====================  =============================================================================

The testbench asserts the core reset in mid-ingest, mid-transform and
mid-output, at several phases to the clock, and holds it for 12 or 16
``clk_core`` cycles and then through an AHB-Lite read and write. It holds the
fabric reset for 8 ``clk_fab`` cycles, and once for over 200. At power-up it
holds both resets for 24 ``clk_core`` cycles and releases ``rst_fab_n`` at a
falling ``clk_fab`` edge and ``rst_core_n`` two ``clk_core`` cycles later.
Shorter pulses were not run, so keep each reset asserted at least that long.
The handshake bench (``make handshake-bench``) also places a core reset at
41 ``clk_core`` offsets around the report handshake, and clears ENABLE or
resets the fabric while the core waits for a first beat. The four-state run
(``make four-state``) holds both resets for 123 ``clk_core`` edges and finds
no output unknown after the release.


Scan
----

Every register is a scan flop on one of twelve chains, and no chain mixes
clocks. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths
are those of the scan stitch, and the scan shift runs of the sign-off
(``make scan-shift`` and ``make scan-shift-four-state``) found the same
lengths on the final netlist.

=====================  ============  =====
Chains                 Clock         Flops
=====================  ============  =====
0 and 1                ``clk_core``  720
2 to 10                ``clk_core``  719
11                     ``clk_fab``   721
=====================  ============  =====

``scan_en`` at 1 selects the scan input of every flop and opens every clock
gate. Shift runs at 100 MHz, with both clocks at 10 ns
(``constraints/prs_engine_shift.sdc``). The kit's scan flop passes only its
inverted output to the next scan input, so a bit shifted into a chain of L
flops appears at its ``scan_out`` L - 1 shifts later, inverted if L is odd.
Chains 2 to 11 therefore invert, and chains 0 and 1 do not.

In functional mode you must hold ``scan_en`` at 0. Each ``scan_out`` is the
last flop of its chain ANDed with ``scan_en`` and driven through a buffer of
its own, so it stays at 0 in functional mode.

In shift mode ``scan_en`` is free and timed against both clocks, with the
budget of every shift-mode port: it may change from 0 to 2.5 ns after the
clock's mean register arrival. Its tree reaches the SE pin of every scan flop
and clock gate and the gates on ``scan_out`` through four levels of buffers,
at most 16 loads a net, and the capture paths between its edges are timed at
the tester's 10 ns too. It reaches 8,659 pins (8,647 SE pins and the 12
gates on ``scan_out``) through 580 buffers, and the worst slew at an SE pin
is 136.1 ps. The table gives the routed block's insertion from the pin and
its worst slack on the SE pins, from ``make check-scan-enable``.

======  ==============  ============================  ============================
Corner  Insertion (ps)  Against ``clk_core``          Against ``clk_fab``
======  ==============  ============================  ============================
SS      289.7 to 407.2  setup 6.80 ns, hold 243.2 ps  setup 6.92 ns, hold 136.9 ps
FF      164.7 to 240.3  setup 7.05 ns, hold 135.6 ps  setup 7.12 ns, hold 69.8 ps
======  ==============  ============================  ============================

Measured from a rising clock edge, with both clocks in phase as the tester
drives them and the clock pins and ``scan_en`` driven by like cells (the
constraints put a ``BUFx4_ASAP7_75t_R`` on each), the block needs ``scan_en``
to change no earlier than the clock's mean register arrival less the hold
slack, and no later than that arrival plus 2.5 ns plus the setup slack. The
mean arrivals are those behind the driving cell, from
``make check-clocks-final``, which the Clocks section sets against the
latency from the bare pin.

=============  ======  ===============  =========================  ========================
Clock          Corner  Mean arrival     Earliest change after      Latest change after
                       (ps)             the edge (ps)              the edge (ns)
=============  ======  ===============  =========================  ========================
``clk_core``   SS      245.3            2.1                        9.54
``clk_fab``    SS      129.8            -7.0                       9.55
``clk_core``   FF      145.9            10.3                       9.70
``clk_fab``    FF      74.8             5.0                        9.70
=============  ======  ===============  =========================  ========================

So at the ``scan_en`` pin the tester must meet a hold of 10.3 ps after each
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
cell stage of the layout (``make spares``) reported. No change uses them, so
all 24 groups are whole and their outputs open.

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
them and beside them. After placement the core was 50.9 % used without the
spares and 51.1 % with them (``make check-placed``).


Views
-----

``make views`` writes the hand-off views of the block's layout into
``build/prs_engine/views/``, and ``make check-views`` reads them back. In
the Release 1.8 sign-off the read-back passed all 108 of its checks.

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
small top and agreed with the routed netlist within 3.0 ps.

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics and the corners differ only in their cells. The kit has no layout
of ``fakeram_256x64``, so the GDS holds each bank as its LEF abstract, pins
and obstructions only. You must replace that cell with the SRAM's layout
before you stream out the chip.


Four-lane derivative
--------------------

``prs_engine_x4`` is the block with four butterfly lanes (``LANES`` = 4),
synthesized from a copy of the block's RTL (``make x4-copy``). It takes the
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

The figures in this section come from the Release 1.8 sign-off of the
derivative (``make x4-layout-signoff``). Like the block's, it ran the
project's checks on the layout, wrote the views and read them back (``check:
108 passed, 0 failed``), and signed the layout off (``SIGNOFF PASS``, 29
checks passed).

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
router kept every signal net on M2 to M7, as in the block, with 468.7 mm of
signal wire against the block's 379.2 mm.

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

====  ========  =====  ==============================================  ======
Rail  Drop (%)  (mV)   Worst point (um)                                Limit
====  ========  =====  ==============================================  ======
VDD   0.89      6.25   ``clkbuf_bank_west9098`` at (74.574, 132.57)    2.5 %
VSS   1.34      9.38   ``u_bank6.u_ram`` at (207.694, 123.216)         2.5 %
====  ========  =====  ==============================================  ======

The worst VSS point lies at bank 6 on the east edge, beyond the last column
of VSS bumps, and the worst VDD point at a bank clock buffer by the north
edge, above the last row of VDD bumps. The rules of the block's Supplies
section for your own grid apply here too.

Power
~~~~~

The sign-off's power check ran the block's workload case on the final
netlist with its extracted parasitics, in functional mode at the TT corner.
It gave 46.56 mW on average over the run's 26,095 ns, or 1,215 nJ. The run
is shorter than the block's 32,345 ns because each transform takes about
half the cycles, so the energy of the workload is lower than the block's
1,398 nJ although the power is higher. The split is from the same check.
Each part and the total are rounded to 0.1 mW separately, so the parts add up
to 0.1 mW less than the total.

============================================  ==========  ==========
Part                                          Derivative  Block
                                              (mW)        (mW)
============================================  ==========  ==========
clock tree (buffers and clock gates)          2.3         2.1
registers                                     5.6         4.9
combinational cells                           4.3         3.7
banks, from their Liberty view                10.3        8.5
banks, 3.0 mW added to each of the eight      24.0        24.0
total                                         46.6        43.2
============================================  ==========  ==========

Leakage is 1.12 mW, of which the banks give 1.03 mW (0.129 mW a bank) and the
standard cells 0.09 mW. Of the Liberty power, each bank of set A draws 1.13 to
1.16 mW and each bank of set B 1.43 to 1.45 mW. The limits of the block's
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
``clk_core``  SS      9,840      209.3        185.4 to 222.0    219.5
``clk_core``  TT      9,840      160.2        141.1 to 169.7    168.2
``clk_core``  FF      9,840      132.6        116.0 to 140.1    138.6
``clk_fab``   SS      721        133.0        128.9 to 137.2    144.7
``clk_fab``   TT      721        101.9        98.9 to 105.1     112.0
``clk_fab``   FF      721        84.0         81.6 to 86.9      92.0
============  ======  =========  ===========  ================  ===========

Against the block, ``clk_core`` arrives 4.4 ps earlier at SS and
``clk_fab`` 32.9 ps later, so a top that holds both blocks must balance
each pin to its own figure. The models' clock tree paths of ``clk_core`` at
SS run from 139.3 ps at the earliest bank to 222.0 ps at the latest register.
A ``BUFx4_ASAP7_75t_R`` driving the ``clk_core`` pin at SS in the small top
takes 45.6 to 46.3 ps, and the registers then see the edge 268.3 ps after its
input on average.

The block's own clock check (``make x4-check-clocks-final``), with the
constraints' driving cell on each clock port, reads ``clk_core`` about 33 ps
later at SS and 12 ps later at FF than the table above, and ``clk_fab`` about
11 ps and 5 ps later. These are internal references, not a latency to
balance to.

============  ======  =========  ==============  ================  =========
Clock         Corner  Registers  Insertion (ps)  Range (ps)        Skew (ps)
============  ======  =========  ==============  ================  =========
``clk_core``  SS      9,840      242.7           222.4 to 250.7    28.3
``clk_core``  FF      9,840      144.6           130.1 to 149.3    19.2
``clk_fab``   SS      721        143.7           142.3 to 145.1    2.8
``clk_fab``   FF      721        88.9            87.9 to 90.2      2.2
============  ======  =========  ==============  ================  =========

The same check gave each bank's offset ahead of the mean register arrival.

======  ===========  ===========
Bank    SS (ps)      FF (ps)
======  ===========  ===========
0       58.9         32.7
1       58.0         32.0
2       66.5         40.6
3       65.3         39.5
4       56.2         35.3
5       55.1         34.5
6       62.3         36.0
7       60.8         34.9
======  ===========  ===========

The offsets lie within the check's window of 40 to 80 ps at SS and above its
floor of 20 ps at FF. The nearest to a bound are bank 2 at SS, 13.5 ps inside
the window, and bank 1 at FF, 12.0 ps above the floor. They need nothing from
you.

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
``clk_core``  244.0     180.6     145.6
``clk_fab``   143.7     109.0     89.2
============  ========  ========  ========

In functional mode the 222 port registers of ``clk_core`` lie within 3.8 ps
of the mean at SS (2.9 ps at FF), and the 708 of ``clk_fab`` within 1.4 ps
(1.2 ps at FF). ``clk_fab`` has that many port registers because
``rst_fab_n`` reaches every register of the slave. The sign-off timed the
derivative at the block's budgets and derates. Its worst slack in ps:

======  =====  ========  ========  ========
Mode    Check  SS        TT        FF
======  =====  ========  ========  ========
func    setup  +30.9     +209.3    +266.8
func    hold   +30.5     +17.9     +12.1
shift   setup  +512.1    +615.5    +672.2
shift   hold   +30.5     +17.9     +12.1
======  =====  ========  ========  ========

The worst path to an output port had +211.3 ps of setup at SS
(``m_axis_tvalid``) and +60.6 ps of hold at FF (``m_axis_tdata[7]``).

Scan
~~~~

The twelve chains run as in the block, from ``scan_in[i]`` to
``scan_out[i]``, with no chain mixing clocks, but the core chains are
longer. The lengths are those of the derivative's scan stitch, and the scan
shift runs of the sign-off in both simulators found the same lengths on the
routed netlist.

=====================  ============  =====
Chains                 Clock         Flops
=====================  ============  =====
0 to 5                 ``clk_core``  895
6 to 10                ``clk_core``  894
11                     ``clk_fab``   721
=====================  ============  =====

A bit shifted into a chain of L flops appears at its ``scan_out`` L - 1
shifts later, inverted if L is odd (Scan). Chains 0 to 5 and 11 therefore
invert, and chains 6 to 10 do not.

The scan enable is built as in the block. Its tree reaches 10,588 pins
(10,576 SE pins and the 12 gates on ``scan_out``) through 708 buffers, at
most four deep, and the worst slew at an SE pin is 162.0 ps. The clock tree
stage added no delay at its root, because it met hold with 156.9 ps to
spare. The scan enable check of the derivative (``make
x4-check-scan-enable``) gave:

======  ==============  ============================  ============================
Corner  Insertion (ps)  Against ``clk_core``          Against ``clk_fab``
======  ==============  ============================  ============================
SS      293.3 to 429.7  setup 6.76 ns, hold 247.3 ps  setup 6.87 ns, hold 154.9 ps
FF      165.6 to 252.4  setup 7.03 ns, hold 133.1 ps  setup 7.08 ns, hold 84.3 ps
======  ==============  ============================  ============================

As in the block, the tester's window for ``scan_en`` opens at the clock's mean
register arrival less the hold slack and closes at that arrival plus 2.5 ns
plus the setup slack. The mean arrivals are those of the clock check above.

=============  ======  ===============  =========================  ========================
Clock          Corner  Mean arrival     Earliest change after      Latest change after
                       (ps)             the edge (ps)              the edge (ns)
=============  ======  ===============  =========================  ========================
``clk_core``   SS      242.7            -4.6                       9.50
``clk_fab``    SS      143.7            -11.2                      9.51
``clk_core``   FF      144.6            11.5                       9.67
``clk_fab``    FF      88.9             4.6                        9.67
=============  ======  ===============  =========================  ========================

So at the ``scan_en`` pin the tester must meet a hold of 11.5 ps after each
rising edge and a setup of 0.50 ns before the next, with both clocks
running, against 10.3 ps and 0.46 ns for the block. A tester program that
changes ``scan_en`` between 11.5 ps and 9.50 ns after the edge serves both.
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

After placement the core was 50.7 % used without the spares and 50.8 % with
them (``make x4-check-placed``).

Views
~~~~~

The derivative's views stand in ``build/prs_engine_x4/views/``. They are the
block's set of files (Views), with ``prs_engine_x4`` in place of
``prs_engine`` in every name. The read-back timed the slow models in the
small top and agreed with the routed netlist within 2.9 ps.

Estimates
~~~~~~~~~

The estimates of the next section apply to the derivative as well. Its
sign-off's DRC ran on 66 of the die's 330 windows and left out 68,452
markers in the 14 rules that the kit's own blocks also break. These points
are the derivative's own:

* The Release 1.8 sign-off was not under the release bars. It ran with
  ``--record``, so its record check wrote the figures to ``runs/signoff.csv``
  and compared none. Every other check that applies passed, and the faults
  check saw the four-state reset runs of the copy and of the routed netlist
  fail on their planted faults.
* The bank clock window rests on the banks' typical-only view, so the bank
  offsets above are estimates.


Low-power revision
------------------

``prs_engine_lp`` is the block, laid out from a copy of its RTL with 28
clock gates more than the block, so that registers that hold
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

The figures come from the Release 1.8 sign-off of the revision
(``make lp-layout-signoff``): the project's checks on the layout, the views
and their read-back (``check: 108 passed, 0 failed``), and the sign-off with
``--record`` (``SIGNOFF PASS``, 29 checks passed).

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the revision's own
latency from the pin, which the read-back of its views gave as follows.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      7,911      223.4        207.4 to 237.8    233.7
``clk_core``  TT      7,911      169.4        159.6 to 180.0    177.4
``clk_core``  FF      7,911      138.6        130.0 to 150.5    144.6
``clk_fab``   SS      721        113.5        108.7 to 119.3    124.4
``clk_fab``   TT      721        86.2         82.1 to 90.1      95.2
``clk_fab``   FF      721        70.8         66.9 to 74.0      77.8
============  ======  =========  ===========  ================  ===========

Against the block, ``clk_core`` arrives 9.7 ps later at SS and ``clk_fab``
13.4 ps later. A top that replaces the block by the revision must balance
both pins again. The eight banks are clocked 153.5 to 182.0 ps after the
``clk_core`` pin at SS. The block's own clock check
(``make lp-check-clocks-final``), with the constraints' driving cell on each
clock port, reads ``clk_core`` at 259.2 ps (249.5 to 266.5) with 17.0 ps of
skew at SS, and ``clk_fab`` at 139.5 ps with 4.4 ps of skew, as internal
references. It puts the banks 52.0 to 64.3 ps ahead of the registers at SS
and 32.0 to 37.5 ps at FF.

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

The revision's scan stitch gave the block's lengths, 720 flops on chains 0
and 1, 719 on chains 2 to 10 and 721 on chain 11 (``clk_fab``), so chains 2
to 11 invert (Scan). The scan shift runs of the sign-off in both simulators
shifted every chain end to end on the routed netlist, through every clock
gate. ``scan_en`` reaches 8,675 SE pins (8,632 flops and 43 clock gates) and
the 12 gates on ``scan_out`` through 581 buffers, at most 4 deep.

Power
~~~~~

The sign-off's power check on the same workload gave 40.60 mW, against the
block's 43.23 mW.

============================================  ==========  ==========
Part                                          Block (mW)  Revision
============================================  ==========  ==========
clock tree (buffers and clock gates)          2.1         1.5
registers                                     4.9         3.5
combinational cells, hold and repair buffers  3.7         3.1
banks, from their Liberty view                8.5         8.5
banks, 3.0 mW added to each of the eight      24.0        24.0
total                                         43.2        40.6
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

The figures come from the Release 1.8 sign-off run of the grade
(``make fast-layout-signoff``), from the project's checks on the layout and
the read-back of its views (``check: 108 passed, 0 failed``). The grade's
sign-off with ``--record`` on the same layout gave +15.6 ps of setup at SS,
+23.3 ps of hold at SS and +8.1 ps at FF, +378.1 ps of setup in the shift mode
at SS, 44.12 mW on the workload at TT (limit 47.0 mW) and a static drop of
1.53% on VDD and 1.44% on VSS with the assumed bumps.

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
``clk_core``  SS      7,911      207.9        189.4 to 223.8    218.2
``clk_core``  TT      7,911      158.1        145.2 to 171.9    166.1
``clk_core``  FF      7,911      130.1        119.5 to 143.5    136.0
``clk_fab``   SS      721        116.2        109.9 to 121.7    127.0
``clk_fab``   TT      721        88.5         83.8 to 92.6      97.4
``clk_fab``   FF      721        72.8         68.7 to 76.4      79.6
============  ======  =========  ===========  ================  ===========

The eight banks are clocked 144.1 to 168.1 ps after the ``clk_core`` pin at
SS. A ``BUFx4_ASAP7_75t_R`` driving the ``clk_core`` pin at SS in the small
top takes 46.1 to 46.8 ps, and the registers then see the edge 267.7 ps after
its input on average.

The block's own clock check (``make fast-check-clocks-final``), with the
constraints' driving cell on each clock port, gave these internal references,
which are not a latency to balance to.

============  ======  =========  ==============  ================  =========
Clock         Corner  Registers  Insertion (ps)  Range (ps)        Skew (ps)
============  ======  =========  ==============  ================  =========
``clk_core``  SS      7,911      242.2           230.0 to 252.6    22.6
``clk_core``  FF      7,911      142.3           135.3 to 151.1    15.8
``clk_fab``   SS      721        143.8           141.2 to 145.7    4.5
``clk_fab``   FF      721        83.5            81.5 to 84.9      3.4
============  ======  =========  ==============  ================  =========

The same check gave each bank's offset ahead of the mean register arrival.

======  ===========  ===========
Bank    SS (ps)      FF (ps)
======  ===========  ===========
0       60.2         30.3
1       60.9         31.7
2       55.3         31.1
3       55.0         30.8
4       49.7         32.1
5       50.3         32.8
6       46.3         29.2
7       44.0         26.3
======  ===========  ===========

The offsets lie within the window of 40 to 80 ps at SS and above the floor of
20 ps at FF. The nearest to a bound is bank 7, 4.0 ps inside the window at SS
and 6.3 ps above the floor at FF. They need nothing from you.

Port timing
~~~~~~~~~~~

The read-back timed each model's port arcs against the stand-alone
constraints at input and clock transitions up to 40 ps. The tightest margins
are these.

==============================  ======  ===========  ======================
Arc                             Corner  Margin (ps)  Port
==============================  ======  ===========  ======================
stream input setup              SS      9.3          ``s_axis_tvalid``
stream input hold               FF      11.2         ``s_axis_tdata[6]``
stream output, late             SS      131.1        ``m_axis_tvalid``
stream output, early            FF      14.5         ``m_axis_tdata[10]``
AHB input setup                 SS      361.0        ``ahb_haddr[0]``
AHB input hold                  FF      25.1         ``ahb_haddr[10]``
==============================  ======  ===========  ======================

The stream inputs have little room at SS. A driver in your design that is
slower than the budget's ``BUFx4_ASAP7_75t_R`` with 4 fF, or an input
transition over 40 ps at the pin, can take the rest. The grade's input hold
buffers were trimmed to the 10 ps hold margin for that reason (the
specification, Faster speed grade).

Scan
~~~~

The grade's scan stitch gave 720 flops on chains 0 and 1, 719 on chains 2
to 10 and 721 on chain 11 (``clk_fab``), as in the revision, so chains 2 to
11 invert. The scan shift runs of the same run in both simulators found the
same lengths on the routed netlist. Shift stays at 100 MHz.

``scan_en`` reaches 8,675 SE pins (8,632 flops and 43 clock gates) and the 12
gates on ``scan_out`` through 581 buffers, at most 4 deep, and the worst slew
at an SE pin is 158.6 ps. The scan enable check of the grade (``make
fast-check-scan-enable``) gave:

======  ==============  ============================  ============================
Corner  Insertion (ps)  Against ``clk_core``          Against ``clk_fab``
======  ==============  ============================  ============================
SS      280.9 to 410.6  setup 6.79 ns, hold 236.9 ps  setup 6.90 ns, hold 141.8 ps
FF      158.4 to 241.3  setup 7.05 ns, hold 130.6 ps  setup 7.12 ns, hold 72.8 ps
======  ==============  ============================  ============================

``make fast-check-targets`` counts 16.21 % of its 58,159 standard cells in
SLVT.

Views and estimates
~~~~~~~~~~~~~~~~~~~

The read-back timed the slow models in the small top and agreed with the
routed netlist within 2.9 ps. The estimates below hold for the grade too.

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

The figures come from the Release 1.8 sign-off of the derivative
(``make wide-layout-signoff``): the project's checks on the layout, the views
and their read-back (``check: 108 passed, 0 failed``), and the sign-off with
``--record`` (``SIGNOFF PASS``, 29 checks passed).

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

Supplies
~~~~~~~~

The supply grid is the block's, repeated over this core. Each supply pin is
the set of its rail's M9 straps, 1.6 um wide, which run from y = 1.071 to
135.009 um: VDD at x = 5.78 + 5.4 k and VSS at x = 3.08 + 5.4 k, for k = 0 to
36, 37 straps each.

The drop figures rest on the block's assumed bumps (50 um a rail, the rails
staggered by half a pitch, 16 um pads), centred on the derivative's die at
(101.52, 68.04) um, each pad feeding the three M9 straps of its rail under
it. ``make wide-bump-sources`` writes these feed points, and they stand in
the ``[power]`` sources of ``signoff/prs_engine_wide.toml``.

====  ==============================  ===============  ====  ===========
Rail  Bump centres, x (um)            y (um)           Pads  Feed points
====  ==============================  ===============  ====  ===========
VDD   51.52, 101.52, 151.52           18.04, 68.04,    9     27
                                      118.04
VSS   26.52, 76.52, 126.52, 176.52    43.04, 93.04     8     24
====  ==============================  ===============  ====  ===========

At the power of the workload below (TT corner) the sign-off's ir check gave:

====  ========  =====  ==============================================  ======
Rail  Drop (%)  (mV)   Worst point (um)                                Limit
====  ========  =====  ==============================================  ======
VDD   1.04      7.26   ``u_bank3.u_ram`` at (193.6, 93.096)            2.5 %
VSS   0.82      5.71   ``u_bank3.u_ram`` at (193.6, 93.096)            2.5 %
====  ========  =====  ==============================================  ======

Both worst points lie in bank 3 at the east edge, beyond the last column of
bumps of either rail. The rules of the block's Supplies section for your own
grid apply here too.

Power
~~~~~

The sign-off's power check ran the block's workload case on the final
netlist with its extracted parasitics, in functional mode at the TT corner.
It gave 36.92 mW on average over the run's 32,375 ns, or 1,195 nJ, against
the low-power revision's 40.60 mW. The split is from the same check.

============================================  ==========  ==========
Part                                          Derivative  Revision
                                              (mW)        (mW)
============================================  ==========  ==========
clock tree (buffers and clock gates)          1.5         1.5
registers                                     3.6         3.5
combinational cells                           3.1         3.1
banks, from their Liberty view                4.7         8.5
banks, macro power added                      24.0        24.0
total                                         36.9        40.6
============================================  ==========  ==========

The macro power is the specification's 6.0 mW for each of the four wide
banks, against 3.0 mW for each of the revision's eight. Leakage is 0.58 mW,
of which the banks give 0.52 mW (0.129 mW a bank) and the standard cells
0.07 mW. Of the Liberty power, banks 0 and 1 (set A) draw 0.99 and 1.01 mW
and banks 2 and 3 (set B) 1.36 and 1.39 mW. The limits of the block's figure
(no glitch power, an average over a sustained workload, no peak or idle
power) hold here too.

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the derivative's own
latency from the pin, which the read-back of its views gave as follows.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      8,229      201.4        185.4 to 213.1    212.0
``clk_core``  TT      8,229      152.0        141.2 to 162.4    160.5
``clk_core``  FF      8,229      124.2        115.2 to 133.6    130.6
``clk_fab``   SS      721        113.5        108.4 to 118.4    124.7
``clk_fab``   TT      721        85.9         81.9 to 90.0      95.5
``clk_fab``   FF      721        70.4         66.7 to 74.1      77.9
============  ======  =========  ===========  ================  ===========

The four banks are clocked 136.0 to 150.4 ps after the ``clk_core`` pin at
SS. A ``BUFx4_ASAP7_75t_R`` driving the ``clk_core`` pin at SS in the small
top takes 44.7 to 45.4 ps, and the registers then see the edge 259.2 ps after
its input on average.

The block's own clock check (``make wide-check-clocks-final``), with the
constraints' driving cell on each clock port, gave these internal references,
which are not a latency to balance to.

============  ======  =========  ==============  ================  =========
Clock         Corner  Registers  Insertion (ps)  Range (ps)        Skew (ps)
============  ======  =========  ==============  ================  =========
``clk_core``  SS      8,229      233.6           222.6 to 241.7    19.1
``clk_core``  FF      8,229      136.1           130.4 to 143.0    12.6
``clk_fab``   SS      721        133.2           131.7 to 135.4    3.7
``clk_fab``   FF      721        78.6            76.8 to 80.0      3.1
============  ======  =========  ==============  ================  =========

The same check gave each bank's offset ahead of the mean register arrival.

======  ===========  ===========
Bank    SS (ps)      FF (ps)
======  ===========  ===========
0       58.9         29.8
1       57.5         35.3
2       56.9         35.0
3       61.9         33.3
======  ===========  ===========

The offsets lie within the window of 40 to 80 ps at SS and above the floor of
20 ps at FF. The nearest to a bound are bank 2 at SS, 16.9 ps inside the
window, and bank 0 at FF, 9.8 ps above the floor. They need nothing from you.

The port budgets count from the mean register arrival, as in the block (Port
budgets). The sign-off's clocks check measured these references, with the
constraints' driving cell on the clock ports.

============  ========  ========  ========
Clock         SS (ps)   TT (ps)   FF (ps)
============  ========  ========  ========
``clk_core``  236.3     173.1     137.8
``clk_fab``   132.3     97.4      78.2
============  ========  ========  ========

In functional mode the 221 port registers of ``clk_core`` lie within 10.1 ps
of the mean at SS (5.4 ps at FF), and the 647 of ``clk_fab`` within 2.3 ps
(1.7 ps at FF). The sign-off timed the derivative at the block's budgets and
derates. Its worst slack in ps:

======  =====  ========  ========  ========
Mode    Check  SS        TT        FF
======  =====  ========  ========  ========
func    setup  +22.3     +213.5    +273.9
func    hold   +30.3     +19.4     +12.1
shift   setup  +530.9    +630.3    +678.6
shift   hold   +30.3     +19.4     +12.1
======  =====  ========  ========  ========

The worst path to an output port had +296.0 ps of setup at SS
(``m_axis_tdata[18]``) and +41.5 ps of hold at FF (``m_axis_tdata[34]``).

Port timing
~~~~~~~~~~~

The read-back timed each model's port arcs against the stand-alone
constraints at input and clock transitions up to 40 ps. The tightest margins
are these.

==============================  ======  ===========  ======================
Arc                             Corner  Margin (ps)  Port
==============================  ======  ===========  ======================
stream input setup              SS      64.7         ``m_axis_tready``
stream input hold               FF      32.4         ``s_axis_tdata[5]``
stream output, late             SS      277.6        ``m_axis_tdata[18]``
stream output, early            FF      11.2         ``m_axis_tdata[34]``
AHB input setup                 SS      418.5        ``ahb_haddr[10]``
AHB input hold                  FF      19.1         ``ahb_haddr[9]``
==============================  ======  ===========  ======================

Scan
~~~~

The derivative's scan stitch gave 749 flops on chain 0, 748 on chains 1 to
10 and 721 on chain 11 (``clk_fab``), so chains 0 and 11 invert (Scan). The
scan shift runs of the sign-off in both simulators found the same lengths on
the routed netlist. Shift stays at 100 MHz.

``scan_en`` reaches 8,993 pins (8,950 flops, 31 clock gates and the 12 gates
on ``scan_out``) through 603 buffers, at most 4 deep, and the worst slew at an
SE pin is 148.4 ps. The scan enable check of the derivative (``make
wide-check-scan-enable``) gave:

======  ==============  ============================  ============================
Corner  Insertion (ps)  Against ``clk_core``          Against ``clk_fab``
======  ==============  ============================  ============================
SS      287.6 to 392.7  setup 6.82 ns, hold 241.0 ps  setup 6.92 ns, hold 146.5 ps
FF      162.8 to 229.2  setup 7.08 ns, hold 129.3 ps  setup 7.14 ns, hold 80.1 ps
======  ==============  ============================  ============================

``make wide-check-targets`` counts 8.32 % of its 57,241 standard cells in
SLVT.

Views and estimates
~~~~~~~~~~~~~~~~~~~

The read-back timed the slow models in the small top and agreed with the
routed netlist within 3.0 ps. The estimates below hold for the derivative
too, with 6.0 mW a bank in place of 3.0 mW. Its sign-off's DRC ran on 59 of
the die's 294 windows and left out 59,730 markers in the 13 rules that the
kit's own blocks also break.

Area-recovery revision
----------------------

``prs_engine_compact`` runs the low-power revision's function at 1228.8 MHz
and ``LANES`` = 2, with its ports, pin order, layers, clocks, modes, port
budgets, resets, clock gates, spare cell groups and kinds of view, on a
smaller outline. It is a layout of its own, built by the block's flow scripts
from RTL on an outline derived from its own cells, so its outline, pin
positions, supplies, clock latency, port timing, scan chains and power differ
from the block's. The sections above apply to it otherwise. The LEF macro, the Liberty cell and the netlist module are named
``prs_engine_compact``. ``make compact-views`` and ``make
compact-check-views`` write and read its views in
``build/prs_engine_compact/views/``. Its constraints are the block's.

The figures come from the Release 1.8 sign-off run of the revision
(``make compact-layout-signoff``): the outline and pins from its floorplan
and the final DEF, and the clock, scan and port figures from the project's
checks on the layout and the read-back of its views (``check: 108 passed, 0
failed``), and the power, drop and slack figures from the sign-off with
``--record`` (``SIGNOFF PASS``, 29 checks passed).

Outline and pins
~~~~~~~~~~~~~~~~

The origin is the lower left corner of the die, and the core is inset by
1.08 um on every side, as in the block.

==========  ==========  ===========  ============  ===========================
Outline     Width (um)  Height (um)  Area (um²)    Corners (um)
==========  ==========  ===========  ============  ===========================
die         194.832     130.680      25,460.6      (0, 0) to (194.832, 130.680)
core        192.672     128.520      24,762.2      (1.08, 1.08) to
                                                   (193.752, 129.600)
==========  ==========  ===========  ============  ===========================

The eight banks stand in the block's ring: banks 0 and 1 on the west edge,
banks 6 and 7 on the east edge and banks 2 to 5 along the north edge, each
flush with the core edge. The die is 7.4 um narrower and 4.9 um lower than
the block's, so the north channels between the banks and the corners below
the west and east pairs are smaller. The kit has no layout of
``fakeram_256x64``, so the GDS holds each bank as its LEF abstract, as for
the block.

The signal pins are the block's rectangles of 0.024 by 0.4 um on M5 on the
south edge, in the order of ``flow/prs_engine.pins``, at a pitch of 0.768 um
(0.816 um on the block) and 1.920 um around the clocks and resets. The
positions below are pin centres read from the final DEF.

===============================  ====  ====================
Group, west to east              Pins  x of centres (um)
===============================  ====  ====================
``scan_en``, ``scan_in[11:0]``   13    15.228 to 24.444
input stream                     37    25.212 to 52.860
AHB inputs                       52    53.628 to 92.796
``clk_fab``                      1     94.524
``rst_fab_n``                    1     96.444
``clk_core``                     1     98.364
``rst_core_n``                   1     100.284
AHB outputs                      35    102.012 to 128.124
output stream                    67    128.892 to 179.580
``scan_out[11:0]``               12    180.348 to 188.796
===============================  ====  ====================

The supply grid is the block's, repeated over this core. Each supply pin is
the set of its rail's M9 straps, 1.6 um wide, which run the height of the
core: VDD at x = 5.78 + 5.4 k for k = 0 to 34, and VSS at x = 3.08 + 5.4 k for
k = 0 to 35.

The drop figures rest on the block's assumed bumps (50 um a rail, the rails
staggered by half a pitch, 16 um pads), centred on the revision's die at
(97.416, 65.34) um, each pad feeding the three M9 straps of its rail under
it. ``make compact-bump-sources`` writes these feed points, and they stand in
the ``[power]`` sources of ``signoff/prs_engine_compact.toml``.

====  ================================  ===============  ====  ===========
Rail  Bump centres, x (um)              y (um)           Pads  Feed points
====  ================================  ===============  ====  ===========
VDD   47.416, 97.416, 147.416           15.34, 65.34,    9     27
                                        115.34
VSS   22.416, 72.416, 122.416, 172.416  40.34, 90.34     8     24
====  ================================  ===============  ====  ===========

At the power of the workload below (TT corner) the sign-off's ir check gave:

====  ========  =====  ==============================================  ======
Rail  Drop (%)  (mV)   Worst point (um)                                Limit
====  ========  =====  ==============================================  ======
VDD   1.39      9.71   ``u_bank0.u_ram`` at (9.44, 108.768)            2.5 %
VSS   0.82      5.72   ``clkbuf_bank_west7316`` at (63.396, 116.64)    2.5 %
====  ========  =====  ==============================================  ======

The worst VDD point lies at bank 0 on the west edge, beyond the first column
of VDD bumps. The rules of the block's Supplies section for your own grid
apply here too.

Power
~~~~~

The sign-off's power check ran the block's workload case on the final
netlist with its extracted parasitics, in functional mode at the TT corner.
It gave 40.07 mW on average over the run's 32,345 ns, or 1,296 nJ, against
the low-power revision's 40.60 mW. The split is from the same check.

============================================  ==========  ==========
Part                                          This        Low-power
                                              revision    revision
                                              (mW)        (mW)
============================================  ==========  ==========
clock tree (buffers and clock gates)          1.6         1.5
registers                                     3.5         3.5
combinational cells                           2.5         3.1
banks, from their Liberty view                8.5         8.5
banks, 3.0 mW added to each of the eight      24.0        24.0
total                                         40.1        40.6
============================================  ==========  ==========

Leakage is 1.09 mW, of which the banks give 1.03 mW (0.129 mW a bank) and the
standard cells 0.06 mW. The limits of the block's figure (no glitch power, an
average over a sustained workload, no peak or idle power) hold here too.

Clocks
~~~~~~

Balance each clock pin as for the block (Clocks), to the revision's own
latency from the pin, which the read-back of its views gave as follows.

============  ======  =========  ===========  ================  ===========
Clock         Corner  Registers  Mean at 0    Range at 0 ps     Mean at
                                 ps (ps)      (ps)              40 ps (ps)
============  ======  =========  ===========  ================  ===========
``clk_core``  SS      7,913      240.1        220.5 to 254.4    250.5
``clk_core``  TT      7,913      181.6        165.5 to 193.7    189.9
``clk_core``  FF      7,913      148.4        134.1 to 158.9    154.6
``clk_fab``   SS      721        113.3        107.7 to 118.2    124.1
``clk_fab``   TT      721        86.3         81.8 to 90.2      95.1
``clk_fab``   FF      721        71.0         66.9 to 74.4      77.7
============  ======  =========  ===========  ================  ===========

Against the low-power revision, ``clk_core`` arrives 16.7 ps later at SS, so
a top that replaces that revision by this one must balance the pin again.
The eight banks are clocked 165.2 to 199.9 ps after the ``clk_core`` pin at
SS. A ``BUFx4_ASAP7_75t_R`` driving the ``clk_core`` pin at SS in the small
top takes 44.9 to 45.7 ps, and the registers then see the edge 298.3 ps after
its input on average.

The block's own clock check (``make compact-check-clocks-final``), with the
constraints' driving cell on each clock port, gave these internal references,
which are not a latency to balance to.

============  ======  =========  ==============  ================  =========
Clock         Corner  Registers  Insertion (ps)  Range (ps)        Skew (ps)
============  ======  =========  ==============  ================  =========
``clk_core``  SS      7,913      272.7           259.3 to 281.5    22.2
``clk_core``  FF      7,913      160.3           151.0 to 167.8    16.8
``clk_fab``   SS      721        140.8           139.2 to 143.0    3.8
``clk_fab``   FF      721        81.6            79.7 to 82.9      3.2
============  ======  =========  ==============  ================  =========

The same check gave each bank's offset ahead of the mean register arrival.

======  ===========  ===========
Bank    SS (ps)      FF (ps)
======  ===========  ===========
0       63.0         35.3
1       64.3         37.1
2       55.8         39.0
3       56.8         39.7
4       61.1         43.7
5       60.6         43.5
6       52.6         35.2
7       52.8         35.6
======  ===========  ===========

The offsets lie within the window of 40 to 80 ps at SS and above the floor of
20 ps at FF. The nearest to a bound is bank 6, 12.6 ps inside the window at
SS and 15.2 ps above the floor at FF. They need nothing from you.

The port budgets count from the mean register arrival, as in the block (Port
budgets). The sign-off's clocks check measured these references, with the
constraints' driving cell on the clock ports.

============  ========  ========  ========
Clock         SS (ps)   TT (ps)   FF (ps)
============  ========  ========  ========
``clk_core``  273.2     201.3     160.7
``clk_fab``   139.6     101.9     81.0
============  ========  ========  ========

In functional mode the 220 port registers of ``clk_core`` lie within 13.5 ps
of the mean at SS (9.1 ps at FF), and the 647 of ``clk_fab`` within 1.8 ps
(2.0 ps at FF). The sign-off timed the revision at the block's budgets and
derates. Its worst slack in ps:

======  =====  ========  ========  ========
Mode    Check  SS        TT        FF
======  =====  ========  ========  ========
func    setup  +21.9     +192.3    +257.7
func    hold   +26.9     +18.0     +11.8
shift   setup  +521.3    +617.3    +666.4
shift   hold   +26.9     +18.0     +11.8
======  =====  ========  ========  ========

The worst path to an output port had +218.2 ps of setup at SS
(``m_axis_tvalid``) and +46.4 ps of hold at FF (``m_axis_tdata[47]``).

Port timing
~~~~~~~~~~~

The read-back timed each model's port arcs against the stand-alone
constraints at input and clock transitions up to 40 ps. The tightest margins
are these.

==============================  ======  ===========  ======================
Arc                             Corner  Margin (ps)  Port
==============================  ======  ===========  ======================
stream input setup              SS      23.9         ``s_axis_tvalid``
stream input hold               FF      34.5         ``m_axis_tready``
stream output, late             SS      199.5        ``m_axis_tvalid``
stream output, early            FF      13.9         ``m_axis_tdata[47]``
AHB input setup                 SS      433.1        ``ahb_haddr[7]``
AHB input hold                  FF      23.9         ``ahb_haddr[0]``
==============================  ======  ===========  ======================

The stream input setup margin is about a third of the block's. A driver in
your design that is slower than the budget's ``BUFx4_ASAP7_75t_R`` with 4 fF,
or an input transition over 40 ps at the pin, can take it. The read-back
timed the slow models in the small top and agreed with the routed netlist
within 2.8 ps.

Scan
~~~~

The revision's scan stitch gave 720 flops on chains 0 to 3, 719 on chains 4
to 10 and 721 on chain 11 (``clk_fab``), so chains 4 to 11 invert (Scan).
The scan shift runs of the sign-off run in both simulators found the same
lengths on the routed netlist. Shift stays at 100 MHz.

``scan_en`` reaches 8,677 SE pins (8,634 flops and 43 clock gates) and the 12
gates on ``scan_out`` through 582 buffers, at most 4 deep, and the worst slew
at an SE pin is 200.8 ps. The scan enable check of the revision (``make
compact-check-scan-enable``) gave:

======  ==============  ============================  ============================
Corner  Insertion (ps)  Against ``clk_core``          Against ``clk_fab``
======  ==============  ============================  ============================
SS      278.1 to 425.4  setup 6.75 ns, hold 217.5 ps  setup 6.89 ns, hold 101.2 ps
FF      155.7 to 247.1  setup 7.03 ns, hold 112.8 ps  setup 7.11 ns, hold 45.6 ps
======  ==============  ============================  ============================

``make compact-check-targets`` counts 11.47 % of its 55,618 standard cells in
SLVT. The estimates below hold for this revision too. Its sign-off's DRC ran
on 56 of the die's 280 windows and left out 54,697 markers in the 13 rules
that the kit's own blocks also break.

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
* The sign-off's DRC ran on 59 of the die's 294 windows, and left out 59,417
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
* The sign-off's mutants check caught 28 of its 30 mutants and 17 of its 20
  control mutants. The two and three survivors are named in its report and
  stay open.
* The Release 1.8 sign-offs with ``--record`` wrote the figures to
  ``runs/signoff.csv``. The release sign-offs of all six levels compared
  their figures with those and passed (``SIGNOFF PASS``, 30 checks passed
  each).
