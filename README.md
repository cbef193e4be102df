# Farnham-DFE

Farnham-DFE is the soft-decision decision-feedback equalizer of one 53 Gb/s
long-reach PAM4 receive lane, placed between the FFE and the PCS. It takes 25
equalized 7-bit samples per clk_f cycle (1.0625 GHz) and delivers 100 decided
symbols per clk_q cycle, each a 2-bit level and a 3-bit reliability. The
stream is cut into blocks of 75 symbols plus 6 warm-up symbols, and 54 engines
walk the blocks at one symbol per clk_h cycle. Pass 1 is the recursive soft
loop, pass 2 decides each symbol again with the pass-1 means on both sides,
and two history RAMs put the results back in line order. The block is
implemented flat in ASAP7 at SS (0.63 V, 100 C) as `farnham_dfe`, with 8
sample RAMs and 2 history RAMs. One test mux and three root clock gates of
one cell make clk_f, clk_h and clk_q, and each domain is distributed by a
designed trunk, H-tree, taps and one level of gate-level cells.

![Routed floorplan of run V06, cells coloured by unit, wiring and supply mesh left out](runs/v06_layout.png)

The clock distribution of run V06 (trunks, H-tree, taps and gate-level
cells of the three domains) is pictured in `runs/v06_clock_tree.png`. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Release 1.0

Release 1.0 is commit 92cf0a6, tagged `v1.0`, and it is signed off: run V07,
`make signoff THREADS=11 SIGNOFF_ARGS=--release` at that commit, ended in
SIGNOFF PASS with the release bars (29 checks passed, none failed or open;
frozen, antenna, rebuilt, levels and faults had nothing to judge), and the
own checks passed 7 of 7: the scan flush and the four-state simulation of the
final netlist, the SLVT share, the utilization (54.16 %), the keep-out, the
clock report and the crossing report (record `runs/v07_release.rst`).

Main after `v1.0` changes documents and records, a comment in
`flow/cts.tcl`, and the flow's hold reports in `flow/report.tcl` and
`flow/routing.tcl` (one procedure for a corner's hold figures; the routing
stages' summary now takes the worst over every path group and says when
several corners are loaded). They touch only a comment and reports, so they
should change no cell or wire, but they are inputs of every stage from
placement on, and `make` at main builds those stages again; that build has
not been run.

## Targets and results

V07 judged the databases and views of run V06, a `make signoff THREADS=11
SIGNOFF_ARGS=--record` in a clean clone of main at e2e26a7 (record
`runs/v06_signoff.rst`), which ended in SIGNOFF PASS with 28 checks passed.
92cf0a6 differs from e2e26a7 only in documents, run records, pictures,
`runs/signoff.csv` and a script that no stage reads, so every stage was up
to date at 92cf0a6, and V07's figures equal V06's. V06 stopped once, while
the views were written, and the same command in the same clone resumed at
the views; the stages before them were built once. The figures below are
V06's and V07's. Figures that rest on the RAMs' typical-only timing views
are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 25 symbols per clk_f | 25.0 (bench figure `symbols_per_clk_f`) | V06 |
| Bench | every run passes | 15 of 15 bench items on the RTL, 22 of 22 on the netlists | V06 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (1 set aside), 19 of 20; the four survivors have tests or proofs of their own (`runs/b05_mutant_tests.rst`) | V06, B05 |
| Coverage | 90 % lines and branches | 98.3 % lines, 98.5 % branches | V06 |
| RTL against the final netlist | equal | passes with scan_en and test_mode at 0; 16 of 77,973 compare points (statistics counters) rest on 20,000 random cycles | V06 |
| Scan | 16 chains, balanced, no domain crossed | flush passes on every chain of the final netlist (796 to 1,806 flip-flops) | V06 |
| Cells | about 117,000 at synthesis (first estimate 50,000) | 119,623 at synthesis; 129,622 placed and routed, of them 2,039 tree, 4,226 hold and 1,905 repair buffers | V06 |
| Setup | 0 or better at SS with 5 % OCV, both modes | +9.1 ps worst, at a history RAM input (estimate) | V06 |
| Hold | 0 or better at SS, TT and FF, both modes | +14.8 / +9.0 / +2.3 ps at SS / TT / FF (func); the ECO stage added 28 cells | V06 |
| Clock skew, insertion, match | 80 ps; 350 / 420 / 420 ps; 40 ps | routed, extracted: skew 44.2 / 68.1 / 34.9 ps, insertion 321.2 / 355.9 / 310.0 ps, means +21.7 / -12.2 ps at SS; FF and clk_q_out in `doc/clock_figures.rst` | V06 |
| Crossings | every path between clk_f, clk_h and clk_q timed | every pair timed at its single-cycle relation, no exception between the clocks (crossing report, `doc/clock_figures.rst`) | V06 |
| Outline | 3:2 at 54 % (53.5 % to 54.5 %) of the core less the keep-out, die at most 54,520 um2 | 272.16 x 181.44 um die (49,381 um2), 54.16 % routed | V06 |
| Routing | no DRC marker, no antenna violation | router 0; kit deck 0 markers beyond the rules that stock blocks break (107 of 532 windows, as sign-off draws them); the kit has no antenna rules | V06 |
| Electrical | Liberty's slew and capacitance limits, a buffer at each port | pass: worst slew 288.1 ps at scan_out_buffer_2/Y, capacitance 14.3 of 23.0 fF, every port buffered; clock slew 46.2 ps | V06 |
| Static IR drop | 3 % per rail | 2.21 % VDD, 2.49 % VSS (estimate, RAM power from the specification) | V06 |
| Power | - | 114.1 mW at TT on the workload (estimate) | V06 |
| SLVT share | 28 % or less | 1.42 % of cells | V06 |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS with the release bars, 29 passed (V07); 28 passed (V06) | V06, V07 |

