Hand-off views
==============

``make views`` writes the views that a top needs of the routed block into
``build/prs_engine/views/``, and ``make check-views`` reads them back as chip
integration would. Both ran on the final layout in ``build/prs_engine/``, at
4 threads. Every corner is written and read in a session of its own, because a
timing view written with several corners loaded takes the slow
clock-to-output at the fast corner too.

The first ``make views`` took 39 s with ``-j4``. A second call started no
session and took 6 s, which is the content keys of every stage from synthesis
on. Run twice on the same layout into two folders, the views were equal byte
for byte.

What is written
---------------

================================  ===========  =================================================
File                              Bytes        Content
================================  ===========  =================================================
``prs_engine.gds``                79,417,838   copy of ``final.gds``, the merged and filled GDS
``prs_engine.lef``                37,737       abstract, 202.23 by 135.54 um
``prs_engine.v``                  11,309,422   scan-inserted final netlist, no supply pins
``prs_engine_pg.v``               15,311,332   the same with VDD and VSS
``prs_engine_ss.spef``            43,878,218   parasitics of the final extraction, SS
``prs_engine_ff.spef``            43,878,218   the same parasitics, FF
``prs_engine_ss.lib``             537,177      timing model, functional mode, SS
``prs_engine_tt.lib``             530,519      timing model, functional mode, TT
``prs_engine_ff.lib``             536,210      timing model, functional mode, FF
``prs_engine_func_ss.sdc``        7,453        stand-alone functional constraints, SS
``prs_engine_func_tt.sdc``        7,449        stand-alone functional constraints, TT
``prs_engine_func_ff.sdc``        7,449        stand-alone functional constraints, FF
``prs_engine_shift_ss.sdc``       6,976        stand-alone scan shift constraints, SS
``prs_engine_shift_tt.sdc``       6,971        stand-alone scan shift constraints, TT
``prs_engine_shift_ff.sdc``       6,971        stand-alone scan shift constraints, FF
``prs_engine_pins.csv``           15,573       placed pins from ``final.def``
================================  ===========  =================================================

The abstract has the 220 signal pins on M5 at the south edge and VDD and VSS
as 37 straps each on M9. Every metal from M1 to M9 is blocked over the whole
block, so a top's router reaches only the pins. The pin file has one row per
shape (port, direction, layer, centre x and y, width and height in um), the
supply straps included, 294 rows in all.

The kit has one set of extraction rules, so the SS and FF files hold the same
parasitics. Each copy names its corner in a comment line after
``*DESIGN_FLOW``. The read-back times the typical corner with the SS file.

The netlists contain the fill, decap and tap cells, which have no timing view.
The timer warns once for each of their 19 masters.

Stand-alone constraints
-----------------------

``scripts/write_sdc.tcl`` writes each SDC from the committed mode file. It
times the routed block at the corner with the committed constraints, puts the
common constraints in line, leaves out the sign-off helper and writes each
port delay against its clock as a number. The committed files count port
budgets from the clock's mean register arrival, which the helper gives as a
reference register. That register's arrival is added to the budget as the
timer uses it: the late arrival to a maximum input delay, the early one to a
minimum input delay, and the early and late arrivals taken off a maximum and
a minimum output delay.

=======  ========  ===========  ===============================================  ==========  =========
Corner   Clock     Mean (ps)    Reference register                               Early (ps)  Late (ps)
=======  ========  ===========  ===============================================  ==========  =========
SS       clk_core  277.938      ``u_transform.u_network.bank_wdata[294]...``     258.796     297.082
SS       clk_fab   127.064      ``u_regs.report[325]...``                        117.715     136.412
TT       clk_core  204.534      ``u_transform.u_network.bank_wdata[273]...``     190.790     218.278
TT       clk_fab   92.610       ``u_regs.hop_length[26]...``                     85.776      99.446
FF       clk_core  163.103      ``u_derotator.low_result[16]...``                151.605     174.606
FF       clk_fab   73.394       ``u_regs.report[252]...``                        68.137      78.654
=======  ========  ===========  ===============================================  ==========  =========

At SS the stream inputs then read ``-max 622.082`` and ``-min 258.796``, and
the stream outputs ``-max 66.204`` and ``-min -297.082``. The shift mode takes
the same registers. The clock checks of the final layout (``make
check-clocks-final``) give the spread at the registers::

    check: clk_core slow  7839 registers, insertion 278.0 ps (269.8 to 283.5), skew 13.7 ps
    check: clk_core fast  7839 registers, insertion 163.1 ps (156.8 to 167.4), skew 10.6 ps
    check: clk_fab  slow   721 registers, insertion 127.1 ps (125.3 to 128.7), skew 3.4 ps
    check: clk_fab  fast   721 registers, insertion 73.4 ps (72.2 to 74.8), skew 2.6 ps

Timing models
-------------

