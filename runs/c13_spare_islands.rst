=====================================================
Run C13: spare islands on release 1.0's netlist
=====================================================

1  Run
======

The spares stage and the changes of place, scan and the clock report that
it needs were first run on release 1.0's synthesized netlist (run V06), so
that the islands could be judged apart from the RTL change of release 1.1.
``make cts-hold THREADS=4`` ran from the floorplan in a build folder of its
own, with the working version of the scripts that became commit 114e399 (the
clock report was patched in a scratch copy of the tree stage, as committed
there). Nothing was routed.

2  Results
==========

The spares stage built 82 islands of 30 cells (2,460 cells, 308.5 um2, 328
tie nets) with every supply pin on VDD or VSS. Two islands lie more than
5 um from their table place, because those places fall on a history RAM or
its halo on the larger die::

    islands moved more than 5.0 um from their table place: 2
      island              move um
      spare_reorder_1        8.64
      spare_output_0         6.90

The figures are compared with release 1.0 below.

==================================  ====================  ====================
Figure                              V06 (release 1.0)     C13
==================================  ====================  ====================
Die                                 272.16 x 181.44 um    273.78 x 182.52 um
Utilization at placement            52.0 %                52.1 %
Utilization after the tree's hold   53.8 %                53.7 %
Tree, SS skew f / h / q             see V06               44.0 / 66.5 / 41.5 ps
Tree, SS insertion clk_f            see V06               328.3 ps
Setup WNS clk_f at placement        +3.9 ps               +3.6 ps
Hold at FF after the tree's hold    +2.8 ps               +3.0 ps
==================================  ====================  ====================

The first tree stage failed in the clock report with "328 sinks reached by
no functional clock, first spare_engine_0_flop_0/CLK". Those are the spare
flip-flops' clock pins, which their islands tie low. The clock report now
counts a clock pin driven by its own island's tie-low cell apart and fails
on any other pin without a clock, and place.tcl does the same with
check_setup's list of unclocked pins (328 spares, 0 others). The scan stage
left the 328 spare flip-flops out and chained the other 25,301. A dump of
every spare cell and tie net (master, place, orientation, status,
do-not-touch and every pin's net) was identical on 2_spares, 4_place,
4_scan, 5_cts and the hold-repaired database, so no step moved, resized or
rewired a spare. The chain check of the committed version failed on the
spare flip-flops (25301 chained, 328 left out), which the chain check's
spare class answers.

3  Not run
==========

Routing, the pin access of the spare pins and the routed utilization were
not run here. The power grid stage removed 88 M4 to M5 vias at x = 62.044 um
on sample RAMs 0 and 4 (PDN-0195), because the wider die moves the macro
columns. Each RAM keeps at least 44 vias per supply net, as in V06.
