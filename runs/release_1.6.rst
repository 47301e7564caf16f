Release 1.6
===========

Release 1.6 adds ``prs_engine_wide``, a derivative of the engine on four
``fakeram_256x128`` banks in place of the eight ``fakeram_256x64``. It runs
the low-power revision's function at 1228.8 MHz and ``LANES`` = 2, with a word
of four samples, and is laid out anew from RTL on an outline of its own. The
released block, its two changes, the four-lane derivative, the low-power
revision and the faster speed grade are unchanged. The specification's
section Derivative with wide banks holds the plan, and the integration notes
give what differs for the engineer who places it.

Clean run
---------

``make signoff`` ran from a clean clone of commit bd9dee9, with ``build/`` a
new, empty folder, in 131 min 47 s of wall time (7,907 s), and ended with
exit status 0. Each of its seven sign-offs ran under the release bars:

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
    signoff run signoff/prs_engine_wide.toml --release
    SIGNOFF PASS prs_engine_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each record check passed (17 of 17 items each), so the run reproduced the
committed rows of ``runs/signoff.csv`` for all seven; the wide derivative's
figures line was the same as that of its ``--record`` run below, setup +21.1
ps, hold +12.2 ps and 36.986 mW. The views read back with ``check: 108
passed, 0 failed`` seven times. The four-state reset run passed nine times
and the scan shift fourteen times, the clock gate enable run read 43 of 43
enables on the revision's and the grade's copies and 31 of 31 on the wide
derivative's, the grade's output stage mutants gave ``OUTPUT-MUTANTS PASS: 12
of 12 caught``, and the fabric reset entry bench passed on the metal-only
change's final netlist and on the four derived copies. On the wide
derivative the run also passed its unit benches in both simulators, the map
and schedule check with its two faults seen failing, the testbench's short
runs at ``LANES`` 1, 3 and 4 and its search lemmas. Its sign-off ran its six
faults (``faults 6 of 6 items passed``), the two release faults among them:
the core grown by 2 % each way and a clock gate's test enable tied low. The
block's ran its ten, the grade's and the revision's their five each.

A first clean run, of 5cc82d3, stopped at the block's sign-off: the block's
fault that moves bank 7 off the east edge no longer applied to the
floorplan script, whose bank placement had been put under the level's bank
plan. The fault patch was written again against the script (4816d04) and
seen failing by hand with ``check: FAIL bank 7 is not flush with the east
edge``, and the run was repeated.

Plan and measured
-----------------

The plan was written into the specification, with the map and schedule check
``scripts/wide_schedule.py``, before the RTL (commit 4c4e516). Its estimates
came from the revision's sign-off at 38be1e0. The measured figures are those
of the derivative's sign-off below and of the power split of ``make
lp-power-split POWER_RUN=build/signoff/prs_engine_wide
POWER_NETLIST=build/prs_engine_wide/final.v``.

==========================================  ===========================  ==============================
Item                                        Plan                         Measured
==========================================  ===========================  ==============================
registers                                   about 500 more               318 more (8,932)
synthesized cells                           1,500 to 2,500 more          1,240 more (50,804)
cell area                                   about 250 um² more           200.0 um² more (8,348.5 um²)
bank area                                   5,618 um²                    5,617.9 um²
banks' Liberty power                        about 4.4 mW                 4.84 mW, against 8.52 mW
standard cells' power, banks' aside         about 0.6 mW more            8.15 mW, 0.02 mW less
workload power                              about 37 mW of 38.5          36.99 mW of 38.5
SLVT share                                  near the revision's 8.65 %   9.58 %
bank read to write, LANES 1 / 2 / 3 / 4     10 / 10 / 10 / 9             10 / 10 / 10 / 9
transform cycles, LANES 1 / 2 / 3 / 4       the block's                  10,330 / 5,210 / 3,510 / 2,650
banks ahead of the registers, SS            40 to 80 ps, aim 60          69.6 to 76.6 ps
==========================================  ===========================  ==============================

The registers came in under the plan because the search holds a word two
cycles and reuses its squarers, where the plan allowed for two more quarter
trackers, and the derotator's and ingest's wider word registers replace
narrower ones. The standard cells draw about what the revision's do: the
second read word, the lanes' slot selection and the wider grouping registers
are paid for by the network's halved address and data gates and by fewer bank
accesses to drive. The banks' saving, 3.68 mW, is what the plan expected from
half the macros' leakage (0.52 mW against 1.03) and half the accesses of the
transform, the derotator and the search.

