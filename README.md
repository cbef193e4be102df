# Farnham-DFE

Farnham-DFE is the soft-decision decision-feedback equalizer of one 53 Gb/s
long-reach PAM4 receive lane, placed between the FFE and the PCS. It takes 25
equalized 7-bit samples per clk_f cycle (1.0625 GHz) and delivers 100 decided
symbols per clk_q cycle, each a 2-bit field (from release 1.2 the PAM4 Gray
pair of the decided level) and a 3-bit reliability. The
stream is cut into blocks of 75 symbols plus 6 warm-up symbols, and 54 engines
walk the blocks at one symbol per clk_h cycle. Pass 1 is the recursive soft
loop, pass 2 decides each symbol again with the pass-1 means on both sides,
and two history RAMs put the results back in line order. The block is
implemented flat in ASAP7 at SS (0.63 V, 100 C) as `farnham_dfe`, with 8
sample RAMs and 2 history RAMs. One test mux and three root clock gates of
one cell make clk_f, clk_h and clk_q, and each domain is distributed by a
designed trunk, H-tree, taps and one level of gate-level cells.

![Routed floorplan of run V08, cells coloured by unit, spare islands in green, wiring and supply mesh left out](runs/v08_layout.png)

The clock distribution of run V06 (trunks, H-tree, taps and gate-level
cells of the three domains) is pictured in `runs/v06_clock_tree.png`. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Releases

Each release is named by its commit on branch main. The releases are listed
below with the run that signed each off.

| Release | Commit | Run | Verdict | Main figures |
|---|---|---|---|---|
| 1.0 | 92cf0a6 | V07, the release bars on the databases of V06 | SIGNOFF PASS, 29 passed; own checks 7 of 7 | setup +9.1 ps at SS (estimate), hold +2.3 ps at FF, 129,622 cells, die 272.16 x 181.44 um at 54.16 % |
| 1.1 | 33d2a45 | V09, a clean build of 33d2a45 with the release bars, whose layout digest equals that of V08 | SIGNOFF PASS, 29 passed; own checks 9 of 9 | setup +62.1 ps at SS, hold +6.2 ps at FF (reserve met), 137,718 cells with 2,460 spares, die 275.40 x 183.60 um at 54.50 % |

A release is rebuilt from its commit in a clean clone, with no other route
on the machine (92cf0a6 for release 1.0, 33d2a45 for release 1.1):

```
git clone <repository> farnham-dfe
cd farnham-dfe
git checkout 33d2a45
make signoff THREADS=11 SIGNOFF_ARGS=--release
```

On 15 cores this took 5 h 08 min for release 1.0 and 5 h 26 min for release 1.1
(run V09), with a peak of 25 to 26 GB in detailed routing, so no other
route may run beside it (run X01 ran out of memory beside one). A stage
runs again only where the content of its inputs differs. The thread count
is kept at 11, as in both releases, because a run is only known to repeat
at a fixed count. For release 1.1 the own check digest holds the rebuilt
final database to `runs/layout_digest.txt`. Earlier records
name a tag `v1.0`. Tags do not reach the repository, so the commit names the
release.

Release 1.2 is a change in metal only on release 1.1's base (specification,
section 14), and is not made yet: the symbol field carries the PAM4 Gray pair
of the level, the level counters count levels under it, and the ID register
reads 0xDFE2. The change is a patch (`eco/release_1_2.patch`) that make
applies to a copy of the sources, an ECO stage on the base's final database
(`make eco-finish`) and its own sign-off configuration
(`signoff/farnham_dfe_eco.toml`), which holds the base's layers, pins,
outline and clock tree frozen. `make signoff` builds and signs off the base,
then the change. Runs M01 to M11 built it on V09's databases
(`runs/m01_metal_change.rst`). Its sign-off does not pass yet: the route of
the changed nets breaks the kit's corner spacing against held nets (run
M06); the line-end patches of run M11 close those corners by the router's
checker, and sign-off has not judged them yet. Its release run has not been
made.

Release 1.1 makes the base ready for a change in metal only: 82 spare
islands of 30 cells are placed and fixed before global placement
(specification, section 13), the base keeps a reserve of +25 ps of setup
and +5 ps of hold for such a change, and a layout digest holds a rebuild to
the released placement. It also gives each history RAM its own write-data
multiplexer, times the route and finish stages one corner a session, and
derives the latency budget again for its die.

## Targets and results

