Release 1.5
===========

Release 1.5 adds ``prs_engine_fast``, a faster speed grade of the engine
with ``clk_core`` at 1474.56 MHz (678.1 ps). It runs the low-power revision's
function, laid out anew from RTL on an outline of its own, with one change of
its output stage and a hold trim at the stream inputs. The released block,
its two changes, the four-lane derivative and the low-power revision are
unchanged. The specification's section Faster speed grade holds the timing
plan, and the integration notes give what differs for the engineer who
places it.

Clean run
---------

``make signoff`` ran from a clean clone of commit 2104b4d, with ``build/`` a
new, empty folder, in 126 min 17 s of wall time (7,577 s), and ended with
exit status 0. Each of its six sign-offs ran under the release bars:

::

    signoff run signoff/prs_engine.toml --release
    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run signoff/prs_engine_eco.toml --release
    SIGNOFF PASS prs_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/prs_engine_metal.toml --release
    SIGNOFF PASS prs_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/prs_engine_x4.toml --release
    SIGNOFF PASS prs_engine_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run signoff/prs_engine_lp.toml --release
    SIGNOFF PASS prs_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run signoff/prs_engine_fast.toml --release
    SIGNOFF PASS prs_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each record check passed (17 of 17 items each), so the run reproduced the
committed rows of ``runs/signoff.csv`` for all six; the grade's figures line
was the same as that of its ``--record`` run below, setup +14.4 ps, hold
+10.7 ps and 44.336 mW. The views read back with ``check: 108 passed, 0
failed`` six times. The fabric reset entry bench passed on the metal-only
change's final netlist and on the derivative's, the revision's and the
grade's copies, the four-state reset run passed seven times (the block, and
the copy and routed netlist of each derived level), the scan shift twelve
times, the clock gate enable run read 43 of 43 enables on the revision's and
on the grade's copy, the grade's output stage mutants gave ``OUTPUT-MUTANTS
PASS: 12 of 12 caught``, and the revision's and the grade's routed netlists
were proved equal to their copies' RTL. The grade's sign-off ran its five
faults (``faults 5 of 5 items passed``), the two release faults among them:
the core grown by 2 % each way and the bank 3 write data gate with its test
enable tied low. The revision's ran its five (``faults 5 of 5 items
passed``), with the unknown gate enable added in this release.

The clean run was repeated because the first one, of f34d615, was cut off by
a machine shutdown after the revision's sign-off; the commits between f34d615
and 2104b4d change documents only.

Where the time goes
-------------------

At 813.8 ps the revision's sign-off timing at SS (its ``--release`` run in the
clean run of Release 1.4) has 1,596 of 18,290 setup endpoints with less than
the 135.7 ps that the shorter period takes away (``scripts/endpoint_causes.py
--below 135.7``): the search 289, the estimator 289, lane 0 224, the
calibration loop 224, lane 1 223, the derotator 157, the bank network 92, the
ingest 70, the transform control 17, the output 10 and the occasion control 1.
That netlist was mapped for 813.8 ps. Synthesized at 678.1 ps with the grade's
constraints, the same RTL gave 51,535 cells against 49,564, and the stitched
placement before repair had 158 endpoints below zero at SS (``make
fast-endpoints``, causes read off the cells on each path):

=================  =========  ==========  ==========  ===========  ============
Unit               Endpoints  Worst (ps)  Multiplier  Adder or     Multiplexer
                                                      comparator   or crossbar
=================  =========  ==========  ==========  ===========  ============
estimator          64         -60.5       30          31           3
lane 0             40         -48.5       13          27           0
lane 1             33         -118.6      22          11           0
search             16         -14.7       16          0            0
derotator          4          -7.1        0           4            0
bank network       1          -2.6        1           0            0
=================  =========  ==========  ==========  ===========  ============

None failed on a bank access, a port budget, a clock gate enable or a
crossing. The placement repair left no endpoint below +27.4 ps, the global
routes none below +8.6 ps, and that first layout signed off at +19.1 ps.

After the release's changes, the grade's own sign-off at SS has no endpoint
below zero and 347 below 5 % of the period (33.9 ps): the estimator 98, the
derotator 67, lane 1 56, lane 0 50, the search 39, the calibration loop 27,
the bank network 8 and the ingest 2. Against the revision's 813.8 ps, 2,896
endpoints have less than 135.7 ps.

Trials
------

Each trial ran the flow from the grade's copy to GDS, its checks and its
views, with ``THREADS`` 8 and ``ROUTE_THREADS`` 12.

