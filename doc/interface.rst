PRS engine interface
====================

The PRS engine takes the channel estimates of one positioning occasion on an
AXI4-Stream input, and sends a report and, on request, the impulse response on
an AXI4-Stream output. Both streams run on ``clk_core``. You configure the
engine and collect each report through an AHB-Lite slave on ``clk_fab``, and
``irq`` tells you that a report has arrived. The two clocks are asynchronous,
and each domain has its own reset.

This guide gives what you can see at the ports and registers, including the
outcome wherever two requests meet on one address or resource. The arithmetic
behind the report is in the block specification.


Ports
-----

Every output comes from a register, and no path runs combinationally from an
input to an output.

===================  ===  =====  =========  ======================================================================
Port                 Dir  Width  Clock      Use
===================  ===  =====  =========  ======================================================================
``clk_core``         in   1                 core clock, 813.8 ps
``clk_fab``          in   1                 fabric clock, 2.5 ns, asynchronous to ``clk_core``
``rst_core_n``       in   1      none       core reset, active low, asynchronous at the pin
``rst_fab_n``        in   1      fab        fabric reset (HRESETn), active low, synchronous to ``clk_fab``
``s_axis_tdata``     in   32     core       one tone: I in [15:0], Q in [31:16], two's complement
``s_axis_tid``       in   2      core       hop number
``s_axis_tlast``     in   1      core       last tone of a hop
``s_axis_tvalid``    in   1      core       input beat valid
``s_axis_tready``    out  1      core       input beat taken, from a register, never dependent on tvalid
``m_axis_tdata``     out  64     core       report or impulse-response word
``m_axis_tlast``     out  1      core       last word of an occasion
``m_axis_tvalid``    out  1      core       output word valid, from a register
``m_axis_tready``    in   1      core       output word taken, may drop in any cycle
``ahb_hsel``         in   1      fab        slave select
``ahb_haddr``        in   12     fab        byte address
``ahb_htrans``       in   2      fab        transfer type, bit 1 set for NONSEQ and SEQ
``ahb_hwrite``       in   1      fab        write
``ahb_hsize``        in   3      fab        transfer size, only 2 (32 bits) is accepted
``ahb_hwdata``       in   32     fab        write data, in the data phase
``ahb_hready``       in   1      fab        bus ready
``ahb_hreadyout``    out  1      fab        slave ready
``ahb_hresp``        out  1      fab        ERROR response
``ahb_hrdata``       out  32     fab        read data, 0 outside the data phase of a read that completes with OKAY
``irq``              out  1      fab        level interrupt, DONE and IRQ_ENABLE
``scan_en``          in   1                 scan shift enable, 0 in functional mode
``scan_in``          in   12                scan chain inputs
``scan_out``         out  12                scan chain outputs, 0 in functional mode
===================  ===  =====  =========  ======================================================================

That is 220 pins.


Normal operation
----------------

You write a hop plan and the other settings while CTRL.ENABLE is 0 and
STATUS.IDLE is 1, and then set ENABLE. The core copies the whole configuration
and starts taking occasions. For each occasion you send every hop's tones, in
hop order, and the engine sends the report words and, if OUTPUT.IR_ENABLE is
set, the impulse response. The same report is copied into the REPORT registers,
EVENT.DONE is set and ``irq`` rises if CTRL.IRQ_ENABLE is set. You read the
report and clear DONE by writing 1 to it.

To change the configuration, clear ENABLE, wait until STATUS.IDLE reads 1,
write the registers and set ENABLE again. The core first finishes an occasion
that has taken its first beat, so IDLE can take up to the rest of that occasion
to return.


Input stream
~~~~~~~~~~~~

An occasion's stream is hops 0 to hop_count - 1 in order. Hop *h* carries
exactly length[*h*] beats with ``s_axis_tid`` equal to *h*, and ``s_axis_tlast``
is set on its last beat and on no other. Tone *t* of hop *h* lands on grid index
start[*h*] + *t*. Occasions follow each other with no gap needed.

