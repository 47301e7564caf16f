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

Every survivor of the three first draws is listed. A proof that ended with
exit 2 is not a proof, so those mutants stay open with the reason found in
the RTL.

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
     - Open, proof exit 2 (``cal_target_phase``). ``target_phase`` is read
       only in ERROR, at most 14 cycles after the handshake, and
       ``meas_phase`` holds until the estimator solves its next pair.
   * - 1 control 93
     - ``cal_loop.sv:153``
     - the same, in the logic of ``target_slope``
     - Open, proof exit 2 (``cal_target_slope``). ``meas_slope`` holds as
       long, for the same reason.
   * - 1 control 94
     - ``path_search.sv:450``
     - ``phase == THRESHOLD`` stuck at 1 in the logic of ``noise_product``
     - Open, proof exit 2 after 900 s (``search_noise_product``). The
       product is read only in the first cycle of the first-path pass,
       before its extra steps take effect, and is loaded again at the next
       THRESHOLD.
   * - 1 control 109
     - ``report_crossing.sv:53``
     - ``raise`` stuck at 1 in ``!raise``, so ``report_pending`` stays 0
     - Open, proof exit 2 (``report_pending``). No occasion starts before
       the handshake is idle, so a report never meets a busy handshake. A
       stale acknowledge after a reset could only outlast the 15-cycle
       settle with ``clk_fab`` much slower than its specified 2.5 ns.
   * - 2 all 20
     - ``clock_gate.sv:9``
     - ``u_estimate_gate`` enable stuck at 1
     - Open, proof exit 2 (``estimate_gate_open``). The estimator and the
       calibration loop are idle whenever the gate would be closed, and the
       pulses they hold while gated are cleared before the step that reads
       them.
   * - 2 all 29
     - ``path_search.sv:517``
     - ``status[3]`` inverted on the hold path outside REPORT
     - Open, proof exit 2 (``search_status_toggle``). After REPORT the
       search clock runs exactly two more edges before its gate closes, so
       the bit returns to its value before any report is read.
   * - 2 control 92
     - ``path_search.sv:480``
     - ``phase == SELECT`` inverted in the logic of ``first_power``
     - Open, proof exit 2 (``search_first_power``). The register takes the
       same value in the cycle after SELECT, long before REPORT.
   * - 2 control 94
     - ``tone_ingest.sv:198``
     - a failing beat starts a read-modify-write
     - Killed by ``malformed`` (discarded beats stall the input).
   * - 2 control 98
     - ``path_search.sv:275``
     - no reset on ``tag_last``
     - Open, proof exit 2 (``search_tag_last_reset``). ``tag_last`` is
       flushed by ``issue_last``, which is reset, and is only read with
       ``tag_valid``, which is reset.
   * - 3 all 2
     - ``path_search.sv:362``
     - bit 32 of ``noise_sum`` stuck at 0
     - Open, not given to the checker. Every transform stage halves the
       energy of the 2,048 taps, so their powers sum to about 2^31 at most.
       The largest sum in the cases, in ``round_saturate``, is 0x7FD90000.
   * - 3 all 12
     - ``bank_ram.sv:18``
     - ``!rst_n`` inverted in bank 3's gate enable
     - Open, not given to the checker. It changes only bank 3's clock,
       running while the bank is idle and stopped in reset, and every read
       is taken on the edge after its address.
   * - 3 all 14
     - ``cal_loop.sv:43``
     - ``meas_pair == 2'd3`` stuck at 0
     - Open, proof exit 2 (``meas_index_clamp``). The estimator's
       pairs stop at ``hop_count - 2``, at most 2, so the clamp never acts.
   * - 3 all 15
     - ``prs_pkg.sv:35``
     - bit 0 of ``bank_of`` stuck at 1 in the output stream's compare for
       bank 3
     - Open, not given to the checker. With the low word in bank 2 the high
       word is in bank 1, so only the address of a bank that is not enabled
       changes (``output_bank3_row`` survives ``workload``).
   * - 3 all 17
     - ``sync_cell.sv:14``
     - no reset on the second stage of ``u_report_crossing.u_request_sync``
     - Killed by ``fab_reset`` (one-cycle fabric reset as the report is
       offered).
   * - 3 control 93
     - ``config_crossing.sv:149``
     - ``copy_enable`` inverted in the logic of ``cfg_hop_start``
     - Open, proof exit 2 (``cfg_hop_start_copy``). The fabric's
       fields change only while ENABLE is 0 and IDLE is 1, when no occasion
       runs, and are copied again before the next one.
   * - 3 control 94
     - ``report_crossing.sv:99``
     - no fabric-side reset on ``report_ack``
     - Open, proof exit 2 (``report_ack_reset``). The acknowledge
       outlasts a reset by one ``clk_fab`` cycle at most, which the core's
       settle count covers.
   * - 3 control 98
     - ``path_search.sv:378``
     - ``power_valid`` stuck at 1 in the logic of ``peak_high_index``
     - Open, proof exit 2 (``peak_high_index_valid``).
       ``power_high`` changes only after valid data, and the index it could
       write between valid cycles is the one already held.


Proofs
------

Each proof ran on four threads with a wall budget of 300 s (900 s for
``search_noise_product``). Every mutant ended without an answer (exit 2),
because the checker found no relation between the registers of the two
designs within the budget. The verdict lines are kept in
``tools/mutant_proof_results.txt``.

The job itself was seen to work both ways. The unmutated copy (``none``)
was proved equal (exit 0) in about two minutes. Two copies that differ at the
ports ended with exit 2 and so did not pass: the estimator mutant that
``fullscale`` kills, and a hand-made probe that drives ``irq`` from
IRQ_ENABLE alone. The checker did not find their differences either, so an
exit 2 here says nothing about equivalence.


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

No equivalence proof was decided, so every survivor that no test reaches
stays open with the reason read from the RTL. The mutants that change a
bank's pins or clock were not given to the checker, because it compares the
banks at their pins, and neither was the noise sum mutant, whose bound runs
through the transform and the banks. No budget above 900 s was tried.

The short fabric reset catches ``request_sync_no_reset`` only if it lands
while the report request waits for its acknowledge. It relies on the first
output word being valid about 4.5 ns after the request rises. A longer output
path would leave the check passing without catching that mutant.

Seed 3 meets the bar for all modules by one mutant. Other seeds were not
drawn.
