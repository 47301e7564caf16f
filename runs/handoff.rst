Hand-off views
==============

``make views`` writes the views that a top needs of the routed block into
``build/prs_engine/views/``, and ``make check-views`` reads them back as chip
integration would. The figures below are from both run on the Release 1.0
routed database, in a copy of the release build folder. The layout files
(``final.def``, ``final.gds``) were kept as built with make's ``-o``, because
the shift constraints have changed since the release and would otherwise
start the layout stages again. Each session ran on 4 threads (make's
``THREADS=4``), two at once. Every model is written and read in a session of
its own, because a timing view written with several corners loaded takes the
slow clock-to-output at the fast corner too.

``make -j2 views`` took about 45 s, and a second call started no session.
``make check-views`` took 43 s and ended with 105 passed and 3 failed. The
three failures are the shift mode's hold on ``scan_en``, which the release
layout misses (below).

What is written
---------------

============================  ===========  =================================================
File                          Bytes        Content
============================  ===========  =================================================
``prs_engine.gds``            79,417,838   copy of ``final.gds``, the merged and filled GDS
``prs_engine.lef``            37,737       abstract, 202.23 by 135.54 um
``prs_engine.v``              11,309,422   scan-inserted final netlist, no supply pins
``prs_engine_pg.v``           15,311,332   the same with VDD and VSS
``prs_engine_ss.spef``        43,878,218   parasitics of the final extraction, SS
``prs_engine_ff.spef``        43,878,218   the same parasitics, FF
``prs_engine_func_ss.lib``    537,182      timing model, functional mode, SS
``prs_engine_func_tt.lib``    530,524      timing model, functional mode, TT
``prs_engine_func_ff.lib``    536,215      timing model, functional mode, FF
``prs_engine_shift_ss.lib``   597,358      timing model, scan shift mode, SS
``prs_engine_shift_tt.lib``   589,566      timing model, scan shift mode, TT
``prs_engine_shift_ff.lib``   595,590      timing model, scan shift mode, FF
``prs_engine_func_ss.sdc``    7,453        stand-alone functional constraints, SS
``prs_engine_func_tt.sdc``    7,449        stand-alone functional constraints, TT
``prs_engine_func_ff.sdc``    7,449        stand-alone functional constraints, FF
``prs_engine_shift_ss.sdc``   7,022        stand-alone scan shift constraints, SS
``prs_engine_shift_tt.sdc``   7,017        stand-alone scan shift constraints, TT
``prs_engine_shift_ff.sdc``   7,017        stand-alone scan shift constraints, FF
``prs_engine_pins.csv``       15,573       placed pins from ``final.def``
============================  ===========  =================================================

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
the same registers, and its files give ``scan_en`` an input delay on each
clock.

Timing models
-------------

Each model is written from the stand-alone SDC of its mode and corner with
the ``set_driving_cell`` line taken out, because a driving cell on the clock
port would be counted into every arc. A model carries setup and hold arcs
from each input to its clock, clock-to-output arcs (early and late), pin
capacitances, the clock pins' tree paths and their pulse width and period
checks. The functional models hold ``scan_en`` at 0, so they have no arc on it
or on the scan outputs. The shift models leave it free and add its setup and
hold arcs to both clocks, the clock-to-output arcs of ``scan_out`` and the
arcs from ``scan_en`` through the output gates to ``scan_out``.

The timer puts the constraints' derates (5 % on cells and wires, 10 % on the
banks) into the setup and hold arcs and leaves the clock-to-output arcs and
the tree paths nominal. A top must therefore time the models with derates of
its own, equal to the block's, which then scale the delays. The small top
below shows both sides of this.

The timer writes no leakage, so the block's leakage at the corner is added as
``cell_leakage_power``: 1.465 mW at SS, 1.089 mW at TT and 1.068 mW at FF in
both modes. Of that, 1.03 mW is the eight banks' typical view at every corner.

