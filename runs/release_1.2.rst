Release 1.2
===========

Release 1.2 is commit d282eb4. It adds ``prs_engine_x4``, the four-lane
derivative of the block, for a part that needs the transform in about half
the time. The derivative is a copy of Release 1.1's patched design with its
own top and ``LANES`` = 4 (``scripts/derive_copy.py``). It runs through the
block's flow scripts with the settings of ``flow/prs_engine_x4.mk``, on the
outline that the specification derives (Four-lane derivative), and is signed
off with ``signoff/prs_engine_x4.toml``, whose goals hold the transform to
2,900 cycles and the die to 31,600 um². ``make x4-TARGET`` runs any target of
the flow for the derivative, and ``make signoff`` runs it after the block and
the functional change. The block's layout and Release 1.1's change are
unchanged.

``make signoff`` ran in a fresh clone of d282eb4, with an empty build folder
and the locked limits beside it. It rebuilt and signed off the released
layout and the functional change as in Release 1.1, then made the
derivative's copy, synthesized it, took it through every stage of the layout
to the GDS, ran the project's checks on it, wrote the views and read them back
(``check: 108 passed, 0 failed``), and signed it off under the release bars.
Each of the three sign-offs ended in ``SIGNOFF PASS``, and the whole run took
50 min 59 s of wall time.

::

    signoff run signoff/prs_engine.toml --release
    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/prs_engine_eco.toml --release
    PASS  frozen       6 of 6 items passed, 154 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/prs_engine_x4.toml --release
    PASS  size         2 of 2 items passed, 35 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  slack        36 of 36 items passed, 293 s
    PASS  gatesim      24 of 24 items passed, 464 s
    PASS  drc          3 of 3 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  clocks       16 of 16 items passed, 675 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The change's sign-off now also ran its planted fault (a removed cell left out
of the frozen exceptions) and caught it. The derivative has no fault of its
own: its checks are the block's scripts, whose faults the block's sign-off
plants.

The figures below come from the derivative's first complete run, at commit
ee37634, whose sign-off without the release bars passed every check but the
record, for want of a row of the derivative in ``runs/signoff.csv``. The row
was then written with ``--record`` from that run and committed. The clean run
of d282eb4 reproduced the first run exactly: the same final DEF, the same
sign-off figures and the same lines from the clock, scan enable and placement
checks.

