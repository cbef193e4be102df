# Farnham-DFE

Farnham-DFE is the soft-decision decision-feedback equalizer of one 53 Gb/s
long-reach PAM4 receive lane, placed between the FFE and the PCS. It takes 25
equalized 7-bit samples per clk_f cycle (1.0625 GHz) and delivers 100 decided
symbols per clk_q cycle, each a 2-bit level index and a 3-bit reliability.
The stream is cut into blocks of 75 symbols plus 6 warm-up symbols, and 54 engines
walk the blocks at one symbol per clk_h cycle. Pass 1 is the recursive soft
loop, pass 2 decides each symbol again with the pass-1 means on both sides,
and two history RAMs put the results back in line order. The block is
implemented flat in ASAP7 at SS (0.63 V, 100 C) as `farnham_dfe`, with 8
sample RAMs and 2 history RAMs. One test mux and three root clock gates of
one cell make clk_f, clk_h and clk_q, and each domain is distributed by a
designed trunk, H-tree, taps and one level of gate-level cells.

![Routed floorplan of run V13, cells coloured by unit, spare islands in green, wiring and supply mesh left out](runs/v13_layout.png)

The clock distribution of run V13 (trunks, H-tree, taps and gate-level
cells of the three domains) is pictured in `runs/v13_clock_tree.png`. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Releases

Each release is named by its commit on branch main. The releases are listed
below with the run that signed each off.

| Release | Commit | Run | Verdict | Main figures |
|---|---|---|---|---|
| 1.0 | 92cf0a6 | V07, the release bars on the databases of V06 | SIGNOFF PASS, 29 passed; own checks 7 of 7 | setup +9.1 ps at SS (estimate), hold +2.3 ps at FF, 129,622 cells, die 272.16 x 181.44 um at 54.16 % |
| 1.1 | 33d2a45 | V09, a clean build of 33d2a45 with the release bars, whose layout digest equals that of V08 | SIGNOFF PASS, 29 passed; own checks 9 of 9 | setup +62.1 ps at SS, hold +6.2 ps at FF, 137,718 cells with 2,460 spares, die 275.40 x 183.60 um at 54.50 %; shift timed on the ungated quarter of the flip-flops only |
| 1.2 | none | M01 to M11 on V09's databases | not released | a change in metal only on 1.1's base |
| 1.3 | 68a20a8 | V10, a build at the stage inputs of 927b634 signed off with --record; V11, the release bars on V10's databases at 68a20a8 | SIGNOFF PASS, 29 passed with the release bars (V11); own checks 10 of 10 | setup +5.7 ps at SS (reserve of +25 ps missed), hold +6.2 ps at FF in both modes, 136,063 cells with 2,460 spares, die 277.02 x 184.68 um at 53.58 % |
| 1.4 | c7418d8 | V12, a build at the stage inputs of c4662cf; V13, V12's routed database through the ECO stage of 2505291, signed off with --record | SIGNOFF PASS, 28 passed (V13); own checks 11 of 11 | setup +59.5 ps at SS, hold +6.2 ps at FF in both modes (reserve met), 136,468 cells with 2,460 spares, die 276.21 x 184.14 um at 53.96 % |

A release is rebuilt from its commit in a clean clone, with no other route
on the machine (92cf0a6 for release 1.0, 33d2a45 for release 1.1,
68a20a8 for release 1.3):

```
git clone <repository> farnham-dfe
cd farnham-dfe
git checkout 68a20a8
make signoff THREADS=11 SIGNOFF_ARGS=--release
```

Release 1.4 (c7418d8) was built with 8 threads up to placement, 12 from
scan stitching to detailed routing (V12) and 8 from the ECO stage on (V13),
so its rebuild keeps those counts:

```
git checkout c7418d8
make place THREADS=8
make route THREADS=12
make signoff THREADS=8 SIGNOFF_ARGS=--release
```

