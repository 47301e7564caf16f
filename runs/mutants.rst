Mutant survivors in three draws
===============================

The sign-off mutants check was run three times on the frozen RTL with the
default seed, seed 2 and seed 3, each with four jobs
(``signoff run signoff/prs_engine.toml --only mutants [--seed N] -j 4``).
Every survivor was read against the RTL to decide whether it can change a
port. Where it can, the testbench got a check that catches it. Where it
cannot, the mutant was written as a source edit of a copy of the RTL and
given to the equivalence checker. After the testbench changes the three
draws were run again.

A draw mutates one cell of the design as synthesis reads it, often in the
logic of one register only. ``scripts/mutant_check.py`` holds each survivor
as the source edit that does the same to that register alone, applies it to a
copy of the RTL under ``build/mutants/check/`` and runs the named testbench
runs on the copy. It prints KILLED, SURVIVED or ERROR for each mutant, and
the unmutated copy, named ``none``, must survive every run. A build that
fails or a run that gives no verdict is an error and never a kill.
``tools/mutant_proof.sh`` proves such a copy against the frozen RTL after
both resets, with both clocks listed and ``scan_en`` held at 0.


Draws
-----

The first draw of seed 3 missed the bar for all modules by one mutant. The
sign-off lines before and after the testbench changes are these.

=====  =======  =====================================  =====================================
Seed   Draw     First draws                            After the testbench changes
=====  =======  =====================================  =====================================
1      all      PASS, 29 of 30 caught (2 others        PASS, 29 of 30 caught (2 others
                proved equivalent, 1 set aside)        proved equivalent, 1 set aside)
1      control  PASS, 17 of 20 caught                  PASS, 17 of 20 caught
2      all      PASS, 28 of 30 caught                  PASS, 28 of 30 caught
2      control  PASS, 17 of 20 caught                  PASS, 18 of 20 caught
3      all      FAIL, 25 of 30 caught (83.3 %, at      PASS, 26 of 30 caught (86.7 %)
                least 85)
3      control  PASS, 17 of 20 caught                  PASS, 17 of 20 caught
=====  =======  =====================================  =====================================

After the changes the draws leave 4 survivors with the default seed (1 of
all modules, 3 of control logic), 4 with seed 2 (2 and 2) and 7 with seed 3
(4 and 3), against 4, 5 and 8 before.

The survivor of the last whole sign-off in the estimator
(``offset_estimator.sv:339``, ``tag_valid[5]`` inverted in the logic of
``prior_big``) was already caught in the first default draw. The
``fullscale`` run now holds case ``estimator_edge``, whose slope differs when
the +32768 factor is not corrected.


Tests added
-----------

Two checks were added to existing runs, so the testbench keeps its twelve
runs.

``malformed`` follows the stream rules of the interface specification beat by
beat. From each occasion's first failing beat up to its closing beat, every
offered beat must find ``s_axis_tready`` high, because a discarded beat starts
no read-modify-write. A failure whose three preceding beats include a
half-word write is not judged, since that merge may still stall the input.
The run checked 2,094 discarded beats after 3 failing beats.

``fab_reset`` now ends with the first occasion of case ``base`` rerun from a
core reset. ``rst_fab_n`` falls as the first output word becomes valid and
rises one ``clk_fab`` cycle later. The registers return to their defaults and
the core drops its request in the reset, so EVENT and REPORT[0] must read 0
after the occasion.

All twelve runs passed on the unmutated RTL in Verilator and in the
four-state simulator, and at one, three and four lanes with
``scripts/run_lanes.py``. In the sign-off's bench of the final run below they
took 3.9 s of simulation together. The kills, from
``scripts/mutant_check.py --all``:

::

    none: SURVIVED 3 runs passed (57 s)
    estimator_prior_big: KILLED by test=fullscale (65 s)
    ingest_merge_on_failure: KILLED by test=malformed (55 s)
    request_sync_no_reset: KILLED by test=fab_reset (48 s)
    4 passed, 0 failed

On the unmutated copy the script reports SURVIVED, as it must. Given a mutant
that no run reaches, it fails, as for the output stream's bank 3 address
mutant on the ``workload`` run: ``output_bank3_row: SURVIVED 1 runs passed``
and ``0 passed, 1 failed``.


Survivors
---------

