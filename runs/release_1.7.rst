Release 1.7
===========

Release 1.7 adds ``prs_engine_compact``, an area-recovery revision of the
low-power revision. It runs the revision's function, pins, clocks and
targets at 1228.8 MHz and ``LANES`` = 2 on an outline of its own, derived at
47 % starting utilization from its own freeze netlist, and comes in at a die
of 25,170 um² against the revision's 27,410 um² and the goal of 26,400 um².
The released block, its two changes, the four-lane derivative, the
low-power revision, the faster speed grade and the derivative with wide banks
are unchanged, and their final DEF and netlist now equal committed digests.
The specification's section Area-recovery revision holds the plan, and the
integration notes give what differs for the engineer who places it.

Clean run
---------

``make signoff`` ran from a clean clone of commit 8ddf438, with ``build/`` a
new, empty folder, in 167 min 21 s of wall time, and ended with no error.
Each released level's final DEF and netlist matched its digests as soon as
it was built (``layout digests: all 2 files match`` seven times), and each of
its eight sign-offs ran under the release bars:

::

    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each record check passed (17 of 17 items for the seven earlier levels, 18 of
18 for this revision), and this revision's figures line equalled that of its
``--record`` run below. The views read back with ``check: 108 passed, 0
failed`` eight times. This revision's sign-off ran its eight faults
(``faults 8 of 8 items passed``), among them the three release faults: the
core grown by 2 %, the core derived from the Liberty areas and a clock
gate's test enable tied low. Its own checks also passed in the run: the
clock gate enable run (43 of 43), the unit benches of the folded table in
both simulators, the short lane runs, the rate check (``RATE PASS``) and the
equivalence of its routed netlist. The released levels' digests came from
two clean builds of a50ad73, which gave byte for byte the same final DEF and
netlist for all seven. Only their GDS files differed, in the date stamps of
the library and cell headers, and the check does not read them. By hand, a
copy of the low-power revision's DEF with one cell moved by one site, and a digest
file with one wrong line read through ``make signoff``, each failed the check.

Where the area went
-------------------

The split comes from ``make lp-area-split`` and ``make compact-area-split``
(``scripts/area_split.py``), by LEF areas, with the banks' 5,617.9 um² apart.
The sign-off's cell area is the routed standard cells less taps and row end
caps.

==============================  ==========  ==========  ========
Standard cells (um²)            Revision    Compact     Change
==============================  ==========  ==========  ========
synthesized                     6,868.0     5,887.6     -980.4
scan swap                       +628.0      +628.1      +0.1
resizing, less removed cells    -46.0       +86.4       +132.4
clock tree and bank feeds       +77.0       +103.6      +26.6
hold buffers                    +293.9      +351.3      +57.4
repair buffers                  +191.3      +179.5      -11.8
scan enable, ports, ties        +87.0       +86.4       -0.6
spares                          +49.3       +49.3       0
taps and end caps               +96.6       +85.8       -10.8
routed, all                     8,245.2     7,458.0     -787.2
sign-off cell area              8,148.5     7,372.3     -776.2
==============================  ==========  ==========  ========

Of the 980 um² that synthesis gave back, 776 um² stay after routing. Repair
upsized 2,835 cells (1,016 in the revision), the price of the smallest drives,
and the hold buffers grew by 57 um², mostly where the smaller cells made the
short scan and register-to-register paths faster at FF.

=========================  ==========  ==========  ========
Synthesized by unit (um²)  Revision    Compact     Change
=========================  ==========  ==========  ========
butterfly lanes            1,459.0     1,287.0     -172.0
estimator                  1,281.0     1,035.9     -245.1
derotator                  915.5       727.5       -188.0
search                     812.6       712.9       -99.7
transform, bank network    775.0       682.4       -92.6
calibration loops          437.5       374.3       -63.2
output                     404.7       373.3       -31.4
AHB-Lite registers         375.8       331.4       -44.4
ingest                     279.6       248.1       -31.5
other                      127.3       114.8       -12.5
=========================  ==========  ==========  ========

