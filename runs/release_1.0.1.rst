Release 1.0.1
=============

Release 1.0.1 is commit b3c8bcb. It times the scan enable in the shift
mode, builds the scan enable as a tree of its own, adds spare cells, writes
timing models of both modes and reads them back in a small top, and makes
the benches compare with ``!==``. The RTL is unchanged from Release 1.0.

``make signoff`` ran in a fresh clone of b3c8bcb, with an empty build folder
and the locked limits beside it. It rebuilt synthesis and every stage of the
layout to the GDS, ran the project's own checks (``check-scan-enable`` and
``report-paths`` among them), wrote the views of both modes and read them
back (``check: 108 passed, 0 failed``), and then ran
``signoff run signoff/prs_engine.toml --release``. The whole run took
20 min 39 s of wall time. The sign-off ended as follows (the other checks,
all passed, are left out).

::

    signoff run signoff/prs_engine.toml --release
    PASS  crossings    9 of 9 items passed, 149 s
    PASS  bench        16 of 16 items passed, 161 s
    PASS  electrical   13 of 13 items passed, 344 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  drc          3 of 3 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  clocks       16 of 16 items passed, 685 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 170 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run with ``runs/signoff.csv``, which a run of
the same layout with ``--record`` had written at b3c8bcb. The ten planted
faults were each caught, the scan flop fault now by its length-free line
(``SCAN COUNT FAIL: one flop fewer shifted than stitched``). The test
command, ``make ci``, passed in a clean clone of b3c8bcb with HOME unset in
11 min 37 s (``ci: 11 of 11 steps passed``).

What changed
------------

The shift mode leaves ``scan_en`` free, with its input delays from the
tester against both clocks, so the sign-off times its tree and the capture
paths at 10 ns. The functional mode keeps it at 0. Freeing it made the
core reset's path into its synchronizer live in the shift mode, so that
crossing is now listed for both modes.

The flow finds the SE pins of the scan flops and clock gates and the gates
on ``scan_out``, removes the buffers that placement had put on ``scan_en``,
and builds a tree by splitting the loads by location, at most 16 a net. The
tree is dont_touch, because setup repair had taken out buffers that it found
idle under the functional case analysis and loaded the others with up to 60
pins. Hold repair frees ``scan_en`` without port delays, because against the
functional clocks of unlike periods a port delay was judged at edges that the
tester never uses (8,792 ends padded with 1,774 buffers in the first try).
After the clock tree the same session times the shift mode and delays the
root until the scan enable meets hold. It met with 116.6 ps to spare, so no
delay was added. ``make check-scan-enable`` reported on the routed block:

::

    check: scan_en reaches 8587 pins (8575 SE pins, 12 scan_out gates) through 575 buffers, at most 4 deep
    check: slow corner insertion from the port 280.0 to 412.3 ps
    check: fast corner insertion from the port 157.1 to 243.5 ps
    check: slow corner, scan_en against clk_fab, worst hold slack 108.32 ps at u_transform.g_lane[1].u_lane.upper_3[5]$_DFF_P_
    check: fast corner, scan_en against clk_fab, worst hold slack 51.41 ps at u_transform.g_lane[1].u_lane.upper_3[5]$_DFF_P_
    check: fast corner, scan_en against clk_core, worst setup slack 7044.71 ps at u_network_gate.u_icg
    check: worst slew at the SE pins 141.3 ps

The same check on the Release 1.0 database failed, as it must: the tree
there held inverters and left SE pins off its buffers
(``check: FAIL scan_en reaches rebuffer1/A of a INVx4_ASAP7_75t_R``).

Twenty-four groups of fifteen spare cells stand on a 6 by 4 grid over the
core (``doc/integration.rst``, Spare cells). They add 360 cells and
49.3 um², and the placed utilization reads 50.6% without them and 50.8%
with them (``make check-placed``).

The banks 4 and 5 came out 37 ps ahead of the registers at SS on the first
build of this layout, under the window's floor of 40 ps. The feeds are now
sized for the window's middle, and the banks landed 50 to 68 ps ahead.

Targets
-------

Slack is the sign-off's, in ps.

=======================================  ==================================  =================================
Target                                   Release 1.0.1                       Release 1.0
=======================================  ==================================  =================================
clk_core 813.8 ps, setup at SS           +15.4 (TT +225.8, FF +270.0)        +29.7 (TT +235.3, FF +281.3)
hold, func and shift                     +30.3 SS, +19.0 TT, +11.9 FF        +31.5 SS, +18.9 TT, +12.2 FF
shift setup at 100 MHz                   +472.1 SS, +588.7 TT, +654.1 FF     +474.1 SS, +590.5 TT, +655.2 FF
stream ports, 325 ps budgets             met, port skew 6.9 ps (limit 40.7)  met, port skew 7.8 ps
die area, goal at most 27,411 um²        27,410.3 um²                        27,410.3 um²
transform at two lanes, 5,800 cycles     5,210 cycles                        5,210 cycles
SLVT share, at most 32%                  6.18%                               8.08%
static IR drop, 2.5% a rail              1.17% VDD, 1.39% VSS                1.17% VDD, 1.39% VSS
synthesized cells, about 50,000          50,814 (50,806 by the sign-off)     the same
placed cells, without the spares         57,277                              56,742
power on the workload                    43.25 mW at TT                      43.19 mW
coverage, lines and branches             99.5%, 99.5%                        99.5%, 99.5%
mutants, all and control                 29 of 30, 17 of 20                  29 of 30, 17 of 20
=======================================  ==================================  =================================