Each model is written from the stand-alone functional SDC of its corner with
the ``set_driving_cell`` line taken out, because a driving cell on the clock
port would be counted into every arc. The model carries setup and hold arcs
from each input to its clock, clock-to-output arcs (early and late), pin
capacitances, the clock pins' tree paths and their pulse width and period
checks. The timer writes no leakage, so the block's leakage at the corner is
added as ``cell_leakage_power``: 1.465 mW at SS, 1.089 mW at TT and 1.068 mW
at FF. Of that, 1.03 mW is the eight banks' typical view at every corner.

The model's clock tree paths at a sharp clock edge are 168.0 to 254.3 ps for
``clk_core`` and 95.6 to 104.1 ps for ``clk_fab`` at SS, 127.6 to 193.0 and
73.2 to 79.7 ps at TT, and 104.3 to 158.0 and 60.4 to 65.7 ps at FF. They lie
below the register arrivals of the clock checks (254.3 against 269.8 to
283.5 ps for ``clk_core`` at SS). Which sinks and derates set them was not
looked into, so a top should balance its tree to the register arrivals above,
not to these paths.

The model writer warns at every corner that it leaves out path exceptions
with ``-through`` or ``-to``, so that the model may be too tight. These are the bounds and hold exclusions of the crossings, which end on 661
register pins inside the block. The inputs' fan-out in the timer ends on 417
pins, none of them among these, so the port arcs are not changed by them.

Read-back
---------

