Hand-off views
==============

``make views`` writes the views that a top needs of the routed block into
``build/prs_engine_eco/views/``, and ``make check-views`` reads them back as
chip integration would. The figures below are from Release 1.1 (commit
2e6f2c6), whose ``make signoff`` ran in a clean clone
(``runs/release_1.1.rst``). It rebuilt the layout of Release 1.0.1, took the
functional change into it (``runs/eco_1.1.rst``) and then ran both on the
changed layout, which is the one handed off. Each session ran on 4 threads,
one at a time. Every model is written and read in a session of its own,
because a timing view written with several corners loaded takes the slow
clock-to-output at the fast corner too.

By the times of their logs, ``make views`` took about 50 s and
``make check-views`` 37 s. The read-back ended with 108 passed and 0 failed.
The shift hold on ``scan_en``, which the Release 1.0 layout missed (below),
is met.

What is written
---------------

============================  ===========  =================================================
File                          Bytes        Content
============================  ===========  =================================================
``prs_engine.gds``            83,647,650   copy of ``final.gds``, the merged and filled GDS
``prs_engine.lef``            37,737       abstract, 202.23 by 135.54 um
``prs_engine.v``              11,657,763   scan-inserted final netlist, no supply pins
``prs_engine_pg.v``           15,705,393   the same with VDD and VSS
``prs_engine_ss.spef``        45,592,374   parasitics of the final extraction, SS
``prs_engine_ff.spef``        45,592,374   the same parasitics, FF
``prs_engine_func_ss.lib``    533,374      timing model, functional mode, SS
``prs_engine_func_tt.lib``    526,214      timing model, functional mode, TT
``prs_engine_func_ff.lib``    536,451      timing model, functional mode, FF
``prs_engine_shift_ss.lib``   590,386      timing model, scan shift mode, SS
``prs_engine_shift_tt.lib``   580,526      timing model, scan shift mode, TT
``prs_engine_shift_ff.lib``   590,814      timing model, scan shift mode, FF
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
SS       clk_core  264.155      ``u_transform.u_control.read_bank_3[5]...``      245.871     282.440
SS       clk_fab   126.066      ``u_regs.report[457]...``                        116.639     135.492
TT       clk_core  193.934      ``u_estimator.sum_real[13]...``                  180.303     207.565
TT       clk_fab   92.289       ``u_regs.k_noise[4]...``                         85.537      99.044
FF       clk_core  154.358      ``u_derotator.low_result[31]...``                143.740     164.975
FF       clk_fab   73.589       ``u_regs.report[324]...``                        68.342      78.836
=======  ========  ===========  ===============================================  ==========  =========

At SS the stream inputs then read ``-max 607.440`` and ``-min 245.871``, and
the stream outputs ``-max 79.129`` and ``-min -282.440``. The shift mode takes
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
``cell_leakage_power``: 1.523 mW at SS, 1.099 mW at TT and 1.074 mW at FF in
both modes. Of that, 1.03 mW is the eight banks' typical view at every corner.

The model writer warns at every corner that it leaves out path exceptions
with ``-through`` or ``-to``, so that the model may be too tight. These are
the bounds and hold exclusions of the crossings, which end on 661 register
pins inside the block. In the functional mode the inputs' fan-out in the
timer ends on 417 pins, none of them among these, so the port arcs are not
changed by them. These two counts were taken on the Release 1.0 database and
not again. In the shift mode ``scan_en`` also reaches the SE pins,
which the exceptions do not name, since every one of them ends on D pins.

Clock latency
-------------

The models' clock tree paths for ``clk_core`` at SS, 157.8 to 250.4 ps at a
sharp edge, lie below the register arrivals of the clock checks, 258.2 to
278.5 ps. Timing the routed netlist and SPEF at SS in each of these contexts,
without derates unless noted, gave the ``clk_core`` arrivals at its 7,893
registers (earliest early to latest late, and the mean of the midpoints):

==========================================================  ================  =========
Context                                                     Registers (ps)    Mean (ps)
==========================================================  ================  =========
from the pin, sharp edge, as the models are written         219.7 to 250.4    229.9
from the pin, 40 ps ramp                                    230.1 to 260.7    240.3
constraints' driving cell ``BUFx4_ASAP7_75t_R`` on the pin  253.2 to 284.9    263.9
the same, derated, midway (``make eco-checks``)             258.2 to 278.5    264.2
a ``BUFx4_ASAP7_75t_R`` before the pin in a small top       279.1 to 310.8    289.8
==========================================================  ================  =========

The model's paths equal the netlist's within the 0.1 ps that the log prints.
The shorter one is the earliest sink, a bank's clock pin at 157.8 ps, which
the tree clocks about 60 ps ahead of the registers on purpose, and the longer
one is the latest register at 250.4 ps. The clock checks time the block with
the constraints' driving cell, which puts the registers 34.0 ps later on
average, and the derates move the midpoint by 0.3 ps. On the Release 1.0
database a session of the timer split that difference. It counts 20.9 ps of
the cell's delay at the port, the part above its delay with no load, because
an input delay is taken to include the rest, and the cell's 58.6 ps slew adds
about 13 ps in the root buffer. That split was not measured again. The two
figures therefore count from different places, and neither is wrong. A real
driver adds its whole delay in front of the pin (46.1 to 46.9 ps for the cell
in the small top) and the same slew effect, which the models' tables carry
(their tree paths grow by 10.3 to 10.4 ps at a 40 ps slew).