``s_axis_tready`` is high only while an occasion is taking its input. It falls
after the last beat of the last hop and rises again when the next occasion
starts, which needs an enabled configuration, the previous output sent and the
previous report taken by the fabric. A beat that is offered meanwhile waits.

An occasion that has taken no beat when ENABLE is cleared or the fabric is
reset is dropped: ``s_axis_tready`` falls and the core is between occasions. No
report is made and the occasion number does not advance. If a beat is taken at
the edge at which the core would drop the occasion, the occasion goes on and is
finished as usual.

A stream that breaks these rules fails the occasion. The first failing beat sets
the status below. From that beat on, every beat is taken and discarded up to and
including the first beat with ``s_axis_tlast`` set and ``s_axis_tid`` equal to
hop_count - 1. The report then carries the status, and no impulse response is
sent.

==========  ====  ====================================================================
Status      Code  Cause
==========  ====  ====================================================================
BAD_HOP     2     a beat's ``s_axis_tid`` is not the hop that is expected
BAD_LENGTH  3     ``s_axis_tlast`` on a beat that is not the last of its hop, or
                  missing on the last beat of a hop
==========  ====  ====================================================================


Output stream
~~~~~~~~~~~~~

Each occasion sends its eight report words W0 to W7 and then, if
OUTPUT.IR_ENABLE is set and the occasion did not fail, 1,024 words of the
impulse response. Word *j* of the impulse response is ``{tap(2j + 1), tap(2j)}``,
and a tap is ``{Q[15:0], I[15:0]}``. ``m_axis_tlast`` is set on the last word
sent. ``m_axis_tready`` may drop in any cycle, and no word is lost.

==========  =====================================================================================
Word        Fields (other bits 0)
==========  =====================================================================================
W0          [10:0] first_index, [26:16] peak_index, [35:32] status, [47:40] occasion number,
            [63:48] transform cycles
W1          [31:0] first power, [63:32] peak power
W2          [31:0] tap(first_index - 1), [63:32] tap(first_index + 1)
W3          [31:0] tap(peak_index - 1), [63:32] tap(peak_index + 1)
W4          [31:0] noise
W5 to W7    for pair *k* = 0 to 2: [23:0] phase state, [47:24] slope state, [58:48] centre
==========  =====================================================================================

Neighbour taps wrap around the 2,048 taps. The occasion number counts the
occasions finished since the core reset, failed ones included, modulo 256, and
the first is 0. A failed occasion and an occasion with status NO_PATH (1) report
0 in the fields that they did not find. The status codes FOUND (0) and NO_PATH
(1) and the meaning of each field are defined in the block specification.


AHB-Lite slave
--------------

The slave takes a transfer at a ``clk_fab`` edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Only word transfers are
accepted. Every OKAY transfer completes in one data phase with no wait state.
Read data is registered at the end of the address phase and driven for the
whole data phase. A write takes effect at the edge that ends its data phase.

An ERROR response takes two cycles: ``ahb_hreadyout`` is 0 and ``ahb_hresp`` 1
in the first, and both are 1 in the second. An erroneous transfer changes
nothing. You may hold the next transfer's address phase through both cycles,
and it is then taken at the end of the second.

Each transfer is judged against the registers as they stand after the write
that is still in its data phase. A write that follows a write, or a read that
follows a write, with no idle cycle between them, sees the first write's
result.

A transfer is refused with ERROR in each of these cases:

* ``ahb_hsize`` is not 2,
* the address is not in the register map, including any address with
  ``ahb_haddr[1:0]`` not 0,
* a write to STATUS or to a REPORT register,
* a write to a configuration register while ENABLE is 1 or IDLE is 0.


Registers
---------

All registers are 32 bits, reset to 0 and read 0 in unused bits.

