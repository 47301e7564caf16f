Release 1.4
===========

Release 1.4 adds ``prs_engine_lp``, a low-power revision of the block. It is
the block with both of its changes, laid out anew from RTL on the block's
outline and pins, with 28 more clock gates. The released block, its two
changes and the four-lane derivative are unchanged. The specification's
section Low-power revision holds the power budget and the levers, and the
integration notes give what differs for the engineer who places it.

Clean run
---------

``make signoff`` ran from a clean clone of commit ba1751d, with ``build/`` a
new, empty folder, in 90 min 41.6 s of wall time, and ended with exit status
0. Each of its five sign-offs ran under the release bars:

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

Each record check passed (17 of 17 items each), so the run reproduced the
committed rows of ``runs/signoff.csv`` for all five, the revision's 40.69 mW
among them. The views read back with ``check: 108 passed, 0 failed`` five
times. The fabric reset entry bench passed on the metal-only change's final
netlist and on the derivative's and the revision's copies, the four-state
reset run passed five times, the scan shift ten times, and the revision's
routed netlist was proved equal to its copy's RTL. The revision's sign-off
ran its four faults (``faults 4 of 4 items passed``): the reset removed in
its copy and in its routed netlist, the shrunk core and the clock gate whose
test enable is tied low. Run by hand before, the shrunk core gave ``FAIL
utilization: starting utilization 48.30%`` and the tied gate stopped chains
3 and 4 in the scan shift (``SCAN FAIL: 2 chains``).

Power before and after
----------------------

Both splits come from the sign-off's power check on the whole workload
(``test=workload``, 32,345 ns) at TT, split by ``scripts/power_split.py``
(``make lp-power-split``). "Before" is Release 1.3's change (``signoff run
signoff/prs_engine_metal.toml --only power``, 43.40 mW, on a build of
commit 6f13133). "After" is the revision's sign-off at commit 38be1e0
(``signoff run signoff/prs_engine_lp.toml --record``, 40.69 mW).

==================  ======  ======  ======
Class, mW           Before  After   Change
==================  ======  ======  ======
registers           4.96    3.44    -1.52
clock tree          2.02    1.38    -0.64
clock gates         0.10    0.15    +0.05
logic               2.73    2.54    -0.19
hold buffers        0.50    0.17    -0.34
repair buffers      0.58    0.49    -0.09
banks, Liberty      8.51    8.52    +0.02
banks, assumed      24.00   24.00
total               43.40   40.69   -2.71
==================  ======  ======  ======

========================================  ======  ======  ======
Unit, all classes but the banks' own, mW  Before  After   Change
========================================  ======  ======  ======
lanes                                     3.27    3.26    -0.01
bank network                              2.68    1.56    -1.12
cells at the bank inputs                  0.84    0.35    -0.49
derotator                                 0.85    0.73    -0.13
search                                    0.56    0.49    -0.07
AHB registers                             0.51    0.06    -0.45
transform control                         0.50    0.48    -0.02
configuration crossing                    0.38    0.03    -0.34
shared clock trunk                        0.38    0.36    -0.02
ingest                                    0.25    0.23    -0.01
output                                    0.23    0.16    -0.07
estimator                                 0.21    0.20    -0.01
others (gates, control, loop, resets)     0.25    0.26    +0.01
========================================  ======  ======  ======

"Cells at the bank inputs" are the hold buffers, logic and clock buffers
that feed only the banks, mostly hold buffers on the write data. The workload
takes 1,316.2 nJ against 1,403.9 nJ.

Levers and what they bought
---------------------------

Each lever is one group of gates in ``lp/clock_gates.patch``, in a unit of
its own, so the change of that unit's row measures it. The levers were
measured on the routed trial builds with the sign-off's power check, not at
placement: the whole flow takes about three minutes to the GDS and the power
check six, and placement has no activity of its own.

