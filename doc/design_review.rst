==========================
Farnham-DFE Design Review
==========================

1  Findings
===========

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported faults with a failing case each. A second review
of the plan added C1 to C4, which are settled in the Farnham-DFE
Specification, section 12 for the resets and section 4.5 for the valid flags.
The findings are listed below with the test or run that covers each. The bench
runs are those of the self-checking testbench, and the schedule model checks
are those of model/check_schedule.py.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
R1   At N = 57 blocks 56 and 57 both go to     serious   N is 54, 55, 56 or 59 to 64, and          schedule model write-port
     group 0, so its one write port owes two             elaboration stops for any other value     check for the N chosen,
     words a cycle for 6 cycles. N = 58 fails            (Specification, section 2.1).             elaboration seen to fail at N
     the same way on blocks 56 and 58, and so                                                      = 57
     does every N with N mod 8 equal to 1 or
     2.
R2   rst_n stops the dividers, so no clk_h or  serious   The plan's fix forced the clk_q outputs   rst_alone, both_min,
     clk_q flip-flop sees an edge during the             low asynchronously. It was replaced by    reset_phase, four-state
     reset. cfg_in_ready keeps 1, or X from              the synchronous scheme of C1 and C2.      simulation (run F01)
     power-up, and the first clk_q edge comes
     after the release.
R3   The valid flags in the history RAMs       serious   A fill counter holds pcs_valid low until  dprst_alone (every word after
     survive a reset, so after dp_rst_n about            n = 196. The RAM wrappers use models      the release checked), four-
     42 clk_q words of old data come out with            written from the Liberty pins with plain  state simulation (run F01)
     pcs_valid high, and X after power-up.               overwrite.
     The kit's RAM Verilog ORs each write
     into the old word.
R4   If dp_rst_n clears the shadow sets, the   serious   The shadow sets belong to the             apply_in_dprst, dprst_alone
     engines run with zero taps while the                configuration and only rst_n resets
     decoder reads back the loaded values,               them. An APPLY during dp_rst_n loads
     and an APPLY during dp_rst_n is lost.               them.
R5   The stage at which utilization is 54 %    serious   Utilization is measured on the final      utilization check in CI on the
     was not stated. The plan's figures give             routed design. The die is sized from the  placed design and on the first
     53 % at the floorplan, about 58 % after             scan-swapped area plus 12 %, then plus    routed run
     the scan swap and 61 to 67 % after the              21 % from the first global route (run
     tree and repair buffers.                            G02), and fixed after the first routed
                                                         run.
R6   A matching delay on clk_f for the         serious   No fixed delay. The trees are balanced    clock report of skew,
     divider (about 70 ps) and the test mux              to a common mean latency with delay only  insertion and mean latency per
     (about 28 ps) leaves the clk_f tree                 on an early tree, and clk_f is budgeted   domain at SS and FF after the
     about 250 ps to reach the east edge,                at 300 ps with strong LVT buffers.        first tree (runs C01 to C04)
     against about 300 ps for such trees in
     ASAP7.
R7   The planned size read as 50,000 cells     minor     None needed. The locked ceiling is        run record of the single-
     would cap synthesis at 75,000.                      100,000, and one engine is synthesized    engine synthesis
                                                         first to check its estimate.
R8   Word w of a block sits 16w+6 samples      minor     Three shared 3:1 window selects on 63     workload, and every run's
     behind the newest input word when                   bits, fed by a delay line of seven input  check of each valid PCS word
     written, so no fixed tap serves two                 words (1,225 flip-flops).
     words of a block.
R9   Loading all shadow sets at one edge       minor     Active and spare sets, each engine        config (line position of the
     switches the blocks in flight at                    switches at its next block start, and a   change checked), holdoff
     different symbols, so no line position              second APPLY waits for one engine
     can be given for a change.                          period.
R10  Side by side and both facing west,        minor     The RAMs are placed back to back, A in    CI floorplan check of macro
     history RAM B's pins face RAM A's                   R0 facing west and B in MY facing east,   orientation, routing DRC at
     obstruction, and only M6 runs east-west             with crossings on M6 and via stacks       sign-off
     above it.                                           landed on M7.