What limits the block
---------------------

The sign-off's timing reports give the five worst ends of each path group.
At SS the functional mode's setup is set by the single-cycle multipliers of
the derotator, the offset estimator and the butterfly lanes, all within
2 ps of each other.

======  =========================================  ==========================================
Slack   Start                                      End
======  =========================================  ==========================================
+15.4   ``u_derotator.held_sine[4]``               ``u_derotator.real_by_sine[28]``
+16.3   ``u_derotator.held_sine[4]``               ``u_derotator.imag_by_sine[28]``
+16.6   ``u_derotator.sample_imag[5]``             ``u_derotator.imag_by_cosine[26]``
+17.0   ``u_estimator.factor_real[2]``             ``u_estimator.by_factor_real[23]``
+17.4   ``u_transform.g_lane[0].u_twiddle.``       ``u_transform.g_lane[0].u_lane.``
        ``twiddle_imag[9]``                        ``ii_high[23]``
======  =========================================  ==========================================

The fabric's worst setup ends are AHB inputs into the read data register
(+468.4 ps, ``ahb_haddr[4]`` to ``u_regs.ahb_hrdata[8]``), and the worst
bounded crossings the configuration fields (+472.1 ps, ``u_regs.hop_start[43]``
to ``u_config_crossing.cfg_hop_start[43]``). In the shift mode the worst
setup ends are those same crossings (+472.1 ps at SS), then ``scan_en``
through the gate on ``scan_out[11]`` (+4.29 ns); every flop-to-flop path has
nearly the whole 10 ns.

Hold at FF is the same in both modes, because the SI pins are timed in
either. The worst ends are shift paths between neighbours of a chain whose
flops are SLVT, which hold repair padded to its 10 ps margin.

======  =========================================  ==========================================
Slack   Start                                      End
======  =========================================  ==========================================
+11.9   ``u_derotator.held_sine[3]``               ``u_derotator.held_sine[2]`` (SI)
+12.0   ``u_derotator.held_sine[4]``               ``u_derotator.held_sine[7]`` (SI)
+12.1   ``u_transform.g_lane[0].u_twiddle.``       ``u_transform.g_lane[0].u_twiddle.``
        ``twiddle_imag[3]``                        ``twiddle_imag[4]`` (SI)
+12.2   ``u_derotator.held_sine[1]``               ``u_derotator.held_sine[3]`` (SI)
+12.5   ``u_estimator.b_second[6]``                ``u_estimator.b_second[15]`` (SI)
======  =========================================  ==========================================

The fabric's worst hold ends lie at +16.8 to +17.9 ps, also on chain 11's
shift paths inside ``u_regs``.

Setup margin costs area and leakage here, not RTL. The block holds only
6.18% SLVT cells against a ceiling of 32%, so a repair that may swap the
multipliers' cones to SLVT has room. Useful skew on the capture registers'
leaf nets after the tree could lend these paths time from the stages after
them, where those have slack; that was not measured. Neither was tried,
because the margin of +15.4 ps is met, and the setup figure moved by about
14 ps between Release 1.0 and this layout with no change to the
multipliers, which shows how much of it is placement noise. The flow's own
``make report-paths``, on its final extraction, reads the same ends 5 to 9 ps
lower than the sign-off.

Views
-----

``make views`` wrote these files into ``build/prs_engine/views/``, and
``make check-views`` read them back (``runs/handoff.rst``).

============================  ============
File                          Bytes
============================  ============
``prs_engine.gds``            80,585,710
``prs_engine.lef``            37,737
``prs_engine.v``              11,521,213
``prs_engine_pg.v``           15,543,733
``prs_engine_func_ss.lib``    533,711
``prs_engine_func_tt.lib``    526,769
``prs_engine_func_ff.lib``    537,722
``prs_engine_shift_ss.lib``   591,176
``prs_engine_shift_tt.lib``   580,953
``prs_engine_shift_ff.lib``   591,453
``prs_engine_ss.spef``        44,206,516
``prs_engine_ff.spef``        44,206,516
``prs_engine_func_ss.sdc``    7,453
``prs_engine_func_tt.sdc``    7,449
``prs_engine_func_ff.sdc``    7,449
``prs_engine_shift_ss.sdc``   7,022
``prs_engine_shift_tt.sdc``   7,017
``prs_engine_shift_ff.sdc``   7,017
``prs_engine_pins.csv``       15,573
============================  ============

Not run
-------

* The drop figures rest on the assumed bump array of the sign-off
  configuration, and every bank figure on the banks' typical-only view with
  a 10% derate.
* The sign-off's DRC and LVS are those of Release 1.0: a sample of the
  windows, and metal traced to the cells' pins without device extraction.
  The kit has no antenna rules.
* Capture is timed at 10 ns but not simulated, and no test patterns were
  made. No spare cell has been used yet.
* No top has read the views beyond the small top of ``make check-views``.