The targets are listed below with release 1.0's results (run V06, judged
again with the release bars in V07) and release 1.1's (run V09, a clean
build of commit 33d2a45 with the release bars, record
`runs/v09_release.rst`). Every figure of V09 equals that of V08, the first
build of release 1.1 at the stage inputs of 72816f3
(`runs/v08_signoff.rst`), where a row names V08. The last column gives the
change of release 1.2 as run M06 built and judged it on V09's databases
(`runs/m01_metal_change.rst`); it has not passed sign-off and is not a
release. Figures that rest on the RAMs' typical-only timing views are
estimates.

| Target | Specification | Release 1.0 (V06) | Release 1.1 (V09) | 1.2 change, run M06 (not released) |
|---|---|---|---|---|
| Throughput | 25 symbols per clk_f | 25.0 | 25.0 (B06) | 25.0 (M06 sign-off bench) |
| Bench, coverage, mutants | every run; 90 % lines and branches; 26 of 30, 14 of 20 | 11 of 11; 98.3 %, 98.5 %; 27 of 30, 19 of 20 | the same (B06, on the RTL of 465123e) | 12 of 12 runs on the patched RTL (16 of 16 bench items); 98.3 %, 98.5 %; 27 of 30, 19 of 20 |
| Cells | about 117,000 at synthesis | 119,623; 129,622 routed | 121,405; 137,718 routed, of them 2,079 tree, 8,126 hold, 1,829 repair buffers and 2,460 spare cells | 137,718 routed, as 1.1: 98 spares used (54 XOR2, 35 BUFx4, 3 NAND2, 4 NOR2, 1 XOR2 and 1 INV of the ID), none added, removed, resized or moved (frozen check) |
| Spare islands | 82 islands of about 28 cells, every pin reachable | - | 82 islands of 30 cells, 308.5 um2; 7,380 of 7,380 pins with an access point | the same 82 islands; used spares in `doc/used_spares.rst` and the island table |
| Setup | 0 or better at SS with 5 % OCV; reserve +25 ps | +9.1 ps (estimate) | +62.1 ps at SS, worst of both modes, on the link statistics (sign-off) | +62.2 ps at SS (sign-off); changed endpoints +535.2 / +134.8 / +228.3 ps (flow extraction) |
| Hold | 0 or better at SS, TT and FF; reserve +5 ps | +14.8 / +9.0 / +2.3 ps | +17.2 / +15.3 / +6.2 ps at SS / TT / FF (func), +30.5 / +15.3 / +6.2 ps (shift); reserve met | +16.7 / +15.3 / +6.7 ps at SS / TT / FF (func), +30.5 / +15.3 / +6.7 ps (shift); reserve met |
| Clock skew, insertion, match | 80 ps; 350 / 420 / 420 ps; 40 ps | skew 44.2 / 68.1 / 34.9 ps, insertion 321.2 / 355.9 / 310.0 ps, means +21.7 / -12.2 ps (routed, SS) | routed, extracted: skew 48.9 / 54.5 / 48.2 ps, insertion 324.7 / 342.1 / 322.7 ps, means +16.2 / -10.2 ps at SS | tree frozen; extracted arrivals up to 0.9 ps off 1.1's (coupling to changed wires), so the clock report comparison fails |
| Outline | 3:2 at 53.5 % to 54.5 %, die at most 51,500 um2 | 272.16 x 181.44 um, 54.16 % | 275.40 x 183.60 um (50,563 um2), 54.50 % (54.499 %, inside by 1 um2 of cells) | as 1.1 (frozen: ports, pins, pin order, outline) |
| Routing | no DRC marker, no antenna violation | router 0, deck 0 | router 0 after route and ECO, 0 antenna; deck 0 markers beyond the stock-block rules (107 of 532 windows) | FAIL: 68 corners of changed nets against held nets (router checker), 21 M2.S.6 / M3.S.6 markers in the deck's 107 windows |
| RTL against the final netlist | equal | passes with scan_en and test_mode at 0; 16 of 77,973 compare points on random cycles | passes with scan_en and test_mode at 0; 16 of 78,000 compare points on random cycles | passes against the patched RTL; equivalence 6 of 6 with no undecided point |
| Scan | 16 chains, balanced, no domain crossed | flush passes on every chain (796 to 1,806 flip-flops) | flush passes on every chain of the final netlist (796 to 1,810 flip-flops); 328 spare flip-flops on no chain | flush passes on the final netlist (chains of 1.1) |
| Crossings | every path between the clocks timed | every pair at its single-cycle relation | every pair at its single-cycle relation; 328 spare clocks, tied low, left out | passes, as 1.1 |
| Electrical | Liberty's slew and capacitance limits, a buffer at each port | pass, worst slew 288.1 ps | pass: worst slew 286.8 ps, capacitance 19.7 of 23.0 fF; clock slew 49.5 ps at TT | pass (13 of 13 items) |
| Static IR drop, power | 3 % per rail; - | 2.21 / 2.49 % (estimate), 114.1 mW at TT (estimate) | 2.38 / 2.23 % (estimate), 115.1 mW at TT (estimate) | 2.38 % (estimate), 115.2 mW at TT (estimate) |
| SLVT share | 28 % or less | 1.42 % of cells | 1.36 % of cells | as 1.1 |
| Layout digest | a rebuild matches the release | - | V09's final database matches V08's digest (`runs/layout_digest.txt`) in all 48 tiles, the master counts, die, core and rows | M06's final database matches `runs/layout_digest.txt` |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 passed with the release bars (V07) | SIGNOFF PASS, 29 passed with the release bars; own checks 9 of 9 | SIGNOFF FAIL, 27 passed; failed: drc, routing (M06) |