By class, registers and clock gates stay at 2,525 um², tables and ROMs fall
from 563.8 to 295.3 um² (the two folded tables and the smaller drives in the
twiddle ROMs), multipliers from 1,493.8 to 1,264.6, adders and shifters from
913.5 to 838.9, selection from 1,042.6 to 743.1 and control from 329.1 to
220.5 um².

Levers and trials
-----------------

Every trial ran from the copy to GDS with the same flow scripts on an
outline derived from its own synthesis, eight threads for placement and
twelve for routing. Placed timing was read at SS with ideal clocks before
repair (``make compact-endpoints ENDPOINT_STAGE=placement``) and on the
routed tree and global routes after repair (``ENDPOINT_STAGE=global_route``).
Areas are standard cells with taps, after placement repair and at global
route, from the flow's reports.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 20 9 10 10 13

   * - Trial
     - Synthesized (um²)
     - Core (um)
     - Worst before repair (ps)
     - At global route (ps)
     - After repair (um²)
     - At global route (um²)
     - Overflow, wire (um)
   * - t0: the revision's RTL and script
     - 6,868.0
     - 199.638 x 133.110
     - -152.0 lane 1 (35 ends), estimator -24.9
     - +12.5
     - 7,881
     - 8,287
     - 1 track, 490,969
   * - t1: smallest drives free
     - 6,080.6
     - 193.212 x 128.790
     - +5.7
     - +14.9
     - 7,165
     - 7,453
     - 3 tracks, 450,435
   * - t2: and high effort
     - 5,961.3
     - 192.240 x 128.250
     - -112.0 lane 0 (17 ends), calibration -3.6
     - +10.3
     - 7,066
     - 7,426
     - 2 tracks, 447,932
   * - t3a: and the folded table, swap in the second stage
     - 5,848.9
     - 191.322 x 127.440
     - -106.6 lane 0, estimator's sincos -44.2
     - not read
     - not read
     - not read
     - not read
   * - t3: the swap joined to the quadrant in the first stage
     - 5,887.6
     - 191.646 x 127.710
     - -12.0 estimator's sum (2 ends)
     - +12.4
     - 6,977
     - 7,399
     - 2 tracks, 434,754

The trial t0 is the revision's RTL on an outline of its own under the same
flow, whose figures are each unit's own before repair. On it the sign-off's
placement and power checks gave a die of 27,297 um², a density of 0.3099
and 41.05 mW (with the port buffers set anew as in t2), so it misses three of
the new goals. Freeing the smallest drives took 787 um² out of synthesis;
its synthesis estimate read -293 ps against -101 ps, but placed timing before
repair was positive, a new draw of the lanes' sums. High effort took 119 um²
more, of which about 27 um² stayed after repair. On t2 the sign-off's
checks gave a die of 25,352 um², a density of 0.2998, 40.04 mW, +25.5 ps of
setup and +12.1 ps of hold. Its electrical check first failed on two AHB
address inputs left on logic after repair had removed their placement
buffers, which the four-lane derivative's ``PORT_BUFFERS_ANEW`` cured.

The folded table took 166 um² out of the revision's synthesis and 112 um² out
of t2's. In t3a the second stage undid the swap with a multiplexer ahead of
the quadrant's negation, and the estimator's ``sincos`` missed by 44.2 ps
before repair, beyond both 5 % of the period and the estimator's own -24.9
ps in t0, so the rule of the plan applied and the RTL was changed. In t3 the
swap is joined to the quadrant's choice in the first stage, so that the
second stage holds one negation and one select as before the fold, and no
``sincos`` path misses before repair. Its synthesis moved by 39 um², so the
outline was derived again from that netlist (191.646 by 127.710 um).

The extracted tree of t3 then put banks 4 and 5 at 83.6 and 84.1 ps ahead of
the registers at SS, over the window's 80 ps, while the global routes had
given 65.7 and 66.9 ps. The east banks came out 16 to 18 ps further ahead
than the global routes said and the west banks within 3 ps, so the level's
aim was set to 52 ps, and all eight banks came in at 49.0 to 67.2 ps. The
levers that the plan did not take (shared arithmetic, fewer pipeline
registers, less hold margin) were not tried.

Placed timing before and after repair
-------------------------------------

The final layout (``make compact-endpoints``):

