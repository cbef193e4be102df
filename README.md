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

![Routed floorplan of run V05, cells coloured by unit, wiring and supply mesh left out](runs/v05_layout.png)

The clock distribution of run V05 (trunks, H-tree, taps and gate-level
cells of the three domains) is pictured in `runs/v05_clock_tree.png`. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Targets and results

The block is not signed off. Run V05, the first `make signoff` with the ECO
stage, ended in SIGNOFF FAIL with 24 checks passed. slack and drc passed every
item and failed only because their pending rows were still listed: hold is
+2.0 ps at FF after the ECO stage and the kit's deck found no marker. Two
checks were open: the RTL comparison (4,877 registers, V04's RTL) and slew on
two pins of the scan enable tree (389.7 ps against 320 ps). Both are fixed on
main and not yet routed: the RTL gives synthesis no identical registers to
merge, and the comparison then passes on the stitched scan database (runs T02
to T05, commit c11443d), and the enable tree has one buffer at the centre of
its top level (commit f3f198c). `signoff/pending` is empty. The own checks
passed 7 of 7: the scan flush and the four-state simulation of the final
netlist, the SLVT share, the utilization (54.35 %), the keep-out, the clock
report and the crossing report.

The figures below come from run V05, a `make signoff THREADS=11
SIGNOFF_ARGS=--record` in a clean clone of main at b8afefe, every stage in one
pass (record `runs/v05_eco_signoff.rst`). Run V06, the same at e2e26a7 with
both fixes, was still writing the views when the session ended, and gave no
sign-off figures. Figures that rest
on the RAMs' typical-only timing views are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 25 symbols per clk_f | 25.0 (bench figure `symbols_per_clk_f`) | V05 |
| Bench | every run passes | 15 of 15 bench items on the RTL, 22 of 22 on the netlists | V05 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (1 set aside), 19 of 20; the four survivors have tests or proofs of their own (`runs/b05_mutant_tests.rst`) | V05, B05 |
| Coverage | 90 % lines and branches | 98.3 % lines, 98.5 % branches | V05 |
| RTL against the final netlist | equal | 4,877 of 25,255 registers differ on V04's RTL (V05); passes on the stitched scan database with the RTL of c11443d (T05), not routed | V05, T05 |
| Scan | 16 chains, balanced, no domain crossed | flush passes on every chain of the final netlist | V05 |
| Cells | about 117,000 at synthesis (first estimate 50,000) | 117,754 at synthesis; 128,498 placed and routed | V05 |
| Setup | 0 or better at SS with 5 % OCV, both modes | +47.0 ps worst | V05 |
| Hold | 0 or better at SS, TT and FF, both modes | +14.9 / +8.7 / +2.0 ps at SS / TT / FF (func); the ECO stage added 16 cells | V05 |
| Clock skew, insertion, match | 80 ps; 350 / 420 / 420 ps; 40 ps | routed, extracted: skew 46.2 / 60.4 / 28.7 ps, insertion 322.2 / 346.1 / 297.5 ps, means +18.6 / -20.2 ps at SS; FF and clk_q_out in `doc/clock_figures.rst` | V05 |
| Crossings | every path between clk_f, clk_h and clk_q timed | every pair timed at its single-cycle relation, no exception between the clocks (crossing report, `doc/clock_figures.rst`) | V05 |
| Outline | 3:2 at 54 % (53.5 % to 54.5 %) of the core less the keep-out, die at most 54,520 um2 | 271.35 x 180.90 um die (49,087 um2), 54.35 % routed | V05 |
| Routing | no DRC marker, no antenna violation | router 0; kit deck 0 markers beyond the rules that stock blocks break; the kit has no antenna rules | V05 |
| Electrical | Liberty's slew and capacitance limits, a buffer at each port | capacitance and port buffers pass; slew 389.7 ps at scan_enable_2_2/A and 331.8 ps at scan_enable_2_3/A (fixed in f3f198c, not routed); clock slew 50.2 ps | V05 |
| Static IR drop | 3 % per rail | 2.60 % VDD, 2.37 % VSS (estimate, RAM power from the specification) | V05 |
| Power | - | 113.9 mW at TT on the workload (estimate) | V05 |
| SLVT share | 28 % or less | 1.42 % of cells | V05 |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL: drc, slack (pending rows only); open: rtl, electrical | V05 |

## Hand-off views

`make views` builds these from the final routed database into
`build/flow/farnham_dfe/`. The integration notes say how to use each.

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
global route, the utilization check held to 53.5 % to 54.5 %, the
latency-match and crossing reports, the hand-off views built without editing
Liberty text, the pin order tables and the integration notes. Since V03: the
die is sized from V03's growth (654 rows, 54.0 % at V03's area), the scan_en
and test_mode ports drive one buffer each beside their pin (V03's slew
misses are gone), functional hold at FF is repaired on the global route, the
kit's clock slew limit is judged at TT after global route, and each tap
buffer stands at the centre of its group of gate-level cells. The mutant
survivors have tests or proofs and the random-start checks are in the
testbench (run B05). Since V04, shown in V05: the ECO stage repairs hold,
setup and slew on the routed design in one session per mode and corner and
routes again (16 cells, 0 router violations, hold +2.0 ps at FF), the clock
trunk rule keeps the minimum width (the deck's M7.W.3 markers are gone), and
each scan input pin drives a buffer beside it. The clock latency budget of
the specification's section 8.2.3 is derived again for the current die by
`scripts/latency_budget.tcl` and compared with V04's routed paths.

Open:

* The RTL comparison. On V04's RTL, 4,877 registers differ once the chains
  are stitched, because synthesis merged identical registers (unit resets,
  group toggles, three flag bits) and widened the statistics counters as a
  memory. With the RTL of c11443d the comparison passes on the stitched scan
  database (T05). Not yet routed.
* Slew on the scan enable tree's top level in V05 (389.7 ps at
  scan_enable_2_2/A). The scan stage now places one buffer at the centre of
  the four top buffers (f3f198c). Not yet routed. The ECO's repair_design did
  not take these two pins, because its estimate of the net is not the routed
  wire.
* Run V06 (`make signoff` at e2e26a7, both fixes) did not finish (it was
  writing the views when the session ended), so its figures are not here.
* The review's findings L1 and L4 are open in `doc/design_review.rst`.
* Release 1.0 has not been made. `runs/signoff.csv` holds V05's figures and
  `doc/clock_figures.rst` V05's tables.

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