The models were left as they are. ``doc/integration.rst`` gives the latency
from the clock pin, as the models count it, for a top to balance to, and says
what its own driver adds. ``make check-views`` compares every model's tree
paths with the netlist's arrivals from the pin at 0 and 40 ps, within 1 ps,
and prints the arrivals behind the constraints' driving cell. Means from the
pin, in ps:

============  ========  ========  ========  ========  ========  ========
Clock         SS, 0     SS, 40    TT, 0     TT, 40    FF, 0     FF, 40
============  ========  ========  ========  ========  ========  ========
``clk_core``  229.9     240.3     174.0     182.2     142.0     148.1
``clk_fab``   101.7     112.8     77.7      87.0      63.9      71.2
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
(``prs_engine.v``, the corner's SPEF and the stand-alone SDC) in another.
Some lines of the log::

    check: PASS prs_engine_shift_ss.lib port arcs fit the budgets
    check: PASS prs_engine_func_ss clk_core tree path at 0 ps slew: model 157.8 to 250.4 ps, netlist 157.8 to 250.4 ps, within 1 ps
    check: PASS prs_engine_func_ss m_axis_tvalid output setup derated slack in the top: model 244.3 ps, netlist 246.9 ps, within 5 ps
    check: PASS prs_engine_shift_ss scan_en input hold derated slack in the top: model -54.1 ps, netlist -51.6 ps, within 5 ps
    check: PASS shift ss worst hold: flow 29.999 ps, stand-alone 29.999 ps, within 3 ps
    check: 108 passed, 0 failed

Worst slack of each mode, flow against stand-alone, in ps:

======  =====  ===================  ===================  ===================
Mode    Check  SS                   TT                   FF
======  =====  ===================  ===================  ===================
func    setup  +3.200 / +3.200      +212.567 / +212.567  +259.309 / +259.309
func    hold   +29.999 / +29.999    +19.591 / +19.591    +11.228 / +11.228
shift   setup  +454.529 / +454.529  +578.220 / +578.220  +645.056 / +645.056
shift   hold   +29.999 / +29.999    +19.591 / +19.591    +11.731 / +11.731
======  =====  ===================  ===================  ===================

Input paths agree within 1 fs. Output paths read 3.8 to 12.6 ps worse
stand-alone (for the func SS stream outputs, setup +179.096 against +169.910
ps and hold +93.409 against +84.223 ps), because with a reference register the
timer removes the common clock path's pessimism between the launching register
and the reference, and a number has no clock path to share. The read-back
therefore checks that no port group reads more than 3 ps better stand-alone
than in the flow.

These figures are the flow's libraries on the flow's extraction. Sign-off
extracts afresh and read +14.6 ps func setup at SS and +469.0 ps shift setup
in the sign-off of the change, so the stand-alone constraints agree with the
flow's timing, not with sign-off's numbers.

Shift hold on ``scan_en`` in Release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back was first run on the Release 1.0 database, which was built
before the shift constraints timed ``scan_en`` against both clocks, and it
failed three checks there::

    check: FAIL prs_engine_shift_ss.lib port arcs fit the budgets: {scan_en clk_fab to clk_core min -98.7}
    check: FAIL prs_engine_shift_tt.lib port arcs fit the budgets: {scan_en clk_fab to clk_core min -83.6}
    check: FAIL prs_engine_shift_ff.lib port arcs fit the budgets: {scan_en clk_fab to clk_core min -76.2}
    check: 105 passed, 3 failed

In that layout the worst path started at ``scan_en`` on ``clk_fab``, whose
input delay counts from the fabric's reference register (117.7 ps early at
SS). It reached the SE pins of two ``clk_core`` flops
(``u_transform.g_lane[0].u_lane.lower_imag[7]`` and ``product_ri[9]``)
through the port buffer alone, at 190.1 ps, while their clock arrived at
298.2 ps. The flow's worst shift hold was -118.5 ps at SS, and the shift
models showed the same miss through the budgets (-98.7 ps at SS), which
count every input delay of a port against the registers of each clock of the
same period, as the timer does.