========================  =========  ==========  ============================================
Stage                     Endpoints  Worst (ps)  Where
========================  =========  ==========  ============================================
placement, before repair  2          -12.0       ``u_estimator.sum_imag[30]`` to ``sum_imag[41]``
detailed placement        0          positive    after placement repair
global route              0          +12.4       after the tree and the repair on the routes
========================  =========  ==========  ============================================

Sign-off
--------

``signoff run signoff/prs_engine_compact.toml --record`` on the layout of
e153576 ended in ``SIGNOFF PASS prs_engine_compact: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record``, and its row was
committed at 8ddf438:

::

    figures: bench_transform_cycles=5210 bench_occasion_cycles=13063 synth_cells=45926 die_area_um2=25170
    core_area_um2=24475 cell_area_um2=7372.3 wire_length_um=3.2977e+05 power_mw=40.247 period_ns=0.8138
    setup_slack_ns=0.022682 hold_slack_ns=0.012248 routed_cell_density=0.30122
    PASS  goals        5 of 5 items passed

Its five faults without the release bars were caught: the reset removed in
the copy and in the routed netlist, an unknown gate enable, one wrong entry
of the folded table (the unit bench fails with 16 mismatches in 10,240
angles) and an estimator that holds each shared tone a third cycle (the rate
check fails with the tone at 3.000 cycles against 2.000 and the workload at
13,201 cycles). The release faults, a core grown by 2 %, a core from the
Liberty areas and a clock gate's test enable tied low, ran in the clean run
above; by hand the two core faults gave ``FAIL utilization: starting
utilization 45.23%`` and ``FAIL derived_core: core 190.674 x 127.170 um
against 191.646 x 127.710 um``.

Of the 30 and 20 mutants drawn, 28 and 18 were caught. Two fell in the
changed ``sincos`` and its table and both were caught. The survivors lie in
units that the revision does not change: the calibration loop's ``IDLE``
match (twice), the twiddle ROM's clamp and the search's noise product.

Figures beside the low-power revision
-------------------------------------

The revision's figures are those of its release sign-off, as the record of
Release 1.6 gives them, and this revision's those of its sign-off above, the
checks of ``make compact-layout-signoff`` on the same layout and the power
split (``make lp-power-split POWER_RUN=build/signoff/prs_engine_compact
POWER_NETLIST=build/prs_engine_compact/final.v``).

===================================  ========================  ========================
Figure                               Low-power revision        Area-recovery revision
===================================  ========================  ========================
setup, func, SS / TT / FF (ps)       +22.6 / +229.9 / +277.9   +22.7 / +214.5 / +270.3
hold, both modes, SS / TT / FF (ps)  +30.5 / +20.8 / +12.8     +31.2 / +19.0 / +12.2
setup, shift, SS / TT / FF (ps)      +503.3 / +610.2 / +667.6  +547.2 / +634.0 / +681.6
``clk_core`` skew, SS / FF           15.2 / 13.7 ps            16.3 / 14.3 ps
banks ahead of the registers, SS     48.1 to 60.2 ps           49.0 to 67.2 ps
banks ahead of the registers, FF     24.0 to 32.9 ps           30.0 to 42.9 ps
synthesized cells                    49,564                    45,926
standard cells placed, no spares     56,049                    53,813
registers and clock gates            8,614 and 43              8,616 and 43
synthesized cell area, LEF (um²)     6,868.0                   5,887.6
cell area (um²)                      8,148.53                  7,372.3
core (um)                            200.07 x 133.38           191.646 x 127.710
die (um²)                            27,410                    25,170
routed cell density                  0.3054                    0.3012
starting utilization, LEF areas      46.8%                     47.0%
placed utilization, no spares        50.4%                     51.3%
SLVT share                           8.65%                     9.80%
power on the workload, TT            40.69 mW (1,316.2 nJ)     40.25 mW (1,301.8 nJ)
occasion cycles, workload            13,063                    13,063
static IR drop, VDD / VSS            1.16% / 1.37%             1.12% / 1.03%
signal wire (um)                     372,893                   329,770
transform cycles, LANES 2            5,210                     5,210
transform cycles, LANES 1 / 3 / 4    10,330 / 3,510 / 2,650    10,330 / 3,510 / 2,650
bank read to bank write, LANES 1-4   10 / 9 / 10 / 9 edges     10 / 9 / 10 / 9 edges
===================================  ========================  ========================

