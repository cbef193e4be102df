========================================================
Runs V12 and V13: the layout and sign-off of release 1.4
========================================================

1  Runs
=======

Release 1.4 mends two faults of release 1.3 (review rows F4 and F5) and
lays the block out anew. The schedule checks of engine_group and
reorder_buffer read an enable that is 0 at every edge with test_mode at 1
(aae7479), and the placement stage moves the reset sequencer beside the
root gates after global placement (c4662cf). The die is sized for 8 % of
growth (c4662cf).

The checks were judged first in the bench. ``make shift-entry`` (53119b1)
enters scan shift from traffic after every clk_f edge n = 0 to 1,300 at 54
and 64 engines, with every simulation check on. With the enables of 6127d7b
all 2,602 entries fail (the bench finds the enables at 1 at the first
test_clk edge), and the sample RAM assertion fires at 104 entries at N = 54,
among them n = 400 (word 54, group 0), and at 116 entries at N = 64, among
them n = 988 (word 9). With the present enables 2,602 of 2,602 entries
pass, on the sources and on the patched sources of release 1.2 (2 min 45 s
at three threads).

Run V12 is ``make place THREADS=8`` and then ``make all THREADS=12`` at the
stage inputs of c4662cf, from synthesis to the views (00:37 to 03:27 UTC,
2 h 50 min), followed by
``make signoff THREADS=11 SIGNOFF_ARGS="--record -j 11"`` at 7dd63ff.
Sign-off failed one check, the clock slew at TT (section 4). Run V13 runs
the ECO stage of 2505291 again on V12's routed database, then the finish,
GDS and views stages (``make all THREADS=8``, 04:12 to 05:18 UTC), and signs
off with ``make signoff THREADS=12 SIGNOFF_ARGS="--record -j 12"`` at
c1354a8, which holds V13's layout digest. Beside V12 ran one landing check of main (``.ci/run`` of a clean
clone of c4662cf, three threads, 10 of 10 passed in 40 minutes) and the
shift entry test, and beside V12's sign-off the self-test of the own checks.
Figures at a RAM pin rest on typical-only views and are estimates.

2  Stages
=========

The stages of V12 took the times below on 15 cores. Synthesis to placement
ran at eight threads, while the placement of the sequencer was tried, and
scan stitching to detailed routing at twelve.

===========  ========  =========  ====================================================
Stage        Time (s)  Peak (GB)  Result
===========  ========  =========  ====================================================
synthesis    170       -          121,214 cells, 25,344 flip-flops, 16,497.5 um2
floorplan    16        0.5        276.21 x 184.14 um, 666 rows
spares       7         0.3        82 islands, 2,460 cells, 308.5 um2
pdn          163       1.7        -
place        444       3.2        sequencer, 125 cells moved beside the root
scan         25        0.9        328 spare flip-flops left out
cts          277       1.8        tree report PASS, 272 hold buffers at SS
cts_hold     112       1.8        1,877 hold buffers at FF
grt          961       3.8        overflow 0, 4,862 hold buffers in func, 221 in shift
route        3087      24.6       0 violations, 0 antenna
eco          about     24.5       18 cells added, one route session
             2,300
finish       97        1.6        final.odb, SPEF, timing at SS and FF
views        about     2.5        views check passed at SS, TT and FF
             840
===========  ========  =========  ====================================================

3  Timing and reserve
=====================

The sequencer's registers and their input cones (125 cells) were moved
beside the root cells after global placement, at x = 8.1 to 16.1 um and
y = 47.5 to 51.6 um, next to the root gates at x = 4 to 7 um. At the tree
stage its paths were no longer among the worst of clk_f, where V10's tree
stage read -118.4 ps on them before repair. Global route read +31.1 ps on
clk_f after repair (V10: -90.2 ps). The ECO stage's first session, on the
extracted routed design, read::

    clock        WNS (ps)     TNS (ps)    failing
    clk_f            59.5          0.0          0
    clk_h           181.5          0.0          0
    clk_q           142.6          0.0          0
    clk_q_out      1721.0          0.0          0

The worst clk_f path now runs in the link statistics
(``u_link_statistics.increment_valid_reg`` to the ``lower`` counters), whose
increment enable fans out through a tree of buffers to 64 counter bits.
The sequencer's path to the clk_h root gate's enable, the worst path of
V10, now has +260.6 ps at SS (OpenSTA on V13's final database and SPEF
with the functional constraints), and its path to the clk_q gate +178.4
ps::

    319.4 ^ u_clock_root.cfg_reset_req_reg/CLK (DFFHQNx1_ASAP7_75t_L)
    403.8 ^ u_clock_root.cfg_reset_req_reg/QN (DFFHQNx1_ASAP7_75t_L)
    440.9 ^ load_slew2299/Y (BUFx6f_ASAP7_75t_L)
    524.0 ^ _142274_/Y (AO21x1_ASAP7_75t_L)
    641.0 ^ _142308_/Y (AOI21x1_ASAP7_75t_L)
    642.2 ^ u_clock_root.u_clk_h_gate.u_gate/ENA (ICGx4_ASAP7_75t_L)
    260.6   slack (MET)

