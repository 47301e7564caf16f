First whole sign-off
====================

``signoff run signoff/prs_engine.toml`` ran on the detailed route of the
clock tree and routing run (before the routed repair), in 16 min 39 s. It
ended in ``SIGNOFF FAIL`` with 25 checks passed, slack among them (36 of 36
items, worst setup 11.0 ps and worst hold 1.5 ps over both modes and SS, TT
and FF), and drc, lvs, routing, clocks and power passed.

::

    FAIL  structure    fail unread_input: 13 unread inputs not listed under [[allow]]
    FAIL  electrical   fail slew/func/SS: 5 pins over; worst u_bank6.u_bank_gate.u_icg/CLK 0.3374 ns (at most 0.32)
                       fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  ir           fail drop/VDD: 3.1683 % (at most 2.5), 22.2 mV at u_bank0.u_ram (9.44, 113.616)
                       fail drop/VSS: 3.0637 % (at most 2.5), 21.4 mV at _058171_ (82.161, 125.28)
    FAIL  record       runs/signoff.csv is missing
    figures: die_area_um2=27410 core_area_um2=26685 power_mw=43.163 setup_slack_ns=0.01097 hold_slack_ns=0.001502

Each miss stands in ``signoff/pending``. The slew misses come from the bank
gates that hang on long unbuffered tree wires, and need a buffer near each
gate. The scan outputs need a buffer after each chain's AND gate. The drop
rests on the assumed bump array of 50 um for each rail and needs denser
feeds or a wider M9 mesh. None of these fixes was run.