R11  N = 54 was labelled as the count with no  minor     54 is the count with no spare cycle,      schedule model checks at N =
     warm-up overhead, which is 50. A second             allowed because an engine starts its      54 (start spacing, sample
     review added that the spare cycles at N             next block with no bubble. The spare      separation)
     = 56 are 2, not 3, once pass 2 is                   cycles are stated after pass 2.
     counted.
R12  The bank schedule was to be checked over  minor     The read offset is the earliest (j+191)   schedule model bank check, RTL
     an engine period, which is 165 clk_f at             and the bank is (0, 0, 1, 1, 0, 1)[j mod  bank assertion in every bench
     N = 55 and not a multiple of the 6-cycle            6], checked over 6 cycles and over an     run
     block pattern. With a read 3 clk_f late             engine period.
     no 6-cycle bank rule exists.
C1   dp_rst_n asserting asynchronously could   serious   Both resets are synchronized on           dprst_alone, reset_phase, the
     change pcs_valid at the PCS sampling                assertion too and applied at a clk_q-     bench's edge check on those
     edge and reach the D logic of                       aligned edge. pcs_valid, cfg_in_ready     outputs
     synchronous resets unsynchronized.                  and cfg_out_valid are clk_q registers
                                                         with synchronous reset, and the minimum
                                                         length includes the synchronizer.
C2   rst_n could truncate a clk_q_out pulse.   serious   The assertion is synchronized, the        rst_alone, reset_phase (every
                                                         resets act with the clocks running for    clk_q_out high phase measured)
                                                         16 clk_f, and the dividers stop at ph 3
                                                         after a full high phase.
C3   Which PCS words one low ffe_valid         minor     A low input word j invalidates exactly    gaps
     invalidates was not defined.                        result words j and j+1, and a PCS word
                                                         is valid only if its four result words
                                                         are. The flags travel per input word
                                                         outside the sample RAMs.
C4   The first PCS word marked valid after a   serious   Input before the release counts as        rst_alone, dprst_alone,
     reset held a symbol from before the                 invalid (v(-1) = 0), so PCS word 0 is     both_min
     release (position -1).                              always invalid and the first valid word
                                                         is word 1.
===  ========================================  ========  ========================================  ==============================

2  Changes to the plan
======================

Every finding except R7 changed the plan. R2 was first fixed by asserting both
resets asynchronously and forcing pcs_valid, cfg_in_ready and cfg_out_valid low
at once. That fix was replaced by the synchronous scheme of C1 and C2, so the
design has no asynchronous reset at all, and the three outputs go low at the
clk_q edge at which the domain resets assert. R3's fill counter was kept, and
C4 fixed the first word that it may let through.

3  Figures confirmed
====================

The review recomputed and found right the clock periods and uncertainties, the
engine loop budget (1,826 ps), the FFE input budget (533 ps), the PCS output
budget against clk_q_out (1,952 ps), the configuration port budget (1,752 ps),
the macro area (5,056 um2), 126 of 128 sample RAM words at 7 engines a group,
exactly two result words per clk_h edge for any N, the existence of a
conflict-free bank schedule for the two history RAMs, and the pin capacity of
the east edge (502 pins in about 32 um of M6 tracks).

4  Review of the revision after the first full pass
===================================================