``scripts/read_views.tcl`` loads the abstract and the three models with the
kit's LEF and Liberty, compares their pins with the netlist and the pin file,
checks the port arcs against the budgets, and compares the stand-alone
constraints with the flow's own timing. For each mode and corner it times the
flow's inputs (``final.odb``, ``final.spef`` and the committed SDC with the
sign-off helper) in one session, and the views (``prs_engine.v``, the
corner's SPEF and the stand-alone SDC) in another. The run ended::

    check: PASS prs_engine.lef reads with the kit's LEF
    check: PASS abstract has 220 signal pins, the same names as the pin file
    check: PASS abstract's signal pins lie on the pin file's layer, centre and size
    check: PASS abstract's VDD pin is POWER on M9
    check: PASS abstract's VSS pin is GROUND on M9
    check: PASS abstract blocks M1 to M9
    check: PASS prs_engine_ss.lib has 220 pins, the same names as the pin file
    check: PASS prs_engine_ff.lib port arcs fit the budgets
    check: PASS func ss worst setup: flow 20.436 ps, stand-alone 20.436 ps, within 3 ps
    check: PASS shift ss worst setup: flow 460.595 ps, stand-alone 460.595 ps, within 3 ps
    check: 58 passed, 0 failed

Worst slack of each mode, flow against stand-alone, in ps:

======  =====  ===================  ===================  ===================
Mode    Check  SS                   TT                   FF
======  =====  ===================  ===================  ===================
func    setup  +20.436 / +20.436    +229.027 / +229.026  +277.251 / +277.251
func    hold   +31.654 / +31.654    +19.458 / +19.458    +12.383 / +12.383
shift   setup  +460.595 / +460.595  +581.776 / +581.776  +647.578 / +647.578
shift   hold   +31.654 / +31.654    +19.458 / +19.458    +12.383 / +12.383
======  =====  ===================  ===================  ===================

Input paths agree within 1 fs. Output paths read 4 to 15 ps worse stand-alone
(func SS stream outputs: setup +185.087 against +176.075, hold +86.626 against
+77.614), because with a reference register the timer removes the common clock
path's pessimism between the launching register and the reference, and a
number has no clock path to share. The read-back therefore checks that no port
group reads more than 3 ps better stand-alone than in the flow.

These figures are the flow's libraries on the flow's extraction. Sign-off
extracts afresh and read +29.7 ps func setup at SS and +474.1 ps shift setup
(``runs/signoff_clean.rst``), so the stand-alone constraints agree with the
flow's timing, not with sign-off's numbers.

Port arcs against the budgets
-----------------------------

The Liberty arcs count from the clock port, while the budgets count from the
clock's mean register arrival. Each arc is therefore checked against the port
delay of the stand-alone functional SDC of its corner, which is the budget
plus the reference register's arrival:

- input setup: S + input delay max <= period - setup uncertainty
- input hold: input delay min - H >= hold uncertainty
- output, late: clock-to-output max + output delay max <= period - setup uncertainty
- output, early: clock-to-output min + output delay min >= hold uncertainty

S and H are the largest table entries with the clock and data transitions at
40 ps or below. Clock-to-output is the largest (late arcs) or smallest (early
arcs) value over clock transitions up to 40 ps, interpolated at the SDC's load
(4 fF on streams and scan outputs, 10 fF on the AHB outputs and ``irq``). The
periods are 813.8 and 2500 ps, the setup uncertainties 25 and 75 ps and the
hold uncertainty 8 ps. Worst arc per group, with the margin that the criterion
leaves, in ps:

=======  ==========  ==================  ========  ========  ======  ========  ========  ======  ========  ========  ======
Group    Port        Arc                 SS arc    SS ext    SS mrg  TT arc    TT ext    TT mrg  FF arc    FF ext    FF mrg
=======  ==========  ==================  ========  ========  ======  ========  ========  ======  ========  ========  ======
stream   in          setup               71.5      622.1     95.2    36.1      543.3     209.4   24.8      499.6     264.4
stream   in          hold                175.1     258.8     75.7    139.6     190.8     43.2    117.7     151.6     25.9
stream   out         clock-to-out max    496.3     66.2      226.3   352.3     134.2     302.3   268.4     173.4     347.0
stream   out         clock-to-out min    369.0     -297.1    63.9    268.4     -218.3    42.1    210.8     -174.6    28.2
AHB      in          setup               587.6     1386.4    451.0   393.9     1349.4    681.7   290.1     1328.7    806.3
AHB      in          hold                56.5      117.7     53.2    46.1      85.8      31.7    39.0      68.1      21.2
AHB      out         clock-to-out max    393.9     1132.3    898.8   268.1     1164.2    992.7   196.2     1181.9    1046.9
AHB      out         clock-to-out min    267.3     -136.4    122.9   188.2     -99.4     80.7    143.1     -78.7     56.5
scan     in          setup               2.5       622.1     164.2   -16.8     543.3     262.3   -29.1     499.6     318.3
scan     in          hold                30.8      117.7     78.9    32.4      85.8      45.4    117.4     151.6     26.2
=======  ==========  ==================  ========  ========  ======  ========  ========  ======  ========  ========  ======

The worst ports at SS are ``m_axis_tready`` (stream setup), ``s_axis_tid[1]``
(stream hold), ``m_axis_tvalid`` and ``m_axis_tdata[24]`` (stream outputs),
``ahb_hready`` and ``ahb_haddr[6]`` (AHB inputs) and ``ahb_hrdata[11]`` and
``ahb_hreadyout`` (AHB outputs). Read against the bare budget, the
input setup margins would grow by the reference register's late arrival
(297 ps at SS) and the input hold margins would shrink by its early arrival,
and the outputs the other way round. The arcs and the budgets only meet
through that arrival, so the criterion includes it.

29 ports have no checked arc at every corner, and are listed by the run:
``ahb_htrans[0]`` and ``ahb_hwdata[20]`` to ``[31]``, which no register reads,
the two clocks, ``scan_en``, the twelve ``scan_out`` ports, which ``scan_en``
holds low in the functional mode, and ``rst_core_n``. Its setup arc has no
input delay to be checked against, since the constraints bound it by
``set_max_delay`` instead.

Seen to fail
------------

The views were written a second time into ``build/views_work/bad`` and spoiled
there: the first VDD layer of the abstract set to M8, the row of
``s_axis_tlast`` deleted from the pin file, the stream inputs' ``-max`` of
``prs_engine_func_ss.sdc`` set back to the bare budget of 325 ps, the setup
tables of ``m_axis_tready`` in ``prs_engine_ff.lib`` raised by 400 ps, and
the ``clk_core`` setup uncertainty of ``prs_engine_func_tt.sdc`` raised to
30 ps. ``make check-views VIEWS_DIR=build/views_work/bad`` then exited 2::

    check: FAIL pin file has 219 signal pins and the netlist 220 port bits (27 ports), the same names
    check: FAIL abstract's signal pins lie on the pin file's layer, centre and size: s_axis_tlast
    check: FAIL abstract's VDD pin is POWER on M8
    check: FAIL prs_engine_ff.lib port arcs fit the budgets: {m_axis_tready max -135.6}
    check: FAIL func ss port setup: no group reads better stand-alone than in the flow: {stream_in (126.419, 423.501)}
    check: FAIL func tt worst setup: flow 229.027 ps, stand-alone 224.026 ps, within 3 ps
    check: 48 passed, 10 failed

The script also fails a view that does not read and a missing timing file,
and make stops when a session ends with an error. These cases were not tried
on a bad input.

Not run
-------

- No top has placed the abstract or timed the models in a netlist. The port
  arcs were read from the Liberty text, not by the timer.
- The abstract carries no antenna values, so a top's antenna check cannot see
  the gates and diffusion on nets that cross the block's edge.
- ``prs_engine_pg.v`` was not compared with the GDS by LVS here. The GDS was
  read only for its top cell (``prs_engine``) and extent.
- The first views had a GDS that reached up to 0.92 um beyond the block's
  outline on the west, east and north edges, because the GDS merge wrote the
  banks' 2 um placement halos from the DEF as rectangles on layer 31/0, which
  the kit's layer map does not name. The merge now leaves placement
  blockages out, and the GDS of the release run ends at the die's edge
  (0, 0 to 202.23, 135.54 um). The sizes above are that run's.
- The scan shift mode has no timing model, and the models cover the
  functional mode alone.
- The sign-off was not run on the views.