The bench ran the twelve testbench runs on the four-lane copy against its
cases. The equivalence check proved all 10,551 registers' next states of the
layout equal to the synthesized netlist. The rtl check left 1,037 of 32,339
compare points to 20,000 random cycles, against 686 of 26,552 in the
functional change's sign-off in the same build. The mutants check caught 29
of 30 and 17 of 20, and its survivors were of the same kinds as in that
sign-off (the calibration loop's IDLE match, the report crossing's raise and
the occasion control's ``output_active``). The goals held:

=================  ========  ========
Goal               Value     Bound
=================  ========  ========
transform cycles   2,650     2,900
die area (um²)     31,599.5  31,600
=================  ========  ========

The project's own checks on the routed derivative all passed:

::

    check: clk_core slow  9822 registers, insertion 242.5 ps (237.1 to 248.1), skew 11.1 ps
    check: clk_core fast  9822 registers, insertion 145.0 ps (140.7 to 149.1), skew 8.4 ps
    check: clock trees clean
    check: scan_en reaches 10570 pins (10558 SE pins, 12 scan_out gates) through 707 buffers, at most 4 deep
    check: scan enable tree clean
    scan: PASS on build/prs_engine_x4/final.v in the verilator run after 84 s
    scan: PASS on build/prs_engine_x4/final.v in the four-state run after 2 s
    PASS slvt: SLVT share 8.49% of 72083 cells, limit 32%
    PASS latency_lanes4: LANES 4: worst bank read to bank write 9 cycles over 4 cases, limit 10
    PASS transform_lanes4: LANES 4: transform 2650 cycles, bound 2900

Figures
-------

Slack is the sign-off's, in ps. The block's figures are those of Release 1.1
(``runs/release_1.1.rst``, ``doc/integration.rst``), except the placed
utilization, which no check reports after the change and is that of Release
1.0.1's placement.

====================================  ================================  ================================
Figure                                Derivative                        Block, Release 1.1
====================================  ================================  ================================
synthesized cells (sign-off count)    64,670                            51,297
placed cells, without the spares      72,083                            58,950
registers                             10,543                            8,614
die (um)                              217.134 x 145.530                 202.23 x 135.54
die area (um²)                        31,599.5                          27,410.3
utilization, start and placed         47.0%, 50.7%                      47.0%, 50.6%
setup, func, SS / TT / FF             +23.7 / +216.9 / +268.4           +14.6 / +226.2 / +270.0
hold, func and shift, SS / TT / FF    +30.6 / +18.1 / +12.1             +28.8 / +19.0 / +10.9
setup, shift, SS / TT / FF            +449.2 / +568.7 / +636.1          +469.0 / +586.9 / +653.0
``clk_core`` insertion, skew, SS      242.5, 11.1 ps                    264.2, 20.4 ps
``clk_core`` insertion, skew, FF      145.0, 8.4 ps                     154.4, 16.2 ps
``clk_fab`` insertion, skew, SS       141.2, 8.8 ps                     126.1, 3.3 ps
``clk_fab`` insertion, skew, FF       81.4, 6.4 ps                      73.6, 2.7 ps
banks ahead of the registers, SS      40.7 to 53.5 ps                   50.7 to 68.8 ps
banks ahead of the registers, FF      20.5 to 34.4 ps                   32.0 to 40.8 ps
SLVT share, at most 32%               8.49%                             8.83%
static IR drop, VDD and VSS           0.85%, 1.34%                      1.17%, 1.39%
power on the workload, TT             46.57 mW (1,215 nJ)               43.40 mW (1,404 nJ)
signal wire (um)                      466,025                           393,327
transform cycles                      2,650 (bound 2,900)               5,210 (bound 5,800)
bank read to bank write               9 cycles                          9 cycles
scan chains                           10 of 893, 1 of 892, 1 of 721     6 of 718, 5 of 717, 1 of 721
====================================  ================================  ================================

The clock insertion, skew and bank figures come from ``make
x4-check-clocks-final``, the SLVT share and the bank read to bank write
latency from ``make x4-check-targets``, and the placed utilization from
``make x4-check-placed``. The derivative's IR figures rest on five columns of
VDD bumps where the block has three, because the die is wider
(``doc/integration.rst``, Four-lane derivative). Its workload run is 26,095 ns
against 32,345 ns, because each transform takes about half the cycles.

The skew of ``clk_core`` is lower than the block's at both corners and that of
``clk_fab`` higher, and the banks came out closer to the registers. The tree
aims each bank's clock feed at 60 ps ahead at SS. On the clock tree stage's
own estimate the feeds it chose put the banks 48.3 to 78.1 ps ahead at SS,
with bank 6 at 19.0 ps at FF. Routed, banks 0 and 6 stand 40.7 and 42.2 ps
ahead, within 2.2 ps of the window's floor of 40 ps, and bank 0 is 20.5 ps
ahead at FF against a floor of 20 ps.

What limits the derivative
--------------------------

The tables give the five worst ends of each mode from the flow's own ``make
x4-report-paths``, on its final extraction. It reads the worst setup end at
SS 6.2 ps lower than the sign-off (+17.5 against +23.7 ps), whose worst end
is ``u_derotator.sample_imag[0]`` to ``u_derotator.imag_by_cosine[22]``, and
the worst hold end at FF 0.1 ps higher (+12.2 against +12.1 ps).

In the functional mode at SS the setup is set by the single-cycle
multipliers of the offset estimator, the derotator and the butterfly lanes,
all within 1.4 ps of each other, as in the block. The two extra lanes did
not change which paths set it.

======  =========================================  ==========================================
Slack   Start                                      End
======  =========================================  ==========================================
+17.5   ``u_estimator.b_second[1]``                ``u_estimator.tone_product_b[22]``
+18.0   ``u_derotator.sample_real[0]``             ``u_derotator.real_by_cosine[21]``
+18.1   ``u_derotator.held_cosine[1]``             ``u_derotator.imag_by_cosine[22]``
+18.7   ``u_transform.g_lane[0].u_twiddle.``       ``u_transform.g_lane[0].u_lane.``
        ``twiddle_imag[9]``                        ``ri_high[23]``
+18.9   ``u_derotator.held_sine[11]``              ``u_derotator.real_by_sine[29]``
======  =========================================  ==========================================

The derivative holds 8.49% SLVT cells against a ceiling of 32%, so a repair
that may swap these cones to SLVT has room, and useful skew on the capture
registers could lend them time from the stages after them. Neither was tried,
because the margin is met. The fabric's worst setup ends are AHB inputs into
the read data register (+472.8 ps, ``ahb_haddr[0]`` to
``u_regs.ahb_hrdata[5]``), which need nothing.

In the shift mode at SS the worst ends are the bounded crossings, which are
timed against their maximum delay of 813.8 ps and not against the 10 ns shift
clock.

======  =========================================  ==========================================
Slack   Start                                      End
======  =========================================  ==========================================
+444.3  ``fab_rst_n``                              ``u_config_crossing.u_fab_reset_sync.``
                                                   ``first_stage``
+486.2  ``u_regs.hop_start[10]``                   ``u_config_crossing.cfg_hop_start[10]``
+506.9  ``u_regs.hop_start[43]``                   ``u_config_crossing.cfg_hop_start[43]``
+506.9  ``u_regs.hop_start[41]``                   ``u_config_crossing.cfg_hop_start[41]``
+508.8  ``u_regs.hop_start[30]``                   ``u_config_crossing.cfg_hop_start[30]``
======  =========================================  ==========================================

The fabric reset's path spends most of its 317.6 ps in its fanout (a buffer
of 17 loads and an inverter of 48), so buffering it as a tree would buy
margin, and the configuration fields would gain from a shorter way between
``u_regs`` and the crossing. Neither is needed. Next come ``scan_en`` through
the gates on ``scan_out`` (+4.30 ns at ``scan_out[11]``), and every
flop-to-flop path has nearly the whole 10 ns.