1. The revision's RTL as it stands, on the outline derived from its
   synthesis (core 201.258 by 134.190 um). Placement repair +27.4 ps, global
   route +9.3 ps (+8.6 ps in the endpoint listing), sign-off ``SIGNOFF FAIL``
   only on the missing record row, with setup +19.1 ps, hold +11.9 ps and
   44.42 mW. The views check failed one item: the functional SS model's
   ``m_axis_tready`` setup arc, read at transitions up to 40 ps, needed 64.5
   ps against 678.1 ps less 25 ps of uncertainty and 593.3 ps of external
   delay, a margin of -4.7 ps. The path ran from the pin through a hold
   buffer (42 ps at SS), the input buffer, an OR, an OA21 with a fanout of 23
   and a buffer with a fanout of 43 into the enables of the 65 output and 65
   skid registers.
2. The output stage of ``fast/output_ready.patch`` (the specification,
   Timing plan). At the repaired placement, the worst path from
   ``m_axis_tready`` went from +88.9 ps to +101.9 ps, and the skid registers
   left the list. The new synthesis was another draw: 51,428 cells, the
   worst endpoint before repair at -77.9 ps (232 below zero), +19.8 ps after
   repair and +7.8 ps at global route. Sign-off slack passed with +7.8 ps of
   setup. The views check then failed on the stream inputs by up to 32.8 ps
   (``s_axis_tdata[18]``) and on ``m_axis_tready`` by 22.9 ps, because hold
   repair had stacked up to four buffers on those inputs (121 ps at SS on
   ``s_axis_tdata[18]``), two of them added at the global routes on top of
   the tree's. Their hold slack at FF was still 48.4 ps in the final layout.
3. The same layout with the hold trim of ``flow/port_hold_trim.tcl`` after
   the routed repair. Its first round took 37 buffers off the stream inputs,
   its second 20, and its third found none, so 57 in all. The routed repair
   that follows found nothing to mend (setup +8.04 ps and hold +11.05 ps in
   its own timing). The views check passed 108 of 108 items, the stream input
   setup arc with +6.7 ps at SS, and the sign-off passed (below).

The outline was derived again at the RTL freeze of trial 2: 12,688.2 um² of
cells and banks against 12,689.2 gave the same core.

Sign-off
--------

``signoff run signoff/prs_engine_fast.toml --record`` on the layout of trial
3 (commit 0e0baab) ended in ``SIGNOFF PASS prs_engine_fast: 29 passed``, and
wrote the grade's row of ``runs/signoff.csv`` (commit 74a0c5c)::

    figures: bench_transform_cycles=5210 bench_occasion_cycles=13063 synth_cells=51420 die_area_um2=27736
    core_area_um2=27007 cell_area_um2=8425.9 wire_length_um=3.821e+05 power_mw=44.336 period_ns=0.6781
    setup_slack_ns=0.014359 hold_slack_ns=0.010746 timed_endpoints=44261 exceptions=21 excepted_endpoints=2404

Its three faults were caught (``faults 3 of 3 items passed``): the reset
removed in the copy and in the routed netlist, and the output buffer's valid
flag left unreset, which only the clock gate enable run sees. The two release
faults were run by hand in a separate worktree: the core grown by 2 % each
way gave ``FAIL utilization: starting utilization 44.74%, planned 47% +/-
1``, and the bank 3 write data gate with its test enable tied low gave
``SCAN FAIL`` with chain 3 shifting no flop. The mutants check caught 29 of
30 drawn over all modules and 18 of 20 in control logic.

Figures beside the revision and the block
-----------------------------------------

The block's figures are Release 1.3's (README), the revision's those of its
sign-off at 38be1e0 and its checks, and the grade's those of its sign-off
above, ``make fast-layout-signoff``'s checks on the same layout and the
power split of ``make lp-power-split POWER_RUN=build/signoff/prs_engine_fast
POWER_NETLIST=build/prs_engine_fast/final.v``.

