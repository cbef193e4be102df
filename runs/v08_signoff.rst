==================================================
Run V08: the first sign-off run with spare islands
==================================================

1  Run
======

The RTL change of the history RAM write data (commit 465123e) was judged
first by sign-off's function checks in a folder of their own (run B06):
design 14 of 14 items, bench 11 of 11 runs, coverage 98.3 % of lines and
98.5 % of branches, mutants 27 of 30 (1 set aside) and 19 of 20, the same
figures as release 1.0. No mutant was drawn in the new select copies.

Run V08 is ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean
clone of main. Synthesis ran at 465123e and the clone was brought to
72816f3 before the floorplan, so every stage from the floorplan on was
built once with the stage inputs of 72816f3 (spares, one-corner timing,
reserve margins, digest). Later commits change no stage input but
``signoff/pending``, which the tree stage reads for its stop rule. The
pending list held the digest row at 72816f3 and is empty after 45a6a2a, so
a build at a later commit runs again from the tree stage, with the same
inputs otherwise. The synthesized netlist was byte-identical to the one
that B06's synthesis gave at 4 threads. Figures at a RAM pin rest on
typical-only views and are estimates.

2  Stages
=========

The stages took the times below (11 threads, 15 cores, with CI runs of 4
threads beside the placement and the ECO route).

===========  ========  =========  ====================================================
Stage        Time (s)  Peak (GB)  Result
===========  ========  =========  ====================================================
synthesis    213       0.8        121,405 cells
floorplan    16        0.5        275.40 x 183.60 um, 664 rows, 53.7 % expected
spares       8         0.3        82 islands, 2,460 cells, 308.5 um2
pdn          195       1.7        -
place        546       3.1        51.8 %, WNS clk_f +38.9 ps (V06 +3.9)
scan         24        0.9        328 spare flip-flops left out
cts          277       1.7        tree report PASS
cts_hold     110       1.7        -
grt          2705      3.9        overflow 0, four sessions
route        4961      24.9       0 violations, 0 antenna, 0 open nets
eco          3923      25.5       13 cells added, one route session
finish       440       2.2        final.odb, SPEF, timing at SS and FF
===========  ========  =========  ====================================================

Global route took 2,705 s against V06's 1,605 s, mostly in the FF hold
repair (985 s against 317 s), because the hold margin rose from 10 to
14 ps for the reserve. It added hold buffers to match: the routed design
holds 8,126 hold buffers (V06: 4,226).

3  Timing and reserve
=====================

The finish stage, one corner a session on the final extraction, read::

    clock        WNS (ps)     TNS (ps)    failing
    clk_f            62.1          0.0          0
    clk_h           115.5          0.0          0
    clk_q           319.5          0.0          0
    clk_q_out      1706.3          0.0          0
    hold ss   worst     17.2 ps, 0 failing endpoints
    hold ff   worst      6.2 ps, 0 failing endpoints

The ECO stage found setup at +62.1 ps at SS before any repair and hold at
-9.7 ps at SS and -2.6 ps at FF on one endpoint each. It added a BUFx12
for one slew miss and 12 hold buffers (margin 6 ps), nothing in shift mode,
and one route session gave 0 violations with no pin without access.

4  Spares
=========

Every spare pin of the routed base has an access point
(``scripts/spare_access.tcl`` on 7_route.odb, pin access on the 59,961
instances within 5 um of an island, 300 s)::

    spare cells: 2460 in 82 islands, pins 7380 (2132 open)
    total                  7380   7380        0
    PASS

The cell report of the final database (``scripts/cell_split.tcl``)::

    step                       cells     area um2
    tree                        2079        514.3
    hold                        8126        592.4
    setup_repair                   1          0.1
    design_repair               1829        378.4
    spares                      2460        308.5
    port_buffers                 735         54.0
    scan                        1109        118.3
    antenna                        0          0.0
    physical                  172295      19335.1
    synthesis                 121389      23425.0
    total, physical apart     137728      25391.0