Bank accesses on the workload follow the map and schedule check, which
replays every unit at ``LANES`` 1 to 4 (``make wide-schedule``). The transform
reads 512 words and writes 512 words a pass at ``LANES`` 2, the derotator
reads and writes 512 each, the search reads 512 a pass, and the output 2,048
for an impulse response, as the block. Ingest writes 512 whole words for a
full occasion, with a read-modify-write at each word that the tones cover
only partly: in 3,000 random hop plans 4.1 a plan on average against the
block's 2.7.

Where the time goes
-------------------

The plan asked that placed timing be judged before placement repair as well
as after, because the faster grade's synthesis mapped a lane's 33-bit sum as
a ripple that only repair rebuilt. ``make wide-endpoints
ENDPOINT_STAGE=placement|repaired|global_route`` lists the setup endpoints at
or below zero, by unit and cause:

=====================  ==========  ==========  ==========================================
Stage                  Endpoints   Worst       Where
=====================  ==========  ==========  ==========================================
stitched placement     29          -172.1 ps   CORDIC adder chains (26), derotator's
                                               sine table selection (3)
repaired placement     0           +39.7 ps
global routes          0           +10.2 ps
=====================  ==========  ==========  ==========================================

Before repair, the misses lie in the estimator's CORDIC, whose
``vector_x`` update runs through the variable shift of ``vector_y`` and a
26-bit adder, and in the derotator's sine table, both units that the wide
banks leave unchanged. The lanes' sums and the estimator's products have no
endpoint below zero. The revision's RTL under the same flow, built while the
level's flow scripts were checked, missed before repair by 145.1 ps in lane
1's 33-bit sum and by 2.0 ps in the CORDIC, so the worst pre-repair path
moves between units with the synthesis draw. The plan's rule, to fix in the
RTL a path that misses before repair by more than about 5 % of the period,
was not applied to the CORDIC: it is the revision's RTL, which the derivative
does not change, and repair closed it with 39.7 ps to spare.

Trials
------

One trial. The flow ran from the derivative's copy to GDS, its checks and its
views, with ``THREADS`` 8 and ``ROUTE_THREADS`` 12, on the outline derived at
the RTL freeze (core 200.880 by 133.920 um, 12,642.0 um² of cells and banks by
LEF areas), and the sign-off passed on the first layout. The floorplan was
chosen before it on trial placements of the flow scripts: two banks laid
along the north edge left the router no access point for their horizontal
M4 pin edges, and banks only mirrored put the read data 165 um from the far
lane, so the banks stand upright in pairs and turned half round (the
specification, Floorplan of the derivative).

Sign-off
--------

``signoff run signoff/prs_engine_wide.toml --record`` on the layout of commit
9e57978 ended in ``SIGNOFF PASS prs_engine_wide: 29 passed``, and wrote the
derivative's row of ``runs/signoff.csv`` (commit 5cc82d3)::

    figures: bench_transform_cycles=5210 bench_occasion_cycles=13075 synth_cells=50804 die_area_um2=27630
    core_area_um2=26902 cell_area_um2=8348.5 wire_length_um=3.8862e+05 power_mw=36.986 period_ns=0.8138
    setup_slack_ns=0.021122 hold_slack_ns=0.012239 timed_endpoints=45811 exceptions=21 excepted_endpoints=2404
    max_delays_ns=0.8138