## Hand-off views

`make views` builds these from the final routed database into
`build/flow/farnham_dfe/`. The integration notes say how to use each. The
views of release 1.0 are those that run V06 built; `make views THREADS=11`
at `v1.0` builds them from the committed files, a rebuild that has not been
repeated outside V06.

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

Closed: the specification and its review table, the reference model, the
full-size RTL at ENGINES = 54, the self-checking bench, the four-state reset
simulation, the constraints of both modes, scan stitching with its flush
test, the gated clock root, the designed clock distribution and its two
reviews, the power grid with M7 straps, slew and capacitance repair after
global route, the ECO stage on the routed design, the utilization check held
to 53.5 % to 54.5 %, the latency-match and crossing reports, the hand-off
views built without editing Liberty text, the pin order tables and the
integration notes. Since V05, shown in V06: the RTL gives synthesis no
identical registers to merge, so the RTL comparison passes on the routed
design (commit c11443d, runs T02 to T05), and the scan enable tree has one
buffer at the centre of its top level, so its slew misses are gone (commit
f3f198c). `signoff/pending` is empty. Release 1.0 (92cf0a6, `v1.0`) passed
the release run V07.

Open:

* The review's findings L1 and L4 stand without the fixes planned for them
  (the routed trees of V05 and V06 meet the limits that they put at risk),
  and L5 is open, in `doc/design_review.rst`.
* Setup at SS is +9.1 ps (V06; V05 +47.0 ps) on a path from the reorder
  buffer's group select to a history RAM's write data. The data path takes
  816.8 ps of the specification's 818 ps register-to-RAM budget, mostly in
  the select's fanout and a 29 fF net; the RAM's clock is 37.3 ps early
  against the register, within the budget's 40 ps (record of V06). It meets
  the limit on the RAM's typical-only view, so it is an estimate with
  little margin.
* The flow's route and finish stages time SS and FF in one session, where
  the generated clocks mix the corners' latencies: on V06's final database
  their summary reads -131.3 ps of hold at FF where sign-off, one corner a
  session, reads +2.3 ps (record of V06). The summary now says so; those
  stages still time two corners together.
* The clock latency budget of the specification's section 8.2.3 is derived
  for V05's die (271.35 x 180.90 um). V06's die, sized from the new RTL's
  synthesis, is 0.3 % wider and taller, and the budget was not derived
  again for it.
* The kit's deck runs on 107 of the die's 532 windows, as sign-off draws
  them. Two more draws (seeds 2 and 3, runs D01 and D02) passed too, so at
  most 321 windows have been checked; the rest were not.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with its built-in
`read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`),
Verilator, Icarus Verilog, SBY with its solvers (the mutant proofs), Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Test command

```
make test
```

It runs `signoff run signoff/farnham_dfe.toml --only lock,design,bench,coverage,mutants`
and the reference model's checks (`python3 model/check_schedule.py` and
`python3 model/gen_vectors.py --check`). CI (`.ci/run`) runs it, then the
flow through placement and scan stitching (`make place`, `make scan`),
`signoff run --early` on the placed database (`make early`), the floorplan
and chain check (`make check-floorplan`), the scan flush through the stitched
netlist (`make scan-flush`) and the four-state simulation of the RTL and the
synthesized netlist (`make four-state`).

`make` rebuilds every result from the committed files into `build/`, through
the clock distribution (`make cts`, which stops on a tree that misses its
targets unless the miss stands in `signoff/pending`), routing (`make grt`,
`make route`), the final database, netlist and SPEF (`make finish`), the GDS
(`make gds`) and the hand-off views (`make views`). `make grid-drc` runs the
kit's deck on the power grid alone, and `make selftest-checks` shows each
own check failing on a damaged copy. `make signoff` runs the full sign-off
and then `scripts/own_checks.sh`: the flush and four-state simulations on the
final netlist, the SLVT share, the utilization, the keep-out, the clock
report (the latency-match report) and the crossing report at SS and FF. A
failed own check whose key stands in `signoff/pending` is reported as a
listed miss.
