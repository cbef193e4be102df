=====================================
Run V09: the release run of 1.1
=====================================

1  Run
======

Release 1.1 is commit 33d2a45. Run V09 is
``make signoff THREADS=11 SIGNOFF_ARGS=--release`` in a clean clone of main
at that commit, with an empty build folder, so every stage from synthesis
to the views was built from the committed files, and then the full
sign-off with the release bars and the own checks ran. It is also the
second clean build of the release 1.1 base after run V08 (stage inputs of
72816f3), which the own check digest holds to V08's digest. No other route
ran beside it. Beside it ran the self-test of the own checks (run K01, one
thread, from the placement into detailed route), a pin access probe on a copy of
V08's database (two threads, 15 minutes) and one landing check of main
(``.ci/run``, four threads, 39 minutes, during detailed route). Figures at
a RAM pin rest on typical-only views and are estimates.

2  Stages
=========

The stages took the times below (11 threads, 15 cores). Every stage
report that V08 also wrote is byte-identical to V08's: the synthesized
netlist, the spares, placement, scan, tree, tree hold, the global route
sessions, the route stage's timing at SS and FF, the route and ECO reports
and their router check files, and the finish stage's timing at SS and FF.

===========  ========  =========  ==========================================
Stage        Time (s)  Peak (GB)  V08 (s)
===========  ========  =========  ==========================================
synthesis    213       -          213
floorplan    17        0.5        16
spares       7         0.3        8
pdn          179       1.7        195
place        520       3.1        546
scan         26        0.9        24
cts          284       1.7        277
cts_hold     126       1.7        110
grt          1338      3.9        2705
route        5655      24.5       4961
eco          3799      24.3       3923
finish       155       1.6        440
===========  ========  =========  ==========================================

Global route took half of V08's time, which ran beside landing checks of
four threads; detailed route took 694 s more here, beside the landing check.

3  Layout digest
================

The own check digest held V09's final database (310,023 instances, fill
included) to ``runs/layout_digest.txt``, written from V08's, and found no
record that differs::

    reference: runs/layout_digest.txt
    reference commit 72816f3, run V08
    digest of 310023 instances taken in 12.9 s
    differ: 0 outline records, 0 of 48 tiles, 0 placement status counts, 0 of 85 master counts
    PASS

So the second clean build placed every instance with the same master,
location and orientation as V08, and the die, core and rows are the same.
The layout picture of V08 (``runs/v08_layout.png``) therefore also shows
release 1.1; no picture was drawn from V09.
Review row S4 is closed by this run.

4  Sign-off
===========

Sign-off (``signoff run`` with ``--release``, both modes, SS, TT and FF)
took 2,566 s and ended as below::

    SIGNOFF PASS farnham_dfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    figures: bench_symbols_per_clk_f=25 synth_cells=1.214e+05
    die_area_um2=50563 core_area_um2=48599 cell_area_um2=20335
    wire_length_um=9.3122e+05 power_mw=115.15 period_ns=0.94118
    setup_slack_ns=0.062087 hold_slack_ns=0.006214 timed_endpoints=1.0462e+05
    exceptions=11 excepted_endpoints=8 max_delays_ns=10.941

The record check compared the figures with runs/signoff.csv, which V08
wrote, and passed 16 of 16 items, each figure equal. Every other item of
sign-off's report gave the same text as in V08 but for the paths of its
folders; the deck's marker file (107 of 532 windows, 57,814 markers in the
16 rules that stock blocks break) is byte-identical to V08's. The worst
slack of each mode and corner, over register, input and output paths,
against the reserve of a metal-only change (+25 ps of setup at SS, +5 ps of
hold at every corner):

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +62.1       +17.2
func   TT      +316.1      +15.3
func   FF      +396.8      +6.2
shift  SS      +7,111.8    +30.5
shift  TT      +7,238.1    +15.3
shift  FF      +7,303.9    +6.2
=====  ======  ==========  =========

The worst hold at func SS is an output path (to ``pcs_data[329]``); the
worst to a register there is +24.6 ps. The reserve is met at every corner. Static IR drop is
2.38 % on VDD and 2.23 % on VSS and power 115.1 mW at TT (both estimates);
worst slew 286.8 ps of 320 ps, capacitance 19.7 of 23.0 fF, clock slew
49.5 ps at TT; port skew within 19.9, 18.7 and 16.5 ps for clk_h, clk_f and
clk_q at SS; 0 opens, shorts and router rule violations; the RTL comparison
passes with 16 of 78,000 compare points on random cycles; bench 15 of 15,
coverage 98.3 % and 98.5 %, mutants 27 of 30 (1 set aside) and 19 of 20.

5  Own checks
=============

``scripts/own_checks.sh`` passed 9 of 9 inside the run::

    scan_flush     PASS          349 s
    four_state     PASS          217 s
    vt_share       PASS           12 s
    utilization    PASS            9 s
    keepout        PASS           39 s
    digest         PASS           14 s
    spare_access   PASS          163 s
    clock_report   PASS          290 s
    crossing_report PASS          292 s
    own checks: 9 passed, 0 listed misses, 0 failed

The crossing report, which failed in V08 on the 328 spare clock pins,
passed here with them left out, every pair of clk_f, clk_h and clk_q timed
at its single-cycle relation and no multicycle path. The clock report's
file equals V08's (skew 48.9 / 54.5 / 48.2 ps, clk_f insertion 324.7 ps,
divided means +16.2 / -10.2 ps at SS). Utilization read 54.50 % (137,718
standard cells, 20,334.8 um2, as V08), all 7,380 spare pins had an access
point, the flush passed with the 328 spare flip-flops in no chain, and the
SLVT share is 1.36 % of cells.

6  Time
=======

The whole run took 5 h 26 min (10:43 to 16:09 UTC) on 15 cores, with a
peak of 24.5 GB in detailed routing.
