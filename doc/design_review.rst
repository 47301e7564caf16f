Design review
=============

The architecture plan was reviewed before design work by readers who had only
the block requirements and the plan, and who worked concrete cases through it
to find faults they could show. Their findings are R1 to R18 below. A second
review of the changed plan found S1 to S6. Every fix is part of the block
specification, and each row names the test or run that covers it.

Bench runs are the runs of the top-level testbench (``+test=NAME``). Model
checks are the lettered checks of ``model/check_model.py``. The unit benches
are under ``tb/unit/``.


First review
------------

=====  =======================================================  ========  ========================================================  =====================================================
Id     Failing case                                             Severity  Fix                                                       Covered by
=====  =======================================================  ========  ========================================================  =====================================================
R1     Two hops with a one-tap timing offset: the angle of      serious   The pair's phase is taken at the centre c of the shared   model checks d and e; bench runs workload and hops
       C0 belongs to the middle of the shared range, but the              range and moved to grid index 0 with the slope.           (case hops2)
       derotator applied it from grid 0, leaving hop 1 about
       87 degrees off hop 0.
R2     At 4 lanes, 11 passes of 256 + 10 cycles take 2,926      serious   Stages 9 and 10 use only the exact twiddles 1 and j and   model check c; bench FIGURE transform_cycles in the
       cycles against a bound of 2,900; at 3 lanes 3,872                  fused in one adder pass, so 10 passes of                  workload run; transform unit bench at LANES 1 to 4
       against 3,866.                                                     ceil(1024 / LANES) + 9 cycles give 10,330, 5,210,
                                                                          3,510 and 2,650.
R3     At 3 lanes in natural butterfly order no linear bank     moderate  At 3 lanes the butterflies issue in the four-word groups  model check a; transform unit bench at LANES 3
       fold is conflict-free.                                             of the four-lane order.
R4     An ENABLE write followed at once by a configuration      moderate  Each transfer is judged with the write in its data        bench run ahb; register unit bench (back to back)
       write: the second address phase was judged before the              phase applied, and read data is taken from the same
       first write landed, and a read after a write returned              view.
       the old value.
R5     Hop 0 ends on grid 506 and hop 1 starts at 507 in the    moderate  Partly covered words are merged by a read-modify-write   model check g; bench run hops (cases hops3, hops3b)
       same word: a whole-word write without a mask destroys              (see S3).
       hop 0's tone.
R6     The transform output is bit-reversed, so a path at tap   moderate  The search and the output address set B by bitrev11(n).  bench run single_tap (taps 1 and 37)
       1 sits at position 1024 and was reported there.
R7     Core reset mid-transform with the calibration loop's     serious   Every clock gate is open while its domain is in reset.   four-state simulation from X after reset; bench run
       gate closed: its state kept the old angles, and idle                                                                         core_reset; bank unit bench (gate open in reset)
       units stayed unknown after power-up.
R8     rst_fab_n rises and the master writes at the next edge,  serious   rst_fab_n is registered once and timed as an AHB input,  bench run fab_reset; register unit bench (write and
       but a two-flop synchronizer held the slave in reset                so the slave takes the first transfer after reset.       read-back in the first cycle)
       one edge longer, so the write was lost with OKAY.
R9     ENABLE cleared, a threshold written and ENABLE set       serious   Configuration writes need IDLE, which returns only       bench run config; crossing unit bench (ENABLE pulses)
       during an occasion: the core copied the configuration              after a handshake, and the core copies only between
       mid-occasion.                                                      occasions.
R10    Core reset after an odd number of reports: a request     serious   Four-phase request and acknowledge, idle after any       bench run core_reset; crossing unit bench (1 to 4
       toggle dropped to 0 against an acknowledge of 1, and               reset; capture only while the core is out of reset.      reports, 12 phases each, and resets in flight)
       the fabric saw a false report.
R11    15 um channels between facing banks left 11 um rows      serious   Macros abut or stand at least 20 um apart.               ``signoff run --early`` tap item on the floorplan;
       without taps.                                                                                                                check_placement after global placement
