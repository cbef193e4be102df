===========================================
Runs P03 and P04: placement and scan chains
===========================================

1  Runs
=======

``make scan`` at 6 threads on the project build. P03 used commit 358bbee's
RTL with the clock root's registers left as plain flip-flops; P04 used the
RTL of commit 3663f6f (reset sequencer, slot count and statistics compare).
Timing is at SS with 5 % derates and ideal clocks.

2  Causes and fixes
===================

The first placement after the clock root's registers were left out of the
scan swap failed in the final placement check:

::

    u_clock_root.phase\[1\]_reg (DFFHQNx2_ASAP7_75t_L) overlaps
      u_clock_root.phase\[0\]_reg (DFFHQNx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Setup repair had resized two of the root's flip-flops, which the floorplan
fixes beside the clk_f pin. Plain flip-flops now join the resizer's
don't-use list, as scan flip-flops already were.

Stitching (``flow/scan.tcl``) puts the SI loads on the functional QN nets.
On P03 it took clk_f from +4.0 to -10.1 ps at placement, in the statistics
count; the count starts from a register in P04.

3  Results
==========

The table below compares the two placements and gives the chains of P04.

==================================  =========================  ===============================
Figure                              P03                        P04
==================================  =========================  ===============================
WNS clk_f / clk_h / clk_q (ps)      +4.0 / +219.8 / +358.7     +22.1 / +210.9 / +352.3
Cells after placement               120,587                    120,954
Utilization (core less keep-out)    50.3 %                     50.4 %
Scan flip-flops                     25,325                     25,283
Chains clk_f / clk_h / clk_q        2 / 13 / 1                 2 / 13 / 1
Chain length clk_f / clk_h / clk_q  1,828-1,829 / 1,605 / 803  1,803-1,804 / 1,605-1,606 / 803
SI wire clk_f / clk_h / clk_q (um)  11,396 / 28,939 / 2,436    10,239 / 29,046 / 2,589
==================================  =========================  ===============================

The flush simulation (``scripts/scan_flush.py``) passed on all 16 chains of
P03's stitched netlist in 1,973 shift cycles (154 s), and failed on the two
broken copies that ``tests/scan_flush_broken.py`` writes (one chain
shortened, one cut). The chain checks of ``scripts/check_floorplan.tcl``
passed on P04, and each of the seven damaged copies of
``tests/bad_chain.tcl`` failed its own check.

4  Open points
==============

The chains are balanced within each domain, but clk_q's single chain holds
803 flip-flops against 1,804 in clk_f, because no chain crosses a domain.
The longest chain needs 18 us of shift at 100 MHz. Shift timing is checked
only by sign-off, and the flush has not been run on a routed netlist.
