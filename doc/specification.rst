PRS engine specification
========================

The PRS engine (``prs_engine``) stitches the per-hop channel estimates of one
positioning occasion onto a common grid of 2,048 tones, removes the phase and
timing offsets between adjacent hops, transforms the stitched spectrum into a
2,048-tap channel impulse response and reports the first arriving path. It is
one flat ASAP7 block clocked at 1228.8 MHz, with eight 256x64 SRAMs and about
51,600 synthesized cells.

A host configures the hop plan, the thresholds and the loop gain over AHB-Lite
on the fabric clock. The channel estimates arrive on an AXI4-Stream input, one
tone a beat, and the report and the optional impulse response leave on an
AXI4-Stream output. The ports and registers are given in the interface
specification. This document gives the architecture, the floorplan and
clocking, the budgets, and the arithmetic of every step exactly. The reference
model in ``model/`` implements this arithmetic bit for bit, and the testbench
compares the block's output with it.

The block's RTL holds the functional change of the offset estimator, which
carries the rest of each tone product into the next, and the fix of the slave's
fabric reset entry. Every level in this document is built from that RTL with
its own changes and laid out anew from it.


Occasion flow
-------------

An occasion runs six steps in order. Each step owns the banks alone, so the
bank network needs no arbiter. ``occasion_control`` starts each unit with a
one-cycle ``start`` pulse and waits for its ``done`` pulse.

=========  ================================================  ==================================  =====================================
Step       Units                                             Reads                               Writes
=========  ================================================  ==================================  =====================================
ingest     ``tone_ingest``                                   input stream, set A and B words     grid tones to set A, shared copies
                                                             for merges                          to set B
estimate   ``offset_estimator``, ``cordic_vector``,          shared tones in sets A and B        calibration state (flops)
           ``sincos``, ``cal_loop``
derotate   ``derotator``, ``sincos``                         set A, all 1,024 words              set B, all 1,024 words
transform  ``fft_control``, ``butterfly_lane`` (LANES),      B, A, B, ... (ten passes)           A, B, A, ..., ending in set B
           ``twiddle_rom`` (LANES), ``bank_network``
search     ``path_search``                                   set B, bit-reversed addresses       report registers
output     ``output_stream``                                 report registers, set B             output stream
=========  ================================================  ==================================  =====================================

A new occasion is accepted, and ingest started, only when the core holds an
enabled configuration, the previous occasion's output has been sent and the
report handshake is idle. Tone *t* of hop *h* lands on grid index
``start[h] + t``. Hops arrive in ascending hop order, one packet each. Where
hop *h* and hop *h+1* share tones, hop *h* keeps its value in set A and hop
*h+1* writes its copy to set B at the same index.

The derotator reads set A and writes set B, so its reads and writes never meet
in one bank. The transform starts from set B, and its ten passes alternate
between the sets so that the last one writes set B, where the search and the
output read it.

If ingest finds a stream error, the estimate, derotate and transform steps are
skipped. ``path_search`` then only builds a report with the error status, and
the output sends the eight report words without the impulse response.


Memory organisation
-------------------

The two sets of four ``fakeram_256x64`` banks hold one 2,048-point spectrum
each. Banks 0 to 3 form set A and banks 4 to 7 set B. A word holds two complex
samples, and a sample is ``{Q[15:0], I[15:0]}`` with I in the low half.

===================  ==================================================================
Item                 Rule
===================  ==================================================================
sample *n*           word ``w = n >> 1``, bits [31:0] for even *n*, [63:32] for odd
bank within the set  ``bank_of(w) = w[1:0] ^ {^w[9:2], w[9]}``
row                  ``row_of(w) = w[9:2]``
physical bank        ``set * 4 + bank_of(w)``
===================  ==================================================================

The fold of the upper bits into the bank number makes the words of any one
cycle of the transform lie in four different banks. In a pass of stage *s*
the butterflies of one cycle touch words *w*, *w+1*, *w+S/2* and *w+S/2+1*
(*S* the span of the stage). The low bit puts the first two words in banks
*b* and *b* ^ 1. Adding *S/2* flips a single bit of ``w[9:1]``, which always
flips the upper bit of the bank number, through ``w[1]`` or the parity term, so
the other two words lie in the remaining two banks. The fold is not
conflict-free for three lanes in natural order, so at three lanes the
butterflies are issued in the four-butterfly groups of the four-lane order.

Bank requests from every unit pass one flop stage in the bank network before
the bank pins. A unit that loads its request flop at edge *E* gets the bank's
data in its own register at edge *E+3*. Every unit drives its request outputs
to zero while it does not own the banks.


Floorplan
---------

The outline is a 3:2 rectangle with its long edge south, against the
positioning DSP. It was fixed at RTL freeze from the synthesized area at a
starting utilization of 47 %: the core is 200.07 by 133.38 um and the die,
with a margin of 1.08 um on each side, 202.23 by 135.54 um. The sizes are
derived below. The outline is locked: ``flow/config.mk`` sets this core
(``CORE_WIDTH`` and ``CORE_HEIGHT``) rather than deriving it again, because
the larger netlist of the current RTL would derive a die of 27,622 um²
against the goal of 27,411 um².

=============  ===========================================================================
Item           Placement
=============  ===========================================================================
pins           south edge on M5, west to east: ``scan_en`` and ``scan_in``, input stream,
               AHB inputs, ``clk_fab``, ``rst_fab_n``, ``clk_core`` and ``rst_core_n`` at
               the centre, AHB outputs and ``irq``, output stream, ``scan_out``; every bus
               LSB first
banks 0, 1     stacked on the west edge at its north end, mirrored so that the pins face east
banks 6, 7     on the east edge, pins facing west
banks 2 to 5   on the north edge as two pairs whose pin edges face a 20 um channel that opens
               south
lanes          centre, under the north row of banks, with the twiddle ROMs and the bank
               network
front end      ingest, estimator and derotator in the southwest and west centre, beside set A
fabric         ``ahb_regs``, the crossings and the reset logic at the south centre
back end       search and output in the southeast, beside set B
layers         signals on M1 to M7, M8 and M9 for power only, supply pins on M9, M5 straps
               over each bank join its M4 supply stripes
spare cells    24 groups of 15 cells on a 6 by 4 grid over the core, moved toward the centre
               until they clear the banks by 3 um
=============  ===========================================================================

Each spare group holds a full adder, XOR2, XNOR2, AO22, AOI22, OAI22, NAND2,
NOR2, AND2 and OR2 gates, two inverters, a buffer and a scan flop, all RVT,
with a tie cell that holds every input low. That is enough for an adder bit, a
multiplexer and a register in each group. The groups are placed after global
placement, so they take room from no logic, and their 360 cells (49.3 um²) are
left out of the design's cell and utilization figures.

Every bank is placed flush with the core edge. Two macros either abut or stand
at least 20 um apart, because the platform's 2 um row halo leaves rows under
14 um that get no tap cells. Each data path from a bank runs at most about
150 um to the lane inputs. The stream ports keep one flop within about 20 um of
each pin, and longer paths to the banks get pipeline registers outside the lane
pipeline.


Clocks, resets and crossings
----------------------------

=============  ==============  ===================  ==================  =============================================
Clock          Period          Setup uncertainty    Hold uncertainty    Clocks
=============  ==============  ===================  ==================  =============================================
``clk_core``   813.8 ps        25 ps                8 ps                datapath, banks, both streams
``clk_fab``    2.5 ns          75 ps                8 ps                ``ahb_regs``, fabric side of the crossings
shift mode     10 ns (both)    75 ps                8 ps                scan shift on 12 chains
=============  ==============  ===================  ==================  =============================================

The two clocks are asynchronous. ``clk_core`` is one tree from the south-centre
pin. The banks are clocked 40 to 80 ps ahead of the flops, taken one or two
levels above the flop leaves, because a bank input needs 50 ps of hold (55 ps
with the derate of a typical-only view) against a flop's 34 ps clock-to-output
at the fast corner.