Every survivor of the three first draws is listed. Two are caught by the
testbench. The other fifteen were taken to the unit that holds them, where
the unit benches drive inputs that the top never produces and the unit can be
proved alone. The outcome column gives the result at that level.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Draw
     - Place
     - Change
     - Outcome
   * - 1 all 6
     - ``cal_loop.sv:153``
     - IDLE case match stuck at 1 in the logic of ``target_phase``
     - Killed by ``front:cal_loop``. The bench changes the measurement after
       the handshake, and the loop must use the value it took.
   * - 1 control 93
     - ``cal_loop.sv:153``
     - the same, in the logic of ``target_slope``
     - Killed by ``front:cal_loop``, as above for the slope.
   * - 1 control 94
     - ``path_search.sv:450``
     - ``phase == THRESHOLD`` stuck at 1 in the logic of ``noise_product``
     - Proved equal at unit level by induction with lemmas (see below). The
       product is read only in the first cycle of the first-path pass, and is
       loaded again at the next THRESHOLD.
   * - 1 control 109
     - ``report_crossing.sv:53``
     - ``raise`` stuck at 1 in ``!raise``, so ``report_pending`` stays 0
     - Killed by ``fabric:crossings_tb``. A report offered while the previous
       handshake is busy is never captured nor overrun.
   * - 2 all 20
     - ``clock_gate.sv:9``
     - ``u_estimate_gate`` enable stuck at 1
     - Killed by ``top:smoke``. Every step clock gate must be closed between
       occasions while the core is out of reset.
   * - 2 all 29
     - ``path_search.sv:517``
     - ``status[3]`` inverted on the hold path outside REPORT
     - Killed by ``top:search``. The report must hold for five cycles after
       ``done``, as the interface specification states.
   * - 2 control 92
     - ``path_search.sv:480``
     - ``phase == SELECT`` inverted in the logic of ``first_power``
     - Open. It changes W1's first power during the first-path pass, before
       SELECT, where the specification gives the report no value, so no test
       can catch it. The proof with the report compared from ``done`` to the
       next ``start`` gave no answer (see below).
   * - 2 control 94
     - ``tone_ingest.sv:198``
     - a failing beat starts a read-modify-write
     - Killed by ``malformed`` (discarded beats stall the input).
   * - 2 control 98
     - ``path_search.sv:275``
     - no reset on ``tag_last``
     - Proved equal at unit level after a reset of four cycles, by the
       equivalence checker (exit 0).
   * - 3 all 2
     - ``path_search.sv:362``
     - bit 32 of ``noise_sum`` stuck at 0
     - Killed by ``top:search``, whose full-scale cases sum tap powers to
       about 2^42.
   * - 3 all 12
     - ``bank_ram.sv:18``
     - ``!rst_n`` inverted in bank 3's gate enable
     - Killed by ``fabric:bank_ram_tb`` (the gate must run in reset and stop
       while the bank is idle, and the read data must hold).
   * - 3 all 14
     - ``cal_loop.sv:43``
     - ``meas_pair == 2'd3`` stuck at 0
     - Proved equal at unit level under a proved bound on the pair (see
       "Proofs under input bounds"). ``front:cal_loop`` killed it only while
       it offered pair 3.
   * - 3 all 15
     - ``prs_pkg.sv:35``
     - bit 0 of ``bank_of`` stuck at 1 in the output stream's compare for
       bank 3
     - Open, proved harmless at unit level. Only the address of set B's
       bank 3 changes, in cycles where its chip enable is low, and the
       specification gives that address no value. With each address compared
       only under its chip enable, the unit is proved equal by the open
       stand-in (see below).
   * - 3 all 17
     - ``sync_cell.sv:14``
     - no reset on the second stage of ``u_report_crossing.u_request_sync``
     - Killed by ``fab_reset`` (one-cycle fabric reset as the report is
       offered).
   * - 3 control 93
     - ``config_crossing.sv:149``
     - ``copy_enable`` inverted in the logic of ``cfg_hop_start``
     - Killed by ``fabric:crossings_tb``. The core's copy may change only on
       a copy or in core reset.
   * - 3 control 94
     - ``report_crossing.sv:99``
     - no fabric-side reset on ``report_ack``
     - Proved equal at unit level while reports are offered only with the
       handshake idle, which rests on a reading of ``occasion_control``.
       Otherwise the report is taken about two fabric edges later (see
       "Proofs under input bounds").
   * - 3 control 98
     - ``path_search.sv:378``
     - ``power_valid`` stuck at 1 in the logic of ``peak_high_index``
     - Proved equal at unit level by induction with lemmas (see below).
       Outside the stream of the peak pass the extra write finds the scan
       index equal to the peak index, or ``power_high`` not above the peak.


