==========================================
Runs M01 to M11: the change of release 1.2
==========================================

Runs M01 to M11 built the metal-only change of release 1.2 (Farnham-DFE
Specification, section 14) on the final database of run V09, release 1.1
as rebuilt from 33d2a45. The base stages were taken as V09 left them: a copy
of V09's build folder, whose stage keys the working tree matched, so
``make`` redid none of them. Each run is one pass of ``make eco-finish``
(patched copy, synthesis of the patched RTL, edit, equivalence before
routing, scratch route, splice, finish) with the working tree of the time,
at THREADS=8 up to M05 and 11 from then on. M06 is of commit c35193c and
the only one that ran the ECO's views, GDS, full sign-off and own checks;
M01 to M05 ran sign-off's equivalence item alone, and M04 and M05 its
frozen item too.

1  Edit point of the statistics
===============================

Before the edit point was fixed, the slack and distance of each exchanged
pair were read on V09's final database (flow extraction at SS, functional
constraints, clocks propagated). The pairs are listed below. The unit's worst
path, +62.1 ps at sign-off, ends at the counters, not at these registers.

==============  ==============  ==========  ==========  ========
Level 2 (bit)   Level 3 (bit)   Slack 2     Slack 3     Distance
==============  ==============  ==========  ==========  ========
increment[10]   increment[15]   +211.2 ps   +217.5 ps   0.8 um
increment[11]   increment[16]   +215.8 ps   +225.9 ps   2.3 um
increment[12]   increment[17]   +175.3 ps   +186.3 ps   4.1 um
increment[13]   increment[18]   +150.2 ps   +150.3 ps   4.3 um
increment[14]   increment[19]   +146.0 ps   +140.1 ps   6.4 um
==============  ==============  ==========  ==========  ========

With at least +140 ps and at most 6.4 um between the registers of a pair,
the inputs are exchanged at the increment registers' D pins, as the patch
writes it.

2  Equivalence before routing
=============================

Every edit of M01 to M04 was compared with the patched RTL synthesized again
by sign-off's equivalence item alone (``make eco-equiv``, 96 to 110 s)::

    PASS  equiv        6 of 6 items passed
    registers  25346 of 25346 registers' next states proved equal to the synthesised netlist
    outputs    520 of 520 outputs proved equal to the synthesised netlist

No point was left undecided. The four-state bench of the patched copy passed
on M01's edited netlist (``FOUR STATE PASS``, ``DATA STATE PASS``), and the
same bench fails on V09's final netlist with ``response dfe1, expected dfe2``
at the two ID reads.

3  Runs
=======

M01 chose for each engine the free XOR2 nearest to its ``word_symbols[120]``
register and took the ID's two XOR2s from one decoder island. 62 spares and
221 nets. The scratch route ended with four shorts on M2 after 64 passes::

    violation type: Short
      srcs: net:_034319_ net:groups\[5\].u_engine_group.g_engine\[1\].u_engine.symbol_bits\[0\]
      bbox = (155.4070, 124.7760) - (155.4750, 124.7940) on Layer M2
    FAIL: 4 routing violations remain

All four lay on the output pins of XOR2 spares (``spare_group_6_1_xor2_0``,
``spare_group_2_1_xor2_0``, ``spare_engine_41_xor2_0``,
``spare_engine_38_xor2_1``). A spare's output was never routed in the base,
and other nets' M2 wires run over the access point that the router prefers
for it. Routed freely, the router moves such a wire. Held fixed, it cannot,
and the short stays. The pin access report gave each spare pin's preferred
access point (``POINTS``), and a new step, ``flow/eco_access.py``, marks a
pin whose VIA12 landing or cut comes within spacing of another net's shape.
All four outputs and a fifth from an earlier trial were marked. The edit
now leaves out spares with a covered output. Only one XOR2 of the decoder's
islands kept a reachable output, so ID bit 1 takes an OR (NOR2 and INV) in
place of its XOR.

M02 left out 450 spares and routed 225 nets, with one short left, between
an engine's new net and ``spare_engine_35_low_0``. The access step had
treated every tie net of the spare's own island as free, but only the tie
net on the spare's inputs is routed again. The step now frees that net
alone.