On 15 cores this took 5 h 08 min for release 1.0 and 5 h 26 min for release
1.1 (run V09). For release 1.3, run V10 built the stages from synthesis to
the views in 3 h 19 min, and its sign-off and own checks took 35 and 18
minutes. For release 1.4, run V12 built the stages from synthesis to the
views in 2 h 50 min, the ECO, finish, GDS and views stages of V13 took 66
minutes, and V13's sign-off and own checks took 52 minutes. Detailed
routing peaks at 24 to 26 GB, so no other route may run beside it (run X01
ran out of memory beside one). A stage runs again only where the content of
its inputs differs. A run is only known to repeat at a fixed thread count:
releases 1.0 to 1.3 were built at 11. The own check digest holds a rebuild
to `runs/layout_digest.txt`, which is V13's own digest for release 1.4; no
clean-clone rebuild of 1.3 or 1.4 has been made to match its digest yet.
Earlier records name a tag
`v1.0`. Tags do not reach the repository, so the commit names the release.

Release 1.4 lays the block out anew with two mends (review rows F4 and
F5). The simulation checks of the functional schedule are off from the
first test_clk edge of shift, because their enable is gated by test_mode
itself, and the placement stage moves the reset sequencer beside its root
gates, which gives back the setup reserve (+59.5 ps at SS, where 1.3 had
+5.7 ps). The die is sized for 8 % of growth (276.21 x 184.14 um), and the
ECO stage gives a second buffer to a clock leaf that the router detours
over the clock slew limit. The documents give V13's hand-off figures.

Release 1.3 lays the block out anew with three mends (review rows F1 to F3):
a STATS accepted before a datapath reset keeps the valid words presented
before the reset, the simulation checks of the functional schedule are held
off from shift entry until a reset in functional mode, and the shift
constraints hold the mode on the scan flip-flops' SE pins, so that every
flip-flop behind a clock gate is clocked and timed in shift. The die is
sized for 9 % of growth (277.02 x 184.68 um). The integration notes, the
interface and the specification close five gaps in the rules and give V10's
hand-off figures.