R12    Banks clocked with the flops: 50 ps of hold (55 ps with  moderate  Banks are clocked 40 to 80 ps ahead of the flops.        hold at the slow and fast corners to the bank pins
       the typical-only derate) against 34 ps clock-to-output                                                                       after the clock tree, and the count of hold buffers
       left about 1,500 hold buffers at the bank pins.                                                                              that repair inserts
R13    The bank clock pin draws 1.345 pJ an edge whatever       moderate  Each bank has its own clock gate, and the power budget   sign-off power on the workload run, then the IR
       ce_in is: 3.3 mW a bank ungated.                                   counts Liberty's bank power plus 3 mW a bank.            item; bank unit bench (gate closed while idle)
R14    p = a·conj(b) with a from hop h: the loop settles on     serious   p = b·conj(a) with b from hop h + 1.                      model checks d and e; bench run hops (case hops4)
       the opposite angle and the derotator doubles the
       error.
R15    Hops 0 to 511, 400 to 600 and 500 to 1011: tones 500 to  moderate  A plan in which non-adjacent hops share a tone is        bench run ahb; register unit bench (19 plans)
       511 lie in three hops and the copies overwrite each                refused at ENABLE with PLAN_ERROR.
       other.
R16    A full-scale tone rotated by 45 degrees exceeds 16       moderate  Derotator output rounded half-even and saturated,       bench runs fullscale and hops (case hops4); model
       bits; a CORDIC without pre-rotation converges wrongly              CORDIC with quadrant pre-rotation, accumulators sized    check i
       at 150 degrees; C1 needs about 70 bits.                            for 512 full-scale tones and normalized.
R17    In-place derotation on single-port banks: a write at an  moderate  The derotator now reads set A and writes set B (S6), so  model check b; bench run workload (four full hops)
       even latency lands in a read cycle of the same bank.               reads and writes never share a bank.
R18    Far bank reads take two or more cycles to the output,    moderate  Reads are issued only against free space in a buffer     bench run stalls (random m_axis_tready)
       so a one-cycle drop of m_axis_tready loses a word.                 deeper than the read latency.
=====  =======================================================  ========  ========================================================  =====================================================


Second review
-------------

=====  =======================================================  ========  ========================================================  =====================================================
Id     Failing case                                             Severity  Fix                                                       Covered by
=====  =======================================================  ========  ========================================================  =====================================================
S1     With a timing offset the products p turn along the       serious   Two passes: the first measures the slope from            model checks d and e; bench runs workload and hops
       shared range, so the plain sum C0 cancels and its                  products of neighbouring tones, the second sums p        (cases hops2, offset12)
       angle is noise.                                                    rotated by -slope·(g - c).
S2     The phase at grid index 0 is the measured phase moved    serious   Phase at c and slope are smoothed separately, and the    model check f; bench run hops (case wrap)
       by slope·c, so with c far from 0 a small slope change              phase is re-referenced when c moves.
       turns it across half a turn and smoothing it jumps.
S3     Two hops meet inside one word, and the whole-word        moderate  Words only partly covered in an occasion are merged by   model check g; bench run hops (cases hops3, hops3b)
       write of the second destroys the first's tone.                     a read-modify-write that stalls the input.
S4     With the acknowledge given only when software cleared    moderate  The fabric acknowledges every report at once and sets    bench run ahb (overrun); crossing unit bench
       DONE, a second report waited in the core, so OVERRUN               OVERRUN if DONE is set; the core holds its report        (overrun and delivery next to the clear of DONE)
       could never be set and the core stalled on an unread               until the handshake is idle.
       report.
S5     rst_fab_n was given a false hold path while it is        serious   rst_fab_n is timed as an AHB input with setup and hold;  sign-off timing at the slow and fast corners; bench
       captured by a single flop, so nothing checked its                  only rst_core_n gets the maximum delay and no hold.      run fab_reset
       hold at the fast corner.
S6     Ten passes that alternate sets and start from A end     serious   The derotator reads A and writes B, the transform        model check b; transform unit bench; bench run
       in A, where the search expected the result in B.                   starts from B, and pass 10 writes B.                     workload
=====  =======================================================  ========  ========================================================  =====================================================
