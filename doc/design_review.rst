Design review
=============

The architecture plan was reviewed before design work by readers who had only
the block requirements and the plan, and who worked concrete cases through it
to find faults they could show. Their findings are R1 to R18 below. A second
review of the changed plan found S1 to S6. After Release 1.0, a review of the
carried rest of the tone products, with only the specification and the note
of the change, found T1 to T8. A reading of Release 1.1 against the
interface guide found U1. U2 and U3 are faults of the report handshake and
of the ingest that the RTL repairs in Release 1.8. Every fix is part of the
block specification and of the RTL, and each row names the test or run that
covers it.

Bench runs are the runs of the top-level testbench (``+test=NAME``). Model
checks are the lettered checks of ``model/check_model.py``. The unit benches
are under ``tb/unit/``.
The T rows are covered on the copy that ``eco/run.sh`` builds, which is the
RTL with only the bench additions of ``eco/bench.patch``, and the mutants are
those of ``eco/mutants/``. U1 is covered by the fabric reset entry bench
(``metal/fab_reset_tb.sv``, runs ``+test=transfers`` and ``+test=report``),
which ``make metal-bench`` runs on the block's RTL (``design.json``) and
``make metal-bench-netlist`` on its routed netlist
(``build/prs_engine/final.v``). U2 and U3 are covered by the handshake bench
(``tests/benches/handshake_tb.sv``), which ``make handshake-bench`` runs on
the block's RTL with the runs ``+test=report_reset``,
``+test=report_reset_full``, ``+test=drop`` and ``+test=drop_edge``.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two hops with a one-tap timing offset: the angle of C0 belongs to the middle of the shared range, but the derotator applied it from grid 0, leaving hop 1 about 87 degrees off hop 0.
     - serious
     - The pair's phase is taken at the centre c of the shared range and moved to grid index 0 with the slope.
     - model checks d and e; bench runs workload and hops (case hops2)
   * - R2
     - At 4 lanes, 11 passes of 256 + 10 cycles take 2,926 cycles against a bound of 2,900; at 3 lanes 3,872 against 3,866.
     - serious
     - Stages 9 and 10 use only the exact twiddles 1 and j, so they run fused in one adder pass, so 10 passes of ceil(1024 / LANES) + 9 cycles give 10,330, 5,210, 3,510 and 2,650.
     - model check c; bench FIGURE transform_cycles in the workload run; transform unit bench at LANES 1 to 4
   * - R3
     - At 3 lanes in natural butterfly order no linear bank fold is conflict-free.
     - moderate
     - At 3 lanes the butterflies issue in the four-word groups of the four-lane order.
     - model check a; transform unit bench at LANES 3
   * - R4
     - An ENABLE write followed at once by a configuration write: the second address phase was judged before the first write landed, and a read after a write returned the old value.
     - moderate
     - Each transfer is judged with the write in its data phase applied, and read data is taken from the same view.
     - bench run ahb; register unit bench (back to back)
   * - R5
     - Hop 0 ends on grid 506 and hop 1 starts at 507 in the same word: a whole-word write without a mask destroys hop 0's tone.
     - moderate
     - Partly covered words are merged by a read-modify-write (see S3).
     - model check g; bench run hops (cases hops3, hops3b)
   * - R6
     - The transform output is bit-reversed, so a path at tap 1 sits at position 1024 and was reported there.
     - moderate
     - The search and the output address set B by bitrev11(n).
     - bench run single_tap (taps 1 and 37)
   * - R7
     - Core reset mid-transform with the calibration loop's gate closed: its state kept the old angles, and idle units stayed unknown after power-up.
     - serious
     - Every clock gate is open while its domain is in reset.
     - four-state simulation from X after reset; bench run core_reset; bank unit bench (gate open in reset)
   * - R8
     - rst_fab_n rises and the master writes at the next edge, but a two-flop synchronizer held the slave in reset one edge longer, so the write was lost with OKAY.
     - serious
     - rst_fab_n is registered once and timed as an AHB input, so the slave takes the first transfer after reset.
     - bench run fab_reset; register unit bench (write and read-back in the first cycle)
   * - R9
     - ENABLE cleared, a threshold written and ENABLE set during an occasion: the core copied the configuration mid-occasion.
     - serious
     - Configuration writes need IDLE, which returns only after a handshake, and the core copies only between occasions.
     - bench run config; crossing unit bench (ENABLE pulses)
   * - R10
     - Core reset after an odd number of reports: a request toggle dropped to 0 against an acknowledge of 1, and the fabric saw a false report.
     - serious
     - Four-phase request and acknowledge, idle after any reset; capture only while the core is out of reset.
     - bench run core_reset; crossing unit bench (1 to 4 reports, 12 phases each, and resets in flight)
   * - R11
     - 15 um channels between facing banks left 11 um rows without taps.
     - serious
     - Macros abut or stand at least 20 um apart.
     - ``signoff run --early`` tap item on the floorplan; check_placement after global placement
   * - R12
     - Banks clocked with the flops: 50 ps of hold (55 ps with the typical-only derate) against 34 ps clock-to-output left about 1,500 hold buffers at the bank pins.
     - moderate
     - Banks are clocked 40 to 80 ps ahead of the flops.
     - hold at the slow and fast corners to the bank pins after the clock tree, and the count of hold buffers that repair inserts
   * - R13
     - The bank clock pin draws 1.345 pJ an edge whatever ce_in is: 3.3 mW a bank ungated.
     - moderate
     - Each bank has its own clock gate, and the power budget counts Liberty's bank power plus 3 mW a bank.
     - sign-off power on the workload run, then the IR item; bank unit bench (gate closed while idle)
   * - R14
     - p = a·conj(b) with a from hop h: the loop settles on the opposite angle and the derotator doubles the error.
     - serious
     - p = b·conj(a) with b from hop h + 1.
     - model checks d and e; bench run hops (case hops4)
   * - R15
     - Hops 0 to 511, 400 to 600 and 500 to 1011: tones 500 to 511 lie in three hops and the copies overwrite each other.
     - moderate
     - A plan in which non-adjacent hops share a tone is refused at ENABLE with PLAN_ERROR.
     - bench run ahb; register unit bench (19 plans)
   * - R16
     - A full-scale tone rotated by 45 degrees exceeds 16 bits; a CORDIC without pre-rotation converges wrongly at 150 degrees; C1 needs about 70 bits.
     - moderate
     - Derotator output rounded half-even and saturated, CORDIC with quadrant pre-rotation, accumulators sized for 512 full-scale tones and normalized.
     - bench runs fullscale and hops (case hops4); model check i
   * - R17
     - In-place derotation on single-port banks: a write at an even latency lands in a read cycle of the same bank.
     - moderate
     - The derotator now reads set A and writes set B (S6), so reads and writes never share a bank.
     - model check b; bench run workload (four full hops)
   * - R18
     - Far bank reads take two or more cycles to the output, so a one-cycle drop of m_axis_tready loses a word.
     - moderate
     - Reads are issued only against free space in a buffer deeper than the read latency.
     - bench run stalls (random m_axis_tready)


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a timing offset the products p turn along the shared range, so the plain sum C0 cancels and its angle is noise.
     - serious
     - Two passes: the first measures the slope from products of neighbouring tones, the second sums p rotated by -slope·(g - c).
     - model checks d and e; bench runs workload and hops (cases hops2, offset12)
   * - S2
     - The phase at grid index 0 is the measured phase moved by slope·c, so with c far from 0 a small slope change turns it across half a turn and smoothing it jumps.
     - serious
     - Phase at c and slope are smoothed separately, and the phase is re-referenced when c moves.
     - model check f; bench run hops (case wrap)
   * - S3
     - Two hops meet inside one word, and the whole-word write of the second destroys the first's tone.
     - moderate
     - Words only partly covered in an occasion are merged by a read-modify-write that stalls the input.
     - model check g; bench run hops (cases hops3, hops3b)
   * - S4
     - With the acknowledge given only when software cleared DONE, a second report waited in the core, so OVERRUN could never be set and the core stalled on an unread report.
     - moderate
     - The fabric acknowledges every report at once and sets OVERRUN if DONE is set; the core holds its report until the handshake is idle.
     - bench run ahb (overrun); crossing unit bench (overrun and delivery next to the clear of DONE)
   * - S5
     - rst_fab_n was given a false hold path while it is captured by a single flop, so nothing checked its hold at the fast corner.
     - serious
     - rst_fab_n is timed as an AHB input with setup and hold; only rst_core_n gets the maximum delay and no hold.
     - sign-off timing at the slow and fast corners; bench run fab_reset
   * - S6
     - Ten passes that alternate sets and start from A end in A, where the search expected the result in B.
     - serious
     - The derotator reads A and writes B, the transform starts from B, and pass 10 writes B.
     - model check b; transform unit bench; bench run workload


