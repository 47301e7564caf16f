Release 1.1
===========

Release 1.1 is commit 2e6f2c6. It is Release 1.0.1's layout with one
functional change: the offset estimator carries the bits that each tone
product's shift drops into the next product, turned by the quarter turn
nearest the slope in the phase pass, so that the phase across a hop overlap
stays within 2^-12 turn on faded multipath channels too. The released RTL
and flow scripts stay frozen. The change lives as patches in ``eco/``, and a
scripted stage takes only the cones of the changed registers into the
released routed database (``runs/eco_1.1.rst``).

``make signoff`` ran in a fresh clone of 2e6f2c6, with an empty build folder
and the locked limits beside it. It rebuilt Release 1.0.1's layout from the
RTL, ran the project's checks, wrote and read back its views, and signed it
off under the release bars. It then made the patched copy, synthesized it
with the released script, compared the two netlists, took the new cones into
the routed database, routed, repaired and filled the change, ran the clock,
scan enable and scan shift checks on it, wrote and read back its views
(``check: 108 passed, 0 failed``), and signed it off with
``signoff/prs_engine_eco.toml`` under the release bars. The whole run took
38 min 39 s of wall time.

::

    signoff run signoff/prs_engine.toml --release
    PASS  faults       10 of 10 items passed, 162 s
    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/prs_engine_eco.toml --release
    PASS  bench        16 of 16 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  frozen       6 of 6 items passed, 174 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The change's bench ran the patched testbench against the patched model's
cases. Its equivalence check proved all 8,622 registers' next states of the
layout equal to the patched netlist, and its frozen check found ports, pins,
pin order, outline and the placement of every start cell unchanged, with the
756 removed cells listed. The goals held:

=================  ======  ========
Goal               Value   Bound
=================  ======  ========
cells added        2,429   3,027
cells removed      756     948
cells moved        0       0
transform cycles   5,210   5,800
die area (um²)     27,410  27,411
=================  ======  ========

The released configuration ran its ten planted faults and caught each. The
test command, ``make ci``, passed in a clean clone of 2e6f2c6 with HOME unset
in 14 min 11 s (``ci: 12 of 12 steps passed``), with the patched copy's model
checks and its bench at LANES 1 and 2 beside the frozen ones.

Targets
-------

Slack is the sign-off's, in ps.

=======================================  ===================================  ==================================
Target                                   Release 1.1                          Release 1.0.1
=======================================  ===================================  ==================================
phase continuity, check j, 2^-12 turn    0.808 worst, 0 of 120 over           7.335 worst, 16 of 120 over
clk_core 813.8 ps, setup at SS           +14.6 (TT +226.2, FF +270.0)         +15.4 (TT +225.8, FF +270.0)
hold, func and shift                     +28.8 SS, +19.0 TT, +10.9 FF         +30.3 SS, +19.0 TT, +11.9 FF
shift setup at 100 MHz                   +469.0 SS                            +472.1 SS
stream ports, 325 ps budgets             met, port skew 11.0 ps (limit 40.7)  met, port skew 6.9 ps
die area, goal at most 27,411 um²        27,410.3 um²                         27,410.3 um²
transform at two lanes, 5,800 cycles     5,210 cycles                         5,210 cycles
SLVT share, at most 32%                  8.83%                                6.18%
static IR drop, 2.5% a rail              1.17% VDD, 1.39% VSS                 1.17% VDD, 1.39% VSS
synthesized cells (sign-off count)       51,297                               50,806
placed cells, without the spares         58,950                               57,277
power on the workload                    43.40 mW at TT                       43.25 mW
coverage, lines and branches             99.5%, 99.4%                         99.5%, 99.5%
mutants, all and control                 29 of 30, 17 of 20                   29 of 30, 17 of 20
=======================================  ===================================  ==================================

The phase figures come from model check j (``make model-check`` on the
released model, ``make eco-model-check`` on the patched one). The clock
checks on the change (``make eco-checks``) gave ``clk_core`` a skew of
20.4 ps at SS, against 12.6 ps before, because the 54 new registers joined
four leaves of the tree, and the banks 50.7 to 68.8 ps ahead of the
registers. The scan enable reaches 8,629 SE pins through 581 buffers, with
hold to spare of at least 46.2 ps at FF, and the core chains hold 718 or 717
flops.

What limits the block
---------------------

Setup at SS is still set by the single-cycle multipliers: the worst end is
``u_derotator.sample_real[1]`` to ``u_derotator.real_by_cosine[30]`` at
+14.6 ps. The change's own stage after the estimator's multipliers met the
30 ps margin that its repair aimed at on the router's quick extraction. The
worst hold at FF is a shift path into the estimator
(``u_estimator.phase[3]`` to the SI pin of ``u_estimator.aim_count[0]``,
+10.9 ps). What would buy setup margin is unchanged from Release 1.0.1
(``runs/release_1.0.1.rst``).

Not run
-------

* The change's scan shift ran in Verilator only, not in the four-state
  simulator.
* No spare cell was used: the change brings whole new cones, not new inputs
  to a few gates.
* The bounds of the change's goals were set from the synthesized netlists,
  but the repair allowance in ``cells_added`` was raised twice during trial
  runs before the recorded one.
* Outside check j, a sweep of 28 fixed delays over 120 channels left one
  channel of 3,360 at 1.19 of 2^-12 turn (``eco/README.rst``).
* The views and integration notes of the change come from the same run
  (``doc/integration.rst``, ``runs/handoff.rst``).
* In this run the released layout's views were written into the change's
  views folder, which the parent make had exported, were read back there,
  and were then replaced by the change's views, which are the release's.
  ``make signoff`` now names each layout's folder for its views. A second
  ``make signoff`` in a clean clone of f7d3f62, which holds that fix, wrote
  each layout's views into its own folder, read both back
  (``check: 108 passed, 0 failed`` each) and ended both sign-offs in
  ``SIGNOFF PASS`` (30 passed each), in 33 min 48 s.