Release 1.0.1 drives ``scan_en`` through a buffer tree of its own and passes
these checks, and the functional change of Release 1.1 hangs its new
registers on the same tree. In Release 1.1 the worst shift hold is +30.0 ps
at SS in the flow, the ``scan_en`` group alone reads +53.2 ps, and the shift
models' hold arc on ``scan_en`` leaves +71.8 ps against the budgets at SS
(+30.5, +107.9 and +126.2 ps in Release 1.0.1).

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
``m_axis_tready`` in      setup   735.5 / 733.6        739.8 / 762.7
``m_axis_tready`` in      hold    -184.7 / -182.3      -180.7 / -160.7
``m_axis_tvalid`` out     setup   244.3 / 246.9        271.4 / 273.9
``m_axis_tvalid`` out     hold    485.1 / 483.0        510.7 / 508.4
``ahb_hready`` in         setup   1919.1 / 1918.2      1922.8 / 1959.0
``ahb_hready`` in         hold    -47.7 / -46.6        -44.3 / -32.6
``ahb_hreadyout`` out     setup   2138.0 / 2139.3      2155.2 / 2156.5
``ahb_hreadyout`` out     hold    303.7 / 302.8        319.6 / 318.7
``scan_en`` in (shift)    setup   9480.5 / 9481.2      9505.3 / 9505.9
``scan_en`` in (shift)    hold    -54.1 / -51.6        -49.9 / -20.6
``scan_out[0]`` (shift)   setup   9334.9 / 9337.7      9366.6 / 9369.3
``scan_out[0]`` (shift)   hold    433.9 / 434.2        456.7 / 457.0
``scan_out[11]`` (shift)  setup   9480.3 / 9480.9      9505.1 / 9505.7
``scan_out[11]`` (shift)  hold    398.9 / 398.1        419.9 / 419.1
========================  ======  ===================  ===================

Derated, every path agrees within 2.8 ps. The model's pins are bare
capacitances, so the top's clock cell sees the whole net at once and takes
48.9 to 49.8 ps against 46.1 to 46.9 ps flat, and its tables are interpolated
between their index points. The tolerance of 5 ps covers both and still
catches a clock path that is off by 20 ps. Without derates the inputs read
up to 36.2 ps worse on the model (``ahb_hready`` setup), which is the derate
carried in its setup and hold arcs.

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
stream     in          setup               103.2     607.4     78.2    62.9      532.6     193.3   52.2      490.0     246.6
stream     in          hold                162.1     245.9     75.8    125.5     180.3     46.8    104.3     143.7     31.4
stream     out         clock-to-out max    511.2     79.1      198.5   358.5     144.7     285.6   271.9     181.3     335.7
stream     out         clock-to-out min    342.4     -282.4    52.0    246.7     -207.6    31.1    191.7     -165.0    18.8
AHB        in          setup               608.5     1385.5    431.0   401.9     1349.0    674.1   296.7     1328.8    799.5
AHB        in          hold                55.4      116.6     53.2    46.0      85.5      31.6    39.1      68.3      21.2
AHB        out         clock-to-out max    427.1     1133.4    864.5   290.7     1164.5    969.8   212.4     1181.7    1031.0
AHB        out         clock-to-out min    255.5     -135.5    112.0   179.5     -99.0     72.5    136.3     -78.8     49.4
scan       in          setup               15.1      607.4     166.3   -8.1      532.6     264.4   -21.6     490.0     320.4
scan       in          hold                47.9      116.6     60.7    42.7      85.5      34.9    39.7      68.3      20.6
shift      scan_en     setup               404.8     2782.4    6737.8  306.6     2707.6    6910.8  246.1     2665.0    7013.9
shift      scan_en     hold                36.8      116.6     71.8    17.9      85.5      59.6    10.4      68.3      49.9
shift      scan_out    clock-to-out max    631.2     2254.1    7039.7  446.1     2319.7    7159.2  339.0     2356.3    7229.7
shift      scan_out    clock-to-out min    415.1     -282.4    124.7   293.0     -207.6    77.5    223.3     -165.0    50.4
shift      scan_out    through max         482.0     5165.8    4277.2  366.9     5122.0    4436.1  289.8     5096.6    4538.6
shift      scan_out    through min         401.9     -165.8    228.1   293.2     -122.0    163.2   229.0     -96.6     124.3
=========  ==========  ==================  ========  ========  ======  ========  ========  ======  ========  ========  ======

The first ten rows are the functional models. The worst ports at SS are
``m_axis_tready`` (stream setup and hold), ``m_axis_tvalid`` and
``m_axis_tdata[5]`` (stream outputs), ``ahb_haddr[4]`` and ``ahb_haddr[1]``
(AHB inputs) and ``ahb_hrdata[11]`` and ``ahb_hreadyout`` (AHB outputs). Read
against the bare budget, the input setup margins would grow by the reference
register's late arrival (282 ps at SS) and the input hold margins would
shrink by its early arrival, and the outputs the other way round. The arcs and the budgets only meet through that arrival,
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

The read-back was seen to fail on the Release 1.0 views, and these runs were
not repeated on those of Release 1.0.1 or 1.1. The views were copied into
``build/views_work/bad`` (``cp -a``), and every ``clk_core`` arc of
``prs_engine_func_ss.lib`` there was moved as if its clock tree were 20 ps
longer: setup tables 20 ps lower, hold, clock-to-output and tree path tables
20 ps higher, 233 arcs in all. ``make check-views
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
- The bad inputs of the read-back and the split of the driving cell's delay
  were not run again on Release 1.0.1 or 1.1.
- The sign-off was not run on the views.
