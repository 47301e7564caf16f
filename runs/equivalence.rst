Equivalence of the stitched netlist
===================================

The first job compared the netlist after scan stitching with the RTL under
``mode: replace`` and ``golden_x: free``. It was stopped after 15 minutes
without an answer. The same job on the synthesized netlist alone ended after
7 minutes with no answer:

::

    diagnosis: 695 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-reset the designs differ from some
    power-up, but no difference was found after a reset (rst_fab_n=0);
    name the reset and reset_cycles

The RTL holds datapath registers without a reset, which may power up to any
value, and the reference findings named x from reads past the end of two
arrays. The job now runs under ``mode: reset`` with both resets held for four
cycles and ``golden_x: dont_care``. It proved the stitched netlist equal to
the RTL in 28 s:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode reset, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0; ... boxes, compared at their pins
    alone: 8; instances dropped: 0 in the golden, 3314 in the candidate

The 3,314 dropped instances are the taps and end caps. The control rule is
off, so glitches and crossings are not judged here. They are left to the
sign-off checks.