## Hand-off views

`make views` builds these from the final routed database into
`build/flow/farnham_dfe/`. The integration notes say how to use each. The
views of release 1.0 are those that run V06 built, and those of release 1.1
are those that run V09 built; `make views THREADS=11` at a release's commit
builds them from the committed files.

| View | Path |
|---|---|
| GDS with fill | `final.gds` |
| Netlist | `final.v` |
| SPEF | `final_ss.spef`, `final_ff.spef` (one extraction) |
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

Release 1.2, built on V09's databases in runs M01 to M11
(`runs/m01_metal_change.rst`) and not yet released, has these parts in
place:

* The change and its review: specification section 14, review rows M1 to
  M3, the interface document's symbol field, level counters and ID.
* The patch `eco/release_1_2.patch` (RTL in the form of the metal edit,
  model, bench with a twelfth run `symbol_levels`, four-state bench),
  applied by `make eco-source` to a copy whose vectors are generated again;
  `make eco-test` passes (bench 12 of 12 runs, coverage 98.3 % of lines and
  98.5 % of branches, mutants 27 of 30 and 19 of 20, as 1.1's). Hand
  mutants of each changed line all failed the bench.
* The ECO stage: spares whose output access point the base's wiring covers
  are left out (`flow/eco_access.py`, from the pin access report's points),
  the edit by register names (`flow/eco_edit.tcl`), sign-off's equivalence
  on the edited netlist before routing (25,346 of 25,346 registers, no
  undecided point), the scratch route with every other net held special
  (`flow/eco_route.tcl`), the splice (`flow/eco_splice.py`) and the finish
  stage of the base. In M05, 98 spares (35 of them BUFx4 on long level
  nets), 275 nets, 0 router violations, and the wiring comparison
  (`scripts/eco_wiring.py`, seen to fail on a moved wire by
  `tests/moved_wire.py`) found every other net equal.
* The slew misses of M04 (four pins of two long level nets at SS): M05
  buffers each level net whose driver lies more than 40 um from its
  collector with a spare BUFx4 near the driver, and routes every net
  globally before holding the others. No slew, capacitance or fanout miss
  at SS or FF remains (flow extraction).
* The frozen table of `signoff/farnham_dfe_eco.toml` lists the re-routed
  nets as its exceptions on M1 (their new V1 vias), and
  `eco/frozen_except.py` fails the stage when the edit changes other nets.
  In M06's sign-off the frozen check passed 8 of 8 (no cell added,
  removed, resized or moved; 275 nets routed again), equivalence 6 of 6
  with no undecided point, and the setup and hold reserves held (+62.2 ps
  at SS, +6.7 ps at FF).
* The ECO's views, GDS, own checks from the patched copy (9 of 9 in M06:
  scan flush and four-state on the changed netlist, layout digest equal to
  `runs/layout_digest.txt`), the used-spare table `doc/used_spares.rst` and
  the island table with used spares (generated from M06's database by
  `make eco-tables`), and the layout picture with used spares
  (`runs/m06_layout.png`).

Open for release 1.2:

