Early sign-off
==============

Both runs used the flow's entries of the sign-off configuration (files,
modes, the bank macro, the inserted scan ports, a functional budget for the
scan ports and the crossings) beside a minimal design description, since the
configuration's design and bench parts were not written yet.

The first early sign-off of the stitched, globally placed design failed one
item of the sdc check:

::

    FAIL  sdc          22 of 23 items passed, 150 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.325] ns as written at SS)

The locked limits budget the scan ports in shift mode only. Without an input
delay in functional mode, the SI pins of the first flop of each chain are
unconstrained endpoints, so the configuration now gives the scan ports the
stream budget in functional mode as well. The second run passed every item
that an early run judges:

::

    PASS  placement    2 of 2 items passed, 8 s
    PASS  exceptions   3 of 3 items passed, 146 s
    PASS  constrained  19 of 19 items passed, 147 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n
    PASS  sdc          23 of 23 items passed, 147 s
    figures: timed_endpoints=35454 exceptions=22 excepted_endpoints=2404 max_delays_ns=0.8138
    SIGNOFF PARTIAL prs_engine (not signed off): 4 passed

A run of the crossings check alone on the detailed placement passed all seven
items with the crossing entries of the sign-off configuration. Mode shift was
not searched, since it only shifts the chains.