Unit-level kills
----------------

``scripts/mutant_check.py`` takes a unit bench as a killing test, named as
``RUNNER:BENCH`` with the runners ``fabric``, ``front`` and ``top``
(``tb/unit/top/run.sh`` now takes ``search``, ``output`` or ``smoke`` to run
one group). It copies the RTL, the benches and the reference model into the
work tree, runs the unit runner there and reads its exit status and closing
line. A bench that does not build is an error, never a kill.

The unit benches got these checks, each against the specification:

==========================  ==================================================
Bench                       Check
==========================  ==================================================
``crossings_tb``            a report offered while the previous handshake is
                            busy is captured or overrun (at least 6 of the 12
                            offers must find the handshake busy)
``crossings_tb``            the core's copy changes only on a copy or in core
                            reset
``tb_cal_loop``             the measurement changes after the handshake
``path_search_tb``          the report holds for five cycles after ``done``
``smoke_tb``                every step clock gate is closed between occasions
                            while the core is out of reset
==========================  ==================================================

Two more checks, pair 3 taken as pair 2 and the acknowledge low at a
fabric-side reset edge, were dropped later, with the kills of
``meas_index_clamp`` and ``report_ack_reset`` (see the last section).

Three of the ten were already caught by unit-bench checks that existed
before: ``noise_sum_bit32`` by the full-scale search cases,
``bank3_gate_reset`` by the bank bench's gate checks, and
``cal_target_phase`` by the unknown phase that the calibration bench wrote
after the handshake, which Verilator reads as 0. That bench now writes
random phase and slope values instead.

``python3 scripts/mutant_check.py --work build/mutants2/check --all`` gave:

::

    none: SURVIVED 3 runs passed; fabric:bank_ram_tb passed; fabric:crossings_tb passed; front:cal_loop passed; top:search passed; top:smoke passed (105 s)
    cal_target_phase: KILLED by front:cal_loop (6 s)
    cal_target_slope: KILLED by front:cal_loop (7 s)
    estimator_prior_big: KILLED by test=fullscale (54 s)
    report_pending: KILLED by fabric:crossings_tb (16 s)
    estimate_gate_open: KILLED by top:smoke (13 s)
    search_status_toggle: KILLED by top:search (8 s)
    ingest_merge_on_failure: KILLED by test=malformed (46 s)
    noise_sum_bit32: KILLED by top:search (7 s)
    request_sync_no_reset: KILLED by test=fab_reset (46 s)
    bank3_gate_reset: KILLED by fabric:bank_ram_tb (7 s)
    meas_index_clamp: KILLED by front:cal_loop (7 s)
    cfg_hop_start_copy: KILLED by fabric:crossings_tb (14 s)
    report_ack_reset: KILLED by fabric:crossings_tb (15 s)
    14 passed, 0 failed

Every new check was seen to fail on its mutant, as listed, and the
unmutated copy passes all of them. Given a unit bench that does not reach
its mutant, the script fails, as for ``search_noise_product`` with
``--unit top:search``: ``SURVIVED top:search passed`` and
``0 passed, 1 failed``. ``make unit-benches`` passed in 50 s and
``make unit-benches-four-state`` in 10 s.


Proofs
------

At the top the equivalence checker decided none of the mutants. Each proof
ran on four threads with a wall budget of 300 s (900 s for
``search_noise_product``) and ended without an answer (exit 2), because the
checker found no relation between the registers of the two designs. The
unmutated copy (``none``) was proved equal in about two minutes, and two
copies that differ at the ports also ended with exit 2, so an exit 2 there
says nothing about equivalence.

At the unit level, ``tools/mutant_proof.sh --unit MODULE`` synthesizes the
mutated unit alone and proves it against the same unit of the frozen RTL,
after a reset held four cycles, with registers that no reset sets powering
up alike. Each run had two threads and 300 s. Both verdict lists are kept in
``tools/mutant_proof_results.txt``.