==================  ==========  ==========  ======================================
Offset              Name        Access      Contents
==================  ==========  ==========  ======================================
0x000               CTRL        RW          enable and interrupt mask
0x004               STATUS      RO          state of the core
0x008               EVENT       RW1C        report events
0x010               HOPS        config      number of hops
0x014               GAIN        config      calibration loop gain
0x018               NOISE       config      noise window
0x01C               K_NOISE     config      noise threshold factor
0x020               K_PEAK      config      peak threshold factor
0x024               OUTPUT      config      impulse-response output
0x040 + 8 *h*       HOP_START   config      first grid index of hop *h* (0 to 3)
0x044 + 8 *h*       HOP_LENGTH  config      tones in hop *h* (0 to 3)
0x100 + 4 *i*       REPORT      RO          report word *i* >> 1, half *i* & 1 (*i* = 0 to 15)
==================  ==========  ==========  ======================================

"config" registers are read-write, and a write is refused while ENABLE is 1 or
IDLE is 0.

CTRL (always writable)

=====  ==========  =====  ======  ==================================================================
Bits   Field       Reset  Access  Meaning
=====  ==========  =====  ======  ==================================================================
0      ENABLE      0      RW      the core may take occasions; a write of 1 checks the hop plan
1      IRQ_ENABLE  0      RW      ``irq`` follows DONE
=====  ==========  =====  ======  ==================================================================

A write of CTRL with ENABLE = 1 checks the hop plan held in the registers. The
plan is valid when hop_count is 1 to 4 and, for every hop *h* below hop_count,
1 <= length[*h*] <= 512 and start[*h*] + length[*h*] - 1 <= 2047, and no two
hops that are not adjacent share a grid index. An invalid plan leaves ENABLE at
0 and sets PLAN_ERROR, a valid one sets ENABLE and clears PLAN_ERROR, and the
response is OKAY in both cases. A write with ENABLE = 0 leaves PLAN_ERROR as it
is. Fields of hops at or above hop_count are not checked.

STATUS

=====  ==========  =====  ======  ==================================================================
Bits   Field       Reset  Access  Meaning
=====  ==========  =====  ======  ==================================================================
0      IDLE        0      RO      the core is out of reset, between occasions, has seen ENABLE at 0,
                                  and will not copy the configuration until ENABLE is next set
1      CORE_RESET  0      RO      the core is in reset; CORE_RESET changes two ``clk_fab`` edges after
                                  the core's own reset, which follows ``rst_core_n`` by two
                                  ``clk_core`` edges
2      PLAN_ERROR  0      RO      the last write of ENABLE = 1 found an invalid plan
=====  ==========  =====  ======  ==================================================================

The Reset column gives the value while a reset is held. IDLE falls one
``clk_fab`` edge after CORE_RESET is set. IDLE rises to 1 a few ``clk_fab``
cycles after both resets are released, once the core's idle level has crossed,
so STATUS reads 00000001 from then on. The four-state reset run reads it 40
``clk_fab`` cycles after release.

EVENT

=====  ==========  =====  ======  ==================================================================
Bits   Field       Reset  Access  Meaning
=====  ==========  =====  ======  ==================================================================
0      DONE        0      RW1C    a report has been copied into REPORT
1      OVERRUN     0      RW1C    a report arrived while DONE was 1 and was dropped
=====  ==========  =====  ======  ==================================================================

Configuration registers

============  =======  ===========  =====  =====================================================
Register      Bits     Field        Reset  Meaning
============  =======  ===========  =====  =====================================================
HOPS          [2:0]    hop_count    0      hops in an occasion, 1 to 4
GAIN          [4:0]    gain         0      loop state moves by its error shifted right by gain
NOISE         [10:0]   noise_start  0      first tap of the noise window
NOISE         [19:16]  noise_log2   0      window of 2^min(noise_log2, 11) taps
K_NOISE       [15:0]   k_noise      0      noise threshold factor, Q8.8
K_PEAK        [15:0]   k_peak       0      peak threshold factor, Q0.16
OUTPUT        [0]      IR_ENABLE    0      send the impulse response after the report
HOP_START     [10:0]   start[h]     0      grid index of the first tone of hop *h*
HOP_LENGTH    [9:0]    length[h]    0      tones in hop *h*, 1 to 512
============  =======  ===========  =====  =====================================================