The total counts the ten RAMs. The island table (``doc/spare_islands.rst``,
generated from this run's final database) gives each island's leaves. Engine
islands lie 0.9 to 29 um from their engine's centroid, where an engine's
cells lie 30 to 66 um from it on average, because the engines of a group
interleave. The nearest ungated clk_f and clk_h leaves are within about 31
and 70 um of every island, but clk_q has few ungated leaves, and its nearest
is up to 181 um away (spare_group_0_0). The layout digest of the final
database (310,023 instances, fill included) is ``runs/layout_digest.txt``.

5  Utilization
==============

The utilization check of the final database read::

    standard cells               137718      20334.8 um2
    macros                           10       5056.1 um2
    core less keep-out                       46590.4 um2
    utilization                               54.50 %  (53.5 to 54.5 %)
    PASS

That is 54.499 %, 0.002 % under the upper bound (1.0 um2 of cells). The die
was sized for 7 % of growth from the scan netlist, and the routed cells grew
by 9.0 %, the rest of the hold buffers of the reserve's margins. The next
die should be sized for 9 % of growth, which gives 54.0 % at this cell area
on about 51,100 um2, within the ceiling of 51,500 um2.

6  Sign-off
===========

Sign-off (``signoff run`` with ``--record``, both modes, SS, TT and FF)
ended as below::

    SIGNOFF PASS farnham_dfe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: bench_symbols_per_clk_f=25 synth_cells=1.214e+05
    die_area_um2=50563 core_area_um2=48599 cell_area_um2=20335
    wire_length_um=9.3122e+05 power_mw=115.15 period_ns=0.94118
    setup_slack_ns=0.062087 hold_slack_ns=0.006214 timed_endpoints=1.0462e+05
    exceptions=11 excepted_endpoints=8 max_delays_ns=10.941

The worst slack of each mode and corner, read from sign-off's path reports,
is listed below against the reserve of a metal-only change (+25 ps of setup
at SS, +5 ps of hold at every corner).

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

The reserve is met at every corner. The worst setup path runs from
``u_link_statistics.increment_mark_reg`` to ``u_link_statistics.lower[79]_reg``,
no longer to a history RAM, and no RAM input is among the 22 paths that the
report lists, so the slack of the RAM write data itself was not read. The
worst hold path at FF ends at ``groups[1].u_engine_group.res_data[108]_reg``.
Other items: static IR drop 2.38 % on VDD and 2.23 % on VSS, power
115.1 mW at TT (both estimates, the RAMs' power from the specification),
worst slew 286.8 ps of 320 ps, worst capacitance 19.7 of 23.0 fF, clock
slew 49.5 ps at TT, the deck clean on 107 of 532 windows as sign-off draws
them, and the RTL comparison passing with 16 of 78,000 compare points (the
statistics counters) on random cycles, as in V06. runs/signoff.csv holds this
run's figures, written by ``--record``.

7  Own checks
=============

``scripts/own_checks.sh`` passed 8 of 9 and failed the crossing report::

    scan_flush     PASS          276 s
    four_state     PASS          171 s
    vt_share       PASS            8 s
    utilization    PASS            7 s
    keepout        PASS           34 s
    digest         PASS           11 s
    spare_access   PASS          135 s
    clock_report   PASS          250 s
    crossing_report FAIL          287 s
    own checks: 8 passed, 0 listed misses, 1 failed

The crossing report counted the 328 spare flip-flops' clock pins as
unconstrained endpoints ("FAIL: SS: 328 unconstrained endpoints, first
spare_config_0_flop_0/CLK"), where the clock report and the placement
stage already count a clock pin tied low by its own island apart. The
procedure that recognizes such a pin moved to ``scripts/check_common.tcl``
and the crossing report uses it too. Run again on V08's final database, the
crossing report passed (328 spare clocks left out, every pair of clk_f,
clk_h and clk_q timed at its single-cycle relation, no multicycle path)
and the clock report gave the same figures. The case of a pin without a
clock outside an island was not run again after the change. The digest
check compared V08's final database with the digest written from it, so it
shows only that the check runs; a second build is still to be compared.

The flush passed on all 16 chains (796 to 1,810 flip-flops) with the 328
spare flip-flops in no chain, the SLVT share is 1.36 % of cells, and the
routed clock report at SS and FF read::

    corner  clock       sinks  RAMs     mean    skew insertion    mean-f
    SS      clk_f        3663    10    302.3    48.9     324.7       0.0
    SS      clk_h       20902     8    318.6    54.5     342.1      16.2
    SS      clk_q         796     0    292.1    48.2     322.7     -10.2
    SS      clk_q_out       1     0    346.7       -     346.7         -
    FF      clk_f        3663    10    204.1    36.4     221.7       0.0
    FF      clk_h       20902     8    217.4    43.1     238.8      13.3
    FF      clk_q         796     0    196.0    39.2     221.9      -8.1
    FF      clk_q_out       1     0    198.3       -     198.3         -

clk_f's insertion is 25.3 ps inside its 350 ps limit (review row L1) and
the divided means lie 16.2 and 10.2 ps from clk_f's, at least 23.8 ps
inside the 40 ps limit (row L4).