* Corner spacing (review row M4): the scratch router keeps the layer's
  spacing to held nets but not the kit's corner spacing, and M06's sign-off
  failed on 68 such corners (drc: 21 M2.S.6 and M3.S.6 markers in the
  deck's 107 windows; routing: 6 on M2, 62 on M3). Keep-out rounds that
  routed the marked nets again left four M2 landings (M07 to M09). The
  stage now runs each such line end on, at its own width, 1 nm past the
  held corner (`flow/eco_extend.py`, between two checks by the router's
  checker in `flow/eco_route.sh`); in M11 the second check found none of
  the 68 corners left. The finish stage, views, GDS and sign-off have not
  yet run on it.
* The clock report of the change differs from the base's by up to 0.9 ps of
  arrival at SS (review row M5): the clock cells and wiring are frozen, but
  extraction couples 591 clock nets to changed neighbours. The comparison
  in `make eco-checks` fails on it. One run (M06) measured it. Equality
  would need no new or removed wire within coupling distance of any clock
  wire; that is reasoned from the extraction, not tried in a run.
* M06's sign-off passed 27 checks (frozen, equiv, rtl, bench, gatesim,
  slack, electrical, lvs and goals among them) and its own checks 9 of 9,
  but no route of the change has passed drc and routing, so the release
  run at one commit, the releases table row and the rebuild of 1.2 are
  still to come. `runs/signoff.csv` holds M06's figures of the change.
* The spare flip-flop procedure (clock leaf, metal stitching, flush of the
  longer chain) is not exercised by this change.

Open:

* Utilization is 54.499 % in release 1.1 (V08 and V09), inside 54.5 % by
  1 um2 of cells. The die is sized for 7 % of growth and the reserve's hold
  margins brought 9.0 % (8,126 hold buffers against V06's 4,226). Sizing
  for 9 % would give 54.0 %; it changes the floorplan and every later
  stage, so it is left to a release that may move the base.
* Review rows L1 and L4 are closed by run V08, not by their planned
  fixes: clk_f's routed insertion is 324.7 ps against 350 ps, and the
  divided means lie within 16.2 ps of clk_f's against 40 ps.
* The nearest ungated clk_q leaf is up to 181 um from an island (clk_q has
  few ungated leaves), so a spare clk_q register would need a long clock
  wire (island table).
* The route stage's shift-mode session (`flow/grt_shift.tcl`) still loads SS
  and FF together. Shift mode has no generated clock with timed paths, so
  its figures agree with one corner a session to 0.2 ps on V06's database.
* The pin access report's failure for a pin left without an access point
  after the router ends was reached by no bad input in the self-test (run
  K01); only its stop on such a pin was.
* The kit's deck has seen at most 321 of 532 windows of release 1.0, and
  107 of 532 of release 1.1 (the same draw in V08 and V09).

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
`python3 model/gen_vectors.py --check`) on the base. `make eco-test` applies
the change of release 1.2 (`eco/release_1_2.patch`) to a copy of the sources
in `build/eco/source`, generates the copy's vectors again from its model and
runs the same checks with `signoff/farnham_dfe_eco.toml` on the patched RTL
and bench. CI (`.ci/run`) runs both, then the
flow through placement and scan stitching (`make place`, `make scan`),
`signoff run --early` on the placed database (`make early`), the floorplan
and chain check (`make check-floorplan`), the scan flush through the stitched
netlist (`make scan-flush`) and the four-state simulation of the RTL and the
synthesized netlist (`make four-state`).

`make` rebuilds every result from the committed files into `build/`, through
the spare islands (`make spares`, between the floorplan and the power grid),
the clock distribution (`make cts`, which stops on a tree that misses its
targets unless the miss stands in `signoff/pending`), routing (`make grt`,
`make route`), the final database, netlist and SPEF (`make finish`), the GDS
(`make gds`) and the hand-off views (`make views`). `make grid-drc` runs the
kit's deck on the power grid alone, and `make selftest-checks` shows each
own check failing on a damaged copy. `make signoff` runs the full sign-off
and then `scripts/own_checks.sh`: the flush and four-state simulations on the
final netlist, the SLVT share, the utilization, the keep-out, the layout
digest against `runs/layout_digest.txt`, the pin access of every spare pin,
the clock report (the latency-match report) and the crossing report at SS
and FF. A failed own check whose key stands in `signoff/pending` is reported
as a listed miss. `make signoff` then builds and judges the change of
release 1.2 (`make eco-signoff`): the patched copy (`make eco-source`), the
patched RTL synthesized again (`make eco-synth`), the edit and its
equivalence before routing (`make eco-edit`, `make eco-equiv`), the scratch
route, splice, corner check and line-end patches (`make eco-route`), the finish stage with the wiring
comparison and the slack of the changed endpoints (`make eco-finish`), the
views and GDS (`make eco-views`, `make eco-gds`), `signoff run
signoff/farnham_dfe_eco.toml`, and the own checks from the patched copy on
the change's build with its clock report held equal to the base's
(`make eco-checks`). `make eco-tables` writes the used-spare table
`doc/used_spares.rst` and the island table from the change's final
database. `make digest` writes the layout digest of the final
database, `make spare-access` reports the spare pins' access points, and
`make island-table` writes the generated island table
`doc/spare_islands.rst`.