Every flop has a synchronous reset, or none where a datapath register is always
written before it is read. ``rst_core_n`` is asynchronous at the pin and passes
through a two-flop ``reset_sync`` in ``clk_core``. ``rst_fab_n`` is the
AHB-Lite HRESETn, already synchronous to ``clk_fab``, so it is registered once
and timed as an ordinary AHB input. The register delays the release by one
edge, which leaves the master's first transfer to a slave already out of reset,
but it would delay the entry as well. The AHB slave is therefore reset by the
AND of the registered reset and the pin, so that it enters reset at the first
edge at which ``rst_fab_n`` is low and leaves it with the registered reset. The
crossings take the registered reset alone, so no gate stands in front of their
synchronizers. Of the two reset inputs, only ``rst_core_n`` is bounded by a
maximum delay of 813.8 ps with hold not checked. Each domain also sees the
other's reset through a two-flop ``sync_cell``, and the endpoints of both
crossings are held in reset while either domain is in reset. The crossing
endpoints carry the same bound with hold not checked: the first stage of every
synchronizer (request, acknowledge, idle level and each domain's view of the
other's reset), the core's copy of the configuration and the REPORT registers.

Every unit has a ``clock_gate`` enabled while its step is active or its domain
is in reset, so that the synchronous reset reaches flops behind a stopped gate.
Each bank has its own gate, enabled by its chip enable or reset.

The configuration crosses as held data. The core copies every field into its
own shadow registers at the first ``clk_core`` edge at which it is between
occasions and sees the synchronized request, and confirms the copy three edges
later. A configuration write while ENABLE is 1 or IDLE is 0 is refused, so no
write changes the fields during the copy. A fabric reset clears them one
``clk_fab`` edge before it drops the request, but the core sees that reset
through its synchronizer before it confirms the copy, so a copy of cleared
fields is never used.

The report crosses the other way by a four-phase request and acknowledge that
is idle after reset. The fabric acknowledges every report at once, copying it
and setting DONE if DONE is clear, or setting OVERRUN and dropping it
otherwise. Report words W0 to W4 are registers of ``path_search`` that have no
reset. Each search loads them anew, the status, occasion number and transform
cycles at its report step, and the next search starts only after the handshake
is idle. They therefore hold from the request until the acknowledge returns,
through a core reset too. W5 to W7 are the loop states of ``cal_loop``, which
the core reset clears.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

============================  ===================================================================================
Event                         Behaviour
============================  ===================================================================================
core reset alone              The occasion in progress is dropped and the calibration state clears.
                              ``s_axis_tready`` and ``m_axis_tvalid`` stay low. AHB keeps working, STATUS shows
                              CORE_RESET = 1 and IDLE = 0, so configuration writes get ERROR. When the core
                              leaves reset with ENABLE at 1, it copies the configuration and resumes, the value
                              before its reset counting as 0. The next report number is 0. Report words W0 to
                              W4 keep their values, and W5 to W7 show the cleared loop states.
fabric reset alone            The registers return to their defaults, so ENABLE and IRQ_ENABLE are 0 and ``irq``
                              is low. The slave takes no transfer from the first edge at which ``rst_fab_n`` is
                              low, and takes the first transfer after ``rst_fab_n`` rises. The core
                              finishes an occasion that has taken a beat, drops one that has taken none, and
                              then takes no new one. The report of a finished occasion is captured, with DONE
                              set and ``irq`` masked, if the fabric has left reset when the report is offered,
                              and dropped otherwise.
============================  ===================================================================================

No port accepts a transfer while the logic behind it is in reset.


Sizes and margins
-----------------

One set holds 2,048 samples of 32 bits, that is 65,536 bits or 1,024 words of
64 bits, which is four banks of 256 rows. A cycle can read four words, eight
samples, from one set. A lane takes two samples a cycle, so four lanes use the
whole bandwidth of a set.

Each bank is 16.72 by 42 um in its LEF view, 702 um² and 5,618 um² for all
eight. The plan estimated about 7,500 um² of cells. The first synthesis of the
RTL gave 50,814 cells in 6,926 um², so cells and banks take 12,544 um²,
and a utilization of 47 % gives a core of 12,544 / 0.47, about 26,690 um². On
the site grid (0.054 um by 0.27 um rows) a 3:2 core of that area is 200.07 by
133.38 um, 26,685 um², and the die is 202.23 by 135.54 um, 27,410 um².

The cells split by unit as below, counted on the synthesized netlist with
``LANES`` = 2 (each register counts in the unit of its RTL path, each other
cell in the unit of the first register that it feeds). The total lies within
2 % of the planned 50,000, so ``LANES`` stays at 2. The lanes came out at
half of their estimate, and the estimator and the interfaces at about twice
theirs, so the planned total holds.

===========================================  ========  ========
Unit                                         Estimate  Synthesis
===========================================  ========  ========
two lanes, multipliers and twiddle ROMs      22,000    10,688
bank network and transform control           6,000     5,171
estimator, CORDIC and loops                  7,000     12,830
derotator and sine table                     7,000     7,011
search                                       5,000     5,526
ingest, output, registers and crossings      4,000     9,588
===========================================  ========  ========

The transform figures include ``fft_control`` in the bank network row. The
last row also holds the eight bank wrappers and the sequencer.

The RTL now holds the functional change of the offset estimator, the slave's
fabric reset entry and the repairs of the report fields and the ingest. Its
synthesis gives 51,606 cells, 8,632 of them registers (51,598 by the count
of the Release 1.8 sign-off), 3.2 % above the planned 50,000, so the planned
size of the block is now about 51,600 cells. By the Liberty areas that
``check-targets`` sums, the cells take 7,021.5 um² and the banks 5,503.8 um²,
which fill the locked core to 46.94 %, within the band of 47 ± 1 %. The
floorplan check gives 47.4 % by LEF areas. The layout of the Release 1.8
sign-off places 57,540 standard cells besides the 360 spares, 9.68 % of them
in SLVT (``check-targets``), with +26.0 ps of setup at SS and +9.3 ps of hold
at FF, and draws 43.23 mW on the workload.

The block has 220 pins.

=======================================================  =====
Group                                                    Pins
=======================================================  =====
clocks and resets                                        4
input stream (tdata 32, tid 2, tlast, tvalid, tready)    37
output stream (tdata 64, tlast, tvalid, tready)          67
AHB inputs (hsel, haddr 12, htrans 2, hwrite, hsize 3,   52
hwdata 32, hready)
AHB outputs (hreadyout, hresp, hrdata 32)                34
``irq``                                                  1
scan (``scan_en``, ``scan_in`` 12, ``scan_out`` 12)      25
=======================================================  =====

On a south edge of 205 um the pins are about 0.93 um apart, some 19 tracks of
the 48 nm M5 pitch, so the pin row leaves room to spread the buses.

==========================  ====================================  ==========================================
Budget                      Figure                                Consequence
==========================  ====================================  ==========================================
``clk_core`` cycle          813.8 ps less 25 ps and 5 % OCV       about 750 ps of logic and wire a cycle
bank read                   218 ps clock to output, 240 ps with   about 500 ps for the wire and an 8:1
                            the 10 % derate of a typical view     crossbar
stream ports                325 ps outside                        about 460 ps inside, one flop at each pin
AHB ports                   1.25 ns outside                       about 1.17 ns inside, no input-to-output
                                                                  path
complex multiply            three pipeline stages                 one 16x16 partial-product tree a stage
transform at LANES 2        5,210 cycles against 5,800            590 cycles, 10 %
bank read to bank write     10 edges at most                      9 at LANES 2 and 4, 10 at LANES 1 and 3
SLVT cells                  at most 32 %                          LVT first, SLVT only where slack needs it
==========================  ====================================  ==========================================

The estimator accumulators are 42 bits. A product has ``qr`` in -2^15 to 2^15
and ``qi`` in -2^15 to 2^15 - 1. A first-pass term is at most 2^31 in
magnitude and there are at most 511 of them, and a second-pass term is below
2^31 because no table entry exceeds 32,767, and there are at most 512. Both
sums therefore stay below 2^40, half the range of the accumulators. The CORDIC works on 23-bit normalized inputs, and its
gain of 1.65 on a vector of up to 2^22.5 stays below 2^24, so 26-bit signed
registers are enough.


Arithmetic
----------

``sat16(x)`` clamps *x* to [-32768, 32767]. ``rhe(x, n)`` is x / 2^n rounded to
the nearest integer, ties to even. ``>>>`` is an arithmetic shift, which rounds
toward minus infinity. Angles are 24-bit unsigned, 2^24 being one turn, and
all angle arithmetic is modulo 2^24. A signed angle is the same 24 bits read as
two's complement.

Hop plan
~~~~~~~~

A plan has ``hop_count`` hops (1 to 4), each with ``start[h]`` (0 to 2047) and
``length[h]`` (1 to 512), and ``end[h] = start[h] + length[h] - 1``. A plan is
valid when ``hop_count`` is 1 to 4, every hop below ``hop_count`` has a length
of 1 to 512 and ends at 2047 or below, and no two hops that are not adjacent in
hop order share a grid index. Hops need not be in ascending grid order. A valid plan puts every grid
index in at most two hops, and only adjacent hops share tones. Writing ENABLE
with an invalid plan is refused as the interface specification describes.

Ingest
~~~~~~

The expected stream is hops 0 to ``hop_count - 1`` in order, hop *h* exactly
``length[h]`` beats with tid equal to *h*, and tlast on its last beat and
nowhere else. Tone *t* of hop *h* goes to grid index ``g = start[h] + t``, in
set B if *h* is 1 or more and *g* lies in hop *h-1*'s range, and in set A
otherwise.

The banks have no write mask, so a word that the occasion's tones cover only
partly is merged by a read-modify-write, and the input stalls while it runs. A
half-word that no hop writes keeps whatever the bank held. Bank contents
persist from one occasion to the next, and reset does not clear them. No
output depends on such stale contents, because the derotator zeroes every
index that no hop covers and the estimator reads only shared tones.

The first beat that breaks the expected stream sets the status. A beat whose
tid is not the expected hop sets BAD_HOP. Otherwise a beat with tlast that is
not the ``length[h]``-th of its hop, or the ``length[h]``-th beat without
tlast, sets BAD_LENGTH. From that beat on, itself included, beats are
accepted and discarded up to and including the first beat with tlast = 1 and
tid = ``hop_count - 1``. Ingest then ends with ``failed`` set.

Ingest drops an occasion that has taken no beat when ``run_enable``, the core's
copy of ENABLE, is low at a ``clk_core`` edge at which no beat is taken.
``run_enable`` falls when the core sees the configuration request fall and when
it sees a fabric reset. ``s_axis_tready`` falls at that edge,
``occasion_control`` returns to idle one edge later, and the core is between
occasions with no report made and the occasion number unchanged. A beat taken
at that edge keeps the occasion going, and it is then finished as usual.

Offset estimate
~~~~~~~~~~~~~~~

Pair *k* (0 to ``hop_count - 2``) shares the range ``lo = max(start[k],
start[k+1])`` to ``hi = min(end[k], end[k+1])``. A pair with fewer than two
shared tones is skipped and keeps its state. Otherwise ``c = (lo + hi) >> 1``
is its centre. For every *g* from *lo* to *hi*, *a* is the set A sample (hop
*k*) and *b* the set B sample (hop *k+1*), and

.. code-block:: text

   pr = br*ar + bi*ai + sr     pi = bi*ar - br*ai + si     (p = b * conj(a), exact, plus the carry)
   qr = pr >>> 16              qi = sat16(pi >>> 16)       (qr 17 bits, qi 16 bits)
   rr = pr[15:0]               ri = pi[15:0]               (the rest, unsigned, for the next tone)

The carry ``(sr, si)`` is the previous tone's rest turned by *t* quarter
turns, that is j^t times ``rr + j*ri``:

===  ================  =================
*t*  ``sr``            ``si``
===  ================  =================
0    ``rr(g-1)``       ``ri(g-1)``
1    ``-ri(g-1)``      ``rr(g-1)``
2    ``-rr(g-1)``      ``-ri(g-1)``
3    ``ri(g-1)``       ``-rr(g-1)``
===  ================  =================

*t* is 0 in the first pass. In the second pass it is the quarter turn nearest
the measured slope, ``t = (slope_m + 2^21)[23:22]``. Each pass presents the
tones *g* = *lo* to *hi* once each, in ascending order, and the carry is 0 at
*g* = *lo* in both passes, although the first pass accumulates only from
*lo+1*. The products therefore depend on the order of the tones and on
nothing outside the shared range.

Without the carry, the floor loses up to one LSB on every product. On a run of
weak tones that turns slowly, adjacent products lose nearly the same fraction,
so the loss neither averages out nor goes away with rounding to nearest. With
the carry, the error of ``q(g) * 2^16`` is ``j^t r(g-1) - r(g)``. Over any run
of tones in the first pass the products add up to the exact sum shifted by 16
to within one LSB, plus one LSB for every tone at which the limit of ``qi``
acts, because the rest is taken from the unlimited sum. The second pass turns
each product back by ``w(g) = exp(-j slope (g - c))`` before it is summed, so
the rests enter the phase sum as ``r(g) * (j^t exp(-j slope) - 1) * w(g)``
plus the two end terms. With *t* nearest the slope, the factor is at most
2 sin(pi/8) = 0.77 in magnitude. A rest carried without the turn would give a
factor of up to 2 at a slope near half a turn a tone (a delay near 1,024
taps), where it is worse than the plain floor.

``pr + sr`` lies in -2^31 + 1 to 2^31 + 65,535, so the real sum takes 33
bits and ``qr``, its bits [32:16], lies in -32,768 to +32,768. +32,768 is
reached by ``br*ar + bi*ai`` of 2^31 with a carry of 0 or more, of
2^31 - 32,768 with a carry of 32,768 or more, and of 2^31 - 65,535 with a
carry of 65,535. It therefore no longer needs all four inputs at -32,768 and
can come with a nonzero ``qi``.
``pi + si`` lies in -2^31 - 32,767 to 2^31 + 32,767, also 33 bits, and its
bits [32:16] are limited to 16 bits. In the first pass only the upper limit
can act, when ``bi*ar - br*ai`` lies within 2^16 of 2^31. The lower limit can
act only in the second pass with *t* of 2 or 3. The carry is selected into a
register ahead of its sum and enters as a carry-save row in the register stage
after the multipliers, which keep their operands and widths.

The first pass measures the slope over *g* = *lo+1* to *hi*, and the second
the phase at the centre, after turning each product back by the slope:

.. code-block:: text

   pass 1:  c1r += qr(g)*qr(g-1) + qi(g)*qi(g-1)
            c1i += qi(g)*qr(g-1) - qr(g)*qi(g-1)
            slope_m = cordic(c1r, c1i)
   pass 2:  theta(g) = -(slope_m * (g - c)) mod 2^24
            (cs, sn) = sincos(theta(g))
            c0r += qr*cs - qi*sn
            c0i += qr*sn + qi*cs
            phase_m = cordic(c0r, c0i)

Both passes read the banks again, so no tone buffer is needed. A positive
angle is the rotation that hop *k+1* carries relative to hop *k*, which the
derotator removes. Because the second pass turns each product back by the
slope, a large timing offset does not make the sum cancel.

CORDIC
~~~~~~

``cordic(x, y)`` takes two 42-bit signed values and returns an angle. It runs
one iteration a cycle.

1. If x and y are both 0 the angle is 0.
2. *n* is the smallest *n* >= 0 for which ``x >>> n`` and ``y >>> n`` both lie in
   [-2^22, 2^22 - 1], and ``x0 = x >>> n``, ``y0 = y >>> n``.
3. If ``x0 < 0`` then x = -x0, y = -y0, z = 2^23, else x = x0, y = y0, z = 0.
4. For *i* = 0 to 21, with both right-hand sides using the old x and y: if
   y >= 0 then x, y, z = x + (y >>> i), y - (x >>> i), z + A[i], else
   x, y, z = x - (y >>> i), y + (x >>> i), z - A[i].
5. The result is z mod 2^24.

``A[i] = floor(atan(2^-i) / (2 pi) * 2^24 + 0.5)``, so ``A[0]`` is 2^21.

Calibration loop
~~~~~~~~~~~~~~~~

Each pair *k* has a phase ``ph[k]`` and a slope ``sl[k]`` (24 bits) and a
reference centre ``cref[k]`` (11 bits), all cleared by core reset. After pair
*k*'s measurement:

1. If ``c != cref[k]``: ``ph[k] = ph[k] + sl[k] * (c - cref[k])``, with
   ``sl[k]`` signed and ``c - cref[k]`` a signed 12-bit value, then
   ``cref[k] = c``.
2. ``e = signed(phase_m - ph[k])``, ``ph[k] = ph[k] + (e >>> gain)``.
3. ``e = signed(slope_m - sl[k])``, ``sl[k] = sl[k] + (e >>> gain)``.

``gain`` is the 5-bit GAIN register (0 to 31). The phase state is kept at the
centre of the shared range rather than at grid index 0, because a phase
smoothed at index 0 can wrap and turn the joint by half a turn when the slope
times the centre is near half a turn. Once the estimate step ends, the
derotation terms are formed:

.. code-block:: text

   phi0[k] = ph[k] - sl[k] * cref[k]        (the pair's phase at grid index 0)
   PHI[h]  = sum of phi0[k] for k < h       (h = 1 to 3)
   S[h]    = sum of sl[k] for k < h

Sine and cosine
~~~~~~~~~~~~~~~

Two ``sincos`` instances share one quarter-wave table
``T[m] = floor(32767 * sin(2 pi m / 4096) + 0.5)`` for *m* = 0 to 1024, so
``T[1024]`` is 32767. The top 12 bits of the angle select the entry:
``index = theta[23:12]``, ``quadrant = index[11:10]``, ``k = index[9:0]``.

========  ==============  ==============
Quadrant  Sine            Cosine
========  ==============  ==============
0         ``T[k]``        ``T[1024-k]``
1         ``T[1024-k]``   ``-T[k]``
2         ``-T[k]``       ``-T[1024-k]``
3         ``-T[1024-k]``  ``T[k]``
========  ==============  ==============

The result is registered and is valid after the second edge that follows the
angle.

Derotation
~~~~~~~~~~

The owner of grid index *g* is the lowest hop below ``hop_count`` whose range
holds *g*. For every *g*, the derotator reads sample *g* of set A and writes
sample *g* of set B:

* no owner: I and Q are 0;
* owner 0: the sample is copied unchanged;
* owner *h* >= 1: ``theta = -(PHI[h] + S[h] * g) mod 2^24``,
  ``(cs, sn) = sincos(theta)``, ``I' = sat16(rhe(I*cs - Q*sn, 15))`` and
  ``Q' = sat16(rhe(I*sn + Q*cs, 15))``.

A phase accumulator per hop, loaded at the hop's first index and stepped by
``S[h]`` an index, forms ``S[h] * g``. Note that every tone owned by hop 1 or
above is multiplied, even at a zero angle, which scales it by 32767/32768. A
full-scale tone turned by 45 degrees exceeds 16 bits, so the result saturates.

Transform
~~~~~~~~~

The transform is a radix-2 decimation-in-frequency 2,048-point inverse FFT of
11 stages, each scaled by 1/2. Stage *s* (0 to 10) has span ``S = 1024 >> s``.
For each group base ``m * 2S`` and *j* from 0 to *S-1*, with ``a = x[base+j]``,
``b = x[base+j+S]``, ``k = j << s`` and ``d = a - b`` (17 bits a component):

.. code-block:: text

   x'[base+j]   = (sat16(rhe(ar + br, 1)), sat16(rhe(ai + bi, 1)))
   k == 0:    x'[base+j+S] = (sat16(rhe(dr, 1)), sat16(rhe(di, 1)))
   k == 512:  x'[base+j+S] = (sat16(rhe(-di, 1)), sat16(rhe(dr, 1)))        (times +j)
   otherwise: x'[base+j+S] = (sat16(rhe(dr*wr - di*wi, 16)), sat16(rhe(dr*wi + di*wr, 16)))

The twiddle ``W(k) = (wr, wi)`` has ``wr = floor(32768 cos(2 pi k / 2048) + 0.5)``
and ``wi = floor(32768 sin(2 pi k / 2048) + 0.5)``, each clamped to
[-32768, 32767]. The twiddles 1 and +j are exact and bypass the multiplier.

Pass *p* = 1 to 9 runs stage *p - 1*, reading set B when *p* is odd and set A
when it is even, and writing the other set. Stages 9 and 10 use only the exact
twiddles, so pass 10 runs them fused on groups of four consecutive samples (two
adjacent words) with adders alone, rounding after each stage exactly as above.
It reads set A and writes set B. The result is in bit-reversed order: tap *n*
lies at sample position ``bitrev11(n)``.

Path search
~~~~~~~~~~~

The search reads set B and works on taps in natural order.

.. code-block:: text

   P(n)  = I^2 + Q^2 of tap n                              (32 bits, unsigned)
   peak  = max P(n), peak_index the lowest n on ties
   L     = min(noise_log2, 11)
   noise = (sum of P((noise_start + i) mod 2048) for i = 0 .. 2^L - 1) >> L
   tn    = (noise * k_noise) >> 8
   tp    = (peak * k_peak) >> 16

``first_index`` is the lowest *n* with ``P(n) > tn`` and ``P(n) > tp``, and the
status is FOUND. If no tap qualifies, the status is NO_PATH and the
first index, its power and its neighbours are 0. The neighbours of tap *n* are
taps (*n - 1*) mod 2048 and (*n + 1*) mod 2048. Word *m* of set B holds taps
``bitrev11(2m)`` and ``bitrev11(2m) + 1024``, so reading word ``bitrev10(t)``
for *t* = 0 to 1023 gives taps *t* and *t + 1024* together.

Report and output
~~~~~~~~~~~~~~~~~

The report is eight 64-bit words. W0 to W4 are held in ``path_search`` and W5
to W7 are the loop states of ``cal_loop``. Bits not listed are 0, and a tap is
``{Q, I}`` in 32 bits.

====  =======================================================================================
Word  Fields
====  =======================================================================================
W0    [10:0] first_index, [26:16] peak_index, [35:32] status, [47:40] occasion number,
      [63:48] transform cycles
W1    [31:0] first power, [63:32] peak power
W2    [31:0] tap(first - 1), [63:32] tap(first + 1)
W3    [31:0] tap(peak - 1), [63:32] tap(peak + 1)
W4    [31:0] noise
W5+k  [23:0] ``ph[k]``, [47:24] ``sl[k]``, [58:48] ``cref[k]`` for pair *k* = 0 to 2, after this
      occasion's update
====  =======================================================================================

The occasion number counts the occasions finished since core reset, failed ones
included, modulo 256, and the first is 0. The transform cycles are counted by
``fft_control`` from the edge of the first bank read of pass 1 to the edge of
the last bank write of pass 10, both edges included, and ``path_search`` takes
the count into a register of its own at its report step.

The output sends W0 to W7 and then, if OUTPUT.IR_ENABLE is set and the
occasion did not fail, 1,024 words in which word *j* is
``{tap(2j + 1), tap(2j)}``. ``m_axis_tlast`` marks the last word sent.
``output_stream`` issues bank reads only against free space in a buffer deeper
than the read latency, so ``m_axis_tready`` may drop at any cycle.

A failed occasion reports its status, zero indexes, powers, noise and
neighbours, transform cycles 0 and the loop states as they stand.

===========  ====  ===========================================================
Status       Code  Cause
===========  ====  ===========================================================
FOUND        0     a tap exceeds both thresholds
NO_PATH      1     no tap exceeds both thresholds
BAD_HOP      2     a beat's tid is not the expected hop
BAD_LENGTH   3     tlast early, or missing on the last beat of a hop
===========  ====  ===========================================================


Transform schedule
------------------

Each lane takes and gives two samples a cycle. A pass issues
``ceil(1024 / LANES)`` cycles of butterflies and drains the lane pipeline in 9
more, and passes do not overlap, because at four lanes every bank port is busy.
At LANES 1, 2 and 4 butterfly *k* of a pass issues in cycle
``floor(k / LANES)`` with *k* in natural order. At LANES 3 the butterflies are issued in the groups of
four of the four-lane order, and a group's four words are read when its first
butterfly issues and written when its last one finishes.

======  =================  ========================  =======================
LANES   Transform cycles   Limit (5,800 x 2/LANES)   Bank read to write
======  =================  ========================  =======================
1       10,330             11,600                    10 edges
2       5,210              5,800                     9 edges
3       3,510              3,866                     10 edges
4       2,650              2,900                     9 edges
======  =================  ========================  =======================

The read-to-write figure counts from the edge at which a bank takes the read
address to the edge at which a bank takes the write, and the limit is 10 edges.
Through a lane it is 9 edges: the read crossbar, the sum and difference, three
multiplier stages, rounding, write pairing, the write crossbar and the bank
write. At LANES 1 and 3 the words read together serve butterflies that issue in
two successive cycles, so they are written one edge later, at 10.

The lane pipeline, counted from the edge at which a bank takes the read
address:

=====  ===========================================================================
Edge   Register
=====  ===========================================================================
-2     transform request registers (row and enable of each bank)
-1     bank input registers, where the other units' requests are ORed in
0      the bank takes the read address, and the crossbar select is registered
1      word registers after the read crossbar, and the twiddle lookup
2      sum and difference (17 bits), twiddle negated and clamped where needed
3      sum output rounded and saturated, half products of the difference
4      full products
5      complex sum, or the exact twiddle 1 or +j
6      rounding half to even by 2^16 and saturation
7      write pairing into whole words
8      write crossbar into the bank input registers
9      the bank takes the write
=====  ===========================================================================

In pass 10, stage 9 runs through the lane's exact-twiddle path, and stage 10
is applied to each paired word in the write pairing register at edge 7, with
its own rounding and saturation. This differs from the plan's fused-pass
column, which put stage 10 in the lane, and gives the same results.


Reference model and test cases
------------------------------

``model/prs_model.py`` implements every step above in Python integers. Its
``Engine`` keeps the banks, the calibration state and the occasion count across
occasions, and ``Engine.run_occasion(config, beats)`` returns the output words
of one occasion. Unit benches can call ``sincos``, ``cordic``,
``derotate_sample``, ``dif_stage``, ``fused_pass``, ``transform`` and
``twiddle`` directly.

Run ``python3 model/check_model.py`` to check the model against the
architecture. It prints each check and exits non-zero on a failure, and
``--mutate NAME`` applies a known fault to show that a check catches it. A
check that a model is known to fail can be listed in the script with its
reason. It then prints as a listed miss and does not fail the run, but a listed
check that passes does.

=====  ==============================================================================
Check  What it shows
=====  ==============================================================================
a      every transform cycle reads and writes distinct banks at LANES 1 to 4
b      the derotator reads only set A and writes only set B
c      the transform cycles and the read-to-write edges of the table above
d      two hops cut from one channel, delays of 1 and 8 taps, GAIN 0: the phase
       across the overlap is within 2^-12 turn, and so is the slope error over it
e      256 shared tones with delays of 12 and 8 taps: the same residual
f      centre 1536, GAIN 1, a one-tap offset: the error halves every occasion with
       no half-turn step, also after the centre moves
g      two plans whose hops meet inside a word keep every tone through ingest
h      random stale bank contents never change an output
i      the transform matches a floating-point inverse FFT within 3 LSB
j      120 faded multipath channels, GAIN 0, small and large timing offsets: the
       phase across 32 shared tones laid over a fade is within 2^-12 turn, or
       within 0.25 of 2^-12 turn of the same estimator's in floating point where
       that exceeds the bound
=====  ==============================================================================

Checks d and e use a channel with one dominant path, where the residual stays
within 0.41 and 0.61 of 2^-12 turn (``python3 model/check_model.py --only de``).
The residual depends on the channel, and check j covers channels with fades.
Channel *n* is drawn from seed *n* as six Rayleigh paths at delays of 4 to 64
taps, scaled so that the strongest tone of the grid is 16,000. The 32 shared
tones of hops ``[lo - 480, 512]`` and ``[lo, 512]`` lie over the deepest fade
between grid 507 and 1540, with the fade 4 to 27 tones above *lo*. Hop 1 is
turned by a drawn phase and delayed by whole taps. The slope is a 24-bit angle
that covers a whole turn a tone, so a delay of -1,024 to 1,023 taps is in
range, and the channels cover it as follows.

===========  ============================  ==========================================
Seeds        Delay of hop 1                Purpose
===========  ============================  ==========================================
0 to 39      1 to 8 taps, drawn            weak runs of tones that turn slowly
40 to 79     -1,024 to 1,023 taps, drawn   the whole range of the slope
0 to 39      1,000 taps                    a slope near half a turn a tone
===========  ============================  ==========================================

For every channel the check prints the model's residual and that of the same
estimator and derotator in floating point. The floating-point residual is
below 10^-12 of 2^-12 turn on every channel, because the estimated phase is the
angle of the same sum that the residual measures. No channel exceeds the bound
in exact arithmetic, so the bound applies to all 120 and the 0.25 clause lists
no channel. The residuals of ``python3 model/check_model.py --only j`` are
below, in units of 2^-12 turn, as worst (seed), median and channels at or over
the bound.

============================  ===============  ===============  ================
Arithmetic                    Seeds 0 to 39    Seeds 40 to 79   Seeds 0 to 39 at
                                                                1,000 taps
============================  ===============  ===============  ================
floor (Release 1.0)           7.34 (29), 0.70  4.37 (59), 0.18  0.83 (28), 0.17
                              15 over          1 over           0 over
rest carried, not turned      0.81 (38), 0.12  0.68 (78), 0.14  4.75 (29), 0.17
                              0 over           0 over           2 over
rest carried and turned       0.81 (38), 0.12  0.64 (64), 0.10  0.78 (7), 0.11
                              0 over           0 over           0 over
============================  ===============  ===============  ================

The floor row is the same check on the Release 1.0 model, where it is a listed
miss. An earlier version of this section gave 1.6 of 2^-12 turn as the worst of
40 channels of six Rayleigh paths with fades inside a 32-tone overlap. The
seeds, delays and placement of the overlap behind that figure were not
recorded, so it cannot be reproduced. It is not a bound for the channels of
check j, which lay the overlap over the deepest fade of the grid's middle and
on which the same floor leaves 7.3. Seed 29, the worst, has shared tones with
an RMS magnitude of about 1,500.

``python3 model/make_cases.py`` writes every case under ``tests/cases/`` in a
few seconds, with fixed seeds, so it writes the same bytes each time. Each case
directory holds four files.

================  ====================================================================
File              Contents
================  ====================================================================
``config.hex``    AHB writes as an address line and a data line, 8 hex digits each, for
                  every configuration register, ending with ``FFFFFFFF``; written with
                  ENABLE at 0, after which the testbench writes CTRL
``input.hex``     one stream beat a line, 9 hex digits: [35] tlast, [34:33] tid, [32] 0,
                  [31:0] tdata; all occasions back to back
``expect.hex``    one output word a line, 17 hex digits: [64] tlast, [63:0] tdata
``meta.txt``      the generator, the plan, and for every occasion its report status,
                  first and peak taps and any saturation
================  ====================================================================

The testbench resets the core before the first occasion of a case. The
transform cycles in the expected reports are those of LANES 2. At another lane
count the testbench expects 10 x (ceil(1024 / LANES) + 9) in W0 [63:48].

==============  =========  ==================================================================
Case            Occasions  What it shows
==============  =========  ==================================================================
workload        3          four hops of 512 tones over a noisy multipath channel with
                           inter-hop phase and delay, GAIN 2, impulse response on
hops1           1          one hop, no pair to estimate
hops2           2          odd hop boundaries in one word, a known phase and delay
hops3           1          three hops that abut inside words
hops3b          1          three overlapping hops whose tones and copies start on odd indexes
hops4           2          inter-hop phases in every quadrant
offset12        2          256 shared tones and a 12-tap offset
wrap            4          centre 1536, GAIN 1, a one-tap offset
fullscale       2          full-scale tones that saturate the derotator and the butterflies,
                           and tone products whose ``qi`` reaches its limit
carried_rest    2          hops on odd tones beside stale half-words, with first tones
                           whose rest takes the next ``qr`` to +32,768 or ``qi`` to its limit
large_offset    2          large timing offsets that turn the carried rest by one, two and
                           three quarter turns
single_tap      2          one path at tap 1, then at tap 37, reported in natural order
no_path         1          thresholds that no tap exceeds, status NO_PATH
malformed       6          a wrong tid, an early tlast and an over-long hop, each followed
                           by a good occasion
stalls          2          occasions like the workload, for stalls added by the testbench
base            2          two hops, impulse response off
base_ir         2          the same occasions with the impulse response on
==============  =========  ==================================================================


Four-lane derivative
--------------------

The derivative ``prs_engine_x4`` is the block with ``LANES`` = 4, for a part
that needs the transform in about half the time. Its ports, pin order, clocks,
modes, budgets and registers are those of the block, and a library can hold its
views beside the block's. The transform takes 2,650 cycles against a limit of
2,900 (5,800 x 2/4), and a bank read reaches the bank write in 9 edges.

Size
~~~~

The synthesis of the derivative from the RTL of Release 1.8, with the block's
script and constraints, gives 64,454 cells, 10,561 of them registers (64,446
by the count of the Release 1.8 sign-off). The planned size of about 65,000
cells (the block plus two lanes and the wider network) holds to within 0.9 %,
so no figure of the plan changes.

Synthesis of one input repeats exactly, but any change of the logic makes it
cover the whole flat design anew, and with other seeds the same RTL has given
counts some 500 cells apart. A change of a few hundred cells in the
derivative's synthesized count should therefore be read as a new draw of the
mapping, and the register count and the sign-off figures compared instead.

Outline
~~~~~~~

The outline was derived as for the block, from the first synthesis at a
starting utilization of 47 %. Its cells took 8,858.8 um² and the eight banks
5,617.9 um² by their LEF areas, 14,476.7 um² together, so the core needed
14,476.7 / 0.47, about 30,801 um². On the site grid a 3:2 core of that area is
214.974 by 143.370 um, 30,820.8 um². With the block's ring of 1.08 um the die
is 217.134 by 145.530 um, 31,599.5 um², and the sign-off goal holds it to
31,600 um². The south edge grows from 202.23 to 217.13 um, so the 220 pins
stand 0.864 um apart, 18 tracks of M5.

The outline is now locked. The flow sets this core (``CORE_WIDTH`` and
``CORE_HEIGHT`` in ``flow/prs_engine_x4.mk``) rather than deriving it from
the utilization, so that a change of a few gates cannot move it. The
synthesis of Release 1.8 fills 46.9 % of the core with the banks by their LEF
areas in the floorplan check, and 46.52 % by the Liberty areas that
``check-targets`` sums (8,834.3 um² of cells and 5,503.8 um² of banks). Both
lie within the checks' bounds of 0.5 % and 1 % about the planned 47 %. In
the Release 1.8 sign-off the derivative places 71,693 standard cells besides
the spares, 10.27 % of them in SLVT, with +30.9 ps of setup at SS and
+12.1 ps of hold at FF, and draws 46.56 mW on the workload.

Floorplan
~~~~~~~~~

At four lanes a pass reads one word from every bank of one set and writes one
word into every bank of the other set in each cycle, and any word can go to
any lane, so every bank port is busy and each bank's read data fans out to all
four lanes. The banks therefore keep the block's places, in a ring round the
north half where the network can reach all eight from one side, and the lanes
are left to global placement, which puts them where the wiring to the banks,
the ROMs and the network is shortest. Only the banks are placed by hand, by the
block's stage scripts on the derivative's outline.

The table gives where each unit's registers stand after detailed placement
(``scripts/unit_places.py`` on the placed DEF of the layout of the Release
1.8 sign-off), as the median and the middle 80 % in x and y from the
southwest corner of the die, whose core begins 1.08 um in. The banks are
given by their lower left corners.

===============================  ========================  ========================
Unit                             x (um)                    y (um)
===============================  ========================  ========================
lane 0 and its ROM               63 (46 to 76), ROM 42     47 (23 to 79), ROM 39
lane 1 and its ROM               83 (74 to 96), ROM 75     37 (13 to 73), ROM 18
lane 2 and its ROM               44 (25 to 78), ROM 27     112 (95 to 127), ROM 102
lane 3 and its ROM               47 (30 to 76), ROM 30     78 (57 to 93), ROM 57
bank network                     82 (50 to 129)            97 (59 to 138)
transform control                78 (36 to 110)            73 (49 to 85)
ingest                           114 (81 to 121)           49 (30 to 84)
estimator                        132 (102 to 186)          34 (8 to 56)
derotator                        127 (106 to 182)          92 (57 to 116)
calibration loop                 181 (168 to 190)          53 (41 to 72)
search                           160 (138 to 175)          81 (61 to 96)
output                           161 (134 to 176)          27 (16 to 63)
AHB registers                    155 (138 to 169)          52 (35 to 67)
configuration crossing           130 (122 to 157)          38 (32 to 43)
banks 0 and 1                    1                         102 and 60
banks 2 to 5                     55, 92, 109 and 145       102
banks 6 and 7                    199                       102 and 60
===============================  ========================  ========================

The four lanes stand in the west half, lane 1 in the south, lane 0 west of
it, lane 3 north of lane 0 and lane 2 furthest north, between the west banks
and bank 2, each with its twiddle ROM on its west or south-west side. The
lanes' places can change from one netlist to the next, because placement
alone decides them. The bank network lies between the lanes and the north
row of banks, and reaches east past bank 4. The read data of banks 6 and 7
has the longest way, about 115 to 155 um west from their pins on the west
side of the banks to the lanes' medians, within the cycle from the bank's
clock edge to the word registers after the read crossbar. The front end and
the back end stand mostly in the east half: the estimator and its sine table
in the south, east of the clock pins, with its CORDIC near the south-east
corner, the derotator spread across the centre under banks 4 and 5, and the
search and output beside set B, with the output by the output stream pins at
the east end of the south edge. The configuration crossing stands at the
south centre, east of the clock pins, and the AHB registers east of it and
of the AHB output pins.

=============  ===========================================================================
Item           Placement
=============  ===========================================================================
banks          as in the block: 0 and 1 stacked on the west edge at its north end, 2 to 5
               on the north edge as two pairs facing a 20 um channel, 6 and 7 on the east
               edge, every bank flush with the core edge
pins           the block's order on the south edge on M5
layers         as in the block
spare cells    24 groups of 15 cells on a 6 by 4 grid, as in the block
=============  ===========================================================================


Low-power revision
------------------

The revision ``prs_engine_lp`` is the block at ``LANES`` = 2, laid out anew
from RTL on the block's outline and pins, with clock gates added for power. Its
function is the block's, bit for bit, and a library can hold its views beside
``prs_engine`` and ``prs_engine_x4``. The power limit is 41.5 mW on the whole
sustained workload at TT, measured as for the block, and the revision aims at
41.0 mW.

Power budget
~~~~~~~~~~~~

The budget starts from the sign-off power run of Release 1.3's change
(``signoff run signoff/prs_engine_metal.toml --only power``, 43.40 mW), split
by ``scripts/power_split.py`` (``make lp-power-split``) from the run's
per-instance power, its pin activity and the final netlist. A register
belongs to the unit of its name, a logic cell to the unit of the first
register or bank that it feeds, and a clock buffer to the unit of most of the
registers below it ("shared" where no unit has 90 % of them).

===============================  ========  =====================================
Class                            mW        Share
===============================  ========  =====================================
banks, 3 mW each as assumed      24.00     fixed by the specification
banks, Liberty power             8.51      1.03 mW leakage, fixed by the accesses
registers                        4.96      8,638 flops
clock tree                       2.02      415 buffers
clock gates                      0.10      15 gates
logic                            2.73
hold buffers                     0.50      0.41 mW of it at the bank inputs
repair buffers                   0.58
total                            43.40
===============================  ========  =====================================

The standard cells draw 10.90 mW, of which 0.09 mW is leakage, so threshold
swaps can barely move it. The 1.9 mW to the limit, and 2.4 mW to the aim,
must come out of the dynamic power of the registers, the clock tree and what
their data drives. The registers are clocked on every edge while their unit's
gate is open, and the next table gives, for each unit, the share of
``clk_core`` edges on which its registers are clocked, the share on which
they change, and the ratio of the two.

=========================  =====  =======  =======  =====  ==========
Unit                       Bits   Clocked  Changed  Ratio  mW (flops)
=========================  =====  =======  =======  =====  ==========
lanes                      1,542  0.394    0.150    0.38   1.54
bank network               848    0.808    0.204    0.25   1.44
transform control          426    0.394    0.085    0.22   0.36
AHB registers              705    0.326    0.000    0.00   0.33
search                     1,137  0.159    0.011    0.07   0.31
derotator                  832    0.156    0.044    0.28   0.31
configuration crossing     157    0.966    0.000    0.00   0.23
ingest                     456    0.156    0.031    0.20   0.15
output                     850    0.079    0.010    0.12   0.12
estimator                  1,017  0.046    0.004    0.09   0.09
=========================  =====  =======  =======  =====  ==========

The AHB registers run on ``clk_fab``, which rises on 0.326 of the core's
edges. A clocked flop that holds its value costs about 1.2 fJ an edge here
(0.33 mW over 705 AHB register bits at 400 MHz), and an ICGx1 gate about four
scan flops' worth of clock pin, so a gate pays only over groups of some 8 bits
or more that hold for most of their clocked edges. The budget takes the
following levers.

=====================================  ==========================================  ========
Lever                                  Cause in the split                          Buys, mW
=====================================  ==========================================  ========
bank write data gated by write enable  512 bits clocked on 0.987 of edges, a       1.2
and address by select, a gate each     bank written on 0.115 and selected on
per bank                               0.24 to 0.29; the hold buffers at the bank
                                       inputs follow the data
AHB report and configuration gated     512 report bits loaded on a capture and     0.45
by capture and write                   181 configuration bits on a write, both
                                       near 0 of their edges
configuration crossing copy gated by   157 bits clocked on 0.966 of edges, loaded  0.34
the copy                               once an occasion
output FIFO entry gated by its write   520 bits, each entry written once in 8      0.05
search neighbour taps gated            130 bits, ratio 0.0003                      0.03
total                                                                              2.1
=====================================  ==========================================  ========

Each figure is the flops' clocked power that stops, the leaf buffers below
them, and for the banks the hold buffers whose data stops. The lanes, the
transform control and the derotator change on 0.22 to 0.38 of the edges on
which they are clocked, because they are pipelines that move on every cycle
of their step, so a gate there would only add its own power. For the same
reason operand isolation of the lanes' multipliers buys nothing: their
operands come from the read words, which load only on a read, on 0.98 of the
transform's clocked edges. The clock tree, hold repair and sizing are left as
the block has them unless the gates fall short.

Outline and result
~~~~~~~~~~~~~~~~~~

The revision is laid out on the block's core of 200.07 by 133.38 um, which
``flow/prs_engine_lp.mk`` sets, and keeps the block's pin order and layers,
so its LEF abstract has the block's size and pins. The clock gates take the
hold multiplexers of the gated registers out, and the synthesis of the
current RTL gives 49,974 cells, 1,632 fewer than the block. They fill the
core to 46.9 % by LEF areas in the floorplan check and to 46.48 % by the
Liberty areas of ``check-targets`` (6,900.6 um² of cells and 5,503.8 um² of
banks), and both checks hold the revision to at most 47 % on
the outline that its settings give, where the block and the derivative keep
their bands about 47 %.

In the Release 1.8 sign-off the revision draws 40.60 mW on the workload,
2.63 mW less than the block's 43.23 mW, with 7.48 % of its 55,601 standard
cells in SLVT, +22.9 ps of setup at SS and +10.0 ps of hold at FF. The bank
lever saves more than its budget, because the held write data also stops the
toggles at the bank inputs. The record of Release 1.4 gives the split of the
levers before and after.


Faster speed grade
------------------

The grade ``prs_engine_fast`` runs the low-power revision's function, bit for
bit and at ``LANES`` = 2, with ``clk_core`` at 1474.56 MHz, twelve times the
carrier rate. Its period of 678.1 ps is 135.7 ps shorter than the block's, so
a two-lane transform of 5,210 cycles takes 3.53 us against the 5,800-cycle
(3.93 us) limit. Every other target is the block's, counted in cycles where
the block counts cycles. The power limit is 47.0 mW on the whole sustained
workload at the grade's clock, and the die may be at most 30,000 um². The
grade is laid out anew from RTL on an outline of its own, from 47 % starting
utilization, with the block's floorplan, pin order and layers.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The revision's netlist as signed off at 813.8 ps has 1,596 of 18,290 setup
endpoints with less than 135.7 ps of slack at SS, in every unit but the slave
and the crossings. That netlist was mapped for the longer period, so it does
not show what the same RTL gives when synthesis and repair aim at 678.1 ps.
The revision's RTL was therefore taken unchanged through synthesis,
placement, repair, the clock trees and global routing at the grade's period,
with the grade's constraints, scan flops, clock gates, OCV and uncertainty,
and with SLVT cells open to every step.

Synthesis at 678.1 ps gave 51,535 cells, 1,971 more than at 813.8 ps, with
the same 8,614 registers and 21.3 % of its cells in SLVT. Before repair, the
stitched placement has 158 endpoints below zero at SS, the worst at -118.6 ps
(``make fast-endpoints``). Their causes are read off the cells and names on
each path, so they are estimates.

=================  =========  ==========  ==========  ===========  ============
Unit               Endpoints  Worst (ps)  Multiplier  Adder or     Multiplexer
                                                      comparator   or crossbar
=================  =========  ==========  ==========  ===========  ============
estimator          64         -60.5       30          31           3
lane 0             40         -48.5       13          27           0
lane 1             33         -118.6      22          11           0
search             16         -14.7       16          0            0
derotator          4          -7.1        0           4            0
bank network       1          -2.6        1           0            0
=================  =========  ==========  ==========  ===========  ============

No endpoint of the calibration loop, the ingest, the transform control, the
output, the slave or the crossings is below zero, and none fails on a bank
access, a port budget, a clock gate enable or a crossing. The worst path
joins a lane's two half products (``ri_high`` to ``product_ri``): synthesis
mapped that 33-bit sum as a ripple of majority cells, since its estimate by
fan-out saw enough time, and the repair after placement rebuilds such chains
with faster cells. After the placement repair the worst endpoint is +27.4 ps
and five endpoints lie within 5 % of the period (33.9 ps), three in lane 0 and
two in the derotator. With the clock trees and the global routes the worst is
+8.6 ps, and 401 endpoints lie within 33.9 ps, in the estimator (82), the
output's stream ports (77), the lanes (138), the derotator (60), the search
(33), the calibration loop (7) and the bank network (4).

Timing plan
~~~~~~~~~~~

After the placement repair, placed timing at SS is +27.4 ps with the
revision's RTL as it stands, inside 5 % of the period, and the global routes
keep it positive. The plan therefore adds no register stage and leaves the
arithmetic as it stands. Synthesis at the grade's period picks the adder and
multiplier architecture, and repair sizes cells and picks their threshold.
Each unit is left so, for the reason below.

==================  ============================================================
Unit                Plan and reason
==================  ============================================================
lanes               Sizing and threshold. The half-product join and the complex
                    sum are the worst before repair; repair rebuilds their
                    carry chains, and a register stage would cost a bank
                    read-to-write edge at LANES 1 and 3.
estimator           Sizing and threshold for its products and accumulators,
                    which reach +10 ps at global route.
search              Sizing and threshold for the squares and compares, all
                    positive after repair.
derotator           Sizing and threshold for the four products; the phase
                    accumulator is not on the list.
calibration loop    Left as it is: its update has 27 ps at global route, so it
                    needs neither two cycles nor a new form.
bank network        Sizing and threshold; one endpoint fell below zero before
                    repair.
ingest, transform   Left as they are, with no endpoint below zero before
control             repair.
output              A restructured output stage (below): the registers that
                    ``m_axis_tready`` reaches take it as a late select.
slave, crossings    Left as they are, in ``clk_fab`` or bounded at one core
                    period.
==================  ============================================================

The first layout of the unchanged RTL signed off at 678.1 ps, but its timing
models missed the stream input budget by 4.7 ps at SS (``make
fast-check-views``). The models' setup arc of ``m_axis_tready`` is read at
input and clock transitions up to 40 ps, where it needs 64.5 ps, against 678.1
ps less the 25 ps uncertainty and the 593.3 ps by which the 325 ps budget
lies after the pin. In the skid stage of the output, ``m_axis_tready`` enables
the 65 output and the 65 skid registers through an OR, an OA21 with a fanout
of 23 and a buffer with a fanout of 43, behind a hold buffer at the port, and
these registers are clocked 42 ps ahead of the mean. The output stage is
therefore rewritten so that the output registers form their next word ahead
of the ready input, which then only selects between it and the held word, and
the skid registers follow the FIFO head while they are empty and hold it once
full, so that the ready input no longer reaches them. By construction the
ports see the same words on the same cycles, and the locked testbench passes
on the grade's copy. The change aims at 20 ps or more of margin in the
models' arc.

The stream inputs also carry the hold repair of three stages (the clock
trees, the global routes and the routed design), each of which sees the
tree's arrivals a little differently and adds buffers to what the stage
before left. A buffer that buys 15 to 20 ps of hold at FF costs 40 to 50 ps of
setup at SS. After the routed repair, the grade therefore takes off the
buffers on the paths from the stream inputs whose hold slack at both corners
pays for their delay with the 10 ps hold margin kept, at most one from any
path in each of up to three rounds, routing and extracting between rounds
(``flow/port_hold_trim.tcl``).

The lane pipeline keeps the edges of the transform schedule, so the bank read
to write count stays at 10 edges at LANES 1 and 3 and 9 at LANES 2 and 4, and
the transform takes 5,210 cycles at LANES 2. The registers stay at 8,614 and
the 43 clock gates at their places. Synthesis for the shorter period adds
about 4 % of cells and of cell area, which leaves the die well under its
ceiling. Power was estimated from the revision's 40.69 mW with its clocked
power scaled by 1474.56/1228.8 and a larger SLVT share, about 44 to 46 mW
against the 47.0 mW limit. The SLVT share is expected near the synthesis
figure of 21 %, under the 32 % cap, because repair swaps threshold only where
a path needs it.

The bank clock window is re-derived from the banks' delays as the sign-off
times them, about 240 ps from clock to read data and 55 ps of setup with the
10 % derate of their typical-only view. These are estimates. With a bank
clocked 40 to 80 ps ahead of the registers, its read data leaves about 430 to
470 ps for the read crossbar into the word registers, and the bank input
registers have about 520 to 560 ps from their clock edge to a bank's pins,
against 135.7 ps more of each at the block's period. The window's floor
comes from hold at the bank inputs, which the period does not enter, so the
grade keeps the block's 40 to 80 ps window and its aim of 60 ps.

Outline and result
~~~~~~~~~~~~~~~~~~

The outline was first derived from the revision's RTL with no change for
speed, whose synthesis filled a 3:2 core of 201.258 by 134.190 um to 47.0 %
by LEF areas in the floorplan check and to 46.56 % by the Liberty areas of
``check-targets`` (7,071.3 um² of cells and 5,503.8 um² of banks). At the RTL
freeze, with the output stage changed, synthesis gives 12,688.2 um² of cells
and banks by LEF areas against 12,689.2, which derives the same core. With
the block's margin of 1.08 um, the die is 203.418 by 136.350 um, or 27,736
um². ``flow/prs_engine_fast.mk`` sets that core, and both checks hold the
grade to it and to the 47 % band. The synthesis of Release 1.8 fills it to
46.9 % by LEF areas and to 46.52 % by Liberty areas (7,061.1 um² of cells).

In Release 1.8 the grade's synthesis gives 51,439 cells, 8,632 of them
registers, and 43 clock gates. Its layout has 16.21 % of its 58,159 standard
cells in SLVT (``check-targets``), and its banks stand 44.0 to 60.9 ps ahead
of the registers at SS, inside the window. The bank read to write
count and the transform cycles are those of the schedule above. The record of
Release 1.5 gives the trials and the figures beside the revision's and the
block's.


Derivative with wide banks
--------------------------

The derivative ``prs_engine_wide`` runs the low-power revision's function,
bit for bit and at ``LANES`` = 2, on four ``fakeram_256x128`` banks in place
of the eight ``fakeram_256x64``. A bank is 16.72 by 84.0 um, holds 256 words
of 128 bits and has no write mask, so a word holds four samples and each set
of two banks still holds one 2,048-point spectrum. The kit's Liberty gives the
wide bank the timing arcs and power figures of the narrow one. Every target of
the block holds as written. The power limit is 38.5 mW on the whole sustained
workload at TT, with each bank assumed to draw 6 mW, and the die may be at
most 27,630 um², the outline that its RTL freeze fixed (203.040 by 136.080
um). The derivative is laid out anew from RTL on an outline of
its own, with the block's pin order and layers.

Memory map
~~~~~~~~~~

Banks 0 and 1 form set A and banks 2 and 3 set B. A word *w* of a set is
nine bits, and slot *s* of a word holds bits [32s+31:32s].

===================  ==================================================================
Item                 Rule
===================  ==================================================================
bank within the set  ``bank_of(w) = ^w[8:0]``, the parity of the word
row                  ``row_of(w) = w[7:0]``
physical bank        ``set * 2 + bank_of(w)``
natural layout       sample *n* in word ``n[10:2]``, slot ``n[1:0]``
===================  ==================================================================

Ingest, the estimator and the derotator use the natural layout in both sets,
and the transform leaves its result in it. Since the bank is the parity of
the word, two words that differ in exactly one bit always lie in different
banks of their set, which is the whole argument for conflict-freedom below.

Transform schedule
~~~~~~~~~~~~~~~~~~

A map that keeps each sample in one word for the whole transform holds, in
passes 1 to 9, the inputs of four different butterflies in each word. One
lane issues those in four consecutive cycles, so a word read at edge 0 is
written whole only at edge 12. The derivative therefore changes the layout at
every pass, so that each written word holds the two results of two
butterflies that issue in the same or in consecutive cycles.

A pass issues 256 groups of four butterflies. Group *g* reads one word *P*
and one word *Q* of the read set, and writes one word *X* with the results of
its first two butterflies and one word *Y* with those of its last two. Pass
*p* runs stage *p - 1* of span ``S = 2^t`` with ``t = 11 - p``, and pass 10
runs stages 9 and 10 fused.

======  ===================================  ============================  ===================================
Pass    Read words                           Butterfly inputs a (b = a+S)  Written words
======  ===================================  ============================  ===================================
1       natural: P holds 4g to 4g+3,         4g, 4g+1, 4g+2, 4g+3          X = {4g, 4g+1024, 4g+1, 4g+1025},
        Q = P + 1024                                                       Y = X + 2
2..9    {i, i+2S, i+1, i+1+2S}, Q = P + S,   i, i+1, i+2S, i+1+2S          X = {i, i+S, i+1, i+1+S},
        i = g spread round zeros at bits                                   Y = X + 2S
        t+1, t and 0
10      {i, i+4, i+1, i+5}, Q = P + 2,       i, i+1, i+4, i+5              X = {i, i+1, i+2, i+3} after stage
        i = 8g                                                             10, Y = X + 4, natural layout
======  ===================================  ============================  ===================================

A written word of pass *p* is the word that the same samples occupy in the
read layout of pass *p + 1*, so the layout of pass *p + 1*'s reads is named
by the samples' indexes with bits ``t`` and 0 removed. In hardware the words
are the group number with one bit inserted, 0 for *P* and *X* and 1 for *Q*
and *Y*: at bit 8 for the reads and bit 0 for the writes of pass 1, and at
bit ``9 - (p - 1)`` for both in passes 2 to 10. *P* and *Q* differ in that one
bit, and so do *X* and *Y*, so each pair lies in both banks of its set. The
sets alternate as in the block, so a bank never takes a read and a write at
one edge.

At ``LANES`` 2 the lanes take the first two butterflies of a group in the
cycle of its read and the last two in the next, so *X* is written at edge 9
and *Y* at edge 10, and the words are read once a group. At ``LANES`` 4 a
group issues in one cycle and both words are written at edge 9. At ``LANES`` 3
groups issue in the four-lane order as in the block, span two cycles and are
written at edge 10, and a second pair of word registers holds a group's words
for its second cycle while the next group's arrive. At ``LANES`` 1 the two
words are read again for the last two butterflies of a group, so each written
word is 10 edges after the read that fed it.

======  =================  =====================  ================  ===================
LANES   Transform cycles   Bank read to write     Reads a pass      Writes a pass
======  =================  =====================  ================  ===================
1       10,330             10 edges               1,024 words       512 words
2       5,210              10 edges               512 words         512 words
3       3,510              10 edges               512 words         512 words
4       2,650              9 edges                512 words         512 words
======  =================  =====================  ================  ===================

The transform cycles are those of the block, because a pass still issues
``ceil(1024 / LANES)`` cycles and drains in 9 more, so report word W0 carries
the same figure and the model needs no parameter for it. The edge table of
the transform schedule holds with two changes. At edge 2 a lane takes its
slot of the two word registers through a 4:1 selection, since the butterfly
that a lane runs moves through the group's slots. At edge 7 the write pairing
register joins two butterflies' results into one 128-bit word (one word at
``LANES`` 1 and 2, two at 3 and 4), and in pass 10 applies stage 10 to the two
upper results and to the two lower ones. Everything else, the bank network's
flop stage included, stays.

``scripts/wide_schedule.py`` enumerates every bank access of ingest, the
derotator, the ten passes, the search and the output at ``LANES`` 1 to 4
against this map. It follows each sample through the passes, fails on a bank
conflict or on a word written in parts, and counts for each written sample
the edges from the read that fed it, failing above 10. It fails on
``--fault conflict`` (a bank map that puts *P* and *Q* in one bank) and on
``--fault natural`` (the map with fixed words, 12 edges at ``LANES`` 1).

Units on the wide banks
~~~~~~~~~~~~~~~~~~~~~~~

==========  ===========================================================================================
Unit        Bank schedule
==========  ===========================================================================================
ingest      groups the tones of a word in a 128-bit register and writes whole words of set A, and
            shared copies to set B; a word that the occasion's tones cover only partly is merged by a
            read-modify-write while the input stalls, as in the block
estimator   reads the shared tones' words of sets A and B and takes the tone's slot
derotator   reads word *w* of set A, derotates its four samples and writes word *w* of set B, once each
search      reads word ``bitrev9(t)`` of set B once for *t* = 0 to 511 in each of its two passes; it
            holds taps *t*, *t* + 1,024, *t* + 512 and *t* + 1,536 in slots 0 to 3, and the block's
            two squarer pairs take slots 0 and 1 in one cycle and slots 2 and 3, held, in the next;
            each half of the taps keeps one peak and one first hit, and a tap of the first cycle
            wins a tie against one of the second, which lies 512 taps higher
output      reads words ``bitrev11(2j)[10:2]`` and that word with bit 8 set for output word *j*, in the
            two banks of set B, and takes the same slot of each
==========  ===========================================================================================

The derotator, the transform and the search make half the bank accesses of
the block, the output as many, and ingest as many or a few more at hop edges.
Every unit keeps the block's request timing, data in its own register three
edges after its request flop.

Estimates
~~~~~~~~~

These are estimates from the revision's sign-off figures, to be measured on
the derivative's layout.

==========================================  ===============================================
Item                                        Estimate
==========================================  ===============================================
registers                                   about 500 more: the second read word and the
                                            lanes' slot selects, wider grouping registers in
                                            ingest and the derotator, two more quarter
                                            trackers in the search
cells                                       1,500 to 2,500 more than the revision's 49,564
                                            synthesized cells, within 5 % of the plan
cell area                                   about 250 um² more
bank area                                   5,618 um², as the eight narrow banks
banks' Liberty power                        about 4.4 mW against 8.52 mW: leakage 0.52 mW
                                            for four macros, access power halved with the
                                            accesses of the transform, derotator and search
other power                                 about 0.6 mW more for the grouping registers, the
                                            selections and a bank clock tree of four feeds
workload power                              about 37 mW against the limit of 38.5 mW
SLVT share                                  near the revision's, well under 32 %
==========================================  ===============================================

The bank clock window is the block's, because the wide bank's arcs are the
narrow one's: about 240 ps from clock to read data and 55 ps of setup with
the 10 % derate of the typical-only view, so a bank clocked 40 to 80 ps ahead
of the registers leaves about 470 ps for the read crossbar into the word
registers. The crossbar now selects between two banks of a set rather than
four, which shortens it. The aim stays at 60 ps.

Synthesis uses the block's script at 813.8 ps. The lanes' 33-bit sums of half
products and the estimator's 42-bit accumulators are written as plain
additions, and synthesis chooses their structure from the period. Under the
faster grade's shorter period it mapped a lane's sum as a ripple of majority
cells that only placement repair rebuilt, so the derivative's placed timing
is judged both at the stitched placement before repair and after it, by unit
and cause (``make wide-endpoints``), and a path that misses before repair by
more than about 5 % of the period is fixed in the RTL.

Floorplan
~~~~~~~~~

The banks' pins all lie on one long edge, on M4, so two banks that abut
would cover one bank's pins, and banks 84 um tall cannot stack on a side edge
of a core about 134 um high. A bank laid along the north edge was tried, and
the router found no access point for the M4 pins of a horizontal pin edge.
Each set therefore stands as two upright banks flush with the north edge, 20
um apart, at its end of the core, every bank with its pins facing the
centre.

==========  ========================================================================================
Bank        Placement
==========  ========================================================================================
0           on the west edge at its north end, turned half round (R180)
1           flush with the north edge 20 um east of bank 0, turned half round (R180)
2           flush with the north edge 20 um west of bank 3, mirrored (MX)
3           on the east edge at its north end, mirrored (MX)
==========  ========================================================================================

Turned half round, a bank has its read data at the north end of its pin
edge, level with the lanes, and its clock pin at the south end. Each pair
leaves a 20 um channel with rows and taps, and the outer banks' wires leave
it over the inner banks on M5 to M7. On the placement of the frozen RTL the
two lanes' registers stand about 82 um and 126 um from the west core edge, so
bank 1 or 2 reaches its nearer lane within 50 um, and the longest read data
path, bank 0 to lane 1, is 134.5 um (Manhattan, pin to the median register).
A bank only mirrored, with its read data at the south end, would make that
path about 165 um. The bank clock feeds come from one trunk for each half of
the core, and a set's two clock pins stand 36.7 um apart. Every bank keeps its
M5 straps, and the spare groups clear the banks by 3 um as in the block.

Outline and result
~~~~~~~~~~~~~~~~~~

At the RTL freeze, synthesis gave 12,642.0 um² of cells and banks by LEF
areas, which fills a 3:2 core of 200.880 by 133.920 um to 47.0 % (46.57 % by
the Liberty areas of ``check-targets``: 7,024.0 um² of cells and 5,503.8 um²
of banks). With the block's margin of 1.08 um, the die is 203.040 by 136.080
um, or 27,630 um², which is now the die goal. ``flow/prs_engine_wide.mk``
sets that core, and both checks hold the derivative to it and to the 47 %
band. The synthesis of Release 1.8 fills it to 47.0 % by LEF areas and to
46.61 % by Liberty areas (7,033.9 um² of cells).

In Release 1.8 the derivative's synthesis gives 50,852 cells, 8,950 of them
registers, and 31 clock gates. Its layout has 8.32 % of its 57,241 standard
cells in SLVT (``check-targets``), and its banks stand 56.9 to 61.9 ps ahead
of the registers at SS, inside the window. The bank read to write
count is 10, 10, 10 and 9 edges at ``LANES`` 1 to 4, and the transform cycles
are the block's.

In the Release 1.8 sign-off the derivative draws 36.92 mW on the workload,
1.58 mW under its limit of 38.5 mW and 3.68 mW less than the revision's
40.60 mW. The banks' Liberty power is 4.74 mW of it, against the estimate of
about 4.4 mW. The derivative signs off with +22.3 ps of setup at SS and
+12.1 ps of hold at FF, on a die at its goal of 27,630 um², and its routed
standard cells cover 8,344.7 um². The record of Release 1.6 gives the
figures of that release beside the revision's and how they compare with the
estimates above.

Area-recovery revision
----------------------

The area-recovery revision ``prs_engine_compact`` runs the low-power
revision's function, pins, clocks and targets, bit for bit and at ``LANES`` =
2, in less silicon. It keeps every unit at full size, the eight
``fakeram_256x64`` banks in the block's ring and every clock gate, spare
group and scan chain of the revision. Its die may be at most 26,400 um², its
routed standard cells may fill at most 0.306 of its core, it may draw at most
41.0 mW on the whole sustained workload at TT, and the workload's occasion may
take at most 13,150 cycles. It is laid out anew from RTL on an outline of its
own, so area comes back only from fewer and smaller cells.

Outline rule
~~~~~~~~~~~~

The outline follows from the freeze netlist. With *A* the synthesized cells
and banks by LEF area, the core is 3:2 with

* width ``W = 0.054 * round(sqrt(1.5 * A / 0.47) / 0.054)`` um,
* height ``H = 0.27 * round(W / 1.5 / 0.27)`` um,

and the die adds the block's margin of 1.08 um on each side. The core is then
set in the level's settings. The floorplan check derives *W* and *H* again
from the synthesized netlist and fails unless the set core is within one
site and one row of them, and the starting utilization by LEF areas must lie
between 46.5 and 47.1 %. Liberty gives the banks 5,503.8 um² against 5,617.9
um² by LEF, so a core sized from the Liberty sum is about 1 um narrower and
two rows lower, and fails that check. The bank ring needs a core at least
180.32 um wide, which every outline below allows.

======================  ============  ====================  ============
Synthesized cells, um²  Core, um      Die, um²              Note
======================  ============  ====================  ============
6,868 (the revision's)  199.638 x     27,297                over the goal
                        133.110
6,444                   196.182 x     26,348                the goal's
                        130.680                             limit
======================  ============  ====================  ============

The goal therefore asks for at least 424 um² (6.2 %) less synthesized cell
area than the revision's, and the density goal for a routed cell area of at
most ``0.306 * W * H``, about 7,845 um² on the goal's core against the
revision's 8,148.5 um².

Where the area goes
~~~~~~~~~~~~~~~~~~~

The revision's synthesized netlist (49,564 cells) holds 6,868.0 um² of
standard cells by LEF area beside the banks. Registers and clock gates are
attributed by their instance paths, and each other cell to the first register
whose data it reaches (``make lp-cells``, ``make lp-area-split``).

========================  ========  ===========  =========  =====
Unit                      Cells     Registers    Area, um²  Share
========================  ========  ===========  =========  =====
Butterfly lanes (two)     10,629    1,542        1,459.0    21.2 %
Estimator                 10,153    1,017        1,281.0    18.7 %
Derotator                 7,124     832          915.5      13.3 %
Search                    5,515     1,138        812.6      11.8 %
Transform, bank network   5,149     1,290        775.0      11.3 %
Calibration loops         3,141     596          437.5      6.4 %
Output                    2,216     858          404.7      5.9 %
AHB-Lite registers        2,468     707          375.8      5.5 %
Ingest                    1,861     456          279.6      4.1 %
Other                     1,308     221          127.3      1.8 %
========================  ========  ===========  =========  =====

By class, the cells are registers and clock gates 2,525.2 um² (36.8 %),
multipliers 1,493.8 um² (21.7 %), selection 1,042.6 um² (15.2 %), adders and
shifters 913.5 um² (13.3 %), tables and ROMs 563.8 um² (8.2 %) and control
329.1 um² (4.8 %). A cell's class is that of the register vector it feeds:
the sine and twiddle tables by their instances, multipliers by their product
registers, adders where full adders and XORs make at least 15 % of the cone,
selection where AND-OR cells make half of it, and control for the rest. Each
of the two ``sincos`` instances, in the estimator and in the derotator, takes
about 217 um², of which 19 um² are its 64 registers.

The revision's routed layout holds 8,245.2 um² of standard cells, of which
the sign-off's cell area leaves out the taps and row end caps (8,148.5 um²).
The flow adds to the synthesized cells:

===================================  ==========  =====
Addition                             Area, um²   Share
===================================  ==========  =====
Scan swap (DFFHQN to SDFH)           +628.0      7.6 %
Hold buffers                         +293.9      3.6 %
Timing and design repair buffers     +191.3      2.3 %
Clock tree and bank clock feeds      +77.0       0.9 %
Scan enable tree and scan outputs    +64.1       0.8 %
Spares (24 groups)                   +49.3       0.6 %
Resizing, less removed cells         -46.0       -0.6 %
Port buffers and tie cells           +22.9       0.3 %
Taps and row end caps                +96.6       1.2 %
===================================  ==========  =====

The scan swap, the spares and the taps are fixed by the rules. Hold buffers
follow the 10 ps hold margin and the banks' 50 ps hold, and repair and
resizing follow how far the placed design misses before repair.

Levers
~~~~~~

These levers were weighed, in the order of their estimates. The synthesized
figures of the first two come from trial syntheses of the revision's RTL with
the changed script, the rest are estimated from the split above. No lever
costs a cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 24 12 12

   * - Lever
     - Synthesized
     - After repair
     - Timing
     - Power
     - Decision
   * - Free the smallest drives (``xp``, ``x1p``) in synthesis, which the
       platform's list bars. Repair keeps the flow's list, so it sizes only
       to the larger drives.
     - -787 um²
     - about -600 um², since repair upsizes some of them
     - synthesis estimate -293 ps against -101 ps, to be judged at placement
       before repair
     - smaller input loads, lower
     - taken, if the router reaches their pins
   * - A longer search in synthesis (high effort) on the same netlist
     - -149 um² alone, -119 um² after the first
     - half of it or less
     - a slightly later worst path by the estimate
     - none
     - taken
   * - Store the quarter-wave table of each ``sincos`` folded, entries 0 to
       512 only, and read entry ``1024 - k`` swapped for ``k`` above 512
     - about -190 um² for both instances
     - about the same
     - a 10-bit negation ahead of the table, in a stage with slack
     - slightly lower
     - taken, with a unit bench over every table index
   * - Share the derotator's and the estimator's four multipliers and
       ``sincos``, which are busy in different steps of an occasion
     - -300 to -500 um², less the input multiplexers
     - less, because the two units are placed apart and the shared
       multipliers get long wires
     - both units' critical paths gain a multiplexer and a long wire
     - higher wire power
     - not taken in this revision: the cross-unit multiplexing and its
       proof of exclusive use weigh more than the remaining margin needs
   * - Remove pipeline registers whose slack placed timing does not need
     - about -20 um² a 33-bit register
     - grows back wherever the path then misses
     - the lanes' and the estimator's sums already miss before repair
     - lower
     - not taken: no unit of the revision has such a register with the
       slack to spare at placement
   * - Less hold and repair buffering than the 10 ps hold margin buys
     - none
     - up to -100 um² of the 294 um² of hold buffers
     - hold margin at sign-off falls towards the 8 ps uncertainty only
     - lower
     - not taken: hold signs off with 12.8 ps, and the banks' typical-only
       view makes the margin an estimate

Unit rates
~~~~~~~~~~

Every unit keeps the revision's rate for every hop plan that the interface
allows: the estimator two cycles a shared tone in each pass, the derotator
two cycles a word, and the transform 521 cycles a pass at ``LANES`` 2. The
most tones that a plan can share is 1,024. Hops that are not adjacent share
no grid index, so the tones that hop 1 shares with hops 0 and 2 lie apart
within its 512, and a plan with hops at 0 to 511, 0 to 511, 1,024 to 1,535
and 1,024 to 1,535 reaches the bound with two pairs of 512 shared tones. The
rate check (``make compact-rate``) runs that plan and the workload on the
revision's copy and on this one, and fails if any unit's count of cycles
grows.

As built
~~~~~~~~

At the RTL freeze of Release 1.8 the synthesis holds 11,630.4 um² of cells
and banks by LEF areas, which gives a core of 192.672 by 128.520 um and a die
of 194.832 by 130.680 um, or 25,460.6 um², within the goal of 26,400 um².
``flow/prs_engine_compact.mk`` sets that core. On the core of Release 1.7
(191.646 by 127.710 um) the same netlist starts at 47.52 %, over the band of
46.5 to 47.1 %, so the outline was derived again under the rule above. The
first two levers took 907 um² out of synthesis and the folded tables about
74 um² more. In its first form the fold undid the swap with a multiplexer
ahead of the second stage's negation, and the estimator's ``sincos`` then
missed by 44.2 ps before repair, against the estimator's own 24.9 ps on the
revision's RTL under the same flow, so the swap was joined to the quadrant's
choice in the first stage. Release 1.7 gives the trials and the figures
beside the low-power revision's.

On the Release 1.8 layout, ``check-targets`` counts 6,012.5 um² of cells and
5,617.9 um² of banks by LEF areas, a starting utilization of 46.97 % within
the band, and finds the set core equal to the one derived from the freeze
netlist. It counts 11.47 % of the 55,618 standard cells in SLVT, and the bank
read to write count is 10, 9, 10 and 9 edges at ``LANES`` 1 to 4, with the
transform at 5,210 cycles at ``LANES`` 2. The clock check puts the banks
52.6 to 64.3 ps ahead of the registers at SS, inside the window.

The Release 1.8 sign-off meets every goal of the revision.

==========================  ==================  ==========
Goal                        Result              Limit
==========================  ==================  ==========
die                         25,460.6 um²        26,400 um²
routed standard cells       0.3006 of the core  0.306
workload power at TT        40.07 mW            41.0 mW
occasion of the workload    13,063 cycles       13,150
transform at ``LANES`` 2    5,210 cycles        5,800
==========================  ==================  ==========

The routed standard cells cover 7,443.7 um², against 8,113.0 um² in the
low-power revision's Release 1.8 sign-off. The power is 0.53 mW under that
revision's 40.60 mW. Its combinational cells draw 0.62 mW less and its clock
tree 0.12 mW more. The area-recovery revision signs off with +21.9 ps of
setup at SS and +11.8 ps of hold at FF.