The rate check ran the plan with 1,024 shared tones and the workload on both
copies and found every unit's count of cycles equal: the estimator 2.000
cycles a shared tone in each of its four passes, the derotator 2.000 cycles a
word, the transform 521 cycles a pass and 5,210 in all.

The split by class, in mW:

==================  ========  =======
Class, mW           Revision  Compact
==================  ========  =======
registers           3.44      3.49
clock tree          1.38      1.64
clock gates         0.15      0.14
logic               2.54      1.80
hold buffers        0.17      0.20
repair buffers      0.49      0.56
banks, Liberty      8.52      8.43
banks, assumed      24.00     24.00
total               40.69     40.25
==================  ========  =======

The logic draws 0.74 mW less, from smaller input loads and the folded
tables, and the clock tree 0.26 mW more, since the tree builder used more
buffers on the smaller die (580 against 382 cells).

Worst paths
-----------

``make compact-report-paths`` reported these ends, one path each, from the
routed database with its parasitics (setup at SS, hold at FF, in ps).

::

    func setup, SS
    u_derotator.held_cosine[7]      -> u_derotator.real_by_cosine[28]      15.0
    u_derotator.held_sine[5]        -> u_derotator.imag_by_sine[28]        15.4
    u_estimator.b_second[7]         -> u_estimator.tone_product_b[27]      16.4
    u_estimator.a_imag[1]           -> u_estimator.tone_product_b[21]      16.7
    u_derotator.held_sine[5]        -> u_derotator.imag_by_sine[31]        16.9
    func hold, FF
    u_estimator.factor_real[6]      -> u_estimator.factor_real[7] (SI)     12.5
    u_search.window_offset[8]       -> u_search.window_offset[9] (SI)      12.6
    u_transform.g_lane[0].u_lane.upper[16] -> upper[17] (SI)               12.7
    u_estimator.fix[1]              -> u_estimator.fix[0] (SI)             12.8
    u_estimator.tag_first[5]        -> u_estimator.q_real[3] (SI)          12.9
    shift setup, SS
    u_ingest.failed                 -> u_regs.report[51]                  542.3
    u_regs.hop_start[4]             -> u_config_crossing.cfg_hop_start[4] 544.1
    u_regs.hop_length[1]            -> u_config_crossing.cfg_hop_length[1] 546.6
    u_ingest.failed                 -> u_regs.report[49]                  546.8
    u_ingest.failed                 -> u_regs.report[50]                  548.0
    shift hold, FF
    the same five paths as in func, 12.5 to 12.9

Setup is bound by the derotator's and the estimator's products, as in the
revision. No ``sincos`` path is among the worst. The clock gate enables'
worst is +197.3 ps at the network gate.

Layout
------

.. image:: compact_routed.png

The routed revision (``runs/compact_routed.png``, ``make
compact-picture-routed``) with the block's bank ring, and the placed one in
``runs/compact_placed.png``.

Open and unchecked
------------------

* The shared arithmetic of the estimator and the derotator, fewer pipeline
  registers and less hold margin were weighed in the plan and not tried.
* Freeing the smallest drives cost 57 um² of hold buffers and 132 um² of
  upsizing, and the clock tree 0.26 mW, which a tree of other buffers or a
  smaller hold margin might take back.
* Global routing left 2 tracks of overflow on 2 edges, which detailed
  routing cleared (0 violations).
* No proof compares this revision's RTL with the low-power revision's. The
  changed ``sincos`` has a unit bench over every table index in both
  simulators, the locked testbench passes on the copy at ``LANES`` 2 and its
  short runs at 1, 3 and 4, and the estimator and derotator unit benches
  pass on the copy.
* The rate check measures the units from the top's sequencer pulses and bank
  strobes of both copies. Only the estimator's fault was run against it.
* The estimates of the block hold for this revision: the assumed bumps, the
  banks' typical-only timing and their power, activity without glitches, and
  the sign-off's DRC on a share of the die's windows.