=========================================  ========  ==========  =========================================
Lever                                      Budget    Bought      Where
=========================================  ========  ==========  =========================================
bank write data and address gates          1.2       1.61        network 1.12, bank inputs 0.49
AHB report and configuration gates         0.45      0.45        AHB registers
configuration copy gate                    0.34      0.34        configuration crossing
output FIFO entry gates                    0.05      0.07        output
search neighbour tap gate                  0.03      0.07        search, with the layout's own change
total of the gated units                   2.1       2.54
=========================================  ========  ==========  =========================================

The bank lever bought more than its budget because the write data now holds
between writes, where it went to zero before. The bank inputs' hold buffers
and the banks' wires then toggle only on writes, and the network's register
power fell from 1.44 to 0.54 mW. The rest of the 2.71 mW comes with the new layout, whose synthesis has 1,698
cells fewer, most of them the hold multiplexers that the gates replace. The
derotator draws 0.13 mW less in its logic and repair buffers, which no lever
touched; that change was not traced. The 28 new gates cost
0.05 mW of their own, mostly because the clock tree builder sized 26 of the 43 gates up to
``ICGx8DC`` in SLVT.

The clock tree, sizing and threshold levers of the plan were not tried. The
gates alone reached 40.69 mW against the limit of 41.5 mW and the aim of
41.0 mW, and the clock checks' skew and bank windows hold as they are.

Trials
------

===========  ========  ===============================================  ===========================
Commit       Power     Result                                           Next
===========  ========  ===============================================  ===========================
f05249b      40.68 mW  banks 0 and 1 clocked 37.5 and 33.4 ps ahead of  the derivative's stronger
                       the registers at SS, under the window's 40 ps    bank trunk and feeds
0696bf5      40.69 mW  every check passes, ``SIGNOFF PASS``             recorded at 38be1e0
===========  ========  ===============================================  ===========================

The first trial's global routes put banks 0 and 1, the west pair, only 42.8
and 39.0 ps ahead with the fastest feed of the block's list, so no feed could
reach the aim of 60 ps. With ``BUFx16f`` as trunk and ``BUFx6f`` as the first
feed, as in the derivative, the global routes put every bank 54 to 65 ps
ahead, and the extracted tree 48.1 to 60.2 ps at SS and 24.0 to 32.9 ps at
FF. Commit 38be1e0 added the revision's own checks and faults, and changed
no input of the layout.

Figures beside the block
------------------------

The block's figures are Release 1.3's (README, from the clean run at
30fa69a), the revision's those of its sign-off at 38be1e0 and of ``make
lp-layout-signoff`` on the same layout.

===================================  ========================  ========================
Figure                               Block, Release 1.3        Revision
===================================  ========================  ========================
setup, func, SS / TT / FF (ps)       +14.6 at SS               +22.6 / +229.9 / +277.9
hold, both modes, SS / TT / FF (ps)  +28.8 / - / +10.9         +30.5 / +20.8 / +12.8
setup, shift, SS / TT / FF (ps)      +432.7 at SS              +503.3 / +610.2 / +667.6
``clk_core`` mean from the pin, SS     229.9 ps                  202.9 ps
``clk_fab`` mean from the pin, SS      101.7 ps                  118.7 ps
``clk_core`` skew, SS / FF             20.4 / 16.2 ps            15.2 / 13.7 ps
``clk_fab`` skew, SS / FF              3.3 / 2.7 ps              3.5 / 2.6 ps
banks ahead of the registers, SS       50.7 to 68.8 ps           48.1 to 60.2 ps
banks ahead of the registers, FF       32.0 to 40.8 ps           24.0 to 32.9 ps
synthesized cells                    51,262                    49,564
standard cells placed, no spares     58,950                    56,049
registers and clock gates            8,614 and 15              8,614 and 43
cell area (um²)                      8,385.96                  8,148.53
starting utilization, LEF areas      47.0%                     46.8%
SLVT share                           8.8%                      8.65%
power on the workload, TT            43.40 mW (1,403.9 nJ)     40.69 mW (1,316.2 nJ)
static IR drop, VDD / VSS            1.17% / 1.39%             1.16% / 1.37%
signal wire (um)                     393,467                   372,893
===================================  ========================  ========================

