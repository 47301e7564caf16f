Project target checks
=====================

Three checks cover what the sign-off command does not measure. The
four-state reset run shows that no output is unknown once both resets have
acted. The scan shift run passes a pattern through every chain of a netlist,
in Verilator and in the four-state simulator.
The target script holds the build to the SLVT cap, the starting utilization,
the bank read to write latency and the transform cycles at each lane count.
Each check ends in a PASS or FAIL line and exits non-zero on a failure, and
also on a missing file, a failed build or a line that it cannot read.

You run them from the project root:

::

    tools/four_state.sh                          RTL, four states
    tools/scan_shift.sh [NETLIST] [STITCH_LOG]   build/prs_engine/final.v by default
    tools/scan_shift.sh -s four-state [...]      the same in four states
    scripts/check_targets.py [slvt utilization transform]

The runs below were made on the RTL of commit 84ef86d and on these views,
named by the first digits of their SHA-256:

=========================================  ============
View                                       SHA-256
=========================================  ============
``build/prs_engine/final.v``               da5ed6521021
``build/prs_engine/scan_stitch.v``         8d90a79d59e9
``build/prs_engine/synth/prs_engine.v``    d52144e64c15
``build/prs_engine/floorplan.def``         e87e563faa61
=========================================  ============

Four-state reset run
--------------------

The bench ``tb/four_state/four_state_tb.sv`` starts the RTL top with every
register unknown and every input known. It holds both resets low for 40
clk_fab cycles (123 clk_core edges), releases rst_fab_n at a falling clk_fab
edge and rst_core_n 0.2 ns later, and then checks the outputs at every
falling clk_fab edge for 40 more cycles. It finishes with AHB reads of
STATUS, EVENT and REPORT[0], whose responses must be known too. The kit's
clock gate and the banks are our own models in ``tb/models/``.

