Release 1.8
===========

Release 1.8 repairs two faults in the RTL that every level shared, and gives
every level a new layout from the repaired RTL. ``rtl/`` now holds the
offset estimator's functional change and the slave's fabric reset entry,
which earlier releases had taken into the block's routed layout as a
functional change and a metal-only change, and the two repairs. The block,
the four-lane derivative, the low-power revision, the faster speed grade,
the derivative with wide banks and the area-recovery revision were each
built from RTL to GDS by the same flow scripts and signed off under the
release bars.

The faults
----------

A core reset during the report handshake gave a report of zeros. The search
reset the registers that form report words W0 to W4 on the core reset, and
W0 took its transform cycle count from the transform control and its failed
flag from the ingest, both reset as well. The fabric's capture of a request
it had already sampled was cleared only once the core reset had passed its
synchronizer into ``clk_fab``, so it copied the cleared fields and set DONE:
W0 = 0 reads as a first path found at tap 0 in occasion 0. The report fields
now have no reset. Each search clears them at its start or loads them at its
report step, and W0's cycle count is a register of the search, loaded at the
report step (0 for a failed occasion). W5 to W7, the calibration loop's
states, are still cleared by the core reset, which the interface allows.

A core waiting for the first beat of an occasion refused configuration. The
occasion control left its ingest step only when the ingest finished, so when
ENABLE was cleared, or the fabric was reset, before any beat, the core stayed
out of the between-occasions state: STATUS.IDLE stayed 0 and every
configuration write got ERROR for as long as the DSP sent nothing. The ingest
now drops an occasion that has taken no beat when ``run_enable`` is low,
unless a beat is taken at that same edge: ``s_axis_tready`` falls, no report
is made, the occasion number does not advance, and the control returns to
idle one edge later. ``run_enable`` defaults to 1 on the ingest, because the
locked unit bench leaves it open; the synthesized netlists are the same.

The documents changed with the repair: the interface guide's Input stream,
Normal operation, configuration handshake table, requests that meet and
Reset of one domain, and the specification's crossing paragraph. The
reasons of the report crossing's exceptions, in the constraints and in every
sign-off configuration, now give the rule that holds, and those of the
configuration crossing say that the core copies at the first ``clk_core``
edge of the synchronized request and confirms three edges later, and that a
fabric reset, which clears the fields one ``clk_fab`` edge before it drops
the request, reaches the core before it confirms.

Tests
-----

The locked testbench's plan checks now wait for IDLE after ENABLE is cleared
with no input. On a copy of Release 1.7's RTL (``rtl/`` with ``eco/`` and
``metal/`` applied) its ``ahb`` run failed and the other eleven passed:

::

    test=ahb   FAIL  5.5 s  ERROR 114420.4 ns: IDLE after ENABLE was cleared with no input, hop 0 on the last tone: STATUS stayed 00000000
    11 passed, 1 failed

On the repaired RTL all twelve runs pass, in Verilator and in the four-state
simulator.

``tests/benches/handshake_tb.sv`` has four runs, which ``make
handshake-bench`` (Verilator) and ``make handshake-four-state`` run on any
level's design description:

* ``report_reset`` sweeps a core reset over 41 ``clk_core`` offsets from the
  last beat of a single-beat occasion that fails with BAD_HOP, at eight
  phases of ``clk_fab``, and checks that DONE stays 0 or that REPORT W0 to W4
  equal the report on the stream. It fails if no offset takes the report.
* ``report_reset_full`` does the same around the first valid W0 of a whole
  occasion (case ``hops1``, from 32 edges before to 8 after, two phases).
* ``drop`` clears ENABLE (CTRL = 0 and CTRL = 2), pulses ENABLE, and holds
  ``rst_fab_n`` low for 8 to 11 cycles, each with the core waiting for a
  first beat, and checks that ``s_axis_tready`` falls, IDLE returns within 9
  ``clk_fab`` cycles, a HOPS write is taken with no input and the next
  report carries the expected occasion number.
* ``drop_edge`` offers a first beat from 4 edges before to 10 after the edge
  at which the cleared ENABLE reaches the core, at eight phases, and checks
  that the beat is either taken and the occasion goes on to its report, or
  left waiting with ``s_axis_tready`` low and IDLE returning.

On the block the short sweep took the report at 33 or 34 offsets of each
phase and left DONE at 0 at the others, the whole-occasion sweep at 16 to 18,
and ``drop_edge`` saw the beat taken in 85 trials and left waiting in 35.
Every level's copy passes (``make LEVEL-handshake-bench``). The block's
sign-off plants two faults, each of which fails its bench:

::

    report_fields_reset: REPORT W0 0000000000000000, the report was 0000020200000000   (offsets 7 to 13)
    first_beat_kept:     IDLE still 0 9 clk_fab cycles after the write, s_axis_tready 1

The bench measured IDLE 6 ``clk_fab`` cycles (15.0 ns) after ENABLE was
written 0, for a core waiting for its first beat and for one between
occasions, and ``s_axis_tready`` low from the fourth ``clk_core`` edge after
the first ``clk_fab`` edge with ``rst_fab_n`` low. Each trial starts from a
common point and varies only the phase, so these are not the free-running
sweep of the crossing bench. The fabric reset's "no new beat" is judged by
``s_axis_tready`` low, with no beat offered during the reset, and the rise of
``s_axis_tready`` during a short ENABLE pulse is printed, not checked.

Build
-----

The derived designs start from a copy of ``rtl/`` with the estimator
change's bench additions (``eco/bench.patch``), and the low-power patch and
the wide-bank patch were taken onto the repaired RTL: the neighbour taps keep
their gated clock without their reset, and the wide ingest takes the drop.
The first build of the block derived its outline from the larger netlist,
to a die of 27,622 um² over the locked goal of 27,411 um², and its
sign-off failed that goal. The block's settings now fix its outline at
Release 1.0's core of 200.07 by 133.38 um, where its cells start at 46.94%
by Liberty areas.

Layouts and sign-off
--------------------

Each level was built from RTL to GDS in the working build and checked with
``make LEVEL-layout-signoff SIGNOFF_FLAGS=--record`` (the block with ``make
layout-signoff`` and its four-state, fabric reset and handshake runs): the
project's checks, the views written and read back (108 of 108 each), and the
sign-off with ``--record``. Every record sign-off passed (29 checks each).
Each level was then signed off under the release bars, against the recorded
figures:

::

    SIGNOFF PASS prs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prs_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The block's release faults passed 13 of 13, its two handshake faults among
them. A clean clone of a2b96ae built all six layouts again, and its final DEF
and netlist files equal the signed-off ones (``layout digests: all 12 files
match``), so ``runs/layout_digests.txt`` holds them.

Release 1.7's figures (the block's from its metal-only change) beside this
release's, from the sign-offs:

======================  ================  ================  ================  ==================  ====================
Level                   Setup SS (ps)     Hold FF (ps)      Power (mW)        Synthesized cells   Die (um²)
======================  ================  ================  ================  ==================  ====================
``prs_engine``          +14.6 / +26.0     +10.9 / +9.3      43.40 / 43.23     51,262 / 51,598     27,410.3 / 27,410.3
``prs_engine_x4``       +16.7 / +30.9     +12.2 / +12.1     46.54 / 46.56     64,287 / 64,446     31,599.5 / 31,599.5
``prs_engine_lp``       +22.6 / +22.9     +12.8 / +10.0     40.69 / 40.60     49,564 / 49,966     27,410.3 / 27,410.3
``prs_engine_fast``     +14.4 / +15.6     +10.7 / +8.1      44.34 / 44.12     51,420 / 51,431     27,736.0 / 27,736.0
``prs_engine_wide``     +21.1 / +22.3     +12.2 / +12.1     36.99 / 36.92     50,804 / 50,848     27,629.7 / 27,629.7
``prs_engine_compact``  +22.7 / +21.9     +12.2 / +11.8     40.25 / 40.07     45,926 / 48,299     25,169.6 / 25,460.6
======================  ================  ================  ================  ==================  ====================

The block gains setup margin and keeps its die, and its synthesis grows by
336 cells, the drop and the held cycle count. Its FF hold margin is +9.3 ps,
the smallest of the six. The area-recovery revision's die grows by 291 um²
with its outline derived again, under its goal of 26,400 um². Its synthesis
gives 2,373 cells more than Release 1.7's for 125 um² more cell area by LEF;
where the count grew was not traced.

What was not done
-----------------

``make signoff`` was not run from a clean clone in this release. Its steps
ran one by one in the working build, several side by side, and four
sign-offs were killed when the machine ran out of memory (exit 137) and were
run again alone or with fewer jobs (``-j 5``). The clean build checked the
layouts only. CI ran on a clean clone before the final documents:
a run on 13a437e passed its first twelve steps (the unit benches, the
handshake benches of every level and the function bench among them) before
it was stopped to free memory, and the full run on a clean clone of 9a0b565,
with HOME unset, passed every step (``ci: 28 of 28 steps passed``) in 33 min
4 s. The commits after 9a0b565 change documents only.