Hold at FF is the same in both modes, because the SI pins are timed in
either. The worst ends are shift paths between neighbours of a chain, which
hold repair padded to its 10 ps margin.

======  =========================================  ==========================================
Slack   Start                                      End
======  =========================================  ==========================================
+12.2   ``u_cal_loop.pair[0]``                     ``u_cal_loop.pair[1]`` (SI)
+12.4   ``u_transform.g_lane[0].u_lane.``          ``u_transform.g_lane[0].u_lane.``
        ``sum_imag[1]``                            ``sum_real[2]`` (SI)
+12.4   ``u_estimator.a_real[6]``                  ``u_estimator.b_first[0]`` (SI)
+12.5   ``u_estimator.a_real[8]``                  ``u_estimator.b_first[4]`` (SI)
+12.5   ``u_transform.g_lane[1].u_twiddle.``       ``u_transform.g_lane[1].u_twiddle.``
        ``twiddle_real[2]``                        ``twiddle_real[4]`` (SI)
======  =========================================  ==========================================

A larger hold margin in the repair would buy more, at the cost of hold
buffers. The fabric's worst hold ends lie at +18.1 to +19.3 ps on chain 11, from ``scan_in[11]``
into ``u_regs.data_address[0]`` and between registers of ``u_regs``.

Power
-----

