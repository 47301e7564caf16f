Arithmetic changes after Release 1.0
====================================

The RTL and the reference model of Release 1.0 are frozen, so that the released
block can still be rebuilt from them. A change to the arithmetic is therefore
kept here as patches against the released tree, while the specification
describes the changed arithmetic.

Run ``eco/run.sh`` to check the change. It copies ``model/``, ``rtl/``, ``tb/``
and ``tests/`` to ``build/eco`` (or the folder you give it), applies every
``eco/*.patch`` in name order with ``patch -p1`` and stops if a hunk does not
apply. It then runs the model checks and writes the cases in the copy. It
exits non-zero if a patch or a check fails.

============  ===========================================================================
Patch         Contents
============  ===========================================================================
model.patch   tone products with the rest carried to the next tone (``prs_model.py``);
              the list of known misses emptied (``check_model.py``); cases
              ``round_prepare`` and ``fullscale`` kept to their purpose (``make_cases.py``)
============  ===========================================================================

Residual by part
----------------

``python3 eco/study.py`` runs the 40 channels of model check j with one part of
the arithmetic changed at a time, then with changes together. It models each
part itself, so it runs on the released model and does not need the patch. The
figures are from that run, in units of 2^-12 turn. The worst channel is given
with its seed, and the last column counts the channels at or above the bound.

=============================================  ======  ====  ======  =====  ====
Arithmetic                                     Worst   Seed  Median  Least  Over
=============================================  ======  ====  ======  =====  ====
Release 1.0                                    7.335   29    0.697   0.054  15
floating point throughout                      0.000         0.000   0.000  0
product exact                                  0.799   7     0.223   0.007  0
product rounded to nearest, 17 bits            2.277   29    0.146   0.007  1
product floor, 18 bits                         4.817   29    0.474   0.054  7
product floor, 19 bits                         1.557   29    0.386   0.007  4
product floor, 20 bits                         1.047   29    0.293   0.006  1
product rounded to nearest, 18 bits            1.245   29    0.127   0.003  1
product floor, rest carried                    0.808   38    0.115   0.003  0
estimator sine exact                           7.857   29    0.850   0.016  19
estimator sine index rounded                   7.857   29    0.875   0.016  18
estimator sine index 13 bits                   7.562   29    0.751   0.014  16
CORDIC exact, 24-bit result                    7.326   29    0.697   0.054  15
CORDIC 26 iterations                           7.335   29    0.697   0.054  15
CORDIC 26-bit vectors                          7.335   29    0.697   0.054  14
loop state in floating point                   7.335   29    0.697   0.054  15
loop GAIN 2, settled over 64 occasions         7.335   29    0.697   0.054  15
derotator sine exact                           6.826   29    0.662   0.080  15
derotator sine index rounded                   6.907   29    0.640   0.007  15
derotator sine index 13 bits                   7.123   29    0.661   0.014  12
both sine indexes rounded                      7.335   29    0.566   0.009  13
product rounded, both indexes rounded          2.254   29    0.140   0.003  1
product rounded 18 bits, both indexes rounded  1.219   29    0.168   0.007  1
rest carried, estimator index rounded          1.077   7     0.568   0.074  1
rest carried, both indexes rounded             0.431   14    0.125   0.009  0
=============================================  ======  ====  ======  =====  ====

The floor of the 17-bit products makes almost all of the residual. On a run
of weak tones that turns slowly, adjacent products lose nearly the same
fraction, so the loss neither averages out nor goes away with rounding or with
one or two more bits. Carrying the dropped bits into the next product keeps the
sum of any run of products within one LSB of the exact sum, which brings every
channel within the bound by itself. The CORDIC and the loop add nothing that
shows at this scale. The two sine index truncations, in the estimator and in
the derotator, partly cancel, so rounding only the estimator's index makes the
residual worse. Rounding both indexes as well would take the worst channel
from 0.81 to 0.43, but it changes the derotator too and is not needed for the
bound.

On the 400 further channels of seeds 40 to 439 (``python3 eco/study.py
--seeds 40:440``) the carried rest leaves at most 0.842 of 2^-12 turn and no
channel over the bound. Release 1.0 leaves 32.6 and 103 channels over it.