The revision of the plan after the first full pass (runs R02 and V01) was
reviewed by one reviewer who had no part in it and was given the
requirements and the whole plan. The findings are listed below with the test
or run that covers each.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
R13  With divider registers, clk_h and clk_q   serious   clk_h and clk_q are made by root clock    clock report at SS and FF at
     start one clock-to-output delay (62 to              gates on clk_f, enabled by the phase      the tree stage (runs C08 to
     84 ps at SS) after clk_f, and clk_h's               counter, beside an always-enabled gate    C11) and on the routed design;
     tree is one level deeper. Built to 330              of the same cell for clk_f, so the three  bench reset runs with every
     and 400 ps the means come out 70 to 100             roots start together. clk_q_out keeps a   clk_q_out high phase measured
     ps apart, and closing that with delay on            divide-by-4 register for a 50 % duty
     clk_f takes it to about 365 ps.                     port clock (Specification, section 8.1).
R14  The die-area ceiling of 54,520 um2 comes  minor     The utilization check holds 53.5 % to     utilization check on every
     from the first routed area, which holds             54.5 % and fails on both sides. The die   routed run; its self-test on
     32,220 hold buffers and the delay                   is sized again after the first routed     both sides
     chains. If they fall to a quarter,                  run of the designed trees.
     utilization drops to about 51 % while
     the ceiling still passes.
R15  M7 is vertical in the kit, so a trunk     minor     Trunks and H-tree branches run east-west  floorplan and chain check of
     on M7 cannot run 135 to 205 um east from            on M6 and north-south on M7, held to      the trunk layers; routing DRC
     the root.                                           those layers in global routing            at sign-off
                                                         (Specification, section 8.2.4).
===  ========================================  ========  ========================================  ==============================

5  Review of the clock distribution
===================================

The designed clock distribution (Specification, sections 8.2 and 9) was
reviewed before it was built, by one reviewer who had no part in it and was
given only the requirements and those sections. The reviewer recomputed the
stage delays and wire RC from the kit's Liberty and RC in small timing runs
of their own. The findings are listed below.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
K1   A tap buffer driving 12 to 24 clock       serious   Tap buffers are split by load, at most    clock report at the tree stage
     gates over a 70 x 93 um region takes 51             eight gate-level cells each, and each     (runs C09 to C11), stage
     to 79 ps at SS, not 35. The farthest                tap gets its own level-2 buffer.          delays of the latest register
     clk_f register comes to 353 to 371 ps,                                                        in the run record
     over 350.
K2   At the tree stage the placement           serious   The non-leaf clock nets are estimated at  clock report at the tree stage
     estimate uses the kit's clock wire RC               M6's RC at the tree stage, and the        and again on the routed design
     (51.4 ohm/um, 4.3 times M6's), so every             routed design is measured on extracted    with extracted parasitics
     tree reads about 475 ps and the stop                parasitics.
     rule fails every run.
K3   BUFx4 matches ICGx1 only within 5 to 21   minor     Ungated groups are matched with BUFx2     clock report skew at SS and FF
     ps at the real load, and an ungated                 (within 3.5 ps of ICGx1 at SS in a stage  (runs C09 to C11)
     group under the heaviest tap lands 74 to            model) and kept within 40 um.
     79 ps after the earliest register.
K4   Chain neighbours on different gate        minor     Chains are ordered by gate-level group,   hold slack of scan inputs at
     groups share the tree only down to the              and the hold repair after the tree        SS, TT and FF at sign-off
     H-tree split. Q to SI has 22 ps of hold             covers the junctions between groups.
     slack at FF, and a junction needs 61 to
     70 ps.
K5   The budgets of section 9 leave out the    minor     The budgets are stated from the           sign-off timing of the ports
     launch latency and the early RAM pins,              register or RAM clock pin.                and RAM inputs
     so "clock to configuration output" has
     about 1,395 ps from the register, not
     1,752.
===  ========================================  ========  ========================================  ==============================

6  Review of the script-built local trees
=========================================

The local level below the gate-level cells was moved from the tree builder
to the flow script (run C12), which changes the plan, so the revised
sections 8.2 and 9 were reviewed again in the same way. The findings are
listed below. Those marked open have no fix yet and stand as risks of the
routed runs.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
L1   The rules allow a gate-level cell 81.5    serious   Closed by run, not by the planned fix:    clock report on the routed
     um from its tap and a functional gate's             the bound for functional gates was not    design: V08 324.7 ps at SS
     local root net of 78 um with 7 to 14                added to the rules. The routed trees      (V06 321.2, V05 322.2)
     leaves, which puts the latest clk_f                 stay inside the limit with margin, and
     register at 344 to 357 ps at SS.                    the tree stage stops on a tree that
                                                         misses it.
L2   Insertion is counted without OCV, and     serious   None. The customer's insertion limits     Specification, section 8.5
     C12's 335.8 ps is 352.6 ps with a 5 %               are judged on the late arrival without
     late derate.                                        derates, as the clock report states.
L3   Section 8.2.2 says both that tap nets     minor     The text now says that every clock net    clock report at the tree stage
     take M6's RC and that nets driving gate-            is estimated at M6's RC, leaves
     level cells take the signal RC.                     included, as the stage does.
L4   One tap drive size moves a mean by only   minor     Closed by run, not by the planned fix:    clock report means on the
     2 to 5 ps, so one step cannot pull a                the divided domains were not made early   routed design (V08: +16.2 /
     late divided domain 26 to 40 ps back.               by design. The routed means stay well     -10.2 ps at SS, V06: +21.7 /
                                                         within 40 ps without a second step, and   -12.2 ps)
                                                         the clock report fails on a miss.
L5   RAM clock pins arrive up to 44.6 ps       minor     Closed by its fix: the row takes off 45   sign-off setup of run V08:
     before the latest clk_f register, so the            ps, a budget of 813 ps (Specification,    +62.1 ps at SS, no RAM input
     register-to-RAM budget is 813 ps, not               section 9), and each history RAM has its  among the listed paths (V06:
     818.                                                own write-data multiplexer and select     +9.1 ps at a RAM input, an
                                                         copies, so the path no longer binds.      estimate)
L6   Crossings between domains that share      minor     Hold repair after the tree covers them    hold slack at SS, TT and FF at
     only the test mux need about 50 ps of               (clk_q to clk_h and clk_f to clk_h        sign-off
     hold delay at FF, not 35.                           classes in the C12 record).
L7   The text keeps clk_q's centre-west north  minor     The sink table is from the placement      tree stage log of the taps
     tap, which the sink table shows without             before the root was rewritten. In run     (V03: clk_q regions 3, 5, 7)
     any clk_q sink.                                     V03 the flow keeps centre-west north,
                                                         where 12 clk_q gate-level cells lie. The
                                                         table is to be measured again.
===  ========================================  ========  ========================================  ==============================

7  Review of the spare islands
==============================

Release 1.1 adds spare islands for metal-only changes (Farnham-DFE
Specification, section 13), which changes the plan, so the plan of that
release was reviewed again in the same way, for ordinary operation and the
budgets. The findings are listed below.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
S1   Release 1.0 closed at +9.1 ps of setup    serious   The base keeps a reserve of +25 ps of     sign-off slack of run V08
     at SS and +2.3 ps of hold at FF, and                setup at SS and +5 ps of hold at SS, TT   against the reserve
     routing alone moved hold by -4.4 ps on 7            and FF, both modes. The repairs aim at
     FF endpoints. A metal-only change adds              it with margins (section 13.6), each
     wire and no cell, so nothing absorbs                island holds two hold delay cells, and a
     that shift.                                         change re-routes only its own nets.
S2   The engines hold nine tenths of the       serious   One island at the centre of each          island table, with the
     cells, and a fix to the loop goes into              engine's cells in release 1.0's           distance of each engine island
     all 54. Six islands per group on a grid             placement, two more per group and three   to its engine's cells
     leave six engines or more without one               for each other unit, 82 in all.
     near them.
S3   A spare flip-flop with its scan enable    serious   Spare flip-flops are a class of their     scan stage report, chain check
     tied is on no chain, so the chain checks            own, left out of the swap, the            and scan flush of the V08
     fail, and the swap and stitch steps                 stitching, the chain check and the        netlist
     would pull it into a chain.                         flush, and the chain check counts them.
                                                         Section 13.5 says how a used spare is
                                                         stitched in metal.
S4   No database is committed, so a later      serious   A digest of every instance's master,      own check digest of run V09,
     change starts from the base as rebuilt.             place and orientation, fill included, is  the second clean build of the
     If a rebuild places one cell otherwise,             committed with its generator, and the     base, against V08's digest:
     the new metal no longer fits the                    own check digest holds a rebuild to it.   equal in every record
     released base.
S5   Most sinks sit below a functional clock   serious   The island table names, for each island,  island table
     gate or an ungated gate-level cell. A               the nearest ungated leaf net of each
     spare register on the nearest leaf may              domain and the gated leaf nets near it
     be gated and load only when that gate               with their enables.
     opens.
S6   The floorplan sizes the die from the      minor     The floorplan adds the islands' area to   floorplan log and the
     netlist, so spares read from a table are            the final cell area when it sizes the     utilization check of run V08
     left out, and 70 islands put utilization            die (section 10.1).
     at about 54.7 %.
S7   Sign-off's documentation says spares      minor     Spares enter through the flow. Tried on   run T06; structure and
     need no structure entry, and spare                  a small netlist both ways, the checks     coverage items of run V08
     flip-flops hold their power-up state, so            treated the islands alike, and no allow
     "constant output" would be the wrong                entry or exclusion is needed (section
     reason for an allow entry.                          13.3).
S8   Spare outputs are never routed, so        minor     Every spare pin must have an access       pin access report of the V08
     access to their pins is never shown, and            point on the routed base                  routed database
     a pin without an access point has                   (scripts/spare_access.tcl).
     stopped two route sessions.
===  ========================================  ========  ========================================  ==============================

8  Review of the release 1.2 change
===================================

Release 1.2 changes the function in metal only on release 1.1's base
(Farnham-DFE Specification, section 14), so its plan was reviewed again in
the same way, for ordinary operation, limits, mode changes and the budgets.
The review found the function itself right from end to end, and recomputed
the Gray mapping, the collector bit positions, the direction of the counter
exchange and the number of spares. The faults that it showed are listed
below as M1 to M3; M4 and M5 were found by run M06.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
M1   An incremental route on the full routed   serious   The changed nets are routed in a scratch  wiring comparison of runs M03
     database moves neighbouring nets and                session from the edited DEF, in which     to M07 and frozen check of M04
     clock trunks whatever their wire type,              every other net, clocks included, is a    to M07; the clock report
     and the flow's recovery from DRT-1231               special net with its shapes as special    against the base's differs by
     destroys and routes untouched nets                  wires, and only their wiring is spliced   up to 0.9 ps (row M5)
     again. Moved trunks shift latency where             into the ECO database. A pin without an
     hold at FF is +6.2 ps.                              access point stops the stage. A script
                                                         compares every other net's wiring with
                                                         the base and fails on any difference.
M2   Equivalence fails on an undecided point.  serious   The patch is written in the form of the   equivalence of the edited
     1.1's RTL comparison left 16 points of              metal edit, so the patched RTL            netlist before routing in runs
     the statistics increment registers to               synthesized again keeps the base's        M01 to M05; sign-off's equiv
                                                                                                   of the final netlist in M06
                                                                                                   and M11
     random cycles, and a fresh synthesis of             popcount trees, and equivalence runs on
     a patch written as a changed compare                the edited netlist before routing.
     maps the popcount trees anew.
M3   The four-state bench and the model        serious   The patch names every file that holds     four-state simulation of the
     expect ID 0xDFE1, so the four-state own             the old function, the four-state bench    edited netlist of run M01 from
     check fails on the first ID reply of the            and the model included, the vectors are   the patched copy; the patched
     changed netlist.                                    generated again, and the change's own     four-state bench run on V09's
                                                         checks run from the patched copy.         final netlist fails
M4   (run M06) The scratch router keeps the    serious   The router's own checker runs over the    line-end patches of run M11
     layer's spacing to a special wire but               spliced database, where every net is      (router's checker) and M11's
     not the kit's corner spacing, so 68                 regular again, and each changed line end  sign-off, drc 3 of 3 and
                                                                                                   routing 6 of 6
     line ends of changed nets stood within              at such a corner runs on, at its own
     20 nm of held nets' corners (M2.S.6,                width, 1 nm past the held corner; a
     M3.S.6).                                            second check must find none (section
                                                         14.4). Keep-out rounds (runs M07 to M09)
                                                         left four M2 landings.