The means are from the views' read-back, counted from the clock pin
(integration notes, Clocks). Skew and the banks' offsets come from the
project's clock check on the routed layout (``make metal-checks`` for the
block, ``make lp-check-clocks-final`` for the revision). The starting utilization by Liberty areas is 46.36%, under
the revision's ceiling of 47% on the block's outline.

Worst paths
-----------

``make lp-report-paths`` reported these ends, one path each, from the routed
database with its parasitics (setup at SS, hold at FF, in ps). Its slack
differs from the sign-off's by a few ps.

::

    func setup, SS
    u_search.data_word[34]          -> u_search.square_high_i[20]         17.4
    u_derotator.sample_imag[3]      -> u_derotator.imag_by_cosine[23]     19.0
    u_estimator.pair_first[1]       -> u_estimator.by_factor_real[27]     19.7
    u_search.data_word[40]          -> u_search.square_high_i[26]         19.7
    u_search.data_word[55]          -> u_search.square_high_q[29]         20.0
    func hold, FF
    u_output.m_axis_tdata[48]       -> u_output.skid_data[46]/SI          12.9
    u_derotator.sample_imag[9]      -> u_derotator.stage6_sample[25]/SI   13.0
    u_ingest.s_axis_tready          -> u_ingest.port_open/SI              13.0
    u_output.m_axis_tdata[10]       -> u_output.m_axis_tdata[0]/SI        13.1
    u_output.m_axis_tdata[1]        -> u_output.m_axis_tdata[2]/SI        13.4
    shift setup, SS
    fab_rst_n                       -> u_report_crossing.u_fab_reset_sync.first_stage   495.8
    fab_rst_n                       -> u_config_crossing.u_fab_reset_sync.first_stage   495.8
    u_transform.u_control.transform_cycles[13] -> u_regs.report[61]      527.9
    u_cal_loop.state_phase[16]      -> u_regs.report[336]                 528.9
    u_regs.hop_count[2]             -> u_config_crossing.cfg_hop_count[2] 532.0
    shift hold, FF
    the same five scan paths as in func, 12.9 to 13.4

No clock gate enable is among the five worst of either mode. The worst
enables at SS are those from the core reset synchronizer, +219.1 ps at the
estimator's unit gate, +228.8 ps at bank 4's gate and +239.6 ps at the first
bank write data gate. The new gates' enables come from registers one cycle
ahead, or from the core reset, so they have 200 ps or more at SS. The AHB
gates' worst enables start at ``rst_fab_n``, +701.3 and +819.1 ps.

Setup is bound by the search's squares of the data word and the derotator's
and estimator's products, as in the block. Margin there would come from a
register after the search's data word or a wider multiplier stage, each a
change of the RTL. Hold is bound by scan links within a unit, which hold
repair meets with 10 ps of margin.

Layout
------

.. image:: lp_routed.png

The routed revision (``runs/lp_routed.png``, ``make lp-picture-routed``).
The banks stand as in the block, and the router kept every signal net on M2
to M7.

Open and unchecked
------------------

* The levers were measured on routed builds, not at placement.
* The clock tree, sizing and threshold levers were not tried, and hold
  repair is the block's. The clock tree builder sized 26 of the 43 gates up to ``ICGx8DC``
  in SLVT, which a gate placement closer to its registers might avoid.
* The four-state reset run's bench reads the enables of the seven unit
  gates only, so the 28 new gates' enables are not checked there. Each of
  them also opens in reset, and the four-state run found every register at
  its reset value after reset.
* The clock gates' effect on the function is covered by the bench, the
  gate-level runs and the equivalence proofs of the sign-off and
  ``make lp-equiv-final``, whose reference is the revision's own RTL copy
  with the gates. No proof compares the revision's RTL with the block's.
