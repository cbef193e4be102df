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
sample RAMs and 2 history RAMs.

![Routing congestion after global route, run G02](runs/g02_grt.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Targets and results

Each figure names the run that made it, and each run names its commit in
`runs/runs.rst`. Figures that rest on the RAMs' typical-only timing views are
estimates. No run has finished detailed routing yet, so nothing below is a
sign-off figure.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 25 symbols per clk_f | 25.0 (bench figure `symbols_per_clk_f`) | B02 |
| Bench | every run passes | 11 of 11 runs pass | B02 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | B02 |
| Coverage | 90 % lines and branches | 98.2 % lines, 98.5 % branches, in CI | B02 |
| Four-state simulation | no control output unknown after reset | none on the RTL and the synthesized netlist; one statistics data word unknown with its valid (listed) | F01 |
| Scan | 16 chains, balanced, no domain crossed | 2 / 13 / 1 chains on clk_f / clk_h / clk_q, longest 1,804; flush passes on every chain | P04 |
| Cells | about 50,000 | 117,427 at synthesis at ENGINES = 54, 159,933 at global route: missed | P04, G02 |
| Engine loop | one clk_h at SS | met; clk_h is not the limiting clock | P04 |
| Placed WNS clk_f / clk_h / clk_q | -47 / -94 / -188 ps or better (5 %) | +22.1 / +210.9 / +352.3 ps, ideal clocks | P04 |
| Global-route WNS clk_f / clk_h / clk_q | 0 or better at sign-off | -8.2 / +111.8 / +44.4 ps with the trees, no overflow | G02 |
| Hold | 0 or better at SS and FF, both modes | func +10.7 ps at SS; shift -5.2 ps (SS) and -3.0 ps (FF) on one endpoint; func FF not timed after global route | G02 |
| Clock skew within a domain | 80 ps or less | 77 / 39 / 41 ps at SS on estimated parasitics | C03 |
| Insertion delay | 350 ps clk_f, 420 ps clk_h and clk_q | 790 / 746 / 758 ps: missed | C03 |
| Latency match | mean within 40 ps of clk_f | -6 / +5 ps (clk_h / clk_q) | C03 |
| Outline | 3:2 at 54 % of the core less the keep-out | 276.2 x 184.1 um die; 58.0 % at global route, before fill: missed | G02 |
| Static IR drop | 3 % per rail | not run yet | |
| SLVT share | 28 % or less | 0 % (LVT only) | P04 |
| Sign-off | SIGNOFF PASS in both modes | not run on a routed design | |

## Closed and open

Closed: the specification and its review table, the reference model with its
schedule checks, the full-size RTL at ENGINES = 54, the self-checking bench
(11 runs, mutants and coverage above their bars), the four-state reset
simulation, the functional and shift constraints, scan stitching with its
flush test and chain checks, the clock tree stage and the project's own
check scripts (each seen to fail on a damaged input).

Open:

* No detailed route has finished, so there is no GDS, extraction, final
  timing or full sign-off run, and the RTL is not frozen. The detailed route
  of G02 (run R01) was stopped at 1,135 violations after its fifteenth
  pass, 1,107 of them "Rect Only" on M4 and M5, which the clock nets'
  double-width rule on those layers is likely to cause. The trial route (run
  R00) was held up by the unbuffered scan enable net, which now has a tree
  of its own.
* The LEF and Liberty hand-off views named in the integration notes are not
  built yet.
* Insertion delay misses its target by about 350 ps on every clock (runs
  C01 to C04).
* Utilization is 58.0 % at global route against the 54 % that applies to the
  routed design. The branch trims and about 32,000 hold buffers at SS, FF and
  in shift mode exceed the 12 % growth that sized the die. Two thirds of the
  FF hold misses are scan inputs of chain neighbours on different clock
  branches (run C05), so the chains are to be ordered by clock branch, and
  the die fixed after the first routed run.
* The cell count is more than twice the planned 50,000 (run S01).
* One statistics reply word is unknown in the four-state simulation of the
  netlist while its valid is high, from a reset that synthesis folded into
  feedback (run F01). Control outputs are known.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with its built-in
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default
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
the clock tree (`make cts`), routing (`make grt`, `make route`), the final
views (`make finish`) and the GDS (`make gds`). `make signoff` runs the full
sign-off and then `scripts/own_checks.sh`: the flush and four-state
simulations on the final netlist, the SLVT share, the utilization, the
keep-out and the clock report at SS and FF. A failed own check whose key
stands in `signoff/pending` is reported as a listed miss.
