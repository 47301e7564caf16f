Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 8452084, with an empty build
folder and the locked limits beside it. It rebuilt synthesis, the floorplan
and every later stage to the GDS, ran the project's own checks and then the
whole sign-off, which took 15 min 37 s. Slack is the
sign-off's, worst over each mode and corner, in ps. The flow's own slack at
the routed repair differs (+20.4 ps setup), because the flow repairs on its
own extraction and the sign-off extracts afresh.

::

    check: clk_core slow  7839 registers, insertion 278.0 ps (269.8 to 283.5), skew 13.7 ps
    check: bank 1 fast clock pin at 128.6 ps, 34.6 ps ahead of the registers
    FOUR-STATE PASS: every output and clock gate enable is known after reset
    SCAN PASS: 12 chains shift end to end
    PASS slvt: SLVT share 8.08% of 56742 cells, limit 32%
    PASS utilization: starting utilization 46.58%, planned 47% +/- 1
    PASS latency_lanes2: LANES 2: worst bank read to bank write 9 cycles over 4 cases, limit 10
    PASS  slack        36 of 36 items passed, 414 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======  =====  ==========  =========  =========
Mode    Check  SS          TT         FF
======  =====  ==========  =========  =========
func    setup  +29.7       +235.3     +281.3
func    hold   +31.5       +18.9      +12.2
shift   setup  +474.1      +590.5     +655.2
shift   hold   +31.5       +18.9      +12.2
======  =====  ==========  =========  =========

Its figures equal those of ``runs/signoff.csv`` (the record check passed), so
the build repeats from its committed files. The rtl check rests 678 of 26,390
compare points, in the calibration loop's derived hop terms, on 20,000 random
cycles, as its note says; the equiv check proved the final netlist equal to
the synthesized one. Four of the mutants drawn by the sign-off survive
(``cal_loop`` line 153 twice, ``path_search`` line 450 and ``report_crossing``
line 53). They were read and are thought unreachable from the ports, which
was not proved. The bank offsets at FF (34.6 to 40.9 ps) lie below the 40 ps
that the slow corner is held to, since the tree is about twice as fast there.