The register is still clocked at the end of the clk_f tree (319 ps) and the
gate near its root (34 ps), but the path no longer carries wire buffers
across the die.

Utilization is 53.96 % (20,230.5 um2 of cells and 5,056.1 um2 of macros in
46,858.2 um2), near the middle of the band of 53.5 % to 54.5 %. The die was
sized for 8 % of growth, and the design took 8.6 % (19,922.0 um2 of final
cells besides the spares from 18,342.6 um2 scan-swapped, V10 8.4 %), with
7,250 hold buffers (V10: 6,624).

4  Clock slew
=============

Sign-off of V12 failed the clock check on the slew limit at TT::

    FAIL  slew/func/TT   61.585 ps (at most 60),
          groups[4].u_engine_group.g_engine[3].u_engine.word_symbols[60]_reg/CLK;
          6 of 25344 pins over

All six pins hang on ``clk_h_leaf_600_net``, a BUFx12f leaf with 25 sinks
over 12 x 15 um at the centre of the die. The driver's slew is 15.7 ps and
the sinks on its far side read 59 to 61.6 ps at TT, so the wire sets the
slew and not the driver. The net read 51.6 ps at SS after the first global
route and 66.4 ps after the shift session routed the design again, which
the flow reports and does not stop on. The ECO stage now gives each leaf
with a pin over 60 ps at SS a second buffer of the same master on the same
input (2505291). In V13 it split ``clk_h_leaf_600_net`` (12 of 25 sinks to
``clk_h_leaf_600_split`` at (135.8, 105.6) um), and after the ECO route the
worst clock pin slew at SS was 52.8 ps, with none over 60 ps.

5  Sign-off
===========

Sign-off of V12 at 7dd63ff read::

    FAIL  clocks       14 of 16 items passed
    SIGNOFF FAIL farnham_dfe (not signed off): 27 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed 11 of 11, the reserve check among them. Sign-off of
V13 (``build/signoff/farnham_dfe/report.json``) read::

    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS farnham_dfe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with these figures against those of V10:

===================================  ========================  =========================
Figure                               V13                       V10
===================================  ========================  =========================
Setup (ps), func, SS / TT / FF       +59.5 / +316.7 / +407.1   +5.7 / +210.8 / +322.1
Setup (ps), shift, SS                +7,094.4                  +7,106.8
Hold (ps), func, SS / TT / FF        +15.3 / +15.9 / +6.2      +7.2 / +11.4 / +6.2
Hold (ps), shift, SS / TT / FF       +29.0 / +16.7 / +6.2      +23.1 / +16.6 / +6.2
Clock slew at TT                     48.9 ps                   41.9 ps
Cells, routed                        136,468                   136,063
Die, utilization                     50,861 um2, 53.96 %       51,160 um2, 53.58 %
IR drop, VDD / VSS (estimate)        2.49 / 2.16 %             2.55 / 2.07 %
Power at TT (estimate)               114.9 mW                  114.8 mW
Worst slew, capacitance              283.2 ps, 12.1 fF         282.5 ps, 11.7 fF
Router violations, deck markers      0, 0 (107 windows)        0, 0 (107 windows)
===================================  ========================  =========================

The worst setup of both modes is the link statistics path of section 3 at
SS. The reserve of the Specification, section 13.6 (+25 ps of setup at SS,
+5 ps of hold at every corner, both modes) is met, by 1.2 ps on hold at FF.
gatesim passed 22 of 22 runs, and the RTL comparison proved 25,329 of 25,346
registers' next states and left 17 to 64 random runs of 20,000 cycles,
which found no difference.

6  Own checks
=============

The own checks of V13 passed 11 of 11, and ``make signoff`` ended with
status 0 (05:18 to 06:10 UTC, 52 minutes)::

    own checks: 11 passed, 0 listed misses, 0 failed

The reserve check read setup +59.5 ps at SS in func and +7,094.4 ps in
shift, and hold +15.3 / +15.9 / +6.2 ps (func) and +29.0 / +16.7 / +6.2 ps
(shift) at SS / TT / FF, all at or above the reserve. The others: the flush
on every chain (796 to 1,810 flip-flops, 328 spare flip-flops on no chain),
four-state, the SLVT share (1.35 % of cells), utilization (53.96 %), the
keep-out, the digest against V13's own ``runs/layout_digest.txt``, the pin
access of 7,380 of 7,380 spare pins, the shift clocks (25,362 of 25,362
clock pins on a rising test_clk edge), the clock report (skew 61.8 / 71.2 /
29.9 ps, insertion 336.0 / 353.9 / 306.9 ps, clk_q_out 355.1 ps, means
+18.7 / -17.4 ps at SS) and the crossing report.

Beside V13's sign-off ran one landing check of main (``.ci/run`` of a clean
clone of c1354a8 with an empty HOME, three threads): 10 of 10 passed in 35
minutes.

7  Not run
==========

No second clean build of release 1.4 has been made, so the layout digest in
``runs/layout_digest.txt`` is V13's own. The self-test of the own checks
(``make selftest-checks``) ran on V12's databases before the ECO of V13 and
gave the expected verdict in every case (56 of 56, the reserve cases
among them); it was not run again on V13's routed database. No run with the
release bars (``--release``) was made on V13.
