========================================
Runs C01 to C05: clock tree construction
========================================

1  Runs
=======

All four runs build the trees on the stitched placement at 4 to 6 threads,
with SS Liberty only, M5 clock wire RC (``set_wire_rc -clock -layer M5``)
and parasitics estimated from placement. Latencies are from the clk_f port
to the register clock pins, late, without OCV, as the clock report script
gives them; RAM clock pins are counted in skew and insertion but not in the
mean. RAM timing rests on typical-only views, so every figure that reaches
a RAM pin is an estimate. C01 ran on a development copy, C02 to C04 on the
project build. C01 and C02 used working versions of ``flow/cts.tcl`` that
were not committed.

2  Causes and fixes
===================

C01 let the tree builder start at each trunk's end with its default
insertion-delay balancing. It takes the clock gates and the clk_f mux for
macro sinks and balances them against the registers with chains of delay
buffers (197 in all). Two of those chains did harm. The clock root's own
registers, which are clocked from the clk_f pin, were delayed behind the
whole clk_f tree (31 buffers), so the dividers started about 560 ps late and
clk_h and clk_q came out at a mean of 1,144 ps. The gated branches in clk_h
were still 165 ps apart from the ungated registers.

::

    [INFO CTS-0036]  inserted 54 delay buffers
    [INFO CTS-0036]  inserted 93 delay buffers
    [INFO CTS-0036]  inserted 50 delay buffers
    clk_h mean 1143.9 ps

C02 switched the balancing off (``-no_insertion_delay``). Hold violations
before repair fell by a third and the clock root was clocked at 47 ps, but
the ungated registers of every domain came out 95 to 140 ps ahead of the
gated ones, and the gated branches of clk_h spread over 180 ps.

C03 gives the ungated registers of each domain a direct branch (a buffer at
the trunk's end, built as a tree of its own), hangs each RAM clock pin on a
buffer beside the RAM that is fed like the nearest leaf buffer, and trims
every branch (each clock gate and each direct branch) with delay buffers to
its domain's latest branch mean. Two rounds brought the branch means of
clk_h from 524 to 688 ps down to 698 to 722 ps. The cost is 1,316 trim
buffers and about 100 ps of mean latency. C03 left 26 hold endpoints at up
to -176 ps. All start at the clock root's registers (phase and the reset
requests), which are clocked at 47 ps and reach registers that are clocked
at about 700 ps. Hold repair stopped there (RSZ-0064).

C04 (commit f1eb06f) adds a delay line of ten HB4 cells (about 550 ps at
SS) in front of the loads outside the clock root on each of the 20 nets of
its logic that leave it. Hold repair then closed at SS. Its cell count
includes the scan enable tree (1,092 buffers) of the same commit.

3  Results
==========

The table below gives the SS figures of the clock report on each tree
after the latency match (for C03 on a copy of the same stage stopped there),
and the stage's own figures after repair. The stage's mean latency is the
sign-off SDC's mean register arrival, midway between early and late.

=====================================  ==================  ==================  =================
Figure                                 C02                 C03                 C04
=====================================  ==================  ==================  =================
Skew clk_f / clk_h / clk_q (ps)        214 / 239 / 125     77 / 39 / 41        not measured
Insertion clk_f / clk_h / clk_q (ps)   788 / 759 / 704     790 / 746 / 758     not measured
Stage mean clk_f / clk_h / clk_q (ps)  630 / 619 / 610     712 / 710 / 722     712 / 710 / 722
WNS clk_f / clk_h / clk_q (ps)         -5.4 / +229 / +182  -3.1 / +144 / +178  -0.2 / +144 / +60
Worst hold, SS (ps)                    +5.0                -175.7 (26)         +4.5
Hold buffers                           3,364               1,364               13,946
Cells                                  133,179             140,243             141,085
Utilization (core less keep-out)       53.6 %              54.8 %              55.0 %
=====================================  ==================  ==================  =================

C05 (commit ddbc91f) repairs hold at FF alone on C04's tree. With SS and
FF loaded together, the divided and forwarded clocks took the slow latency
up to the divider at FF too, and the repair chased 20,995 misses that
sign-off, one corner at a time, does not see (the first was pcs_data against
clk_q_out at -153 ps). FF alone showed 6,929 misses before repair, worst
-55.4 ps:

=============================  ==========
Start and end clock, pin       Endpoints
=============================  ==========
clk_h to clk_h, scan input     4,203
clk_h to clk_h, data           885
clk_f to clk_f, RAM inputs     583
clk_f to clk_q, data           503
clk_h to clk_f, RAM inputs     252
clk_f to clk_f, scan input     216
clk_f to clk_f, data           197
other                          90
=============================  ==========

Two thirds are scan inputs of chain neighbours, which are ordered by
location and so often sit on different clock branches, where the 5 % OCV
acts on several hundred picoseconds of unshared clock path. A 10 ps margin
doubled the endpoints to repair and took 25,793 buffers; 3 ps took 15,556
and left 330 endpoints at up to -37.4 ps. After C05 the block holds 156,641
cells at 57.4 % of the core less the keep-out.

4  Open points
==============

Every tree misses the insertion targets of 350 ps (clk_f) and 420 ps (clk_h,
clk_q) by about 350 ps. The trunk and the mux take about 300 ps before the
first tree buffer of clk_h, the trees add eight levels, and the match of the
three means puts about 170 ps more on clk_f. The clock report was run at SS
only on these trees; FF was run on C02 (skew 143 / 129 / 72 ps, insertion
496 / 441 / 432 ps). C04's hold repair needed four times C02's buffers; the
cause (scan-chain hops between trimmed branches, as C05 shows at FF) has
not been confirmed. Ordering each chain by clock branch (clock gate first,
then location) should remove most of the scan-input repair. C03 is the tree
that went on to global routing in run G01, and C05's in run G02.