=========================  ==============  ==============================
Mutant                     Unit            Equivalence checker
=========================  ==============  ==============================
``none``                   path_search     exit 0, equivalent
``none``                   output_stream   exit 0, equivalent
``search_tag_last_reset``  path_search     exit 0, equivalent
``search_noise_product``   path_search     exit 2 after 273 s
``peak_high_index_valid``  path_search     exit 2 after 283 s
``search_first_power``     path_search     exit 1 at ``report[65]``
``search_status_toggle``   path_search     exit 1 at ``report[35]``
``output_bank3_row``       output_stream   exit 1 at ``mem_addr[63]``
=========================  ==============  ==============================

The two exit 2 results ("no relation between the registers was found")
are the checker's failure at this step, so open tools stood in for it there.
``scripts/unit_proof.py NAME MODULE`` reads both units with Yosys's
``read_slang`` into a miter whose single output rises when the compared
outputs differ, and writes it as an AIGER file with every register of both
copies at 0 and ``rst_n`` free in every cycle. ABC then merges the registers
that it proves equal by induction (``scorr``) and proves what is left with
property directed reachability (``pdr``), or with a SAT check (``iprove``)
when no register is left. Both give a complete proof or a trace. A bounded
search is never used, and a time-out is reported as no answer.

The same script also gives a comparison for which the checker's job has no
key.
Where the specification leaves an output undefined at some times, it
compares that output only where it is defined: the search report from
``done`` to the next ``start``, and a bank address only under its chip
enable.

``python3 scripts/unit_proof.py NAME MODULE --timeout 600`` gave these
results, on one thread each. The lines are kept in
``scripts/unit_proof_results.txt``.

=========================  ==============  ==========================  ==================================
Mutant                     Unit            Registers left by scorr     Result
=========================  ==============  ==========================  ==================================
``none``                   path_search     0 of 2,146                  proved, ``iprove`` UNSATISFIABLE
``none``                   output_stream   0 of 1,586                  proved, ``iprove`` UNSATISFIABLE
``output_bank3_row``,      output_stream   0 of 1,586                  proved, ``iprove`` UNSATISFIABLE
addresses under chip
enable
``output_bank3_row``,      output_stream   48 of 1,586                 differs, ``pdr`` trace in frame 11
every output
``search_noise_product``   path_search     2,035 of 2,146              no answer, ``pdr`` UNDECIDED at
                                                                       600 s
``peak_high_index_valid``  path_search     2,035 of 2,146              no answer, ``pdr`` UNDECIDED at
                                                                       600 s
``search_first_power``,    path_search     945 of 2,147                no answer, ``pdr`` UNDECIDED at
report from ``done``                                                   600 s
to ``start``
``search_status_toggle``   path_search     39 of 2,146                 differs, ``pdr`` trace in frame 1
=========================  ==============  ==========================  ==================================

``search_status_toggle`` is the input seen to fail. Its status bit differs
while the search is idle, and the script reports the difference. The same
mutant of the output stream with every output compared also differs, so the
proof with the mask rests on the mask alone.


Proofs by induction
-------------------

Both open search mutants change a register in cycles where nothing reads
it, so no test reaches them, and a plain register correspondence cannot
merge the two copies. ``scripts/induction_proof.py NAME`` supplies what the
correspondence lacks. It proves lemmas about the frozen ``path_search``
alone, then builds a miter of both copies that assumes those lemmas on the
frozen copy and compares every output in every cycle. A register that may
differ is compared only in the cycles in which it is read.

``search_noise_product`` lets ``noise_product`` go on shifting outside
THRESHOLD. The threshold reads it only in the first cycle of the first-path
pass, which only the last multiply step leads to, and the first multiply
step of the next occasion loads it again from ``k_noise``. The miter
compares the product only under ``product_live`` (a multiply step after the
first, or the cycle in which the threshold reads it). The two lemmas in
``tb/formal/search_product_lemmas.sv`` state that the pass count is 0 from
the peak drain to the last multiply step, and that the multiply count stays
at or below 16.

