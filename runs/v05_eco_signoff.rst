=====================================================
Run V05: the first full sign-off with the ECO stage
=====================================================

1  Run
======

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` ran in a clean clone of
main at commit b8afefe, from synthesis through the ECO stage to GDS, the
views, the full sign-off and the own checks, in one pass. Against V04 it
adds the ECO stage, the clock trunk rule at minimum width and a buffer beside
each scan input pin. The RTL is V04's. Figures at a RAM pin rest on
typical-only views and are estimates.

The stage times at 11 threads are listed below.

==============  ========  ===========
Stage           Time (s)  Peak memory
==============  ========  ===========
synth           185       -
pdn             193       1.6 GB
place           471       3.0 GB
cts             285       1.8 GB
cts_hold        134       1.8 GB
grt             1,121     3.7 GB
route           4,497     26.2 GB
eco             3,398     24.2 GB
finish          412       4.5 GB
sign-off        2,756     -
==============  ========  ===========

2  ECO stage
============

The router left 0 violations and 0 antenna violations. The ECO's four repair
sessions, each with its own extraction, changed the design as listed below::

    func_ss   WHS -1.3 ps, 1 slew violation     hold buffer 1, slew buffer 1
    func_ff   WHS +0.8 ps, 14 endpoints         hold buffers 14
    shift_ss  no hold violation                 none
    shift_ff  no hold violation                 none
    cells added 16, resized 0, moved 0, removed 0, over the four repair sessions
    route sessions 1, nets whose wires were removed for DRT-1231 0
    violations after the router: 0

The route session took 2,240 s and 24.2 GB. The ECO's limit table kept two
slew misses through every session (scan_enable_2_2/A at -69.7 ps) that
repair_design did not take, because its estimate of the net is not the
routed wire.

3  Sign-off
===========

Sign-off ended as below::

    SIGNOFF FAIL farnham_dfe (not signed off): 24 passed; failed: drc, slack;
    open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

slack and drc failed only on their pending rows. Every slack item passed,
and the deck found no marker outside the rules that stock blocks break. The
RTL comparison failed on the same 4,877 registers as V04, whose cause and
fix are in the record of T02 to T05. Slew failed on two pins of the scan
enable tree::

    slew/shift/SS  2 pins over; worst scan_enable_2_2/A 0.3897 ns (at most 0.32),
                   scan_enable_2_3/A 0.3318 ns (at most 0.32)

The scan_en port buffer stands at the north edge (101.3, 178.5) um and drove
the four top buffers of the enable tree, the far one at (194.6, 55.4) um,
in one star. V04's placement gave the same net under the limit. The scan
stage now puts one BUFx16f at the centre of the four (commit f3f198c),
so that each branch is about 100 um. The port buffer item passed with the
scan input buffers.

The figures of V04 and V05 are compared below.

=========================  ================  ================
Figure                     V04               V05
=========================  ================  ================
Setup, SS                  +48.2 ps          +47.0 ps
Hold, SS / TT / FF         +0.9 / +6.5 /     +14.9 / +8.7 /
                           -3.8 ps           +2.0 ps
Deck markers               6 (M7.W.3)        0
Slew misses                0                 2 (scan enable)
Port buffers               scan_in[11]       pass
Cells placed               128,172           128,498
Utilization (own check)    54.29 %           54.35 %
IR drop, VDD               2.60 %            2.60 % (estimate)
Power at TT                113.9 mW          113.9 mW (estimate)
SLVT share                 1.43 %            1.42 %
=========================  ================  ================

The routed clock report on extracted parasitics is listed below::

    corner  clock       sinks  RAMs     mean    skew insertion    mean-f
    SS      clk_f        3652    10    299.0    46.2     322.2       0.0
    SS      clk_h       20881     8    317.6    60.4     346.1      18.6
    SS      clk_q         796     0    278.7    28.7     297.5     -20.2
    SS      clk_q_out       1     0    344.4       -     344.4         -
    FF      clk_f        3652    10    200.5    36.6     219.8       0.0
    FF      clk_h       20881     8    216.5    49.8     243.3      16.1
    FF      clk_q         796     0    184.3    21.0     197.3     -16.2
    FF      clk_q_out       1     0    197.1       -     197.1         -
    PASS

The own checks passed 7 of 7: scan flush, four-state simulation, SLVT share,
utilization, keep-out, clock report and crossing report. runs/signoff.csv
holds this run's figures (written by ``--record``).

4  Not run or not checked
=========================

The fixes after this run (the RTL of c11443d and the scan enable level of
f3f198c) have not been routed. The new enable level was run through the scan
stage on the T05 netlist only. The lock check passed in this clone.
