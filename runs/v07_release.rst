================================
Run V07: the release run of 1.0
================================

1  Run
======

Release 1.0 is commit 92cf0a6, tagged ``v1.0``. It differs from e2e26a7,
where run V06 was started in a clean clone, only in documents, run records,
runs/signoff.csv (V06's figures), the pictures and the step table of
``scripts/cell_split.tcl``, which no stage reads. In V06's clone, checked
out at 92cf0a6 with no local change,
``make signoff THREADS=11 SIGNOFF_ARGS=--release`` ran. Every stage from
synthesis to the views was up to date, since their inputs' content had not
changed, so the run judged V06's databases and views: the full sign-off
with the release bars, then the own checks. Figures at a RAM pin rest on
typical-only views and are estimates.

2  Sign-off
===========

Sign-off ended as below::

    SIGNOFF PASS farnham_dfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check, which V06 skipped because it wrote the figures, compared
this run with runs/signoff.csv and passed 16 of 16 items. Every figure
equals V06's::

    figures: bench_symbols_per_clk_f=25 synth_cells=1.1962e+05
    die_area_um2=49381 core_area_um2=47440 cell_area_um2=19575
    wire_length_um=9.0189e+05 power_mw=114.11 period_ns=0.94118
    setup_slack_ns=0.009116 hold_slack_ns=0.002321 timed_endpoints=1.0458e+05
    exceptions=11 excepted_endpoints=8 max_delays_ns=10.941

The other checks gave the same items as in V06 (``runs/v06_signoff.rst``):
setup +9.1 ps at SS (a history RAM input, estimate), hold +14.8 / +9.0 /
+2.3 ps at SS / TT / FF, no slew or capacitance miss, 0 deck markers beyond
the 17 rules that stock blocks break (on 107 of 532 windows), IR drop
2.21 % VDD and 2.49 % VSS, power 114.1 mW at TT (estimates). The sign-off
took 3,033 s.

3  Own checks
=============

The own checks passed 7 of 7 (times at 11 threads)::

    scan_flush     PASS          385 s
    four_state     PASS          236 s
    vt_share       PASS           13 s
    utilization    PASS           10 s
    keepout        PASS           47 s
    clock_report   PASS          367 s
    crossing_report PASS          335 s
    own checks: 7 passed, 0 listed misses, 0 failed

The clock report and the crossing report gave V06's tables, which
``doc/clock_figures.rst`` holds.

4  Not run or not checked
=========================

The databases were built once, in V06; this run did not build them again
from a clean checkout of 92cf0a6. A second clean clone at 3ee0718, whose
stage inputs equal 92cf0a6's, was started beside this run to build them
again; its detailed route was stopped by the kernel's out-of-memory killer
at 50 % of the first optimization pass, with the sign-off of this run
using memory at the same time, and it gave no figures (run X01).

The deck's sample was drawn twice more after this run, with
``signoff run signoff/farnham_dfe.toml --only drc --seed 2`` and
``--seed 3`` (runs D01 and D02, each with its own output folder, on the
same GDS). Both passed: 0 markers beyond the rules that stock blocks break
(59,175 and 56,634 stock markers), on 107 windows each. How many of the
three draws' windows are distinct was not found out, so the deck has seen
at most 321 of the 532 windows.