``peak_high_index_valid`` writes ``scan_index`` into ``peak_high_index``
whenever ``power_high`` is above the peak in the peak pass, valid or not.
Before the first power of the pass both indices are 0, as the clear leaves
them. After the pass drains, no word is read until the first-path pass, so
``power_high`` stays at the power of the last word, which the peak already
covers. The miter assumes exactly this lemma, that the extra write finds
the two indices equal. In ``tb/formal/search_peak_lemmas.sv`` it rests on 22
others, which give the valid and last flags of every read stage in each
phase, the pass number, the clear and the held word.

The lemmas are proved by SymbiYosys with Yices (k-induction, depth 2), from
any power-up with ``rst_n`` low in the first cycle and free after it. For the
peak lemmas the four square multipliers are cut, and the lemma module
assumes only that equal words give equal squares, which the multipliers
satisfy. The miter is written as AIGER with every register at 0 and
``rst_n`` free in every cycle, the start that the sign-off's own proof
uses. ABC merges the registers that correspond by induction under the
lemmas (``scorr -c`` with a conflict limit of 100,000), folds the lemmas into
the property and proves the rest with ``pdr``. A trace that reaches an
output is a difference, and anything short of a complete proof is no
answer.

The lines are kept in ``scripts/induction_proof_results.txt``.

=========================  ==========================  ===========  ===============  =============
Mutant                     Lemmas                      Lemma proof  Left by scorr    Miter
=========================  ==========================  ===========  ===============  =============
``search_noise_product``   2, nothing cut              passed, 1 s  55 of 2,146      proved, 120 s
``peak_high_index_valid``  23, the multipliers cut     passed, 1 s  838 of 2,146     proved, 128 s
=========================  ==========================  ===========  ===============  =============

In both runs the compared outputs were constant once the registers had been
merged (``Proved output 0 in frame 0 (trivial)``), and the registers left
lie outside their cone.

These checks were seen to fail:

* ``search_status_toggle`` gives DIFFERS, alone and with the lemmas and the
  relaxed register of either search mutant (``--as``), so neither set of
  lemmas hides a difference that shows after the reset.
* Without their lemmas (``--no-lemmas``, 150 s) both mutants end with no
  answer, because the register correspondence does not finish.
* With a false lemma (``phase`` stays IDLE) in place of one of the peak
  lemmas, the base case fails at step 2, so the assumptions of the lemma
  proof are not contradictory.
* With the multipliers cut and no assumption on the squares, the induction
  step of the peak lemmas fails with ``power_high`` rising in THRESHOLD.

Several attempts gave no answer first. SymbiYosys k-induction on the miter,
with every register pair asserted, passed its base case but did not finish
its induction step in 600 s with Yices or in 300 s with Z3. ABC's
``scorr`` with its default conflict limit of 1,000 merged no register of
that miter in 52 s. The peak lemmas with the multipliers in place did not
finish at depth 4 in 300 s, nor as ABC's ``bmc3`` and ``ind`` in 300 s. The
work took about 30 minutes of machine time for ``search_noise_product`` and
about 23 for ``peak_high_index_valid``, on one or two threads.

The proofs have these limits. Registers that no reset sets start at 0 in
both copies of the miter, as in the sign-off's proof, while the lemmas hold
from any power-up. Other alike start values were not proved. The lemma
modules read the unit's registers by name, and the proofs rest on Yosys's
``read_slang``, SymbiYosys with Yices, and ABC's ``scorr`` with constraints
and ``pdr``. They cover every input of the unit, so they also hold in the
top.


Final run
---------

``signoff run signoff/prs_engine.toml --only design,bench,coverage,mutants -j 8``
on the committed testbench gave these lines:

::

    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 306 s
    SIGNOFF PARTIAL prs_engine (not signed off): 4 passed; not run: lock, ...

Its mutants check is the default draw, with 29 of 30 caught for all modules
and 17 of 20 for control logic, and the same four survivors as above.
Coverage reached 99.5 % of lines and branches.


Not run or not checked
----------------------

Of the fifteen survivors taken to their units, eight are killed by unit
benches, three are proved equal, and four stay open, one of them proved
harmless. ``search_noise_product`` and ``peak_high_index_valid`` were not
decided by either checker alone, and were proved equal only by induction
with lemmas, with the limits given under "Proofs by induction". The sign-off's
draws still count both as survivors, since its own proof gives up after
about a minute. ``search_first_power`` changes the report only while the search
runs, where the specification gives it no value, so no test can catch it,
and its proof with the report compared from ``done`` to the next ``start``
gave no answer either.