M03 left out 542 spares and routed 227 nets clean: passes at 1,780, 40, 10
and 0 violations, 975 s and 13.8 GB for the whole route stage, 9,039 um of
wire and 9,030 vias, no M1 wire or patch. The splice copied the wiring, and
the wiring comparison passed::

    nets compared 136408, shapes compared 2975596, listed nets changed 227 of 227
    WIRING PASS

Its timing at SS (flow extraction) kept setup at +62.1 ps, but four pins
broke the slew limit of 320 ps::

    spare_reorder_0_xor2_1/A              320.00  383.25  -63.25 (VIOLATED)
    groups[4].u_engine_group.g_engine[3].u_engine.word_symbols[121]_reg/D  320.00  374.46  -54.46 (VIOLATED)
    _161057_/Y                            320.00  331.30  -11.30 (VIOLATED)
    spare_engine_47_xor2_0/B              320.00  320.84   -0.84 (VIOLATED)

With the access filter, engine 3 of group 4 took an XOR2 of the reorder
buffer's island, and its level bit 1 net, driven by a small cell, grew a long
branch. The choice now weighs the wire that a spare adds: the sum of its
distances to the bit 0 register and to the nearest pin of each level net.

M04 chose each engine's XOR2 by that sum and routed 228 nets clean in
870 s (11.8 GB), 8,315 um and 8,686 vias, no M1 wire or patch, and no
changed metal within a clock trunk's rule spacing. The wiring comparison
passed again (136,407 other nets, 2,975,551 shapes, 228 of 228 listed nets
changed). The edit script was then rewritten to take the decoder's gates
from a table, and its edited netlist, DEF and net list came out
byte-identical to M04's. Four pins still break the slew limit at SS::

    spare_group_7_1_xor2_1/A              320.00  378.88  -58.88 (VIOLATED)
    groups[4].u_engine_group.g_engine[3].u_engine.word_symbols[121]_reg/D  320.00  375.47  -55.47 (VIOLATED)
    _161057_/Y                            320.00  349.00  -29.00 (VIOLATED)
    spare_engine_47_xor2_1/B              320.00  322.89   -2.89 (VIOLATED)

The cause lies in the route of the long level nets, not in the choice. Level
bit 1 of engine 3 of group 4 runs from an INVx1 at (89.0, 122.8) um to its
collector register at (179.8, 122.0) um. In V09 its slew at the register is
176.5 ps (flow extraction). The scratch route rebuilt the whole net, 124 um
with 113 vias, among held wires that the global router does not count, and
the INVx1 no longer meets the limit. Level bit 0 of engine 0 of the same
group (177.7 um, 138 vias) is over by 2.9 ps. A metal change can add no cell
and resize none, so the fix must keep a changed net's wire short: keep the
part of a changed net's base wiring that still serves its pins and route
only the new branch, or hand the far end of a long level net to a spare
buffer near the collector. Neither has been written or run.

M05 (the commit that adds this paragraph) buffers every level net whose
driver lies more than 40 um from its collector register: a spare BUFx4 near
the driver takes the net and drives the register and the XOR2, so the long
rebuilt wire hangs on a strong driver. 35 of the 108 level nets qualify, and
the change uses 98 spares and 275 nets. The scratch route now also routes
every net globally before it holds the others, so the changed nets' guides
see the other nets' demand: the first detailed pass fell from 1,780 to 542
violations on M04's edit, and the total of vias from 8,686 to 6,366. M05's
edit was proved equal to the patched RTL (25,346 of 25,346 registers) and
routed 275 nets clean (8,909 um, 6,806 vias, no M1 wire). The wiring
comparison passed (136,395 other nets, 2,975,014 shapes), 242 of the 275
nets changed on M1, and no pin broke the slew, capacitance or fanout limit
at SS or FF. Setup stays +62.2 / +115.5 / +228.3 ps (clk_f, clk_h, clk_q)
and hold +16.7 ps at SS and +6.7 ps at FF (flow extraction). M05 first
routed at 8 threads; routed again at the release count of 11 threads, it
gave the same wire length, vias, nets changed on M1 and slack at the changed
endpoints.

Keeping the base wires of a net that only gains a pin was also tried (a
copy of the stages, not kept): the detailed router left such a net as it was
and did not reach its new pin, so a partly routed net is not completed.

