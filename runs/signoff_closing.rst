Closing the sign-off misses
===========================

The first whole sign-off (see the first whole sign-off record) left four
checks failing: the bank clock offset and five clock-pin slews, the scan
outputs without port buffers, the supply drop, and thirteen unread inputs.
The fixes below went into one rebuild from the floorplan on, followed by two
reruns from global routing that only moved the bank clock feeds. The
synthesized netlist was not rebuilt, because the RTL and the synthesis
script did not change.

Bank clocks
-----------

The clock tree stage hangs each bank gate where the placement estimate puts
the bank 45 to 80 ps ahead of the registers. On the routed design the
estimate proved about 85 ps short of the extracted insertion, so every bank
ran too far ahead. The global routes' estimate of the old layout gave each
bank's offset within 12 ps of the extracted one:

::

    probe of the old layout, global routes: bank 4 slow 169.0 ahead, fast 90.2
    probe of the old layout, extracted:     bank 4 slow 158.7 ahead, fast 82.0

The global routing stage now hangs the gates again (``flow/bank_clocks.tcl``).
Each gate gets a feed buffer beside it, and the four feeds of each column hang
on one BUFx12 trunk buffer at their middle, fed from the root buffer's net
``clknet_0_clk_core``. Each feed is then sized to the cell from
``BANK_FEED_BUFFERS`` that lands its bank nearest ``BANK_OFFSET_AIM`` at the
slow corner, with at least 20 ps at the fast one. The buffer beside the gate
also keeps the long trunk wire off the gate's clock pin.

In the first run (aim 55 ps, fast floor 28 ps) the extracted offsets came out
11 to 12 ps larger than the global routes' estimate, and bank 0 stood at
76.1 ps, 4 ps inside the window. The fast floor had forced faster feeds on
banks 0 and 1, so lowering the aim to 48 ps changed nothing until the floor
came down to 20 ps. The last run's routed check (``make check-clocks-final``):

::

    check: clk_core slow  7839 registers, insertion 277.6 ps (269.3 to 283.1), skew 13.8 ps
    check: clk_core fast  7839 registers, insertion 163.0 ps (156.4 to 167.1), skew 10.7 ps
    check: bank 0 slow clock pin at 217.9 ps, 60.1 ps ahead of the registers
    check: bank 4 slow clock pin at 222.3 ps, 55.7 ps ahead of the registers
    check: clock trees clean

Offsets ahead of the mean register on the extracted tree, in ps:

======  ============  ============  ============  ============
Bank    Before SS     Before FF     After SS      After FF
======  ============  ============  ============  ============
0       89.8          45.8          60.1          35.8
1       104.9         60.1          58.4          34.6
2       95.2          50.9          65.3          40.8
3       96.2          51.5          65.4          40.9
4       158.7         82.0          55.7          36.5
5       156.1         79.5          55.5          36.5
6       149.2         73.4          62.6          38.5
7       99.9          56.9          61.5          37.8
======  ============  ============  ============  ============

Port buffers
------------

Scan stitching now puts a BUFx2 between each chain's AND gate and its
``scan_out`` port, marked dont_touch so that the repairs keep it. The port
buffering of the repair stage had passed over these ports.

Supply drop
-----------

The drop map of the first sign-off rose smoothly from the bumps to the north
edge, where the banks stand, on both rails. Cells next to a bump dropped about
2 mV, so nearly all of the 22 mV lay along the M8 and M9 mesh. The M8 and M9
straps were 1.6 um wide at 10.8 um for each rail. They now stand at 5.4 um,
the least pitch that keeps 1.6 um straps at the 1 um spacing that the
technology sets for wide metal. That doubles the M7 to M8 and M8 to M9 vias,
and each assumed 16 um pad now covers three straps of its rail in place of
one or two. The assumed bumps (50 um for each rail, 16 um pads) are unchanged,
and ``make bump-sources`` wrote the new feed points from the final DEF.

Unread inputs
-------------

``rtl/ahb_regs.sv`` starts a transfer on ``ahb_htrans[1]`` alone, as AHB-Lite
allows, and its highest field is NOISE.noise_log2 at bits 19 to 16, so
``ahb_htrans[0]`` and ``ahb_hwdata[31:20]`` are never read. Both are listed
under ``[[allow]]`` with those reasons.

Whole sign-off
--------------

``signoff run signoff/prs_engine.toml --record`` on this layout ended in
``SIGNOFF FAIL``, but every item that failed was a row of ``signoff/pending``
for a miss that the run had closed:

::

    FAIL  structure    7 of 8 items passed, 70 s
            fail pending/unread_input: nothing fails under the pending row prs_engine:structure:unread_input: remove the row
    FAIL  electrical   13 of 16 items passed, 516 s
            fail pending/port_buffers: nothing fails under the pending row prs_engine:electrical:port_buffers: remove the row
    PASS  slack        36 of 36 items passed, 524 s
    PASS  clocks       16 of 16 items passed, 1057 s
    FAIL  ir           2 of 4 items passed, 1125 s
            fail pending/drop/VDD: nothing fails under the pending row prs_engine:ir:drop/VDD: remove the row
    SIGNOFF FAIL prs_engine (not signed off): 25 passed; failed: structure, ir, electrical, record

The pending list was therefore emptied, and the next whole run on the same
layout, again with ``--record``, passed:

::

    SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the run before. The drop items read:

::

    drop/VDD: 1.1714 % (at most 2.5), 8.2 mV at u_bank6.u_ram (192.79, 113.616)
    drop/VSS: 1.3857 % (at most 2.5), 9.7 mV at hold6364 (66.717, 120.42)

Slack of that run in ps, worst over all paths of each mode and corner:

======  =====  ========  ========  ========
Mode    Check  SS        TT        FF
======  =====  ========  ========  ========
func    setup  +29.7     +235.3    +281.3
func    hold   +31.5     +18.9     +12.2
shift   setup  +474.1    +590.5    +655.2
shift   hold   +31.5     +18.9     +12.2
======  =====  ========  ========  ========

Figures
-------

========================  ====================  ====================
Figure                    First sign-off        This run
========================  ====================  ====================
Bank offset at SS (ps)    89.8 to 158.7         55.5 to 65.4
Worst clock-pin slew SS   0.337 ns              within 0.32 ns
Unbuffered ports          12                    0
Unread inputs unlisted    13                    0
Drop on VDD               3.17 %                1.17 %
Drop on VSS               3.06 %                1.39 %
Setup slack, SS (ps)      +11.0                 +29.7
Hold slack, worst (ps)    +1.5                  +12.2
Power (mW)                43.16                 43.19
========================  ====================  ====================

The equivalence check of the stitched netlist (``make equiv``) was not run
again after the port buffers were added. The sign-off's own equiv check
passed on the final netlist with the scan outputs left out.

The picture ``routed.png`` was drawn from this run's final DEF by
``make picture-routed`` and halved with ImageMagick
(``convert -resize 50% -colors 64``) to keep the repository small.