The sign-off's power check ran the workload case on the final netlist with
its extracted parasitics, in functional mode at TT.

============================================  ==========  ==========
Part                                          Derivative  Block
                                              (mW)        (mW)
============================================  ==========  ==========
clock tree (buffers and clock gates)          2.2         2.1
registers                                     5.7         5.0
combinational cells                           4.4         3.8
banks, from their Liberty view                10.3        8.5
banks, 3.0 mW added to each of the eight      24.0        24.0
total                                         46.6        43.4
============================================  ==========  ==========

The standard cells take 12.3 mW against 10.9 mW, and the banks' Liberty
power rises by 1.8 mW. Leakage is 1.12 mW, 1.03 mW of it in the banks. The
energy of the workload falls from 1,404 to 1,215 nJ, because the run is
6,250 ns shorter and the 24.0 mW added for the banks is drawn for less time.

Placed timing
-------------

Before routing, the detailed placement stage timed the derivative at SS with
the 5% OCV derates, the 25 ps setup uncertainty, the scan flops and the clock
gates, under ideal clocks and with the placement's estimate of the wires. Its
worst slack was +8.94 ps, from ``u_estimator.pair_first[0]`` to
``u_estimator.by_factor_real[30]`` through 23 gates (749.6 ps of arrival
against 758.6 ps required), with ``u_transform.g_lane[1].u_lane.ii_high[23]``
next at +9.74 ps. The block's layout in the same build read +12.01 ps there,
at ``u_estimator.by_factor_imag[30]``. The fabric's placed worst was +476.9 ps
(``ahb_haddr[1]`` to ``u_regs.ahb_hrdata[0]``), and that of the bounded
crossings +448.0 ps.

=========================================  ==========  ==============================================
Stage, clk_core setup at SS                Slack (ps)  Worst end
=========================================  ==========  ==============================================
detailed placement, ideal clocks           +8.9        ``u_estimator.by_factor_real[30]``
clock tree, before its repair              +3.0        ``u_transform.g_lane[1].u_lane.ii_high[23]``
routed, the flow's final extraction        +17.5       ``u_estimator.tone_product_b[22]``
routed, the sign-off                       +23.7       ``u_derotator.imag_by_cosine[22]``
=========================================  ==========  ==============================================

The repair after the clock tree resized 4,902 cells, 4,190 of them to another
threshold voltage, and its hold repair added 2,367 buffers in three passes.
The stage ended at +16.91 ps of setup and +10.03 ps of hold on its own
estimate.

Picture
-------

The routed derivative (``runs/x4_routed.png``), drawn from
``build/prs_engine_x4/final.def`` by ``make x4-picture-routed``, is below. The
banks keep the block's places on the west, north and east edges, and the four
lanes stand in a column in the west half, lane 0 in the south and lane 3 in
the north.

.. image:: x4_routed.png

Not run or open
---------------

* Banks 0 and 6 stand within 2.2 ps of the bank clock window's floor at SS,
  and bank 0 within 0.5 ps at FF. The window rests on the banks'
  typical-only view with a 10% derate. Every feed already has the fastest
  cell of its list, so the aim of 60 ps is out of reach on this outline. A
  trunk buffer of BUFx24 in place of BUFx12, tried at global route, moved
  the banks' estimate 1.5 ps further ahead at SS and 2 ps back at FF, so the
  derivative keeps the block's setting. Hold into the banks passes the
  sign-off at every corner.
* The estimates of the block hold for the derivative: the assumed bumps, the
  banks' timing and power, one set of extraction rules, DRC on 66 of the die's
  330 windows with 68,728 markers left out in 14 rules that the kit's own
  blocks break, LVS without device extraction and no antenna rules.
* Scan capture is timed at 10 ns but not simulated, and no test patterns
  were made. No spare cell was used.
* No top has read the derivative's views beyond the small top of their
  read-back.
