Arithmetic changes after Release 1.0
====================================

The change is part of ``rtl/`` and ``model/``. ``rtl.patch`` and
``model.patch`` here are the change as it was made against Release 1.0's tree,
and with ``apply.tcl``, ``route.tcl``, ``cones.py`` and ``check_removed.py``
they take it into Release 1.0.1's routed layout at commit f15b465 only.
``bench.patch`` holds the change's additions to the locked benches, which
every copy of the design takes.

Run ``eco/run.sh`` to check the change. It copies ``model/``, ``rtl/``,
``tb/``, ``tests/``, ``design.json`` and the lane script to ``build/eco`` (or
the folder you give it), applies ``eco/bench.patch`` with ``patch -p1`` and
stops if a hunk does not apply. In the copy it then runs the
model checks, writes the cases, runs the unit benches of the estimator, the
sine table, the CORDIC and the calibration loop, and runs the testbench in
Verilator at LANES 1 to 4, bit for bit against the patched model's cases. It
exits non-zero if a patch, a check or a run fails. ``--lanes "1 2"`` runs the
testbench at fewer lane counts, and ``--model-only`` stops after the cases.
``make eco-check`` runs it at LANES 1 and 2.

============  ===========================================================================
Patch         Contents
============  ===========================================================================
model.patch   tone products with the rest carried to the next tone and turned in the
              phase pass (``prs_model.py``); the list of known misses emptied
              (``check_model.py``); cases ``carried_rest`` and ``large_offset``, and
              cases ``round_prepare`` and ``fullscale`` kept to their purpose
              (``make_cases.py``)
rtl.patch     the carry, its turn, the 33-bit sums and the ``qi`` limit in the stage
              after the multipliers (``offset_estimator.sv``)
bench.patch   the two new cases in the testbench's fullscale run; three estimator
              unit cases with delays of 500, 1,000 and -500 taps, which turn the rest
              by one to three quarter turns
============  ===========================================================================

Run ``eco/mutants.sh`` after ``eco/run.sh`` to apply each patch of
``eco/mutants/`` to a copy of the patched tree and run the estimator's unit
bench and the testbench's fullscale run at LANES 2. A mutant that both pass
survives and fails the script, and a run that gives no verdict stops it. Its
run after the LANES 1 to 4 run above took 2 min 1 s and killed all three.
``carry_sign`` was drawn by the block's sign-off in Release 1.8, whose locked
testbench does not run the change's cases, and survived there. This script,
run after ``eco/run.sh --lanes 2`` on the RTL of Release 1.8, killed all four.
The testbench's first errors come from cases fullscale and estimator_edge.
With the fullscale run cut down to cases carried_rest and large_offset, in a
copy made by hand, carried_rest alone failed each mutant.

=============  ==========================================  ===============================
Mutant         Fault                                       Killed by
=============  ==========================================  ===============================
rest_kept      the carry is not cleared at the first tone  unit bench and testbench
               of a pass
sum_32_bits    the real sum wraps at 32 bits               unit bench and testbench
no_limit       ``qi`` takes bits [32:16] without a limit   unit bench and testbench
carry_sign     the sign bit of the real rest inverted      unit bench and testbench
               where the turn negates it
=============  ==========================================  ===============================

Hardware
--------

The change sits in the register stage after the multipliers of
``offset_estimator``. The carry of each part is selected from the previous
tone's rest, complemented where the turn negates it, and registered a cycle or
more ahead of the sum that takes it. The stage therefore adds one carry-save
row in front of each adder and, on ``pair_second``, the select of the limit.
The multiplier stages (``tone_product_a``, ``tone_product_b``,
``by_factor_real``, ``by_factor_imag``) keep their operands and widths. The
change adds 54 flops: ``rest_real`` (16), ``carry_real`` and ``carry_imag``
(17 each), their carry bits and the 2-bit ``rest_turn``. The step keeps its
cycle count.

The patched RTL was synthesized once with the unchanged synthesis script and
settings (``make synth`` with ``RTL_FILES`` pointing at the patched copy, 4
threads). Slacks are at SS with ideal clocks and wires estimated by fan-out,
before any repair, so they are lower than the layout's. The endpoint slacks
come from ``tools/estimator_slack.tcl``, a timing run of the synthesis tool on
each netlist as it stands, with the netlist as its argument.