===================================  =====================  ========================  ========================
Figure                               Block, Release 1.3     Revision                  Grade
===================================  =====================  ========================  ========================
``clk_core`` period                  813.8 ps               813.8 ps                  678.1 ps
setup, func, SS / TT / FF (ps)       +14.6 at SS            +22.6 / +229.9 / +277.9   +14.4 / +140.7 / +182.8
hold, both modes, SS / TT / FF (ps)  +28.8 / - / +10.9      +30.5 / +20.8 / +12.8     +28.1 / +18.7 / +10.7
setup, shift, SS / TT / FF (ps)      +432.7 at SS           +503.3 / +610.2 / +667.6  +397.2 / +497.7 / +547.9
``clk_core`` mean from the pin, SS   229.9 ps               202.9 ps                  229.2 ps
``clk_fab`` mean from the pin, SS    101.7 ps               118.7 ps                  145.3 ps
``clk_core`` skew, SS / FF           20.4 / 16.2 ps         15.2 / 13.7 ps            20.9 / 16.7 ps
``clk_fab`` skew, SS / FF            3.3 / 2.7 ps           3.5 / 2.6 ps              5.0 / 7.2 ps
banks ahead of the registers, SS     50.7 to 68.8 ps        48.1 to 60.2 ps           65.5 to 71.0 ps
banks ahead of the registers, FF     32.0 to 40.8 ps        24.0 to 32.9 ps           37.6 to 43.0 ps
synthesized cells                    51,262                 49,564                    51,420
standard cells placed, no spares     58,950                 56,049                    58,605
registers and clock gates            8,614 and 15           8,614 and 43              8,614 and 43
cell area (um²)                      8,385.96               8,148.53                  8,425.94
die (um²)                            27,410                 27,410                    27,736
starting utilization, LEF areas      47.0%                  46.8%                     47.0%
SLVT share                           8.8%                   8.65%                     16.66%
power on the workload, TT            43.40 mW (1,403.9 nJ)  40.69 mW (1,316.2 nJ)     44.34 mW (1,195.9 nJ)
workload run                         -                      32,345 ns                 26,973 ns
static IR drop, VDD / VSS            1.17% / 1.39%          1.16% / 1.37%             1.40% / 1.50%
signal wire (um)                     393,467                372,893                   382,102
transform cycles, LANES 2            5,210                  5,210                     5,210
bank read to bank write, LANES 2     9 edges                9 edges                   9 edges
===================================  =====================  ========================  ========================

The means are from the views' read-back, counted from the clock pin. Skew and
the banks' offsets come from the project's clock check on the routed layout
(``make fast-check-clocks-final``), and the bank read-to-write edges at
LANES 1 to 4 (10, 9, 10, 9) from ``make fast-check-targets``, whose transform
bench runs the block's transform RTL, which the grade keeps. The starting
utilization by Liberty areas is 46.56 %.

The workload's stimulus is the same, so at the faster clock it ends in 26,973
ns against 32,345, and takes 1,195.9 nJ against the revision's 1,316.2 nJ.
The split by class, in mW, with the revision's from the record of Release
1.4:

==================  ========  =====
Class, mW           Revision  Grade
==================  ========  =====
registers           3.44      4.24
clock tree          1.38      1.60
clock gates         0.15      0.18
logic               2.54      3.40
hold buffers        0.17      0.21
repair buffers      0.49      0.74
banks, Liberty      8.52      9.97
banks, 3 mW each    24.0      24.0
total               40.69     44.34
==================  ========  =====

Clocked power grew by about the ratio of the clocks (1.2), the logic a
little more, with the faster cells that synthesis picked and the SLVT share
that repair raised from 8.65 % to 16.66 %. Leakage is 1.16 mW against 1.10.

Worst paths
-----------

``make fast-report-paths`` reported these ends, one path each, from the
routed database with its parasitics (setup at SS, hold at FF, in ps). Its
setup slack reads about 7 ps below the sign-off's, which extracts afresh.

::

    func setup, SS
    u_estimator.factor_imag[7]      -> u_estimator.by_factor_imag[24]     7.7
    u_estimator.factor_imag[1]      -> u_estimator.by_factor_imag[17]    10.0
    u_estimator.b_second[8]         -> u_estimator.tone_product_b[22]    10.0
    u_estimator.factor_imag[1]      -> u_estimator.by_factor_imag[30]    10.1
    u_estimator.factor_imag[7]      -> u_estimator.by_factor_imag[29]    10.3
    func hold, FF
    s_axis_tdata[23]                -> u_ingest.main_data[23]            11.1
    s_axis_tdata[5]                 -> u_ingest.skid_data[5]             12.1
    s_axis_tdata[30]                -> u_ingest.skid_data[30]            12.2
    u_search.window_offset[8]       -> u_search.scan_index[9]/SI         12.4
    u_estimator.term[0]             -> u_estimator.tag_valid[7]/SI       12.4
    shift setup, SS
    u_search.first_power[11]        -> u_regs.report[75]                392.2
    u_regs.hop_start[10]            -> u_config_crossing.cfg_hop_start[10]  392.9
    u_search.first_index[8]         -> u_regs.report[8]                 395.4
    u_regs.hop_start[7]             -> u_config_crossing.cfg_hop_start[7]   397.6
    u_regs.hop_start[39]            -> u_config_crossing.cfg_hop_start[39]  398.5
    shift hold, FF
    the same five paths as in func, 11.1 to 12.4