``output_bank3_row`` is proved only with each bank address compared under
its chip enable. It still changes an output of the unit, the address of a
disabled bank, which the bank ignores, so it is counted as open.

The proofs with the open engine start both copies with every register at 0,
while the equivalence checker lets registers that no reset sets power up at
any value alike in both. A reset may still come in any cycle, which covers
the resets of the search and the output stream, but a register that no
reset sets and that is read before it is written would be missed. The proof
of ``search_tag_last_reset`` holds after a reset of four cycles. The core's
reset lasts far longer.

The unit benches run at the specified clocks, and no slower ``clk_fab`` was
tried.

No budget above 900 s was tried at the top, and none above 300 s (the
checker) or 600 s (the open engine) at unit level.

The short fabric reset catches ``request_sync_no_reset`` only if it lands
while the report request waits for its acknowledge. It relies on the first
output word being valid about 4.5 ns after the request rises. A longer output
path would leave the check passing without catching that mutant.

Seed 3 meets the bar for all modules by one mutant. Other seeds were not
drawn, and the sign-off draws were not run again after the unit-bench
changes.


Expectations held to the interface
----------------------------------

Three unit-bench checks expected more than the interface specification
said. Each was either written into the interface specification or dropped,
according to whether a user of the block can see it and rely on it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Expectation
     - Decision
     - Reason
   * - pair 3 taken as pair 2 (``tb_cal_loop``)
     - dropped
     - ``meas_pair`` is internal. The estimator numbers the pairs 0 to
       hop_count - 2, and a plan of more than four hops is refused, so no
       input at the ports reaches pair 3. The clamp only keeps the loop's
       reads inside its arrays.
   * - report held while the search is idle (``path_search_tb``)
     - stated
     - The search holds its report by design until the next occasion, and
       the output stream and the fabric's copy read it at different times.
       Software relies on REPORT and W0 to W7 being the same report. The
       report handshake section now states the hold. The unit must hold the
       report itself, because its stopped clock is only a power measure.
   * - acknowledge low at a fabric-side reset edge (``crossings_tb``)
     - dropped
     - The acknowledge is internal to the report crossing. Without its
       reset it falls one or two ``clk_fab`` edges later, inside the 15
       ``clk_core`` cycles that the core stays busy after a reset. By the
       crossing's source, that delay can only decide whether a report whose
       request a core reset cut short is still taken, which the interface
       allows either way. The bench still checks that the handshake is idle
       after every reset.

With the pair 3 vectors and the acknowledge check gone, both mutants
survive their former benches
(``python3 scripts/mutant_check.py --work build/mutants/drop
meas_index_clamp report_ack_reset``):

::

    meas_index_clamp: SURVIVED front:cal_loop passed (7 s)
    report_ack_reset: SURVIVED fabric:crossings_tb passed (13 s)
    0 passed, 2 failed

Both are now listed without a killing test, and
``python3 scripts/mutant_check.py --work build/mutants/check --all`` gave:

::

    none: SURVIVED 3 runs passed; fabric:bank_ram_tb passed; fabric:crossings_tb passed; front:cal_loop passed; top:search passed; top:smoke passed (97 s)
    cal_target_phase: KILLED by front:cal_loop (5 s)
    cal_target_slope: KILLED by front:cal_loop (7 s)
    estimator_prior_big: KILLED by test=fullscale (40 s)
    report_pending: KILLED by fabric:crossings_tb (10 s)
    estimate_gate_open: KILLED by top:smoke (9 s)
    search_status_toggle: KILLED by top:search (6 s)
    ingest_merge_on_failure: KILLED by test=malformed (44 s)
    noise_sum_bit32: KILLED by top:search (7 s)
    request_sync_no_reset: KILLED by test=fab_reset (49 s)
    bank3_gate_reset: KILLED by fabric:bank_ram_tb (6 s)
    cfg_hop_start_copy: KILLED by fabric:crossings_tb (12 s)
    12 passed, 0 failed

That the two mutants change no port in a way the interface forbids rested on
the reading above. Their proofs at the top gave no answer
(``tools/mutant_proof_results.txt``), so both were proved at unit level under
input bounds, as the next section gives.


Proofs under input bounds
-------------------------