===============================  ===========  ==========
Figure                           Release 1.0  Patched
===============================  ===========  ==========
cells                            50,814       51,305
registers                        8,560        8,614
worst slack (ps)                 -175.8       -117.7
``q_real`` worst endpoint (ps)   +45.7        +1.6
``pair_second`` (ps)             +25.4        -17.8
``rest_real`` (ps)                            +59.9
``carry_real`` (ps)                           +31.8
``carry_imag`` (ps)                           +29.5
``tone_product_a`` (ps)          -25.3        -59.8
``tone_product_b`` (ps)          -40.1        -51.7
``by_factor_real`` (ps)          -58.2        -60.5
``by_factor_imag`` (ps)          -51.7        -63.4
===============================  ===========  ==========

The stage loses 44 ps on ``q_real`` and 43 ps on ``pair_second``, and both
keep more slack than every multiplier stage in the same netlist. The
multiplier stages did not change, so their differences come from synthesis
choosing other structures for the same logic. The worst slack of either
netlist lies outside the estimator. A first version that selected the carry
in front of the adders gave -31.9 ps on ``q_real`` and -12.9 ps on
``pair_second``, from the fan-out of ``rest_turn``, and was replaced.

Residual by part
----------------

``python3 eco/study.py`` runs the 80 channels of model check j with drawn
delays (seeds 0 to 79) with one part of the arithmetic changed at a time, then
with changes together. It models each part itself, so it runs on the released
model and does not need the patch. The figures are from that run, in units of
2^-12 turn. The worst channel is given with its seed, and the last column
counts the channels at or above the bound.

=============================================  ======  ====  ======  =====  ====
Arithmetic                                     Worst   Seed  Median  Least  Over
=============================================  ======  ====  ======  =====  ====
Release 1.0                                    7.335   29    0.338   0.016  16
floating point throughout                      0.000         0.000   0.000  0
product exact                                  0.799   7     0.257   0.002  0
product rounded, 17 bits                       2.277   29    0.165   0.004  1
product floor, 18 bits                         4.817   29    0.286   0.002  8
product floor, 19 bits                         1.557   29    0.320   0.007  5
product floor, 20 bits                         1.047   29    0.293   0.006  1
product rounded, 18 bits                       1.245   29    0.165   0.003  1
product floor, rest carried                    0.808   38    0.128   0.003  0
product floor, rest carried, turned in pass 2  0.808   38    0.107   0.003  0
product rounded, signed rest carried           0.768   61    0.121   0.007  0
estimator sine exact                           7.857   29    0.522   0.016  20
estimator sine index rounded                   7.857   29    0.577   0.016  19
estimator sine index 13 bits                   7.562   29    0.360   0.014  17
CORDIC exact, 24-bit result                    7.326   29    0.331   0.016  16
CORDIC 26 iterations                           7.335   29    0.338   0.016  16
CORDIC 26-bit vectors                          7.335   29    0.338   0.016  15
loop state in floating point                   7.335   29    0.338   0.016  16
loop GAIN 2, settled over 64 occasions         7.335   29    0.338   0.016  16
derotator sine exact                           6.826   29    0.520   0.080  18
derotator sine index rounded                   6.907   29    0.560   0.007  23
derotator sine index 13 bits                   7.123   29    0.411   0.014  14
both sine indexes rounded                      7.335   29    0.278   0.007  14
product rounded, both indexes rounded          2.254   29    0.156   0.001  1
product rounded 18 bits, both indexes rounded  1.219   29    0.204   0.007  1
rest carried, estimator index rounded          1.077   7     0.541   0.061  1
rest carried, both indexes rounded             0.485   56    0.128   0.001  0
rest turned, both indexes rounded              0.485   56    0.107   0.001  0
=============================================  ======  ====  ======  =====  ====

The floor of the 17-bit products makes almost all of the residual. On a run
of weak tones that turns slowly, adjacent products lose nearly the same
fraction, so the loss neither averages out nor goes away with rounding or with
one or two more bits. Carrying the dropped bits into the next product keeps the
sum of any run of products within one LSB of the exact sum. The CORDIC and the
loop add nothing that shows at this scale. The two sine index truncations, in
the estimator and in the derotator, partly cancel, so rounding only the
estimator's index makes the residual worse. Rounding both indexes as well
would take the worst channel from 0.81 to 0.49, but it changes the derotator
too and is not needed for the bound.

The drawn delays rarely come near half a turn a tone, where a rest carried
without the turn fails. ``python3 eco/study.py --seeds 0:120 --delay D --only
"product floor, rest carried"`` runs 120 channels at one delay. The table gives
the worst residual (seed) and the channels at or over the bound at 28 delays,
3,360 channels in all.

