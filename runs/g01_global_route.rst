================================================
Runs R00, G01 and G02: trial route, global route
================================================

1  Runs
=======

R00 routed the placement of commit 358bbee (ideal clocks, no chains, scan
input and scan enable on one net) through ``flow/grt.tcl``,
``grt_shift.tcl`` and ``route.tcl`` at 8 threads, to learn the run times.
G01 global-routed the tree of run C03 (commit f7e3779) at 6 threads with
propagated clocks, and G02 the tree of run C05 (commit ddbc91f) at 8
threads, followed by the shift-mode hold repair (``flow/grt_shift.tcl``). Timing is at SS with 5 % derates, hold at SS and FF, on
global-route parasitics. RAM figures are estimates.

2  Causes and fixes
===================

R00's global route had no overflow. Its detailed route was stopped early
in the third pass:

::

    pass 0    53,076 violations   38 min   (M2 recheck 14,853, M2 eolKeepOut 13,431)
    pass 1     5,477 violations   44 min   (M2 eolKeepOut 1,767, M3 spacing 762)

Before pass 0 the router spent 28 minutes on single-threaded guide
processing, and after each pass about 15 minutes on a connectivity check.
Both follow the scan_en net, which held 50,884 pins as one net. It is
constant in both modes, so no repair buffers it. The scan stage now builds
a scan enable tree by location: clusters of at most 32 pins, each with a
BUFx4 at its centre, grouped 16 to a BUFx8 and then to a BUFx12f (1,092
buffers in three levels, four loads on the port). The chain checks now
require every SE to reach the port through buffers only.

G01's global route needed three extra passes for overflow, 26 minutes, and
ended clean. Its hold repair was stopped after about 20 minutes. Hold at FF
failed on 9,385 endpoints, and the repair at global route reroutes every
buffer that it adds. Hold at SS and FF is now repaired in the clock tree
stage on placement parasitics (``flow/cts_hold.tcl``, a second session with
both corners), so that global route only finishes it. The 26 SS endpoints at
up to -179 ps start at the clock root's registers, which C04's delay lines
cover.

G02 routed without overflow in under a minute after pin access, against 26
minutes for G01; the scan enable tree is the only change that touches
routing between them. Global-route parasitics cost clk_f 91 ps against the
placement estimate. The FF hold repair of C05 ran without SS loaded, and
its buffers left one clk_q endpoint at -185 ps. Setup repair brought both
back, removing 13 buffers, so FF hold is not known after G02. In shift mode
258 endpoints missed hold at SS (worst -188 ps) and 271 at FF, scan hops and
the RAMs, and 1,414 buffers left one endpoint at -5.2 ps.

3  Results
==========

The table below gives the figures from ``6_1_grt.rpt`` and ``6_grt.rpt``
(G01 before repair, where it was stopped).

=================================  ===================================  ==============================
Figure                             G01                                  G02
=================================  ===================================  ==============================
Overflow                           0 (after three extra passes)         0
WNS clk_f / clk_h / clk_q (ps)     -20.1 / +109.1 / +55.3, unrepaired   -8.2 / +111.8 / +44.4
TNS (ps)                           -81.2, unrepaired                    -8.2 (one endpoint)
Worst hold, functional (ps)        -179.2 SS, -149.7 FF, unrepaired     +10.7 SS, FF not timed
Worst hold, shift (ps)             not run                              -5.2 SS, -3.0 FF (one endpoint)
Cells                              140,243                              159,933 (22,100 um2)
Utilization (core less keep-out)   54.8 %                               58.0 %
Stage time                         stopped                              20 min
=================================  ===================================  ==============================

G01's usage was 40.9, 35.5, 28.8, 12.9, 18.4 and 1.8 % on M2 to M7, with a
wire length of 1,155,402 um. The picture below is G02's routing congestion
map (``runs/g02_grt.png``), with the keep-out at the south-west corner.

.. image:: g02_grt.png

4  Open points
==============

G02's detailed route (``make route`` at 14 threads, run R01) was stopped
during its sixteenth pass, after about two and a quarter hours. Pin access took 5 minutes and guide
processing under one, against 33 minutes in R00, now that scan_en is
buffered. Its passes left the violations below, at a peak of 30 GB.

=====  ==========  =======
Pass   Violations  Minutes
=====  ==========  =======
0      74,018      15
1      16,477      15
2      15,476      13
3      5,450       10
4      3,356       7
5      2,641       6
6      2,178       5
=====  ==========  =======

Passes 7 to 14 took the count down slowly, to 1,857, 1,650, 1,499, 1,384,
1,292, 1,230, 1,182 and 1,135, at 4 to 9 minutes a pass. After pass 6 most
of what is left is the rule "Rect Only" on M4 (1,125) and M5 (867), and after
pass 14 it is 1,107 of the 1,135 (474 on M4, 633 on M5). The only wires of non-default width are the clock nets under the
double-width rule, which covers M4 to M7, so the rule is the likely cause
and is to be limited to M6 and M7 in the next pass. In R00 the global-route hot spots were south
of the north sample RAMs of groups 5 and 6 (up to 94 % on M6), the strip
east of the keep-out (94 % on M3 and M5) and the east output strip (95 % on
M5), with no gcell over capacity. The three SPEF corners come from one set
of extraction rules in the kit.