Its four faults were caught (``faults 4 of 4 items passed``): the reset
removed in the copy and in the routed netlist, the output buffer's valid flag
left unreset, which only the clock gate enable run sees, and a word written
in parts (``wide/faults/partial_word.patch``, the write pairing register
keeping the second butterfly's slots from the word before), which the
derivative's transform unit bench fails. The release fault of the core grown
by 2 % each way was run by hand in a separate clone and gave ``FAIL
utilization: starting utilization 44.75%, planned 47% +/- 1``. The mutants
check caught 29 of 30 drawn over all modules and 19 of 20 in control logic.
Of the 30 mutants drawn in the units that the wide banks change, 27 were
caught, one was proved to change no output and two were set aside by the
check's rule for RAM pins, and none survived. The two survivors are the
block's known ones in ``cal_loop`` (the README, Open items).

Figures beside the revision
---------------------------

The revision's figures are those of its release sign-off in the clean run of
Release 1.5, and the derivative's those of its sign-off above, ``make
wide-layout-signoff``'s checks on the same layout and the power split.

===================================  ========================  ========================
Figure                               Revision                  Derivative
===================================  ========================  ========================
banks                                8 of 256x64               4 of 256x128
setup, func, SS / TT / FF (ps)       +22.6 / +229.9 / +277.9   +21.1 / +179.1 / +241.7
hold, both modes, SS / TT / FF (ps)  +30.5 / +20.8 / +12.8     +30.5 / +18.0 / +12.2
setup, shift, SS / TT / FF (ps)      +503.3 / +610.2 / +667.6  +488.2 / +595.8 / +652.1
``clk_core`` skew, SS / FF           15.2 / 13.7 ps            19.7 / 16.0 ps
banks ahead of the registers, SS     48.1 to 60.2 ps           69.6 to 76.6 ps
banks ahead of the registers, FF     24.0 to 32.9 ps           37.7 to 43.3 ps
synthesized cells                    49,564                    50,804
standard cells placed, no spares     56,049                    57,334
registers and clock gates            8,614 and 43              8,932 and 31
cell area (um²)                      8,148.53                  8,348.52
die (um²)                            27,410                    27,630
starting utilization, LEF areas      46.8%                     47.0%
SLVT share                           8.65%                     9.58%
power on the workload, TT            40.69 mW (1,316.2 nJ)     36.99 mW (1,197.4 nJ)
workload run                         32,345 ns                 32,375 ns
static IR drop, VDD / VSS            1.16% / 1.37%             1.06% / 0.83%
signal wire (um)                     372,893                   388,616
transform cycles, LANES 2            5,210                     5,210
bank read to bank write, LANES 1-4   10 / 9 / 10 / 9 edges     10 / 10 / 10 / 9 edges
===================================  ========================  ========================

Skew and the banks' offsets come from the project's clock check on the routed
layout (``make wide-check-clocks-final``), and the bank read-to-write edges
from ``make wide-check-targets``, whose transform bench runs the
derivative's own transform RTL. The starting utilization by Liberty areas is
46.57 %. The workload runs 30 ns longer, because ingest merges more part
words at the hop edges.

The split by class, in mW, with the revision's from the record of Release
1.4:

==================  ========  ==========
Class, mW           Revision  Derivative
==================  ========  ==========
registers           3.44      3.59
clock tree          1.38      1.43
clock gates         0.15      0.09
logic               2.54      2.46
hold buffers        0.17      0.16
repair buffers      0.49      0.43
banks, Liberty      8.52      4.84
banks, assumed      24.00     24.00
total               40.69     36.99
==================  ========  ==========

==========================================  ========  ==========
Unit, all classes but the banks' own, mW    Revision  Derivative
==========================================  ========  ==========
lanes                                       3.26      3.48
bank network                                1.56      1.28
cells at the bank inputs                    0.35      0.26
derotator                                   0.73      0.81
search                                      0.49      0.57
transform control                           0.48      0.42
shared clock trunk                          0.36      0.35
ingest                                      0.23      0.31
estimator                                   0.20      0.21
output                                      0.16      0.19
others (gates, control, loop, regs)         0.35      0.28
==========================================  ========  ==========

Of the banks' 4.84 mW, 0.52 mW is leakage. The banks assumed at 6 mW each
draw the block's 24 mW, as the limits state. The lanes draw a little more for
the slot selection at their inputs, and the network less for its halved
gates.

What the wide banks cost and save
---------------------------------

The four wide banks save 3.68 mW of the banks' Liberty power, and the
workload draws 3.71 mW less than on the revision, 36.99 against 40.69 mW, or
1,197.4 nJ against 1,316.2 nJ for the same stimulus. They take the same 5,618 um² as the eight narrow ones, and
their pins on one long edge set the floorplan: two upright pairs at the north
edge, with the longest read data path 134.5 um. They cost 318 registers and
1,240 cells, a 4:1 slot selection at each lane input and one more read-to-
write edge at ``LANES`` 2, which leaves no edge there for a register stage in
a lane. The die grew by 219 um² to 27,630, under its goal of 28,800. The 12
fewer clock gates come with the four fewer banks.

Worst paths
-----------

``make wide-report-paths`` reported these ends, one path each, from the
routed database with its parasitics (setup at SS, hold at FF, in ps). Its
setup slack reads about 6 ps below the sign-off's, which extracts afresh.

::

    func setup, SS
    u_derotator.held_sine[2]                       -> u_derotator.imag_by_sine[28]                14.9
    u_transform.g_lane[1].u_twiddle.twiddle_real[10] -> u_transform.g_lane[1].u_lane.ir_high[21]  16.4
    u_derotator.held_sine[2]                       -> u_derotator.imag_by_sine[19]                17.8
    u_derotator.held_sine[2]                       -> u_derotator.imag_by_sine[27]                17.8
    u_derotator.held_sine[2]                       -> u_derotator.imag_by_sine[26]                18.1
    func hold, FF
    u_derotator.held_sine[6]                       -> u_derotator.held_sine[11]                   12.3
    u_transform.g_lane[1].u_lane.diff_real[8]      -> u_transform.g_lane[1].u_lane.diff_real[9]   12.6
    u_transform.u_control.lane_slot[1]             -> u_transform.u_network.read_words[90]        12.8
    u_transform.g_lane[0].u_twiddle.twiddle_real[8] -> u_transform.g_lane[0].u_lane.product_ri[12] 13.2
    u_estimator.a_real[2]                          -> u_estimator.a_real[4]                       13.2
    shift setup, SS
    u_ingest.failed                                -> u_regs.report[50]                          484.5
    u_search.peak_index[10]                        -> u_regs.report[26]                          526.5
    u_regs.hop_start[12]                           -> u_config_crossing.cfg_hop_start[12]        527.2
    u_regs.hop_start[2]                            -> u_config_crossing.cfg_hop_start[2]         530.9
    u_regs.hop_start[10]                           -> u_config_crossing.cfg_hop_start[10]        533.2
    shift hold, FF
    the same five paths as in func, 12.3 to 13.2

Setup is bound by the derotator's and the lanes' products, as in the
revision. The lanes' new slot selection is not among the worst setup paths.
No clock gate enable is among the five worst of either mode: the worst start
at the core reset synchronizer, +235.3 ps at bank 0's data gate, and the bank
gates' from the network's ``bank_ce`` have +266.2 ps.

Clock gates
-----------

The routed netlist has 31 clock gates, the revision's 43 less four bank gates
and eight address and data gates: 20 ``ICGx8DC``, 3 ``ICGx6p67DC``, 1
``ICGx4``, 4 ``ICGx3`` and 1 ``ICGx2`` in SLVT, and 1 ``ICGx8DC`` and 1
``ICGx3`` in LVT, as the clock tree builder sized them. The clock gate enable
run read all 31 enables known after reset (``GATE-ENABLES PASS: 31 of 31``).

Layout
------

.. image:: wide_routed.png

The routed derivative (``runs/wide_routed.png``, ``make
wide-picture-routed``), with banks 0 and 1 at the west end and banks 2 and 3
at the east end of the north edge, each pair around its 20 um channel.

Open and unchecked
------------------

* The plan's rule to fix in the RTL a path that misses before repair by more
  than about 5 % of the period was not applied to the CORDIC's adder chain
  (-172.1 ps before repair), which lies in RTL that the derivative does not
  change and which repair closed.
* At ``LANES`` 2 the schedule takes 10 bank read-to-write edges where the
  block takes 9, so a register stage in a lane would need one more edge than
  the limit allows there.
* The output still reads each pair of words four times, once for each of the
  four output words that they hold, so its bank accesses are the block's.
* The estimator reads both sets for every shared tone, as in the block,
  though a word now holds four tones.
* No proof compares the derivative's RTL with the revision's. Every changed
  unit has a unit bench against the reference model in Verilator and the
  four-state simulator, the locked testbench passes on the copy at
  ``LANES`` 2 and its short runs at 1, 3 and 4, and the search's lemmas are
  proved again on the new search (``make wide-lemmas``, ``wide/formal/``).
* The map and schedule check models the units other than the transform by
  their access order, not cycle by cycle; the transform unit bench checks the
  transform's edges cycle by cycle.
* The estimates of the block hold for the derivative: the assumed bumps, the
  banks' typical-only timing and their power, activity without glitches, and
  the sign-off's DRC on a share of the die's windows.