The model writer warns at every corner that it leaves out path exceptions
with ``-through`` or ``-to``, so that the model may be too tight. These are
the bounds and hold exclusions of the crossings, which end on 661 register
pins inside the block. In the functional mode the inputs' fan-out in the
timer ends on 417 pins, none of them among these, so the port arcs are not
changed by them. In the shift mode ``scan_en`` also reaches the SE pins,
which the exceptions do not name, since every one of them ends on D pins.

Clock latency
-------------

The models' clock tree paths for ``clk_core`` at SS, 168.0 to 254.3 ps at a
sharp edge, lay below the register arrivals of the clock checks, 269.8 to
283.5 ps. Timing the routed netlist and SPEF at SS in each of these contexts,
without derates unless noted, gave the ``clk_core`` arrivals at its 7,839
registers (earliest early to latest late, and the mean of the midpoints):

==========================================================  ================  =========
Context                                                     Registers (ps)    Mean (ps)
==========================================================  ================  =========
from the pin, sharp edge, as the models are written         230.6 to 254.3    243.8
from the pin, 40 ps ramp                                    241.1 to 264.7    254.2
constraints' driving cell ``BUFx4_ASAP7_75t_R`` on the pin  264.1 to 288.8    277.7
the same, derated, midway (``make check-clocks-final``)     269.8 to 283.5    278.0
a ``BUFx4_ASAP7_75t_R`` before the pin in a small top       289.9 to 314.7    303.6
==========================================================  ================  =========

The model's paths equal the netlist's within 0.05 ps. The shorter one is the
earliest sink, bank 3's clock pin at 168.0 ps, which the tree clocks about
60 ps ahead of the registers on purpose, and the longer one is the latest
register (``u_estimator.b_first[6]``, 254.3 ps). The clock checks time the
block with the constraints' driving cell. A session of the timer on the same
database showed that it counts 20.9 ps of the cell's delay at the port, the
part above its delay with no load, because an input delay is taken to include
the rest. The cell's 58.6 ps slew then adds about 13 ps in the root buffer,
34 ps in all, and the derates do not move the midpoint. The two figures
therefore count from different places, and neither is wrong. A real driver
adds its whole delay in front of the pin (46.1 to 46.8 ps for the cell in the
small top) and the same slew effect, which the models' tables carry (their
tree paths grow by 10.4 ps at a 40 ps slew).

The models were left as they are. ``doc/integration.rst`` now gives the
latency from the clock pin, as the models count it, for a top to balance to,
and says what its own driver adds. ``make check-views`` compares every
model's tree paths with the netlist's arrivals from the pin at 0 and 40 ps,
within 1 ps, and prints the arrivals behind the constraints' driving cell.
Means from the pin, in ps:

============  ========  ========  ========  ========  ========  ========
Clock         SS, 0     SS, 40    TT, 0     TT, 40    FF, 0     FF, 40
============  ========  ========  ========  ========  ========  ========
``clk_core``  243.8     254.2     184.6     192.9     150.8     156.9
``clk_fab``   99.8      110.7     76.4      85.3      62.9      69.8
============  ========  ========  ========  ========  ========  ========

Read-back
---------