M06 took M05's route at the stage inputs of c35193c (11 threads) through
``make eco-views``, ``make eco-gds`` and ``make eco-signoff THREADS=15
SIGNOFF_ARGS=--record``. Sign-off failed on two checks of the same cause and
passed the other 27, frozen (8 of 8), equiv (6 of 6), rtl, bench, gatesim,
slack (36 of 36), electrical, lvs and goals (8 of 8) among them::

    FAIL  drc          3 of 5 items passed, 1393 s
            fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 18 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    FAIL  routing      5 of 7 items passed, 2417 s
            fail rules/Corner_Spacing/M2: 6 in .../routing/violations.txt: _059710_ and spare_engine_53_low_3 ...
            fail rules/Corner_Spacing/M3: 62 in .../routing/violations.txt: _001837_ and _050428_ ...
    SIGNOFF FAIL farnham_dfe_eco (not signed off): 27 passed; failed: routing, drc

Each of the 68 markers lies between a changed net and a held net: a line end
of the changed net stands diagonally within 20 nm of a held net's line end
on the adjacent track (for example 18 nm across and 2 nm along M3). The
scratch router keeps the layer's spacing to a special wire but not the
corner spacing of the kit's LEF. The router's own checker
(``drt::check_drc``) run on the scratch database finds none of them, and run
on the spliced database, where every net is a regular net again, finds the
same 68 (6 on M2, 62 on M3) in 166 s over the die. The checker also marks 80
corners and 545 markers of other kinds that touch no changed net; these lie
between nets whose wiring equals the base's, the same checker gives 627
such markers (80 corners) on V09's final database, and sign-off's routing
check reports none of them in either. Six markers of other kinds name one changed net alone,
at one place where a VIA23 and a VIA34 stack inside an M3 wire; the merged
layout has no gap there.

The own checks of the change (``make eco-checks``) passed 9 of 9 from the
patched copy on M06's build: scan flush, four-state, Vt share, utilization,
keep-out, layout digest (equal to ``runs/layout_digest.txt``), spare access,
clock report and crossing report. The clock report then failed its
comparison with the base's: the tree, its sinks and the sinks named as
latest and earliest are the same, but arrivals differ by up to 0.9 ps at SS
(clk_h insertion 342.1 ps in V09, 343.0 ps in M06; skew 54.5 and 54.6 ps).
The clock wiring is held, and its cells are frozen (the frozen check's
clock_tree item passed), but the extraction couples each clock wire to its
neighbours: the SPEF of M06 gives 591 clock nets another capacitance than
V09's, up to 0.78 fF more on ``clk_h_trunk_1_net`` (10.52 to 11.30 fF), where
a changed net now runs beside a clock wire or a removed tie net no longer
does.

M07 ran the corner rounds of ``flow/eco_route.sh`` in ``make eco-finish
THREADS=11`` on the working tree after c35193c. Round 0 repeated M05's route
(275 nets, 8,909 um, 6,806 vias), and the checker found the same 68 corners
on 54 changed nets in 166 s (26.4 GB peak). Round 1 routed those 54 nets
again from the spliced DEF, with 68 keep-outs, and ended after 62 passes
with violations, so the stage failed. A first form of the keep-out, the
marker's box grown by 3 nm on each side, left 8 violations, all at M2
landings of pin vias: shorts with the keep-outs, end-of-line keep-outs and
one short between ``spare_engine_38_low_3`` and a held net. The keep-out
covered the changed net's own landing, and the router kept the same access
point. The second form, a 6 nm square around the held net's corner alone,
left 6 violations on four nets::

    violation type: Metal Spacing
            srcs: obstruction:  net:u_packet_decoder.id_select
            bbox = (115.7600, 144.5070) - (115.7660, 144.5220) on Layer M2
    violation type: Short
            srcs: net:_059707_ net:spare_engine_53_low_3
            bbox = (124.6940, 147.0240) - (124.7310, 147.0420) on Layer M2

with the other four on ``spare_engine_38_low_3`` and level bit 0 of engine 4
of group 1. Each of the four nets lands a VIA12 on a spare's or a
register's pin next to the line end of a held M2 wire on the adjacent
track, 3 to 8 nm across and 18 nm apart. The router kept each pin's
preferred access point, which lies inside the corner spacing of the held
wire whatever the route above it. How the base reached these pins, and
whether another access point of each keeps the corner spacing, was not
read. Ways still open: a pin of a symmetric gate taken in the other input's
place, more access points for the router to choose from, or a tie net that
only loses pins kept in its base wiring, trimmed at the taken pins, in
place of being routed whole.