No clock gate enable is among the five worst of either mode. Their worst at
SS start at the core reset synchronizer: +108.1 ps at bank 1's gate, +122.9
ps at the transform's unit gate and +129.6 ps at the output's. The search's
tap gate has +123.5 ps from its phase register. The AHB gates' enables start
at ``rst_fab_n``, +743.8 and +772.8 ps.

The stream inputs' hold at FF (11.1 ps) is what the trim left them, above
the 10 ps margin.

What limits the frequency next
------------------------------

Setup is bound by the estimator's products (``by_factor_imag``,
``tone_product_b``), then the derotator's and the lanes' products and the
search's squares, all multipliers that synthesis and repair already map in
fast cells, with 16.66 % SLVT against the 32 % cap. A faster grade would need
a register stage inside these products, which in the lanes costs a bank
read-to-write edge at LANES 1 and 3, or more SLVT. The stream ports come
next: the input budget of 325 ps leaves the timing models 6.7 ps at SS once
the hold margin of the inputs is paid.

Clock gates
-----------

The routed netlist has 43 clock gates: 20 ``ICGx8DC`` and 4 ``ICGx6p67DC``,
5 ``ICGx5``, 4 ``ICGx4`` and 4 ``ICGx2`` in SLVT, and 1 ``ICGx8DC``, 3
``ICGx3`` and 2 ``ICGx2`` in LVT, against 43 ``ICGx1_ASAP7_75t_R`` in
synthesis. In the revision's build of the clean run of Release 1.4, every
stage's DEF holds 43 ``ICGx1_ASAP7_75t_R`` up to the detailed placement and
the sized gates from the clock tree stage on. A trace of that stage on the
grade's first detailed placement, which counted the gates' masters after
each command, shows that ``clock_tree_synthesis`` picks them: it sizes every cell of the clock
network by its load, the gates among them, from every library read, and the
eight bank gates that the script sets to ``ICGx4_ASAP7_75t_L`` just before
are sized again with the rest. ``ICG*`` in ``DONT_USE_CELLS`` binds repair
only, which is set after the tree and left the gates as they were in every
later stage. The block's build in the same clean run shows the same: 15
``ICGx1_ASAP7_75t_R`` up to the detailed placement, and from the clock tree
stage on 11 ``ICGx8DC``, 1 ``ICGx6p67DC``, 1 ``ICGx5`` and 2 ``ICGx3``, all
in SLVT. The grade keeps the tree builder's sizes, because each gate
drives its own subtree and an ``ICGx1`` there would slow the edge, and
because the faster SLVT gates give the enables their setup at SS: the worst
gate enable has +108.1 ps.

Layout
------

.. image:: fast_routed.png

The routed grade (``runs/fast_routed.png``, ``make fast-picture-routed``).
The banks stand as in the block, and the router kept every signal net on M2
to M7.

Open and unchecked
------------------

* The plan was judged at the repaired placement and at the global routes of
  the first layout, where every unit closed without a register stage or a
  restructured path. Before repair the stitched placement missed by up to
  118.6 ps, so a reading of placed timing before repair would call for RTL
  changes in the lanes, the estimator and the search, which were not made.
* The output stage's change was measured on a new synthesis, which is also a
  new draw of the whole mapping, so its +13.0 ps at the repaired placement
  on the ``m_axis_tready`` paths mixes the change and the draw.
* The hold trim was run on one layout. Its rule keeps the routed repair's 10
  ps hold margin at both corners, and the stream inputs' models then fit the
  budget with 6.7 ps at SS, read at transitions up to 40 ps.
* The grade keeps the clock tree builder's sizes for its 43 clock gates, 37
  of them in SLVT.
* No proof compares the grade's RTL with the revision's. The output stage is
  checked by the locked testbench on the grade's copy, the four-state runs, a
  sink that waits for valid and 12 mutants of its changed lines (``make
  fast-output-mutants``, 12 of 12 caught). The catch of the lost
  ``m_axis_tlast`` reset rests on the four-state reset run alone, and that
  of tvalid waiting for tready on the waiting sink alone.
* The transform bench of ``make fast-check-targets`` runs the block's
  transform RTL, which the grade keeps unchanged.
* The estimates of the block hold for the grade: the assumed bumps, the
  banks' typical-only timing and their power, activity without glitches,
  and the sign-off's DRC on a share of the die's windows. No top has read the
  grade's views beyond the small top of ``make fast-check-views``.