Release 1.2 was a change in metal only on release 1.1's base
(specification, section 14): the symbol field as the PAM4 Gray pair of the
level, level counters under it, and ID 0xDFE2. Runs M01 to M11 built it on
V09's databases (`runs/m01_metal_change.rst`), and M11's sign-off passed
(29 passed; own checks 9 of 9), but its clock report differed from the
base's by up to 0.9 ps and no release run was made. Its metal stages
(`flow/eco_*`, `scripts/eco_wiring.py`, `scripts/changed_paths.tcl`,
`scripts/same_report.sh`, `scripts/used_spares.tcl`, `eco/frozen_except.py`)
work on release 1.1's database and run at commit 7ee235d (`make
eco-signoff` there); make and CI no longer run them. Its patch
(`eco/release_1_2.patch`) is carried to the present sources, and `make
eco-test` runs its bench on them.

Release 1.1 made the base ready for a change in metal only: 82 spare
islands of 30 cells are placed and fixed before global placement
(specification, section 13), the base keeps a reserve of +25 ps of setup
and +5 ps of hold for such a change, and a layout digest holds a rebuild to
the released placement. It also gave each history RAM its own write-data
multiplexer, timed the route and finish stages one corner a session, and
derived the latency budget again for its die.

## Targets and results

The targets are listed below with release 1.0's results (run V06, judged
again with the release bars in V07), release 1.1's (run V09, a clean build
of commit 33d2a45 with the release bars, record `runs/v09_release.rst`),
release 1.3's (run V10, record `runs/v10_signoff.rst`) and release 1.4's
(run V13, record `runs/v12_signoff.rst`). Every figure of V09
equals that of V08, the first build of release 1.1. Figures that rest on
the RAMs' typical-only timing views are estimates.

| Target | Specification | Release 1.0 (V06) | Release 1.1 (V09) | Release 1.3 (V10) | Release 1.4 (V13) |
|---|---|---|---|---|---|
| Throughput | 25 symbols per clk_f | 25.0 | 25.0 (B06) | 25.0 (V10 sign-off bench) | 25.0 (V13 sign-off bench) |
| Bench, coverage, mutants | every run; 90 % lines and branches; 26 of 30, 14 of 20 | 11 of 11; 98.3 %, 98.5 %; 27 of 30, 19 of 20 | the same (B06, on the RTL of 465123e) | 11 of 11 runs with the new cases (B07); 98.3 %, 98.5 %; 27 of 30, 19 of 20; `make eco-test` passes on the patched sources (12 of 12 runs) | 11 of 11 runs; 98.3 %, 98.5 %; 27 of 30, 19 of 20; `make shift-entry` 2,602 of 2,602 shift entries on the sources and on the patched sources |
| Cells | about 117,000 at synthesis | 119,623; 129,622 routed | 121,405; 137,718 routed, of them 2,079 tree, 8,126 hold, 1,829 repair buffers and 2,460 spare cells | 121,376; 136,063 routed, of them 2,460 spare cells | 121,204; 136,468 routed, of them 2,460 spare cells |
| Spare islands | 82 islands of about 28 cells, every pin reachable | - | 82 islands of 30 cells, 308.5 um2; 7,380 of 7,380 pins with an access point | 82 islands of 30 cells, 308.5 um2; 7,380 of 7,380 pins with an access point | 82 islands of 30 cells, 308.5 um2; 7,380 of 7,380 pins with an access point |
| Setup | 0 or better at SS with 5 % OCV; reserve +25 ps | +9.1 ps (estimate) | +62.1 ps at SS, worst of both modes, on the link statistics (sign-off) | +5.7 ps at SS, worst of both modes, on the reset sequencer's path to the clk_h root gate (sign-off); 0 met, the reserve of +25 ps missed | +59.5 ps at SS, worst of both modes, on the link statistics (sign-off); reserve met |
| Hold | 0 or better at SS, TT and FF; reserve +5 ps | +14.8 / +9.0 / +2.3 ps | +17.2 / +15.3 / +6.2 ps at SS / TT / FF (func), +30.5 / +15.3 / +6.2 ps in shift on the ungated flip-flops alone, since its shift constraints gave the 19,095 flip-flops behind leaf gates no clock | +7.2 / +11.4 / +6.2 ps at SS / TT / FF (func), +23.1 / +16.6 / +6.2 ps (shift, every flip-flop clocked); reserve met | +15.3 / +15.9 / +6.2 ps at SS / TT / FF (func), +29.0 / +16.7 / +6.2 ps (shift); reserve met |
| Clock skew, insertion, match | 80 ps; 350 / 420 / 420 ps; 40 ps | skew 44.2 / 68.1 / 34.9 ps, insertion 321.2 / 355.9 / 310.0 ps, means +21.7 / -12.2 ps (routed, SS) | routed, extracted: skew 48.9 / 54.5 / 48.2 ps, insertion 324.7 / 342.1 / 322.7 ps, means +16.2 / -10.2 ps at SS | routed, extracted: skew 55.0 / 63.2 / 49.5 ps, insertion 334.3 / 349.2 / 321.4 ps, clk_q_out 362.3 ps, means +17.6 / -17.3 ps at SS (own clock report) | routed, extracted: skew 61.8 / 71.2 / 29.9 ps, insertion 336.0 / 353.9 / 306.9 ps, clk_q_out 355.1 ps, means +18.7 / -17.4 ps at SS (own clock report) |
| Outline | 3:2 at 53.5 % to 54.5 %, die at most 51,500 um2 | 272.16 x 181.44 um, 54.16 % | 275.40 x 183.60 um (50,563 um2), 54.50 % (54.499 %, inside by 1 um2 of cells) | 277.02 x 184.68 um (51,160 um2), 53.58 % | 276.21 x 184.14 um (50,861 um2), 53.96 % |
| Routing | no DRC marker, no antenna violation | router 0, deck 0 | router 0 after route and ECO, 0 antenna; deck 0 markers beyond the stock-block rules (107 of 532 windows) | router 0 after route and ECO, 0 antenna; deck 0 markers beyond the stock-block rules (107 of 532 windows) | router 0 after route and ECO, 0 antenna; deck 0 markers beyond the stock-block rules (107 of 532 windows) |
| RTL against the final netlist | equal | passes with scan_en and test_mode at 0; 16 of 77,973 compare points on random cycles | passes with scan_en and test_mode at 0; 16 of 78,000 compare points on random cycles | passes with scan_en and test_mode at 0; 17 of 78,000 compare points on random cycles; equivalence 6 of 6 | passes with scan_en and test_mode at 0; 17 of 25,346 registers on random cycles, no difference; equivalence 6 of 6 |
| Scan | 16 chains, balanced, no domain crossed | flush passes on every chain (796 to 1,806 flip-flops) | flush passes on every chain of the final netlist (796 to 1,810 flip-flops); 328 spare flip-flops on no chain | flush passes on every chain of the final netlist (796 to 1,810 flip-flops); 328 spare flip-flops on no chain | flush passes on every chain of the final netlist (796 to 1,810 flip-flops); 328 spare flip-flops on no chain |
| Crossings | every path between the clocks timed | every pair at its single-cycle relation | every pair at its single-cycle relation; 328 spare clocks, tied low, left out | every pair at its single-cycle relation; 328 spare clocks, tied low, left out (own crossing report, V10) | every pair at its single-cycle relation; 328 spare clocks, tied low, left out (own crossing report, V13) |
| Electrical | Liberty's slew and capacitance limits, a buffer at each port | pass, worst slew 288.1 ps | pass: worst slew 286.8 ps, capacitance 19.7 of 23.0 fF; clock slew 49.5 ps at TT | pass: worst slew 282.5 ps, capacitance 11.7 of 23.0 fF; clock slew 41.9 ps at TT | pass: worst slew 283.2 ps, capacitance 12.1 of 23.0 fF; clock slew 48.9 ps at TT after the leaf split (V12: 61.6 ps, failed) |
| Static IR drop, power | 3 % per rail; - | 2.21 / 2.49 % (estimate), 114.1 mW at TT (estimate) | 2.38 / 2.23 % (estimate), 115.1 mW at TT (estimate) | 2.55 / 2.07 % (estimate), 114.8 mW at TT (estimate) | 2.49 / 2.16 % (estimate), 114.9 mW at TT (estimate) |
| SLVT share | 28 % or less | 1.42 % of cells | 1.36 % of cells | 1.36 % of cells | 1.35 % of cells |
| Layout digest | a rebuild matches the release | - | V09's final database matches V08's digest (`runs/layout_digest.txt`) in all 48 tiles, the master counts, die, core and rows | V10's digest is `runs/layout_digest.txt`; no second build has matched it yet | V13's digest is `runs/layout_digest.txt`; no second build has matched it yet |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 passed with the release bars (V07) | SIGNOFF PASS, 29 passed with the release bars; own checks 9 of 9 | SIGNOFF PASS, 28 passed (V10, --record), and 29 passed with the release bars (V11); own checks 10 of 10 (V11) | SIGNOFF PASS, 28 passed (V13, --record); own checks 11 of 11; V12 failed the clock slew at TT |

## Hand-off views

`make views` builds these from the final routed database into
`build/flow/farnham_dfe/`. The integration notes say how to use each. The
views of release 1.0 are those that run V06 built, those of release 1.1 are
those that run V09 built, those of release 1.3 are those that run V10
built, and those of release 1.4 are those that run V13 built. `make views`
at a release's commit, with the thread counts of its rebuild above, builds
them from the committed files.

| View | Path |
|---|---|
| GDS with fill | `final.gds` |
| Netlist | `final.v` |
| SPEF | `final_ss.spef`, `final_tt.spef`, `final_ff.spef` (one extraction) |
| DEF | `final.def` |
| LEF abstract | `farnham_dfe.lef` |
| Liberty, SS / TT / FF | `farnham_dfe_ss.lib`, `farnham_dfe_tt.lib`, `farnham_dfe_ff.lib` |
| Constraints per mode and corner | `farnham_dfe_func_ss.sdc` and so on, standing alone |
| FFE and PCS pin orders | `doc/pins_ffe.rst`, `doc/pins_pcs.rst` (generated by `scripts/pin_tables.tcl`) |
| Runs table | `runs/runs.rst` |

## Closed and open

Closed in release 1.0 (92cf0a6, runs V06 and V07): the specification and its
review table, the reference model, the full-size RTL at ENGINES = 54, the
self-checking bench, the four-state reset simulation, the constraints of
both modes, scan stitching with its flush test, the gated clock root, the
designed clock distribution, the power grid with M7 straps, the ECO stage,
the utilization, latency-match and crossing reports, the hand-off views,
the pin order tables and the integration notes.

Closed in release 1.1 (33d2a45, runs V08 and V09), each shown in run V08
and again in the release run V09 unless named otherwise:

* Spare islands: the specification's section 13 (islands, places, entry
  through the flow with the trial T06, use in metal, reserve), review rows
  S1 to S8, the spares stage (82 islands, 2,460 cells, fixed and
  do-not-touch), die sizing that counts them, spare flip-flops as a class of
  their own in the scan stage, chain check, flush and clock report, the
  cell report's spare class, pin access of every spare pin (7,380 of 7,380),
  the generated island table `doc/spare_islands.rst`, the islands in the
  layout picture, and self-tests of each new check on damaged copies.
* History RAM write data: a multiplexer per RAM, each half word on its own
  select copy (465123e); setup at SS rose from +9.1 to +62.1 ps in the
  finish stage. Review row L5 is closed by its fix: the register-to-RAM
  budget takes off the RAMs' 45 ps and is 813 ps (specification, section 9).
* The route and finish stages time one corner a session
  (`flow/timing_report.tcl`); on V06's final database they read what
  sign-off reads (+9.1 ps setup, +14.8 / +2.3 ps hold at SS / FF).
* The latency budget of the specification's section 8.2.3 is derived for
  V08's die of 664 rows (within 2 ps of the last derivation).
* The layout digest (`scripts/layout_digest.tcl`), its own check, and V08's
  digest in `runs/layout_digest.txt`, which V09, the second clean build,
  matched in every record (review row S4).
* The crossing report leaves out the 328 spare clock pins that their
  islands tie low, as the clock report does, and passed inside a
  `make signoff` in V09.
* The releases table and the rebuild of each release above; `signoff/pending`
  is empty.

On main after release 1.1: the self-test (`make selftest-checks`) times the
tree database's clock wires as one M6 layer, as the tree stage does, and
all 45 cases gave their expected verdicts on V08's databases (run K01,
752a391).

Release 1.2 (runs M01 to M11, `runs/m01_metal_change.rst`) was not
released. Its change, review rows M1 to M5, the ECO stages and their checks
are recorded there. M11's sign-off passed, with drc 3 of 3 and routing 6 of
6 after the line-end patches of the corner spacing (row M4). Its clock
report comparison failed by up to 0.9 ps after one attempt (row M5), and the
spare flip-flop procedure was not exercised.

Closed in release 1.3 (68a20a8, runs V10 and V11):

* The statistics snapshot at a datapath reset (review row F1,
  specification section 12.4, interface section 6): the counters and their
  valid pipeline are held through the reset while a sampled STATS waits.
  The bench run dprst_alone has a STATS with dp_rst_n falling in each cycle
  from m-8 to m+5, and fails on 48 response words with the earlier RTL.
* The simulation checks in shift (row F2): a check enable in engine_group
  and reorder_buffer, cleared by test_mode and set again by the unit's
  datapath reset, holds off every schedule check, and the clock gate check
  stays on. The bench run rst_alone shifts for 2,000 test_clk periods after
  traffic and then runs traffic after a reset, and stops on the sample RAM
  check with the earlier checks. Sign-off's gatesim passed it on the
  synthesized and the final netlist (22 of 22 runs in V10). The register
  still read 1 at the first shift edge, which release 1.4 mends (row F4).
* Shift timing on every flip-flop (row F3, specification section 8.4): the
  mode is held on the scan flip-flops' SE pins and scan_en is timed at the
  gates. The own check `scripts/check_shift_clocks.tcl` (in CI after scan
  stitching, in the own checks and in the self-test) fails on 19,095 of
  25,362 clock pins with the earlier constraints
  (`tests/cases/shift_clocks/scan_en_held.sdc`) and passes on the present
  ones. The flow repairs shift hold on the whole graph (254 hold buffers at
  global route), and sign-off reads +23.1 / +16.6 / +6.2 ps of shift hold at
  SS / TT / FF. The chain hops were already timed in func, since the SI
  pin's unconditional checks hold with SE at 0.
* The die sized for 9 % of growth (668 rows), and the latency budget of the
  specification's section 8.2.3 derived again for it (latest clk_f register
  333 ps at SS).
* Documents: the reset driver and the configuration master across a clock
  stop (integration notes, sections 2 and 3), five gaps in the rules
  (specification sections 7 and 12.2, interface sections 3, 6 and 7), and
  V10's hand-off figures in the integration notes, the clock and crossing
  figures, the pin order tables and the island table.
* The release 1.2 patch carried to the present sources (`make eco-test`:
  12 of 12 runs, coverage and mutants pass), and sign-off's shift budget for
  scan_en.

Closed in release 1.4 (c7418d8, runs V12 and V13):

* The schedule checks at the first shift edge (review row F4,
  specification section 11): the check enable of engine_group and
  reorder_buffer is gated by test_mode itself, so every check that it
  serves is off from the first test_clk edge and armed again after a reset
  in functional mode. `make shift-entry` (in CI) enters shift from traffic
  after every clk_f edge n = 0 to 1,300 at 54 and 64 engines on the sources
  and on the patched sources of release 1.2 and passes all 2,602 entries;
  on the enables of release 1.3 every entry fails, and the sample RAM check
  fires at n = 400 (N = 54) and n = 988 (N = 64).
* The setup reserve (review row F5, specification sections 8.1 and 13.6):
  the placement stage moves the reset sequencer's registers and input cones
  beside the root cells, and V13 signs off with +59.5 ps of setup at SS and
  +6.2 ps of hold at FF in both modes. The sequencer's path to the clk_h
  gate's enable has +260.6 ps (was +5.7 ps). The own check
  `scripts/check_reserve.py` (in the own checks and the self-test) fails on
  V10's figures and passes on V13's.
* The die sized for 8 % of growth (666 rows, 53.96 % in V13), and the
  latency budget of the specification's section 8.2.3 derived again for it
  (latest clk_f register 332.7 ps at SS).
* The ECO stage splits a clock leaf whose pins exceed the clock slew limit
  (V12's sign-off failed on 61.6 ps at TT at 6 pins of one leaf; V13 reads
  48.9 ps).
* The self-test of the own checks ran on V12's databases (56 of 56 cases as
  expected, before V13's ECO).

Open:

* Review rows L1 and L4 are closed by runs, not by their planned fixes:
  clk_f's routed insertion is 336.0 ps against 350 ps, and the divided
  means lie within 18.7 ps of clk_f's against 40 ps (V13).
* The nearest ungated clk_q leaf is up to 180 um from an island (clk_q has
  few ungated leaves), so a spare clk_q register would need a long clock
  wire (island table of V13).
* The route stage's shift-mode session (`flow/grt_shift.tcl`) still loads SS
  and FF together, and its global route of the whole design detoured one
  clock leaf over the slew limit in V12, which the ECO stage now mends.
* The pin access report's failure for a pin left without an access point
  after the router ends was reached by no bad input in the self-test (run
  K01); only its stop on such a pin was. The self-test has not run on V13's
  routed database, only on V12's.
* Release 1.4 was built at 8 threads up to placement, 12 up to routing and
  8 from the ECO stage on, and no clean-clone rebuild or run with the
  release bars has been made of it.
* The kit's deck has seen at most 321 of 532 windows of release 1.0, 107 of
  532 of release 1.1 and 107 of 532 of releases 1.3 and 1.4.
* The hold reserve at FF is met by 1.2 ps in both modes (V13).
* The floorplan script's comment gives V10's growth as 7.9 %, where
  measured like the other runs (final cells besides the spares over the
  scan-swapped area) it is 8.4 %. The comment is an input of the floorplan
  stage, so it is left for the next layout.
* The shift clock check reads OpenSTA's arrival tags at SS alone; the FF
  Liberty's gate conditions were not checked. It proves that clocks arrive,
  not that the SE pins are held at 1.
* No gate-level simulation exits shift with a minimum-length reset; the
  bench holds rst_n low for 64 cycles after a shift, as at power-up.
* The shift clock check repeats the clock report's procedure that finds a
  pin's active edge; sharing it would change the tree stage's inputs, so it
  waits for the next layout.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with its built-in
`read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`),
Verilator, Icarus Verilog, SBY with its solvers (the mutant proofs), Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Test command

```
make test eco-test
```

`make test` runs `signoff run signoff/farnham_dfe.toml --only lock,design,bench,coverage,mutants`
and the reference model's checks (`python3 model/check_schedule.py` and
`python3 model/gen_vectors.py --check`). `make eco-test` applies the patch of
release 1.2 (`eco/release_1_2.patch`) to a copy of the sources in
`build/eco/source`, generates the copy's vectors again from its model and
runs the same checks with `signoff/farnham_dfe_eco.toml` on the patched RTL
and bench. `make shift-entry` enters scan shift from traffic after every
clk_f edge from 0 to 1,300 at 54 and 64 engines, on the sources and on the
patched copy (`tb/shift_entry_tb.sv`, `scripts/shift_entry.sh`), with every
simulation check on. CI (`.ci/run`) runs all three, then the flow through placement and
scan stitching (`make place`, `make scan`), `signoff run --early` on the
placed database (`make early`), the floorplan and chain check (`make
check-floorplan`), the shift clock check on the stitched database (`make
check-shift-clocks`), the scan flush through the stitched netlist (`make
scan-flush`) and the four-state simulation of the RTL and the synthesized
netlist (`make four-state`).

`make` rebuilds every result from the committed files into `build/`, through
the spare islands (`make spares`, between the floorplan and the power grid),
the clock distribution (`make cts`, which stops on a tree that misses its
targets unless the miss stands in `signoff/pending`), routing (`make grt`,
`make route`), the timing ECO (`make eco`), the final database, netlist and
SPEF (`make finish`), the GDS (`make gds`) and the hand-off views (`make
views`). `make grid-drc` runs the kit's deck on the power grid alone, and
`make selftest-checks` shows each own check failing on a damaged copy.
`make signoff` runs the full sign-off and then `scripts/own_checks.sh`: the
flush and four-state simulations on the final netlist, the SLVT share, the
utilization, the keep-out, the layout digest against
`runs/layout_digest.txt`, the pin access of every spare pin, the shift
clocks, the clock report (the latency-match report), the crossing report
at SS and FF, and the reserve for a change in metal only (setup +25 ps at SS,
hold +5 ps at SS, TT and FF in both modes, from sign-off's report,
`scripts/check_reserve.py`). A failed own check whose key stands in `signoff/pending` is
reported as a listed miss. `make digest` writes the layout digest of the
final database, `make spare-access` reports the spare pins' access points,
and `make island-table` writes the generated island table
`doc/spare_islands.rst`.
