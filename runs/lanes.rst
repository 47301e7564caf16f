Lane counts
===========

``make lanes`` (``scripts/run_lanes.py``) builds the testbench in Verilator
with the top's ``LANES`` set to 1, 3 and 4 in a copy of ``rtl/prs_engine.sv``
under ``build/lanes``, and makes all twelve runs of ``design.json`` against
copies of the cases whose report words expect that lane count's transform
cycles, 10 x (ceil(1024 / LANES) + 9). Every other word is compared as the
cases give it, so the outputs are bit-exact with the reference model at every
lane count. The script fails a run whose last bench line is not BENCH PASS,
and a workload whose transform exceeds 5,800 x 2 / LANES.

The run on the frozen RTL (commit 84ef86d) and the cases of commit b3291a9:

======  ===========  ==================  ==========  ==============
LANES   Runs passed  Transform (cycles)  Bound       Runs' time (s)
======  ===========  ==================  ==========  ==============
1       12 of 12     10,330              11,600      18.9
3       12 of 12     3,510               3,867       15.6
4       12 of 12     2,650               2,900       14.4
======  ===========  ==================  ==========  ==============

The whole script, with its three builds, took under four minutes.

The first version of the script judged the simulator's last line, which is
its own run summary, and so failed every run at one lane. It now takes the
last BENCH line, as ``tb/run_bench.sh`` does. The two lanes of the planned
build are covered by the sign-off bench itself (5,210 cycles).