M5   (run M06) Arrivals in the clock report    minor     None in metal: the clock wiring and       clock report comparison of
     move by up to 0.9 ps, since extraction              cells are held, but a change that routes  runs M06 and M07, listed as a
     couples each clock wire to changed                  nets beside clock wires, or removes a     miss
     neighbours (591 clock nets change                   tie net's wire beside one, changes their
     capacitance).                                       coupling.
===  ========================================  ========  ========================================  ==============================

Two budget points were raised without a failing case. The exchanged
statistics inputs lie in the unit that holds 1.1's worst setup path, so their
slack and the distance of each pair were read before the edit point was fixed
(section 14.2). The ID decode must include the reply state as well as the
address, because every command header loads the address register.

9  Faults mended in release 1.3
================================

Three faults were shown on release 1.1, each with a failing case. Release 1.3
mends them in the RTL, the simulation checks and the shift constraints, and
lays the block out again (run V10). They are listed below.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
F1   A STATS accepted at edge m, with the      serious   The datapath reset clears the counters    bench run dprst_alone, with
     datapath reset asserted at A = m+4 or               and their valid pipeline only while no    dp_rst_n falling in each cycle
     m+8, returns all twelve words as 0: the             sampled request waits for its snapshot.   from m-8 to m+5; it fails on
     reset clears the counters before the                A STATS accepted at A is sampled one      48 words on the earlier RTL
     marked word copies them.                            clk_f later, so it is still answered as
                                                         cleared (Specification, section 12.4).