REPORT

REPORT[*i*] holds bits [32 * (*i* & 1) + 31 : 32 * (*i* & 1)] of report word
*i* >> 1, so REPORT[0] is W0 [31:0] and REPORT[1] is W0 [63:32]. The sixteen
registers are copied together at the ``clk_fab`` edge after the one at which
the fabric acknowledges a report with DONE at 0, and they do not change again
until the next such copy.

``irq`` is DONE AND IRQ_ENABLE, from a register. It rises at the edge at which
DONE is set with IRQ_ENABLE at 1, and falls at the edge at which the write that
clears DONE or IRQ_ENABLE takes effect.


Configuration handshake
-----------------------

ENABLE reaches the core as a request that the fabric holds until the core
acknowledges it, so a short ENABLE pulse is never missed. The core copies the
configuration at the first ``clk_core`` edge at which it sees the request while
it is between occasions, confirms the copy three edges later and only then
starts an occasion. A request that arrives during an occasion is copied when
the occasion has sent its output, if the request is still held.

The fabric drops the request once ENABLE is 0 and the acknowledge has arrived.
IDLE rises only after the core has answered the falling request, is between
occasions and has stopped taking occasions. From the edge at which ENABLE is
written 1, IDLE reads 0 and configuration writes are refused.

The figures of the crossing were measured in the crossing unit bench, with both
clocks at their own periods so that every phase between them occurs. The rise
of ``s_axis_tready`` is a fixed count of the core's start of an occasion with
the report handshake idle. The row of a core waiting for its first beat was
measured on the whole block by the handshake bench (``make handshake-bench``,
run ``+test=drop``) at eight phases of ``clk_core``, each from one fabric edge
after a common start, so it does not cover every phase as the crossing bench
does. That bench gave 6 ``clk_fab`` cycles for a core between occasions too.

=========================================================  ===============================================
Event                                                      Time after the write takes effect
=========================================================  ===============================================
ENABLE written 1: request raised                           1 ``clk_fab`` cycle
ENABLE written 1: configuration copied                     4.2 to 4.9 ns
ENABLE written 1: core may start an occasion               6.6 to 7.4 ns (3 ``clk_core`` cycles after the
                                                           copy)
ENABLE written 1: ``s_axis_tready`` rises                  5 ``clk_core`` cycles after the core may start
ENABLE written 0, core between occasions: IDLE 1           5 to 7 ``clk_fab`` cycles
ENABLE written 0, core waiting for the first beat: IDLE 1  6 ``clk_fab`` cycles (15.0 ns)
ENABLE written 0, occasion past its first beat: IDLE 1     after the occasion's output has been sent, by
                                                           the same handshake
=========================================================  ===============================================


Report handshake
----------------

A report crosses by a four-phase request and acknowledge, idle after any reset.
The core raises the request as its output starts, 6 ``clk_core`` cycles before
W0 is first valid. It holds the report unchanged from the request until the
search of its next occasion, apart from what a core reset clears (see Reset of
one domain), and no occasion starts before the handshake is idle again. The
output stream and the copy in REPORT therefore carry the same report, however
late the fabric takes it.