Review of the carried rest
--------------------------

The change carries the 16 bits that each tone product's shift drops into the
next tone's product. The review confirmed the ranges of ``qr`` and ``qi``,
the condition of the ``qi`` limit, the 42-bit accumulators, the CORDIC input,
the unchanged cycle counts and read-to-write edges, and the independence of
the calibration loop. Its faults and risks are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With a delay near 1,024 taps the second pass turns the products by nearly half a turn a tone, and a rest carried into the next product then adds up instead of cancelling. Seed 29 of check j at 1,000 taps left 4.75 of 2^-12 turn against 0.83 with the plain floor. Check j drew only delays of 1 to 8 taps.
     - serious
     - The second pass turns the rest by the quarter turn nearest the measured slope before it is carried, which keeps its gain below 0.77 at every slope. Check j gained 40 channels with delays over the whole range of the slope and the 40 faded channels again at 1,000 taps.
     - model check j (120 channels); bench run fullscale, case large_offset, at LANES 1 to 4; estimator unit bench, cases 8 to 10
   * - T2
     - The sum of a run of products was said to stay within one LSB of the exact sum. Where the ``qi`` limit acts, the rest is taken from the unlimited sum, so 32 tones with a = (-32768, -32768) and b = (32767, -32768) lose 16 LSB.
     - minor
     - Stated as one LSB plus one LSB for every tone at which the limit acts.
     - specification, offset estimate
   * - T3
     - The width of the real sum was not given. A rest of 65,535 from tone lo (a = (1, 0), b = (-1, 0)) and tone lo+1 with a = b = (32767, -32768) give a sum of 2^31, so ``qr`` = +32,768, which a 32-bit sum turns into -32,768. A rest of 32,768 (b = (-32768, 0)) and a = (-32768, -32768), b = (-32768, -32767) give ``qr`` = +32,768 with ``qi`` = -1, which four inputs at -32,768 never did.
     - serious
     - The real sum is 33 bits and ``qr`` is its bits [32:16]. The correction of a +32,768 factor in the slope pass works on the registered value, not on the inputs.
     - bench run fullscale, case carried_rest (pairs 0 and 1); mutant sum_32_bits
   * - T4
     - The rest of tone lo (a = (1, 0), b = (-1, -1)) is 65,535 in both parts, and tone lo+1 with a = (-32768, -32767), b = (32767, -32768) takes ``pi`` to 2^31.
     - moderate
     - ``qi`` is limited to 16 bits. The turned rest adds a lower limit, which acts only in the second pass.
     - bench run fullscale, cases carried_rest (pair 2) and fullscale; mutant no_limit
   * - T5
     - The stage after the multipliers was said to still fit the cycle, but no slack of its endpoints was given.
     - moderate
     - Each carry is selected and complemented into a register ahead of its sum, so that only a carry-save row and the limit's select are added to the stage. The synthesis of the change's copy gives the slack of its endpoints against that of Release 1.0 (``eco/README.rst``).
     - synthesis of the change's copy
   * - T6
     - The order of the tones is now part of the arithmetic. A rest cleared at lo+1, the first tone that the slope pass accumulates, or loaded in the wrong slot of the interleaved real and imaginary pipeline, or taken from the stale half-word below an odd lo, would make the passes differ.
     - serious
     - The specification states the ascending order and the clear at lo in both passes. The carry of each slot is gated by the tag of tone lo in that slot, not by a register clear.
     - bench run fullscale, case carried_rest (odd lo, a first tone with a rest of 65,535); model check h; mutant rest_kept
   * - T7
     - "512 terms stay below 2^40" is false for terms of 2^31, and ``qi`` was still given as 17 bits.
     - minor
     - The term bound and count of each pass are given, and ``qi`` is 16 bits.
     - specification, sizes and margins
   * - T8
     - The specification gave 1.6 of 2^-12 turn for 40 faded channels under the 17-bit floor, while check j gives 7.3 for the same floor.
     - minor
     - The specification says that the earlier channel set was not recorded and gives the figures of check j.
     - model check j on Release 1.0 (listed miss)