F2   In shift with rst_n high, the sample      minor     engine_group and reorder_buffer keep a    bench run rst_alone (2,000
     RAM's read-after-write check fires                  check enable that is 0 while test_mode    test_clk periods after traffic,
     within a few test_clk cycles, since the             is 1 and turns 1 again at their own       then a reset and traffic); it
     schedule checks assume the functional               datapath reset in functional mode         stops on the sample RAM check
     schedule in every mode.                             (row F4). Every schedule check follows    with the earlier checks
                                                         it; the clock gate check stays on in
                                                         every mode.
F3   The shift constraints held scan_en at     serious   The shift constraints hold SE at 1 on     own check of the shift clocks,
     1, so the timer passed no rising edge               the scan flip-flops alone, and scan_en    19,095 pins failing on the
     through the leaf gates and 19,095 of                is timed at the gates' SE pins            earlier constraints;
     25,362 register clock pins had no shift             (Specification, section 8.4). The chain   shift sign-off of run V10
     clock. Shift sign-off covered the                   hops were already timed in func, since
     ungated quarter of the flip-flops.                  the SI pin's unconditional checks hold
                                                         with SE at 0.
===  ========================================  ========  ========================================  ==============================

10  Faults mended in release 1.4
================================

Two faults remained after release 1.3, each with a failing case. Release 1.4
mends them in the simulation checks and in the placement, and lays the block
out again (run V12). They are listed below.

===  ========================================  ========  ========================================  ==============================
ID   Failing case                              Severity  Fix, or reason for none                   Covered by
===  ========================================  ========  ========================================  ==============================
F4   Shift entered from traffic with rst_n     minor     The check enable of both units is a       make shift-entry, every entry
     high stops at the first test_clk edge               flag that their datapath reset sets in    n = 0 to 1,300 at N = 54 and
     on the sample RAM check (N = 54 with                functional mode, gated by test_mode       64; every entry fails with the
     clk_f stopped after edge 400, N = 64                itself, so every check is off from the    earlier enables
     after edge 988). The enable was a                   first edge with test_mode at 1.
     register that test_mode cleared only at
     that edge.
F5   Setup at SS is +5.7 ps in run V10,        serious   The placement stage moves the             own check of the reserve,
     against the reserve of +25 ps. The                  sequencer's registers and their input     failing on V10's figures;
     placer drew the reset sequencer 235 um              cones beside the root cells after         sign-off of run V12
     from its root gates, and its path to                global placement (Specification,
     the clk_h gate's enable crossed the die             section 8.1).
     three times.
===  ========================================  ========  ========================================  ==============================