The fabric acknowledges every request at once, three or four ``clk_fab`` edges
after it is raised. At the edge at which it acknowledges, the fabric judges
DONE as a write in its data phase leaves it. If DONE is 0, it copies the report
into REPORT and sets DONE at the next edge. Otherwise it sets OVERRUN at the
next edge and drops the report. The core drops the request on the acknowledge,
and the fabric drops the acknowledge when the request is low. The fabric never
waits for software, so the core never stalls on an unread report.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - two writes back to back, same or different register
     - both take effect in order; the second is judged with the first applied
   * - a write, then a read of the same register with no idle cycle
     - the read returns the written value
   * - CTRL with ENABLE = 1, then a configuration write
     - the configuration write gets ERROR and changes nothing
   * - CTRL with ENABLE = 0, then a configuration write
     - ERROR, because IDLE stays 0 until the handshake completes
   * - configuration write while IDLE is 0 or the core is in reset
     - ERROR, no change
   * - CTRL with ENABLE = 1 and an invalid plan
     - OKAY, ENABLE stays 0, PLAN_ERROR is set
   * - ENABLE written 1 and back to 0 before the core acts
     - the core still sees the request; if it is between occasions it copies
       and may start an occasion, which it drops when it sees the request fall
       unless the occasion's first beat has been taken, and IDLE returns after
       the drop or after that occasion
   * - report arrives while DONE is 1
     - OVERRUN is set, the report is dropped, REPORT and DONE are kept, the
       core is acknowledged
   * - a write clearing DONE that takes effect at the edge at which the fabric
       acknowledges a report
     - the clear comes first, so the report is copied and DONE is 1 afterwards
   * - a write clearing DONE that takes effect one edge later
     - the report was judged an overrun, so DONE is 0 and OVERRUN is 1
       afterwards, even if the write clears OVERRUN too
   * - a write clearing OVERRUN at the edge at which an overrun arrives
     - OVERRUN is 1 afterwards
   * - a read of EVENT or REPORT sampled at the edge at which a report is
       copied
     - the read returns the values before the report; the next read shows it
   * - report completed while the fabric is in reset
     - dropped; DONE and ``irq`` stay 0 and the core goes on
   * - AHB transfer while ``rst_fab_n`` is low
     - not taken; ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0
   * - transfer whose address phase is sampled at the first edge after the edge
       at which ``rst_fab_n`` is first seen high
     - taken; that edge is the first at which an AHB master may start a
       transfer after reset
   * - input beat while the core is in reset
     - not taken, ``s_axis_tready`` is 0
   * - input beat just after a core reset
     - waits until the next occasion starts
   * - input beat during a fabric reset alone
     - taken if the occasion in progress has taken its first beat by the time
       the core sees the reset and is still taking input

Read the sixteen REPORT registers before you clear DONE. A report can be copied
only while DONE is 0, so REPORT does not change while you read it with DONE at
1.


Reset of one domain
-------------------

==================  =========================================================================================
Reset               Outcome
==================  =========================================================================================
core reset alone    The occasion in progress is dropped and the calibration state clears. ``s_axis_tready``
                    and ``m_axis_tvalid`` stay low. The slave keeps working, STATUS shows CORE_RESET = 1 and
                    IDLE = 0, so configuration writes get ERROR. When the core leaves reset with ENABLE at 1,
                    it copies the configuration and resumes, and the next occasion number is 0. The reset
                    leaves W0 to W4 of the last finished report unchanged until the search of the next
                    occasion. DONE is set only by a report that was complete before the reset. A report whose
                    request the reset cut short can still be taken if the fabric had already sampled the
                    request. REPORT then holds that report's W0 to W4 as they were finished, and its W5 to W7
                    may show the cleared loop states.
fabric reset alone  Every register returns to 0, so ENABLE and IRQ_ENABLE are 0 and ``irq`` is low. The slave
                    takes no transfer while ``rst_fab_n`` is low and takes the first one after it, as above.
                    The core finishes an occasion that has taken a beat and starts none after the fourth
                    ``clk_core`` edge that follows the first ``clk_fab`` edge at which ``rst_fab_n`` is low.
                    An occasion that has taken no beat by the time the core sees the reset is dropped. The
                    report of a finished occasion is copied, with DONE set and ``irq`` masked, if the fabric
                    has left reset when the report is offered, and dropped otherwise. After the reset you
                    must write the configuration again.
==================  =========================================================================================

After either reset the report handshake stays busy for 15 ``clk_core`` cycles
from the edge at which the core sees the reset released, and until an
acknowledge still in flight has dropped, so that a request dropped by the reset
is settled before a new one is raised.