Reading against the interface
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - rst_fab_n falls just after an edge while the master presents a NONSEQ transfer. The slave's reset is rst_fab_n registered once, which is still high at the next edge, the first that samples rst_fab_n low, so the transfer is taken. For one cycle in reset the slave then answers ERROR to an unmapped address or a bad size, returns read data, or shows the second cycle of an ERROR whose first cycle ended at that edge. A report captured at that edge sets DONE and raises irq for one cycle with rst_fab_n low. The testbench's fabric resets start with the bus idle and its irq check skips their first two cycles.
     - serious
     - The slave's reset is the registered reset AND rst_fab_n, so the slave enters reset at the first edge that samples rst_fab_n low and still takes the first transfer after the release. The crossings keep the registered reset.
     - fabric reset entry bench, which passes on the block's RTL (``make metal-bench``), on its routed netlist (``make metal-bench-netlist``) and on the derivative's copy (``make x4-metal-bench``), and fails with the change taken out of the RTL (fault ``slave_reset_registered`` of the block's sign-off)
   * - U2
     - A core reset during the report handshake, after the fabric has sampled the request, cleared the search's report fields before the fabric copied them, so the fabric took a report of zeros.
     - serious
     - The search's report fields (first path, peak, neighbours, noise, status, occasion and the transform cycle count, held at the report step) have no reset, so report words W0 to W4 hold through a core reset.
     - handshake bench, runs report_reset and report_reset_full (``make handshake-bench``); fault ``tests/faults/report_fields_reset.patch`` of the block's sign-off, which fails that bench
   * - U3
     - ENABLE cleared, or the fabric reset, while the core waits for the first beat of an occasion: the ingest kept the occasion, so IDLE stayed 0 until a beat arrived and configuration writes were refused.
     - moderate
     - The ingest drops an occasion that has taken no beat once ENABLE is cleared or the fabric is reset, so ``s_axis_tready`` falls and IDLE returns without input.
     - handshake bench, runs drop and drop_edge (``make handshake-bench``); fault ``tests/faults/first_beat_kept.patch`` of the block's sign-off, which fails that bench


Review of the wide-bank plan
----------------------------

The plan of the derivative with wide banks was reviewed against the block's
edge table and the power limit before its RTL. Its two findings are W1 and
W2. The derivative's own benches are under ``wide/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With each sample kept in one natural word for the whole transform, the four samples of a word in passes 1 to 9 belong to four butterflies that one lane issues in four consecutive cycles. The word is whole three cycles after the first result, so at ``LANES`` 1 it is read at edge 0 and written at edge 12, over the limit of 10.
     - serious
     - Each pass writes its words in the layout that the next pass reads, so a written word holds the results of two butterflies issued in the same or consecutive cycles, and at ``LANES`` 1 the group's words are read again for its last two butterflies. Pass 10 writes the natural layout back for the search and the output.
     - ``scripts/wide_schedule.py`` at ``LANES`` 1 to 4, which fails on ``--fault natural`` with 12 edges; the transform unit bench at ``LANES`` 1 to 4 (``wide/unit/transform/run.sh``), which checks every write against the read that fed it
   * - W2
     - Four banks save about 3.5 mW of the banks' Liberty power, more than the revision's clock gates save (about 2.5 mW). A limit kept at the revision's 41.5 mW would therefore pass a derivative that dropped every clock gate, at about 40 mW.
     - serious
     - The limit is the revision's 40.69 mW less the banks' saving plus about 1 mW for the grouping registers and the bank clock tree, 38.5 mW, which a derivative without the gates fails. The derivative keeps every gate of the revision, with one bank gate and one address and one data gate for each of its four banks.
     - the sign-off's power check at 38.5 mW on the whole workload; the clock gate enable run on every gate of the derivative (``make wide-gate-enables``)


Review of the area-recovery plan
--------------------------------

The plan of the area-recovery revision was reviewed against its die goal, its
occasion limit and the rule that fixes late paths in the RTL, before its RTL.
Its four findings are A1 to A4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A core sized by hand from the Liberty sum, with the banks at 5,503.8 um² rather than their LEF area of 5,617.9 um², passes the die goal with about two thirds of the recovery. 6,548 um² of cells then give a core of 196.074 by 130.680 um and a die of 26,333 um² at 47.48 % by LEF areas, inside a band of 47 ± 0.5 %, with only 323 um² recovered.
     - serious
     - The core is the one that the flow's 47 % rule derives from the freeze netlist by LEF areas, set in the level's settings. The floorplan check derives it again from the netlist and fails unless the set core matches within one site and one row, and the band for this level is 46.5 to 47.1 % by LEF areas.
     - the floorplan check and the utilization target (``make compact-check-floorplan``, ``make compact-check-place-targets``) and their faults ``compact_core_liberty`` and ``compact_core_grown``
   * - A2
     - No limit read the cell area after repair. A synthesis shrunk by lifting the bar on the smallest cells, which repair then upsizes back to the revision's 8,148 um², would pass the die goal at 53.7 % routed density.
     - serious
     - The sign-off's goal ``routed_cell_density`` (cell area over core area) is at most 0.306, the revision's own. Every lever is judged by its cell area after placement repair and at global route as well as at synthesis.
     - the sign-off's ``routed_cell_density`` goal; the record's area split after repair (``make compact-area-split``)
   * - A3
     - An occasion limit of 13,700 cycles passes an estimator cut to two multipliers at four cycles a shared tone, since the workload shares 72 tones (288 more cycles), while a hop plan with 1,024 shared tones would take 4,096 more cycles an occasion.
     - serious
     - The occasion limit is 13,150 cycles, and every unit must keep the revision's rate for every hop plan that the interface allows.
     - the sign-off's ``bench_occasion_cycles`` goal; the rate check on the plan with the most shared tones (``make compact-rate``) and its fault ``compact_estimator_slow``
   * - A4
     - A rule that fixes in the RTL every path that misses by more than 5 % before repair fires on unchanged RTL whose worst path moves with the synthesis draw (lane 1's 33-bit sum by 145.1 ps in one build of the revision, the CORDIC by 172.1 ps in the wide derivative), and forbids removing pipeline registers that timing does not need.
     - moderate
     - The rule applies to units that a lever changed. Such a unit may not miss before repair by more than its own figure in a build of the revision's RTL under the same flow, and worst setup at SS stays positive after repair with every derate.
     - the record's endpoint table before and after repair for each lever (``make compact-endpoints``)