``make mutant-bounds`` (``scripts/assumed_proof.py``) runs SymbiYosys, with
ABC's ``pdr`` for the two-clock designs and Yices k-induction for the rest. A
check passes only on a finished proof, and each proof has a run on a bad input
that must end in a trace. The results are in ``formal/mutants/results.txt``.

``meas_index_clamp`` is proved in three steps, each assuming what the step
before proved:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Step
     - Assumes
     - Proves
   * - AHB-Lite registers and configuration crossing, both clocks
     - any bus traffic, both resets low at power-up, 3 or 4 ``clk_core``
       edges in each ``clk_fab`` period
     - the core's copy of ``hop_count`` is at most 4
   * - estimator
     - ``hop_count`` at most 4 in every cycle
     - ``meas_valid`` implies ``meas_pair`` at most 2
   * - calibration loop against the mutant
     - ``meas_valid`` implies ``meas_pair`` at most 2, any reads out of range
     - every output equal in every cycle

The bad inputs are a bound of 3 on the hop count (fails at step 163), a hop
count of 5 (the estimator reaches pair 3 at step 15) and no pair bound (the
outputs differ at step 5). Without the clock ratio the first step fails at
step 38. If ``clk_core`` were slow against ``clk_fab``, a core reset that ends
while the fabric still sees it would let the fabric drop a request that the
core has sampled, accept a write of 6 to ``HOPS`` and have the core copy it.
At the specified clocks (813.8 ps and 2.5 ns) the bound holds, so the safety
of the configuration copy depends on that ratio.

``report_ack_reset`` is proved equal on ``capture``, ``overrun`` and
``report_idle`` in every cycle, including a request that a reset cuts short,
while reports are offered only with the handshake idle. Without that
assumption the two differ at step 23: after a fabric-side reset the mutant's
acknowledge stays high about two more fabric edges, so a report offered in
the 15-cycle settle window is taken about two fabric edges later, still as a
copy or an overrun. The same assumption does not hide ``request_sync_no_reset``,
which fails at step 7. The assumption rests on a reading of
``occasion_control``, which offers a report once, at the end of the search,
and starts an occasion only with the handshake idle, so only a fabric reset
alone that overlaps the end of the search breaks it. The interface
specification gives no bound from offer to copy after a fabric reset, so it
allows both timings. That a later capture is the only effect outside the
assumption was not proved.

The two-clock proofs model ideal sampling without metastability and start
from a power-up with both resets held together. A run of ``cal_target_phase``
against the bounded calibration miter, as a second mutant that matters, did
not finish at a depth of 30 in 600 s and was left out.

Release 1.8
-----------

The block's sign-off of this release draws its mutants from ``rtl/``, which
now holds the estimator change, the slave's reset entry and the two repairs.
Its record run left five survivors (93.3% of all modules, 85.0% of control
logic, by the design's own bench). Four are those above: the calibration
loop's ``target_phase`` and ``target_slope``, the search's ``noise_product``
and the report crossing's ``report_pending``. The fifth inverts bit 15 of the
real rest where the turn negates it, in the logic of the estimator's
``carry_real``. The locked testbench does not run the estimator change's
cases, which only copies with ``eco/bench.patch`` hold, so the block's draw
cannot see it. As ``eco/mutants/carry_sign.patch`` it is killed by the
estimator unit bench and the ``fullscale`` run of ``eco/mutants.sh`` (0 of 4
survived), and the derived levels' sign-offs, whose copies hold the
change's cases, run that bench.

A first draw, before the handshake benches were in the block's sign-off,
also left ``beat_taken`` inverted in the ingest (the drop of an occasion
after its first beat). The handshake bench's ``drop_edge`` run kills it: the
occasion whose first beat was taken at the drop edge is dropped and gives no
report within 12,000 ``clk_fab`` cycles. With the handshake benches as extra
benches of the sign-off it was not a survivor.

``make mutant-bounds`` ran again on this RTL on a loaded machine. Every proof
and failing run gave its expected result except ``report_ack_reset``, which
timed out at 600 s (``report_ack_reset: TIMEOUT (expected PASS)``), so the
script failed. Run alone with a limit of 1,500 s on the same loaded machine it
passed (``report_ack_reset: PASS (as expected), passed (776 s)``), and ``make
mutant-bounds`` now gives each proof 1,500 s. The whole target was not run
again with that limit.