M08 repeated M07 with the M2 corners left out of the rounds (a local change
of ``flow/eco_drc.tcl`` under ``SKIP_M2``, not committed, and one further
round), to see whether the corners on M3 close. Round 0 gave the same route
and 68 corners. Round 1 routed the 51 nets of the 62 corners on M3 again
with 62 keep-outs, clean after 4 passes (215, 4, 2, 0 violations), 2,680 um
and 1,936 vias for those nets. Its check then found 14 corners of changed
nets on 9 nets, none at the 62 places of round 0, besides the six on M2
that M07 could not close (one of them a new one, on ``_002692_``). One round
thus took the corners that the rounds can close from 62 to 14; the M2
landings are the open part.

M09 ran the rounds with the router's ``-clean_patches`` option (a local
change of ``flow/eco_route.tcl``, not committed), since a 5 nm M2 piece
stands beside some of the landings. Round 0 gave the same 68 corners, and
round 1 stayed at 8 violations after 40 passes, against 6 in M07 with the
same keep-outs, so it was stopped. The option does not remove the piece.

M10 tried a fix in metal on the spliced database of round 0 (M06's route)
instead of routing again: for each of the 68 corner markers, the changed
net's shape whose corner stands diagonal to the held corner is lengthened
along its track, by a patch of its own width, to 1 nm past the held corner,
so that the two line ends run side by side at the layer's spacing instead of
meeting corner to corner (a script of the working tree, not committed; no
other net is touched). The router's checker over the die then found no
corner marker on a changed net, no new marker of another kind on one (the
six at the via stack stay), and the 625 markers on other nets unchanged::

    before: 699 markers, on changed nets Corner Spacing 62 (M3) and 6 (M2)
    after:  631 markers, on changed nets Corner Spacing 0

A first pass chose the direction of six patches wrongly where the two line
ends stood level, and a second form of the script took it from the side of
the changed shape that carries the corner. Sign-off's deck has not judged
this database yet.

M11 made that patch a step of the stage (``flow/eco_extend.py``) in place of
the keep-out rounds, and ran ``make eco-route THREADS=11`` at the stage
inputs of the commit that adds this paragraph: route and splice as in M05
(275 nets, 8,909 um, 6,806 vias), the corner check (191 s), 68 line ends run
on past the held corners on 54 changed nets, and the second check::

    Corner Spacing                        0         80
    corner markers between a changed net and a held net: 0

The scratch route took 776 s (12.3 GB), each check about 190 s (26.5 GB
peak) and the patches 7 s.

At the same stage inputs, M11's finish stage passed the wiring comparison
and the frozen list check (242 of 275 changed nets on M1, the list
unchanged). Views, GDS and ``make eco-signoff THREADS=11
SIGNOFF_ARGS=--record`` followed::

    SIGNOFF PASS farnham_dfe_eco, 29 passed

with drc 3 of 3, routing 6 of 6, frozen 8 of 8, equiv 6 of 6 and slack 36 of
36 among them, setup +62.2 ps at SS and hold +6.7 ps at FF, the figures of
M06. The --record run left ``runs/signoff.csv`` equal to M06's rows. The own
checks from the patched copy passed 9 of 9, and the clock report comparison
failed again with the differences of M06 (up to 0.9 ps, clk_h insertion
342.1 to 343.0 ps at SS), so ``make eco-signoff`` ended with a failure. The
reports of M11 were not committed and are not kept.

4  Figures
==========

The figures of M03 to M05 are set beside V09's below. They come from the
flow's own extraction and timing reports, one corner a session, and are not
sign-off's. M06 has M05's route.

======================================  ==========  ==========  ==========  ==========
Figure                                  V09 (base)  M03         M04         M05
======================================  ==========  ==========  ==========  ==========
Spares used                             -           63          63          98
Nets routed again                       -           227         228         275
Wire of those nets (um)                 -           9,039       8,315       8,909
Setup at SS, clk_f (ps)                 +62.1       +62.1       +62.2       +62.2
Setup at SS, clk_h (ps)                 +115.5      +114.7      +115.9      +115.5
Setup at SS, clk_q (ps)                 +319.5      +216.9      +217.0      +228.3
Hold at SS (ps)                         +17.2       +17.2       +17.2       +16.7
Hold at FF (ps)                         +6.2        +6.5        +6.3        +6.7
Pins over the slew limit at SS          0           4           4           0
Other nets' wiring against the base     -           equal       equal       equal
======================================  ==========  ==========  ==========  ==========

The clk_q figure moves from +319.5 to +217 ps because the ID bits now pass
the decode and its 60 um wires. The changed endpoints (``make eco-finish``,
``scripts/changed_paths.tcl``) read as below in M04 and M05, beside V09's.

======================  ===============  ===============  ===============  ===============  ===============  ===============
Endpoints               Setup SS, V09    Setup SS, M04    Setup SS, M05    Hold FF, V09     Hold FF, M04     Hold FF, M05
======================  ===============  ===============  ===============  ===============  ===============  ===============
Symbol bit 0 (clk_h)    +686.2 ps        +538.4 ps        +535.2 ps        +52.0 ps         +88.0 ps         +85.4 ps
Levels 2, 3 (clk_f)     +140.1 ps        +134.1 ps        +134.8 ps        +47.8 ps         +47.7 ps         +47.6 ps
ID bits 1, 0 (clk_q)    +375.0 ps        +217.0 ps        +228.3 ps        +34.3 ps         +87.5 ps         +83.9 ps
======================  ===============  ===============  ===============  ===============  ===============  ===============

The worst setup of the block and of every clock stays where V09 has it
(+62.1 ps at SS on the counters), and the worst hold at FF is +6.3 ps in M04
and +6.7 ps in M05.

Sign-off's timing of M06 (``build/signoff/farnham_dfe_eco/report.json``),
against V09's sign-off and the reserve of +25 ps setup and +5 ps hold:

===============  ==============  ==============  ==============
Mode, corner     Setup, M06      Hold, M06       Hold, V09
===============  ==============  ==============  ==============
func, SS         +62.2 ps        +16.7 ps        +17.2 ps
func, TT         +316.1 ps       +15.3 ps        +15.3 ps
func, FF         +397.4 ps       +6.7 ps         +6.2 ps
shift, SS        +7,111.8 ps     +30.5 ps        +30.5 ps
shift, TT        +7,238.2 ps     +15.3 ps        +15.3 ps
shift, FF        +7,303.3 ps     +6.7 ps         +6.2 ps
===============  ==============  ==============  ==============

V09's worst setup at SS is +62.1 ps, of both modes (its record).

Both reserves hold in M06: setup +62.2 ps (reserve +25 ps) and hold +6.7 ps
at FF (reserve +5 ps).

5  Frozen check
===============

Sign-off's frozen item was run alone on M04's final database
(``signoff run signoff/farnham_dfe_eco.toml --only frozen``). Base layers,
ports, pins, pin order, outline and clock tree showed 0 changes, no cell was
added, removed, resized or moved, and ``nets_rerouted`` was 228, the edit's
count. With all 228 changed nets listed as M1 exceptions it failed::

    fail listed: 26 frozen.except names that match no change: _001806_, groups[0].u_engine_group.g_engine[5].u_engine.level[1], ...
    note: layer/M1: frozen.except allows 202 changes

The check compares M1 shapes and V1 vias by place, so a routed net whose V1
vias stand where they stood, or where another changed net's stood, does not
change on M1, and a listed name that matches no change fails. The list now
holds the 202 nets whose M1 shapes or V1 vias differ by place from the
base's, which the wiring comparison writes after routing
(``eco_m1_nets.txt``), and ``eco/frozen_except.py`` holds the configuration
to that list and to the edit's count of 228. Run again with that list, the
frozen item passed on M04's final database::

    PASS  frozen       8 of 8 items passed, 308 s
            note: layer/M1: frozen.except allows 202 changes

The list follows the route, so a route at another thread count may need it
written again.

6  Not run
==========

Release 1.2 was not released. Its release run at one commit was not made,
and the clock report comparison (review row M5) stayed a miss after one
attempt. The layout picture and the generated tables of the change
(``runs/m06_layout.png``, ``doc/used_spares.rst``) are of M06's database.
The metal edit works on release 1.1's database and its stages run at commit
7ee235d. The layout of release 1.3 is a new run (V10), so those stages are
no longer part of the build.
