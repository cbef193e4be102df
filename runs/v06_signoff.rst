=========================================================
Run V06: SIGNOFF PASS with the RTL and scan enable fixes
=========================================================

1  Run
======

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` ran in a clean clone of
main at commit e2e26a7. Against V05 it adds the RTL of c11443d (no identical
registers for synthesis to merge, packed statistics counters) and the scan
enable tree's centre buffer of f3f198c, with an empty pending list. The run
stopped once: the machine's session ended while the views were written.
The same command was then started again in the same clone, and the stages,
which are keyed by the content of their inputs, resumed at the views; every
stage before them was built once, in the first pass. Figures at a RAM pin
rest on typical-only views and are estimates.

The stage times at 11 threads are listed below.

==============  ========  ===========
Stage           Time (s)  Peak memory
==============  ========  ===========
synth           207       -
pdn             194       1.7 GB
place           611       3.0 GB
scan            32        0.8 GB
cts             356       1.8 GB
cts_hold        175       1.8 GB
grt             1,176     3.7 GB
route           4,004     25.8 GB
eco             4,630     23.9 GB
finish          420       4.5 GB
views           1,531     2.4 GB
sign-off        3,151     -
own checks      1,499     -
==============  ========  ===========

The eco and views times are the sums of their sessions in their logs: four
repair sessions of the ECO with their extractions (1,000 s) and two route
sessions (1,583 s and 2,045 s); six constraint sessions and three model
sessions of the views, one corner each.

The synthesis of the new RTL gave 119,623 cells (V05: 117,754), from the
unit reset and toggle registers that are now kept apart. The floorplan
sized the die from it as before: 272.16 x 181.44 um (V05: 271.35 x 180.90
um), 656 rows, 53.9 % expected.

2  ECO stage
============

The router left 0 violations and 0 antenna violations. The ECO stage
changed the design as listed below (``7_eco.rpt``)::

    func_ss   WNS +3.4 ps, 1 slew miss       9 buffers, 2 cells resized; WNS +25.2 ps after
    func_ff   WHS -4.4 ps, 7 endpoints       19 hold buffers; WHS +2.3 ps after
    shift_ss  no violation                   none
    shift_ff  no violation                   none
    cells added 28, resized 2, moved 0, removed 0, over the four repair sessions
    route sessions 2, nets whose wires were removed for DRT-1231 1
    violations after the router: 0

The first route session stopped on one pin without access
(u_gearbox.pcs_data[357]_reg/SI, net _005258_). The stage removed that
net's wires and routed again, which passed with 64 nets. After the ECO, on
its own extraction, setup was +9.1 ps at SS and hold +14.8 ps at SS.

The flow's own timing summaries at route and finish (``7_route.rpt``,
``8_final.rpt``) print a count of failing hold endpoints beside a positive
worst slack (for example 2,304 at FF with a worst of +6.5 ps). Read again
after the run, on V06's final database in a scratch session set up as the
finish stage's: the summary took the worst of the first path group only;
taken over every group, it is -11.5 ps at SS and -131.3 ps at FF (127 and
2,302 endpoints). Those misses are the timer's, not the design's. Both
stages load SS and FF in one session, and the generated clocks then take
the slow corner's latency at the fast corner: the worst FF path captures at
clk_q_out with 358.6 ps of latency (341.5 at SS and 194.6 at FF in the clock
report), and the next from clk_q to clk_h with 291.7 ps at the capture
register. Sign-off and the ECO stage time one corner a session and read
+2.3 ps at FF. The summary now takes the worst over every group and says,
when several corners are loaded, that its figures are not sign-off's
(after release 1.0). No decision of this run used these figures.

3  Sign-off
===========

Sign-off ended as below::

    SIGNOFF PASS farnham_dfe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The items that failed in V05 passed here::

    rtl          7 of 7 items passed
                 note: compared only with scan_en = 0, test_mode = 0
                 note: not a full proof: 16 of 77973 compare points rest on
                 20000 random cycles (u_link_statistics.increment[11] and 15 more)
    electrical   13 of 13 items passed; worst slew scan_out_buffer_2/Y
                 0.2881 ns at SS (at most 0.32)
    drc          3 of 3 items passed; 0 markers beyond the 17 rules that stock
                 blocks break; the deck ran on 107 of the die's 532 windows

The worst paths are listed below::

    setup/func/SS  +9.1 ps   u_reorder_buffer.write_group[0]_reg/QN to
                             u_reorder_buffer.u_history_b.u_ram/wd_in[122] (estimate)
    hold/func/SS   +14.8 ps  scan_in[11] to ...g_engine[0].u_engine.word_number[1]_reg/SI
    hold/func/TT   +9.0 ps   the same path
    hold/func/FF   +2.3 ps   u_packet_decoder.thresholds[12]_reg/QN to
                             groups[7].u_engine_group.set_0[12]_reg/D
    hold/shift     +22.7 / +10.1 / +2.3 ps at SS / TT / FF

The worst setup path ends at a history RAM input, so it rests on the RAM's
typical-only view.

The figures of V05 and V06 are compared below.

=========================  ================  ================
Figure                     V05               V06
=========================  ================  ================
Verdict                    FAIL, 24 passed   PASS, 28 passed
Setup, SS                  +47.0 ps          +9.1 ps (estimate)
Hold, SS / TT / FF         +14.9 / +8.7 /    +14.8 / +9.0 /
                           +2.0 ps           +2.3 ps
RTL comparison             4,877 registers   pass
Slew misses                2 (scan enable)   0
Deck markers               0                 0
Cells at synthesis         117,754           119,623
Cells placed               128,498           129,622
Utilization (own check)    54.35 %           54.16 %
IR drop, VDD / VSS         2.60 / 2.37 %     2.21 / 2.49 % (estimates)
Power at TT                113.9 mW          114.1 mW (estimate)
SLVT share                 1.42 %            1.42 %
=========================  ================  ================

Setup at SS fell from +47.0 to +9.1 ps on a path to a history RAM's write
data. The path was read in sign-off's setup report at SS after the run
(``timing/func/SS/setup.rpt``); V05's path was not read again. The
launching register, u_reorder_buffer.write_group[0]_reg, is clocked at
313.2 ps from the clk_f pin (late, derated) and the capturing RAM's clock
pin at 248.8 ps (early, derated), through its own level under the tap
(clk_f_ram_0). With 27.1 ps of reconvergence credit for the common path up
to clk_f_centre_east, the RAM's clock is 37.3 ps early against this
register, within the 40 ps that the specification's register-to-RAM budget
takes off. The data path takes 816.8 ps of that 818 ps budget: the group
select fans out through four buffer and inverter levels (10, 9, 10 and 10
loads; 447 ps from the register's clock pin to the last of them,
clock-to-output included) to the write data multiplexer, and an AO21x2
there drives a 29 fF net (150 ps slew) towards the RAM. The slack of
+9.1 ps is what the path leaves of the budget (1.2 ps), of the clock's
40 ps (2.7 ps) and of the budget's 55 ps of RAM setup, against the RAM's
50 ps (typical view, derated), with rounding. The path is long by its
select fanout and wire, not by the clock.

The routed cells by the step that made them (``scripts/cell_split.tcl`` on
``final.odb``) are listed below. The script did not know the scan stage's
port buffers (scan_in_buffer_0 to 15, scan_en_port, test_mode_port) and
failed on them; their names were added to the port buffer row and it was
run again::

    step                       cells     area um2
    tree                        2039        503.4
    hold                        4226        308.1
    setup_repair                   1          0.1
    design_repair               1905        388.3
    port_buffers                 735         54.0
    scan                        1109        118.3
    antenna                        0          0.0
    physical                  169370      18983.6
    synthesis                 119617      23259.2
    total, physical apart     129632      24631.3

The total counts the ten RAMs, which sign-off's placed count (129,622)
leaves out.

The routed clock report on extracted parasitics is listed below::

    corner  clock       sinks  RAMs     mean    skew insertion    mean-f
    SS      clk_f        3654    10    297.1    44.2     321.2       0.0
    SS      clk_h       20902     8    318.9    68.1     355.9      21.7
    SS      clk_q         796     0    285.0    34.9     310.0     -12.2
    SS      clk_q_out       1     0    341.5       -     341.5         -
    FF      clk_f        3654    10    198.7    34.0     216.9       0.0
    FF      clk_h       20902     8    218.0    53.3     249.7      19.3
    FF      clk_q         796     0    188.9    25.7     207.4      -9.8
    FF      clk_q_out       1     0    194.6       -     194.6         -
    PASS

The own checks passed 7 of 7: scan flush (16 chains, 796 to 1,806
flip-flops), four-state simulation, SLVT share, utilization (54.16 %),
keep-out, clock report and crossing report (every crossing timed at its
single-cycle relation, no multicycle). The views check compared 1,490 port
checks at each corner within its 200 ps tolerance. runs/signoff.csv holds
this run's figures (written by ``--record``).

4  Not run or not checked
=========================

The deck ran on a sample of 107 of 532 windows, as sign-off draws them; the
other windows were not checked in this run. The RTL comparison left 16
compare points of the statistics counters to random simulation, as noted
above. The lock check passed in this clone.
