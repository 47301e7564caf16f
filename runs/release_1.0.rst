Release 1.0
===========

Release 1.0 is commit 452636d. ``make signoff`` ran in a fresh clone of
that commit, with an empty build folder and the locked limits beside it. It
rebuilt synthesis and every stage of the layout to the GDS, ran the
project's own checks, wrote the hand-off views and read them back, and then
ran ``signoff run signoff/prs_engine.toml --release``, which applies the
release bars and fails on any open item. The whole run took 25 min 23 s of wall
time. The sign-off ended as follows (the other nineteen checks, all passed,
are left out).

::

    signoff run signoff/prs_engine.toml --release
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  bench        16 of 16 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  drc          3 of 3 items passed, 813 s
    PASS  clocks       16 of 16 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 880 s
    PASS  ir           2 of 2 items passed, 942 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 209 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars ran the ten planted faults of the project's own checks
(four-state reset, scan shift, targets, floorplan, constraints and bank
clocks), and each was caught. The record check found every main figure
equal to ``runs/signoff.csv``, which already held the outline's figure
(``die_area_um2``, 27,410.3 um²), so no new record was written.

An earlier run of the same kind, at commit 4e87274 before the last
unit-bench checks of the mutant survivors, passed with the same figures.
The test command, ``make ci``, passed in a clean clone of 452636d with HOME
unset in 15 min 55 s (``ci: 11 of 11 steps passed``).

Targets
-------

Slack is the sign-off's, in ps. The bench figures come from the sign-off
bench and the lane figures from ``scripts/check_targets.py``.

=======================================  =====================================
Target                                   Release 1.0
=======================================  =====================================
clk_core 813.8 ps, setup at SS           +29.7 (TT +235.3, FF +281.3)
clk_fab 2.5 ns, setup at SS              +493.3
hold, func and shift                     +31.5 SS, +18.9 TT, +12.2 FF
shift setup at 100 MHz                   +474.1 SS, +590.5 TT, +655.2 FF
stream ports, 325 ps budgets             met, port skew 7.8 ps (limit 40.7)
AHB-Lite ports, 1.25 ns budgets          met, port skew 1.5 ps (limit 125)
die area, goal at most 27,411 um²        27,410.3 um² (202.23 by 135.54 um)
transform at two lanes, 5,800 cycles     5,210 cycles
transform at 1, 3, 4 lanes               10,330, 3,510, 2,650 cycles
bank read to bank write, at most 10      9 cycles at two lanes
SLVT share, at most 32%                  8.08%
starting utilization 47%                 46.58% from Liberty areas
static IR drop, 2.5% a rail              1.17% VDD, 1.39% VSS
synthesized cells, about 50,000          50,814 (50,806 counted by the sign-off)
placed cells                             56,742
power on the workload                    43.19 mW at TT
coverage, 90% lines and branches         99.5%, 99.5%
mutants, 26 of 30 and 14 of 20           29 of 30, 17 of 20
=======================================  =====================================

The clock trees of the release build, from ``make check-clocks-final``:

::

    check: clk_core slow  7839 registers, insertion 278.0 ps (269.8 to 283.5), skew 13.7 ps
    check: clk_core fast  7839 registers, insertion 163.1 ps (156.8 to 167.4), skew 10.6 ps
    check: clk_fab  slow   721 registers, insertion 127.1 ps (125.3 to 128.7), skew 3.4 ps
    check: clk_fab  fast   721 registers, insertion 73.4 ps (72.2 to 74.8), skew 2.6 ps

Views
-----

``make views`` wrote these files into ``build/prs_engine/views/``, and
``make check-views`` read them back (``check: 58 passed, 0 failed``; the
checks are described in ``runs/handoff.rst``).

===========================  ============
File                         Bytes
===========================  ============
``prs_engine.gds``           79,417,838
``prs_engine.lef``           37,737
``prs_engine.v``             11,309,422
``prs_engine_ff.lib``        536,210
``prs_engine_ff.spef``       43,878,218
``prs_engine_func_ff.sdc``   7,449
``prs_engine_func_ss.sdc``   7,453
``prs_engine_func_tt.sdc``   7,449
``prs_engine_pg.v``          15,311,332
``prs_engine_pins.csv``      15,573
``prs_engine_shift_ff.sdc``  6,971
``prs_engine_shift_ss.sdc``  6,976
``prs_engine_shift_tt.sdc``  6,971
``prs_engine_ss.lib``        537,177
``prs_engine_ss.spef``       43,878,218
``prs_engine_tt.lib``        530,519
===========================  ============

Not run
-------

* The drop figures rest on the assumed bump array of the sign-off
  configuration, and every bank figure on the banks' typical-only view with
  a 10% derate.
* The sign-off's DRC ran on 59 of the die's 294 windows, and its LVS traced
  metal to the cells' pins without device extraction, because the kit has no
  LVS deck. The kit has no antenna rules.
* Scan capture was not simulated and has no constraints, and ``scan_en`` is
  fixed by case analysis in both modes, so its own paths are not timed.
* No top has read the views. The timing models cover the functional mode
  only.
* Four mutant survivors of the three draws stay open (``runs/mutants.rst``).