Every control output is checked: ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` and ``scan_out``.
``m_axis_tdata`` and ``ahb_hrdata`` are checked as well, because both are
registers that reset clears (``output_stream`` and ``ahb_regs``). The
enables of the seven step clock gates are read through the hierarchy
(``dut.u_*_gate.enable``). They must all be 1 in core reset and known after
it.

The run passed in about 1 s of wall time:

::

    four-state: 123 clk_core and 40 clk_fab edges in reset
    four-state: STATUS reads 00000001, response 0
    four-state: EVENT reads 00000000, response 0
    four-state: REPORT[0] reads 00000000, response 0
    FOUR-STATE PASS: every output and clock gate enable is known after reset

Two copies of the RTL, kept outside the repository, were seen to fail:

==========================================  ===========================================
Copy of the RTL                             Result
==========================================  ===========================================
``irq <= 1'b0`` taken out of the reset      FAIL, 2 checks: ``irq`` unknown in reset
branch of ``ahb_regs``                      and at the first check after release
output gate enabled by ``output_active``    FAIL, 43 checks: enables ``1111101`` in
alone, not also in core reset               reset, ``m_axis_tdata`` unknown throughout
==========================================  ===========================================

Scan shift run
--------------

The bench ``tb/scan/scan_shift_tb.sv`` holds ``scan_en`` at 1 and runs both
clocks at 10 ns, in phase. It shifts 2,112 random bits into all twelve chains
at once, then 2,048 with clk_fab stopped and 2,048 with clk_core stopped. A
chain records a shift only when its own clock runs, and its output must not
move while that clock is stopped. The length of a chain is the one value L
for which every recorded output bit equals the input bit of L - 1 shifts
before, inverted L times, since ASAP7's SDFH flops pass only QN to the next
scan input. The script compares that length with the stitch log.

The netlist is built in Verilator without its fill, decap and tap instances.
The kit's combinational models are used as shipped for RVT and renamed for
LVT and SLVT. The kit's SDFH and ICG models hold their state in UDP tables,
and in Verilator two flops in a row took the same edge's data, so the run
uses ``tb/scan/scan_cells.sv`` instead, which the script names after every
SDFH and ICG cell of the netlist. The banks use ``tb/models/fakeram_256x64.sv``.

Both netlists gave the same lengths, and every chain passed its whole pattern
end to end:

=====  =====  ========  =======  =============  ============
Chain  Clock  Stitched  final.v  scan_stitch.v  Pattern bits
=====  =====  ========  =======  =============  ============
0      core   713       713      713            3,448
1      core   713       713      713            3,448
2      core   713       713      713            3,448
3      core   713       713      713            3,448
4      core   713       713      713            3,448
5      core   713       713      713            3,448
6      core   713       713      713            3,448
7      core   712       712      712            3,449
8      core   712       712      712            3,449
9      core   712       712      712            3,449
10     core   712       712      712            3,449
11     fab    721       721      721            3,440
=====  =====  ========  =======  =============  ============

Each netlist took about 100 s of wall time, of which 96 to 99 s was the
build and under 2 s the simulation. Two bad inputs were seen to fail:

=================================================  ==============================================
Input                                              Result
=================================================  ==============================================
final.v with the SI of the last flop of chain 3    FAIL: ``0 lengths up to 1024 fit the pattern``
tied to 0                                          for chain 3, the other eleven passed
stitch log that gives chain 7 711 flops            FAIL: chain 7 shifted 712 against 711 stitched
=================================================  ==============================================

Scan shift in four states
~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-four-state`` and ``make scan-shift-four-state-stitched``
run the same bench on the same netlists in the four-state simulator. There
the flops and clock gates are the kit's own SDFH and ICG models with their
UDP tables, so every flop starts unknown. The kit's models are RVT only, so
they are copied into ``build/scan_shift_four_state/`` and renamed for LVT
and SLVT. Their specify blocks are off, since they hold zero delays and
zero limits only. The bench counts the unknown chain outputs before the
first shift, and the script fails unless all twelve are unknown. An unknown
output bit fits no chain length.

Both netlists gave the same twelve lengths and the same pattern bit counts
as the Verilator runs in the table above. The routed netlist printed:

::

    scan: 12 of 12 chain outputs unknown at the start
    SCAN chain 0 length 713, 3448 pattern bits out unchanged, held while clk_core was stopped
    SCAN chain 11 length 721, 3440 pattern bits out unchanged, held while clk_fab was stopped
    SCAN PASS: 12 chains shift end to end
    scan: chain 11   721 flops shifted,  721 stitched  PASS
    scan: PASS on build/prs_engine/final.v in the four-state run after 3 s

The stitched netlist passed in 2 s, and both make targets together took
10 s of wall time, where the Verilator runs took 96 s (final.v) and 109 s
(scan_stitch.v) when they were repeated with the new bench. Seeds 2 and 7
also passed on final.v. A run of final.v with the specify blocks on gave
the same lengths and no timing check violation. These inputs were seen to
fail:

=================================================  ==============================================
Input                                              Result
=================================================  ==============================================
final.v with the SI of the last flop of chain 3    FAIL: ``0 lengths up to 1024 fit the pattern``
tied to 0                                          for chain 3, the other eleven passed
final.v with that SI tied to X                     FAIL: chain 3 ``3136 output bits unknown
                                                   after shift 1024``
stitch log that gives chain 7 711 flops            FAIL: chain 7 shifted 712 against 711 stitched
kit models with SDFHx1 RVT's output inverted       FAIL: 8 chains fit no length, 4 passed
kit models whose flops start at 0                  FAIL: ``0 of 12 chain outputs unknown at the
                                                   start``
kit location not set                               FAIL: the kit's cell models cannot be found
=================================================  ==============================================

Unit benches in four states
---------------------------

``make unit-benches-four-state`` runs every unit bench in the four-state
simulator, with each runner's ``-s`` option, on one thread a run. Every
register and every unread bank word starts unknown. The runs below were
made on commit 10ef80d and all passed:

==========================  ===========================================================  ======
Run                         Result                                                       Time
==========================  ===========================================================  ======
transform, LANES 1          10,330 cycles, worst read to write 10 edges, 4 cases match   0.2 s
transform, LANES 2          5,210 cycles, worst read to write 9 edges, 4 cases match     0.2 s
transform, LANES 3          3,510 cycles, worst read to write 10 edges, 4 cases match    0.2 s
transform, LANES 4          2,650 cycles, worst read to write 9 edges, 4 cases match     0.2 s
sincos                      6,144 angles, 0 mismatches                                   0.0 s
cordic_vector               3,014 vectors, 0 mismatches, longest latency 43 edges        0.1 s
cal_loop                    495 measurements, 105 derives, 0 mismatches                  0.0 s
offset_estimator            8 cases, 0 mismatches                                        0.1 s
derotator                   4 cases, 0 errors                                            0.1 s
tone_ingest                 16 cases, 0 errors                                           0.1 s
search                      18 cases                                                     0.1 s
output, tready 100%         4 cases of 8 or 1,032 words, 1,039 cycles for 1,032          0.1 s
output, tready 60%          4 cases, 1,713 to 1,759 cycles for 1,032 words               0.1 s
output, tready 15%          4 cases, 6,738 to 7,113 cycles for 1,032 words               0.1 s
smoke, tready 100%          7 occasions, 0 mismatches                                    0.3 s
smoke, tready 40%           7 occasions, 0 mismatches                                    0.3 s
ahb_regs_tb                 494 checks passed, 0 failed                                  0.1 s
crossings_tb                79,377 checks passed, 0 failed                               0.1 s
bank_ram_tb                 522 checks passed, 0 failed                                  0.0 s
==========================  ===========================================================  ======

The whole target took 5.2 s of wall time, and 2.4 s with ``make -j4``,
against 99 s for the same runners built with Verilator into empty folders.
ahb_regs_tb counts 516 checks in Verilator. The 22 that the four-state run
leaves out compare a read with an expected value of X, which the bench
means to skip and Verilator's two states turn into 0. crossings_tb draws
other random traffic under the other simulator's seed, so its count differs
from Verilator's 82,889. The output and smoke runs all take the four-state
simulator's default seed, where Verilator gives each its own.

These inputs were seen to fail, with the changed RTL files kept outside the
repository:

==============================================  ==================================================
Input                                           Result
==============================================  ==================================================
transform vectors with one expected bit         FAIL at all four lane counts:
flipped (``CORRUPT=1``)                         ``1 of 1024 words differ``
search and output vectors with one expected     FAIL: 4 runs, ``BENCH FAIL: 1 mismatches``
bit flipped (``CORRUPT=1``)
sincos with the second quadrant's cosine made   FAIL: sincos 1,551 mismatches, derotator 272,
from the falling value, not the rising one      227 and 128 word mismatches in three cases
ahb_regs with ``irq`` left out of its reset     FAIL: ahb_regs_tb 1 check, crossings_tb
                                                ``every output known in reset`` and more
==============================================  ==================================================

Targets
-------

``scripts/check_targets.py`` made these figures in 38 s, most of it in the
transform unit bench (``tb/unit/transform/run.sh`` at LANES 1 to 4, four
cases each):

==================================  ==============  ============================  ======
Target                              Figure          Limit                         Result
==================================  ==============  ============================  ======
SLVT share of final.v               8.08%           at most 32%                   PASS
Starting utilization                46.58%          47% +/- 1 point               PASS
Bank read to write, LANES 1         10 cycles       at most 10                    PASS
Bank read to write, LANES 2         9 cycles        at most 10                    PASS
Bank read to write, LANES 3         10 cycles       at most 10                    PASS
Bank read to write, LANES 4         9 cycles        at most 10                    PASS
Transform, LANES 1                  10,330 cycles   11,600                        PASS
Transform, LANES 3                  3,510 cycles    3,866                         PASS
Transform, LANES 4                  2,650 cycles    2,900                         PASS
==================================  ==============  ============================  ======

The SLVT share counts 56,742 standard cells (12,276 LVT, 39,883 RVT and
4,583 SLVT). The 95,807 fill, decap and tap instances and the eight banks are
left out, because the flow places the decaps as fill. The utilization is the
Liberty area of the synthesized netlist, 6,926.5 um2 of cells and 5,503.8 um2
of banks, over the core of the floorplan DEF, 200.070 x 133.380 um, which the
script takes from the bounding box of the rows. Note that the floorplan sizes
its core from LEF outlines, whose bank is 702.2 um2 against Liberty's 688.0,
so it reads 47.0% where this check reads 46.58%. The latency is the unit
bench's worst count of edges from the edge at which a bank takes a read
address to the edge at which it takes the write of that word, over all its
cases. The transform at LANES 2 (5,210 cycles) is printed but not judged,
because the sign-off goal holds the top bench's figure to 5,800.

These inputs were seen to fail:

==============================================  ======================================================
Input                                           Result
==============================================  ======================================================
final.v with every RVT cell renamed SLVT        FAIL: SLVT share 81.28%
floorplan DEF with rows of 4,000 sites          FAIL: starting utilization 43.15%
synthesized netlist with a DFFHQNx9 cell        FAIL: no Liberty area for DFFHQNx9_ASAP7_75t_R
missing floorplan DEF                           FAIL: no floorplan DEF
LANES 3 log with a latency of 11                FAIL: worst bank read to bank write 11 cycles
LANES 3 log with 3,900 cycles                   FAIL: transform 3900 cycles, bound 3866
LANES 4 log without its case lines              FAIL: no parsable case line
==============================================  ======================================================

Not checked
-----------

The four-state run covers the RTL only, with the banks and the clock gate
as our own models. The scan run checks shifting alone. Capture and the
scan_out gates in functional mode are left to the other benches, and the
two clocks were run in phase, never skewed. The Verilator scan run
simulates the flops with our own models. The four-state scan run uses the
kit's, but with zero delays, so it shows the chains' connections and not
their hold margins. The banks in both are our own model.

The unit benches were written for two states, and some of their monitors
compare with ``!=``, which an unknown value passes. A copy of the benches
with those monitors changed to ``!==`` also passed every four-state run,
but the change is not in the repository.
