=====================================================
Run V10: the layout and sign-off of release 1.3
=====================================================

1  Run
======

Release 1.3 mends three faults of release 1.1 (review rows F1 to F3) and
lays the block out anew. The statistics counters are held through a datapath
reset while a sampled STATS waits for its snapshot (d9c0400), the schedule
checks are held off from shift entry until a reset in functional mode
(d85fdf9), and the shift constraints hold the mode on the scan flip-flops'
SE pins and time scan_en at the clock gates (d9c0400). The die is sized for
9 % of growth (927b634).

The bench of the mends was judged first by sign-off's function checks in a
folder of their own (run B07, ccbdc61): design 14 of 14 items, bench 15 of
15 (11 runs), coverage 98.31 % of lines and 98.54 % of branches, mutants 27
of 30 and 19 of 20. The new cases of dprst_alone fail on 48 response words
with 7ee235d's link_statistics, and rst_alone stops in shift on the sample
RAM's read-after-write check with the checks of d9c0400. Sign-off's gatesim
passed all 11 runs on V10's synthesized netlist.

Run V10 is ``make all THREADS=11`` in the working tree of main from an
empty build folder, at the stage inputs of 927b634, followed by ``make
signoff THREADS=11 SIGNOFF_ARGS="--record -j 11"`` at 8a92a88. No stage
input changed between the two commits, so every stage was up to date and
only sign-off and the own checks ran. A first try with ``--release
--record`` together was refused by sign-off ("CI and releases compare
figures with the record; write it in a run of your own"). Run V11 is
``make signoff THREADS=11 SIGNOFF_ARGS="--release -j 11"`` at 68a20a8 on
V10's databases, which adds V10's record and the mended own check. No other route ran beside it.
Beside it ran one landing check of main (``.ci/run``, four threads, 32
minutes, during global and detailed route) and bench runs of four threads.
Figures at a RAM pin rest on typical-only views and are estimates.

2  Stages
=========

The stages took the times below (11 threads, 15 cores).

===========  ========  =========  ====================================================
Stage        Time (s)  Peak (GB)  Result
===========  ========  =========  ====================================================
synthesis    126       -          121,376 cells, 25,344 flip-flops, 16,513.0 um2
floorplan    13        0.5        277.02 x 184.68 um, 668 rows, 53.8 % expected
spares       4         0.3        82 islands, 2,460 cells, 308.5 um2
pdn          101       1.7        -
place        390       3.2        -
scan         22        0.9        328 spare flip-flops left out
cts          285       1.8        tree report PASS, 337 hold buffers at SS
cts_hold     112       1.8        1,729 hold buffers at FF
grt          737       3.8        overflow 0, 4,282 hold buffers in func, 254 in shift
route        3224      24.3       0 violations, 0 antenna
eco          4586      24.0       26 cells added, three route sessions
finish       99        1.6        final.odb, SPEF, timing at SS and FF
gds          22        -          final.gds
views        978       2.5        views check passed at SS, TT and FF
===========  ========  =========  ====================================================

The ECO stage's route session stopped twice on a scan enable pin without
access (DRT-1231), on scan_enable_0_687_net and scan_enable_0_417_net; the
third session removed both nets' wires and routed with 0 violations.

3  Timing and reserve
=====================

The finish stage, one corner a session on the final extraction, read::

    clock        WNS (ps)     TNS (ps)    failing
    clk_f             5.7          0.0          0
    clk_h           178.5          0.0          0
    clk_q           203.9          0.0          0
    clk_q_out      1722.2          0.0          0
    hold ss   worst      7.2 ps, 0 failing endpoints
    hold ff   worst      6.2 ps, 0 failing endpoints

Setup is met, but the reserve of +25 ps for a change in metal only
(Farnham-DFE Specification, section 13) is not. The worst path runs from
the reset sequencer's cfg_reset_req register to the enable of the clk_h root
gate::

    313.7 ^ u_clock_root.cfg_reset_req_reg/CLK (DFFHQNx1_ASAP7_75t_L)
    382.1 v u_clock_root.cfg_reset_req_reg/QN (DFFHQNx1_ASAP7_75t_L)
    508.8 v wire2307/Y (BUFx12f_ASAP7_75t_L)
    592.8 ^ wire1462/Y (BUFx16f_ASAP7_75t_L)
    656.1 ^ _143604_/Y (AND3x4_ASAP7_75t_L)
    790.8 ^ _143616_/Y (AOI21x1_ASAP7_75t_L)
    895.6 ^ wire746/Y (BUFx12f_ASAP7_75t_L)
    901.2 ^ u_clock_root.u_clk_h_gate.u_gate/ENA (ICGx4_ASAP7_75t_L)
      5.7   slack (MET)

The placer put the sequencer's registers and logic at x = 239 um, y = 47 um,
in the east, while the floorplan packs the root gates beside the clk_f pin at
x = 5 um. The register's output goes to the distribution inverter of
cfg_reset_req at (145, 155) um and back to the state logic beside the
register, and the enable then crosses the die to the root gate, so about
260 ps of the path are wire buffers. The register is clocked at the end of
the clk_f tree (314 ps) and the gate near its root (34 ps). The ECO
stage's setup repair at SS (margin 27 ps) found no move that helped
(RSZ-0062). Placing the sequencer beside its root gates needs a new
placement, so it is left to the next layout.

Utilization is 53.58 % (20,209.8 um2 of cells and 5,056.1 um2 of macros in
47,151.1 um2), inside the band of 53.5 % to 54.5 %. The die was sized for
9 % of growth and the design took 7.9 %, with 6,624 hold buffers (V09:
8,126).

4  Shift mode
=============

Under the present shift constraints the shift clock check gives every one
of the 25,362 register and RAM clock pins a rising test_clk edge, where the
constraints of 1.1 left 19,095 behind the leaf gates with a falling edge
only. The global route's shift session found 257 hold misses below its
14 ps margin and added 254 buffers, and the ECO stage's shift sessions,
one corner each on extracted parasitics, read +21.1 ps at SS and +6.2 ps at
FF with no repair. Under the functional constraints the chain hops were
already timed, because the SDFHx1's SI pin keeps unconditional setup and
hold checks with SE at 0: 400 of 400 sampled SI pins had a hold path in func
on V10's stitched database.

5  Sign-off
===========

Sign-off of V10 (``build/signoff/farnham_dfe/report.json``) read::

    SIGNOFF PASS farnham_dfe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with these figures against those of V09:

===================================  ========================  =====================
Figure                               V10                       V09
===================================  ========================  =====================
Setup (ps), func, SS / TT / FF       +5.7 / +210.8 / +322.1    +62.1 at SS
Hold (ps), func, SS / TT / FF        +7.2 / +11.4 / +6.2       +17.2 / +15.3 / +6.2
Hold (ps), shift, SS / TT / FF       +23.1 / +16.6 / +6.2      +30.5 / +15.3 / +6.2
Cells, routed                        136,063                   137,718
Die, utilization                     51,160 um2, 53.58 %       50,563 um2, 54.50 %
IR drop, VDD / VSS (estimate)        2.55 / 2.07 %             2.38 / 2.23 %
Power at TT (estimate)               114.8 mW                  115.1 mW
Worst slew, capacitance              282.5 ps, 11.7 fF         286.8 ps, 19.7 fF
Router violations, deck markers      0, 0 (107 windows)        0, 0 (107 windows)
===================================  ========================  =====================

V09's shift hold covers the ungated flip-flops only. The worst setup of
both modes is the sequencer path of section 3 at every corner. gatesim
passed 22 of 22 runs, the shift run on both netlists among them, and the
RTL comparison left 17 of 78,000 points of the statistics increment
registers to random cycles, as V09 left 16.

Run V11, the release bars on V10's databases at 68a20a8, gave the same
figures and compared them with V10's record::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS farnham_dfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

6  Own checks
=============

The own checks of V10 passed 9 and failed 1: the shift clock check read
``constraints/func.sdc``, because make exports SDC to every recipe and the
check took its SDC from the environment, and it stopped on the missing
test_clk. ``scripts/own_checks.sh`` now names the shift constraints (68a20a8),
and the check run alone on V10's final database then passed with 25,362 of
25,362 clock pins on a rising test_clk edge. The others passed: the flush on
every chain (796 to 1,810 flip-flops, 328 spare flip-flops on no chain),
four-state, the SLVT share (1.36 % of cells), utilization (53.58 %), the
keep-out, the digest against V10's own ``runs/layout_digest.txt``, the pin
access of 7,380 of 7,380 spare pins, the clock report (skew 55.0 / 63.2 /
49.5 ps, insertion 334.3 / 349.2 / 321.4 ps, clk_q_out 362.3 ps, means
+17.6 / -17.3 ps at SS) and the crossing report.

The own checks of V11 at 68a20a8 passed 10 of 10, the shift clock check
among them (25,362 of 25,362 clock pins on a rising test_clk edge), and
``make signoff`` ended with status 0::

    own checks: 10 passed, 0 listed misses, 0 failed

The whole of V11 took 48 minutes (22:14 to 23:06 UTC), beside one landing
check of main (``.ci/run`` of a clean clone of 68a20a8, four threads, 9 of 9
passed in 31 minutes).

7  Not run
==========

No second clean build of release 1.3 has been made, so the layout digest
in ``runs/layout_digest.txt`` is V10's own and no rebuild has matched it
yet. The self-test of the own checks (``make selftest-checks``) has not run
on V10's databases; its new shift clock cases ran alone on the stitched
database.