``scripts/read_views.tcl`` loads the abstract and the six models with the
kit's LEF and Liberty, compares their pins with the netlist and the pin file,
checks the port arcs against the budgets, compares the models' tree paths
with the netlist, times each slow model in a small top against the netlist,
and compares the stand-alone constraints with the flow's own timing. For each
mode and corner it times the flow's inputs (``final.odb``, ``final.spef`` and
the committed SDC with the sign-off helper) in one session, and the views
(``prs_engine.v``, the corner's SPEF and the stand-alone SDC) in another. The
run ended::

    check: PASS prs_engine_func_ss clk_core tree path at 0 ps slew: model 168.0 to 254.3 ps, netlist 168.0 to 254.3 ps, within 1 ps
    check: PASS prs_engine_func_ss m_axis_tvalid output setup derated slack in the top: model 237.3 ps, netlist 240.1 ps, within 5 ps
    check: PASS prs_engine_shift_ss scan_en input hold derated slack in the top: model -226.9 ps, netlist -224.4 ps, within 5 ps
    check: FAIL prs_engine_shift_ss.lib port arcs fit the budgets: {scan_en clk_fab to clk_core min -98.7}
    check: FAIL prs_engine_shift_tt.lib port arcs fit the budgets: {scan_en clk_fab to clk_core min -83.6}
    check: FAIL prs_engine_shift_ff.lib port arcs fit the budgets: {scan_en clk_fab to clk_core min -76.2}
    check: PASS shift ss worst hold: flow -118.478 ps, stand-alone -118.478 ps, within 3 ps
    check: 105 passed, 3 failed

Worst slack of each mode, flow against stand-alone, in ps:

======  =====  ===================  ===================  ===================
Mode    Check  SS                   TT                   FF
======  =====  ===================  ===================  ===================
func    setup  +20.436 / +20.436    +229.027 / +229.026  +277.251 / +277.251
func    hold   +31.654 / +31.654    +19.458 / +19.458    +12.383 / +12.383
shift   setup  +460.595 / +460.595  +581.776 / +581.776  +647.578 / +647.578
shift   hold   -118.478 / -118.478  -92.415 / -92.415    -80.410 / -80.410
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

Shift hold on ``scan_en``
~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints now time ``scan_en`` against both clocks, and the
release layout, which was built before, misses hold there. The worst path
starts at ``scan_en`` on ``clk_fab``, whose input delay counts from the
fabric's reference register (117.7 ps early at SS). It reaches the SE pins of
two ``clk_core`` flops (``u_transform.g_lane[0].u_lane.lower_imag[7]`` and
``product_ri[9]``) through the port buffer alone, at 190.1 ps, while their
clock arrives at 298.2 ps. The third worst endpoint has +54.8 ps. The shift
models show the same miss through the budgets (-98.7 ps at SS), which counts
every input delay of a port against the registers of each clock of the same
period, as the timer does. These three failures stay in the check until the
layout or the shift constraints change.

Models in a small top
~~~~~~~~~~~~~~~~~~~~~

A Verilog top instances the slow model of each mode with its abstract, and
drives both clocks and one or more inputs through a ``BUFx4_ASAP7_75t_R`` each,
with the constraints' load on the outputs and no external delay. The same
paths are then timed flat, on a copy of ``prs_engine.v`` with the same cells
put in front of the same ports and a copy of the SS SPEF whose port nodes are
moved to the cells' outputs. A top that instances the netlist by hierarchy
would time the nets that cross the block's edge as bare capacitance. A first
try that way lost the 5 ps of wire from the ``clk_core`` pin to the root
buffer. Slack in ps, model against
netlist, with the block's derates on every cell (judged within 5 ps) and
without (reported):

========================  ======  ===================  ===================
Path                      Check   Derated              Nominal
========================  ======  ===================  ===================
``m_axis_tready`` in      setup   772.9 / 770.9        776.9 / 798.9
``m_axis_tready`` in      hold    -185.5 / -183.2      -181.6 / -160.5
``m_axis_tvalid`` out     setup   237.3 / 240.1        264.7 / 267.4
``m_axis_tvalid`` out     hold    498.6 / 496.4        524.8 / 522.6
``ahb_hready`` in         setup   1936.9 / 1935.8      1940.8 / 1975.8
``ahb_hready`` in         hold    -44.6 / -43.2        -41.1 / -28.8
``ahb_hreadyout`` out     setup   2136.3 / 2138.1      2153.6 / 2155.3
``ahb_hreadyout`` out     hold    305.3 / 304.0        321.4 / 320.0
``scan_en`` in (shift)    setup   8577.0 / 8574.8      8580.7 / 8656.9
``scan_en`` in (shift)    hold    -226.9 / -224.4      -222.7 / -203.4
``scan_out[0]`` (shift)   setup   9321.2 / 9324.0      9353.5 / 9356.2
``scan_out[0]`` (shift)   hold    281.5 / 281.6        296.3 / 296.4
``scan_out[11]`` (shift)  setup   9517.6 / 9519.2      9540.6 / 9542.1
``scan_out[11]`` (shift)  hold    282.7 / 282.8        297.6 / 297.7
========================  ======  ===================  ===================

Derated, every path agrees within 2.8 ps. The model's pins are bare
capacitances, so the top's clock cell sees the whole net at once and takes
48.8 to 49.7 ps against 46.1 to 46.8 ps flat, and its tables are interpolated
between their index points. The tolerance of 5 ps covers both and still
catches a clock path that is off by 20 ps. Without derates the inputs read 12
to 76 ps worse on the model, which is the derate carried in its setup and
hold arcs.

Port arcs against the budgets
-----------------------------

The Liberty arcs count from the clock port, while the budgets count from the
clock's mean register arrival. Each arc is therefore checked against the port
delay of the stand-alone SDC of its mode and corner, which is the budget plus
the reference register's arrival:

- input setup: S + input delay max <= period - setup uncertainty
- input hold: input delay min - H >= hold uncertainty
- output, late: clock-to-output max + output delay max <= period - setup uncertainty
- output, early: clock-to-output min + output delay min >= hold uncertainty
- through, late: input delay max + delay max + output delay max <= period - setup uncertainty
- through, early: input delay min + delay min + output delay min >= hold uncertainty

S and H are the largest table entries with the clock and data transitions at
40 ps or below. Clock-to-output and through delays are the largest (late
arcs) or smallest (early arcs) value over input transitions up to 40 ps,
interpolated at the SDC's load and scaled by the constraints' cell derate
(1.05 late, 0.95 early), as a top scales them. A port with delays on two
clocks of one period (``scan_en`` in the shift mode) is checked against the
registers of both. Worst arc per group, with the margin that the criterion
leaves, in ps:

=========  ==========  ==================  ========  ========  ======  ========  ========  ======  ========  ========  ======
Group      Port        Arc                 SS arc    SS ext    SS mrg  TT arc    TT ext    TT mrg  FF arc    FF ext    FF mrg
=========  ==========  ==================  ========  ========  ======  ========  ========  ======  ========  ========  ======
stream     in          setup               71.5      622.1     95.2    36.1      543.3     209.4   24.8      499.6     264.4
stream     in          hold                175.1     258.8     75.7    139.6     190.8     43.2    117.7     151.6     25.9
stream     out         clock-to-out max    521.1     66.2      201.5   370.0     134.2     284.6   281.8     173.4     333.6
stream     out         clock-to-out min    350.6     -297.1    45.5    254.9     -218.3    28.7    200.2     -174.6    17.6
AHB        in          setup               587.6     1386.4    451.0   393.9     1349.4    681.7   290.1     1328.7    806.3
AHB        in          hold                56.5      117.7     53.2    46.1      85.8      31.7    39.0      68.1      21.2
AHB        out         clock-to-out max    413.6     1132.3    879.1   281.5     1164.2    979.3   206.1     1181.9    1037.1
AHB        out         clock-to-out min    254.0     -136.4    109.5   178.8     -99.4     71.3    136.0     -78.7     49.3
scan       in          setup               2.5       622.1     164.2   -16.8     543.3     262.3   -29.1     499.6     318.3
scan       in          hold                30.8      117.7     78.9    32.4      85.8      45.4    117.4     151.6     26.2
shift      scan_en     setup               1462.7    2797.1    5665.2  995.4     2718.3    6211.3  731.6     2674.6    6518.8
shift      scan_en     hold                208.5     117.7     -98.7   161.4     85.8      -83.6   136.3     68.1      -76.2
shift      scan_out    clock-to-out max    647.2     2241.2    7036.5  453.9     2309.2    7161.9  342.0     2348.4    7234.6
shift      scan_out    clock-to-out min    425.8     -297.1    120.8   308.8     -218.3    82.5    236.9     -174.6    54.3
shift      scan_out    through max         323.0     5179.4    4422.7  217.2     5132.5    4575.3  160.4     5106.5    4658.1
shift      scan_out    through min         244.6     -179.4    57.2    168.5     -132.5    28.0    123.7     -106.5    9.2
=========  ==========  ==================  ========  ========  ======  ========  ========  ======  ========  ========  ======

The first ten rows are the functional models. Their output margins are 7 to
25 ps smaller than before the delays were scaled by the derate. The worst
ports at SS are ``m_axis_tready`` (stream setup), ``s_axis_tid[1]`` (stream
hold), ``m_axis_tvalid`` and ``m_axis_tdata[24]`` (stream outputs),
``ahb_hready`` and ``ahb_haddr[6]`` (AHB inputs) and ``ahb_hrdata[11]`` and
``ahb_hreadyout`` (AHB outputs). Read against the bare budget, the input setup
margins would grow by the reference register's late arrival (297 ps at SS)
and the input hold margins would shrink by its early arrival, and the outputs
the other way round. The arcs and the budgets only meet through that arrival,
so the criterion includes it.

29 ports have no checked arc in the functional models at every corner, and
are listed by the run: ``ahb_htrans[0]`` and ``ahb_hwdata[20]`` to ``[31]``,
which no register reads, the two clocks, ``scan_en``, the twelve
``scan_out`` ports, which ``scan_en`` holds low in the functional mode, and
``rst_core_n``. Its setup arc has no input delay to be checked against, since
the constraints bound it by ``set_max_delay`` instead. In the shift models
``scan_en`` and the scan outputs are checked, which leaves 16.

Seen to fail
------------

The views were copied into ``build/views_work/bad`` (``cp -a``), and every
``clk_core`` arc of ``prs_engine_func_ss.lib`` there was moved as if its clock
tree were 20 ps longer: setup tables 20 ps lower, hold, clock-to-output and
tree path tables 20 ps higher, 233 arcs in all. ``make check-views
VIEWS_DIR=build/views_work/bad`` then exited 2 with six more failures::

    check: FAIL prs_engine_func_ss clk_core tree path at 0 ps slew: model 188.0 to 274.4 ps, netlist 168.0 to 254.3 ps, within 1 ps
    check: FAIL prs_engine_func_ss clk_core tree path at 40 ps slew: model 198.4 to 284.7 ps, netlist 178.4 to 264.7 ps, within 1 ps
    check: FAIL prs_engine_func_ss m_axis_tready input setup derated slack in the top: model 792.9 ps, netlist 770.9 ps, within 5 ps
    check: FAIL prs_engine_func_ss m_axis_tready input hold derated slack in the top: model -205.5 ps, netlist -183.2 ps, within 5 ps
    check: FAIL prs_engine_func_ss m_axis_tvalid output setup derated slack in the top: model 216.3 ps, netlist 240.1 ps, within 5 ps
    check: FAIL prs_engine_func_ss m_axis_tvalid output hold derated slack in the top: model 517.6 ps, netlist 496.4 ps, within 5 ps
    check: 99 passed, 9 failed

A read-back whose timing file is missing or holds a line it cannot parse was
seen to fail too (``check: FAIL no timing of the func flat in the top``,
``check: FAIL unparsed line``). The session of the small top stopped with an
error on a folder without the model, and it does the same when a report has no
single path end.

An earlier version of the read-back, without the tree path and small-top
checks, failed as it should on a spoiled abstract, pin file, stand-alone SDC
and model (``check: 48 passed, 10 failed``).

Not run
-------

- No top of the modem has placed the abstract or timed the models. The small
  top times four paths of the functional model and three of the shift model
  at SS only.
- The models' tree paths were compared with the netlist from a sharp edge and
  a 40 ps ramp, not at the other index points of their tables.
- The abstract carries no antenna values, so a top's antenna check cannot see
  the gates and diffusion on nets that cross the block's edge.
- ``prs_engine_pg.v`` was not compared with the GDS by LVS here. The GDS was
  read only for its top cell (``prs_engine``) and extent.
- The views were not written twice to compare them byte for byte in this
  run.
- The sign-off was not run on the views.