=====  =================  =================
Delay  Rest carried       Rest turned
=====  =================  =================
-1024  1.60 (25), 2       0.79 (109), 0
-1000  1.58 (59), 3       0.67 (0), 0
-900   1.77 (29), 3       0.88 (110), 0
-768   1.67 (29), 1       0.81 (66), 0
-682   2.29 (29), 2       0.81 (46), 0
-600   2.45 (29), 3       0.72 (57), 0
-512   0.86 (25), 0       0.80 (83), 0
-400   0.92 (28), 0       0.87 (55), 0
-341   1.30 (29), 1       0.87 (110), 0
-256   0.85 (90), 0       0.72 (57), 0
-128   0.79 (46), 0       0.79 (46), 0
-64    0.77 (61), 0       0.77 (61), 0
-8     0.85 (117), 0      0.85 (117), 0
1      0.87 (92), 0       0.87 (92), 0
8      0.85 (117), 0      0.85 (117), 0
64     0.62 (82), 0       0.62 (82), 0
128    0.87 (77), 0       0.87 (77), 0
256    0.72 (57), 0       0.72 (57), 0
300    0.87 (77), 0       1.19 (25), 1
341    1.88 (29), 1       0.80 (7), 0
400    0.96 (29), 0       0.74 (78), 0
512    0.92 (111), 0      0.85 (117), 0
600    1.27 (29), 1       0.88 (110), 0
682    0.96 (59), 0       0.73 (29), 0
768    1.01 (25), 1       0.78 (61), 0
900    1.21 (25), 2       0.72 (78), 0
1000   4.75 (29), 2       0.78 (109), 0
1023   1.62 (39), 6       0.88 (77), 0
=====  =================  =================

The rest carried without the turn leaves 28 channels over the bound, all at
delays of 300 taps or more, and 4.75 at 1,000 taps. Turned by the quarter turn
nearest the slope it leaves one, seed 25 at 300 taps with 1.19, where the
plain floor leaves 0.16 and exact products 0.15. Rounding to nearest with a
signed rest carried does not help at large delays either: on seeds 0 to 79 it
leaves 1.81 at -1,000 taps and 5.75 at 1,000 taps (``--delay -1000`` and
``--delay 1000``).

On the 400 channels of seeds 80 to 479 (``python3 eco/study.py --seeds
80:480``, delays of 1 to 8 taps) the turned rest leaves at most 0.842 of 2^-12
turn and no channel over the bound.

Checks of the changed layout
----------------------------

The change's sign-off (``signoff/prs_engine_eco.toml``) holds the released
layout frozen except for the cells listed under ``[frozen] except``. These
are the cells that ``eco/apply.tcl`` removed, which it writes to
``removed.txt`` in the change's build folder. The list is pasted into the
configuration, so it goes stale when a new patch changes the cones. Run
``make eco-check-removed`` to compare the two lists both ways with
``eco/check_removed.py``. It prints a ``FAIL removed list:`` line for the
names missing from the configuration, those it lists that were not removed
and those it lists twice, or one ``PASS`` line. A missing or unreadable file,
or a line of ``removed.txt`` that is not a cell name and master, fails it too.
``make eco-checks`` runs it first, so ``make signoff`` stops there, ahead of
the change's sign-off. The configuration's fault ``removed_list_short`` drops
``rebuffer900`` from the list, and the check names that cell.

``make eco-checks`` also shifts the change's twelve chains twice, in
Verilator from a random start and in the four-state simulator from an
unknown start on the kit's cell models, and holds each chain's length to the
change's stitch report. On the Release 1.1 layout of the change
(``build/prs_engine_eco/final.v``) both shifts passed, the Verilator run in
51 s and the four-state run in 1 s, in one run of ``make eco-checks`` with
the layout taken as built.

Open items
----------

* The turned rest still exceeds the bound on 1 of the 3,360 channels of the
  delay sweep (seed 25 at 300 taps, 1.19 of 2^-12 turn). At 300 taps the turn
  leaves a gain of 0.63 on the rests, and on this channel the 32 rests of the
  phase pass happen to add up. It is the quantization of the 17-bit products
  that the second pass multiplies, which no carry removes on every channel.
  Wider products would, but they widen the ``by_factor`` multipliers. Check j
  does not hold this channel.
* The ``qi`` limit is detected from the top two bits of the imaginary sum,
  after the adder. Computing it ahead from the input pattern and the carry,
  as the review proposed, was not done. It would give back part of the 43 ps
  that ``pair_second`` loses.
* ``eco/run.sh`` runs the testbench in Verilator only. The four-state
  simulator ran the twelve runs once on the copy, at LANES 2, with
  ``tb/run_bench.sh -s`` and the command ``BENCH_SIM`` of ``tools/tools.mk``,
  and all passed. No script here repeats that, and no unit bench ran in it.
* The layout of the change and its timing after repair are not part of this
  folder.
