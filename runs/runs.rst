==========
Runs table
==========

Every run that decided something is listed below, with the commit of the
sources it used. WNS is the worst setup slack per clock at SS with 5 % OCV
derates and the specification's uncertainty. Clocks are ideal until a clock
tree is built, so placed figures carry no skew. Figures that rest on the RAMs'
typical-only views are estimates. A dash means that the stage did not give
the figure. Hold is the worst hold slack at the corner named. "none" marks a
run of a working version of the scripts that was not committed.

===  ==========  ==============  ==============================  ========  =========  ========  ==============  ================  =======================
Run  Commit      Stage reached   WNS clk_f / clk_h / clk_q (ps)  TNS (ps)  Hold (ps)  Overflow  DRC             Area              Record
===  ==========  ==============  ==============================  ========  =========  ========  ==============  ================  =======================
S01  6cf332d     synthesis       at synthesis, see record        -         -          -         -               16,170 um2 cells  s01_first_synthesis.rst
B01  782ba0f     bench, mutants  -                               -         -          -         -               -                 b01_bench.rst
P01  739f524     placement       +54.4 / +153.0 / +295.9         0         -          -         -               276.2 x 184.1 um  p01_placement.rst
P02  b545fa4     placement       +1.4 / +189.8 / +357.9          0         -          -         -               276.2 x 184.1 um  p02_placement.rst
F01  3663f6f     four-state sim  -                               -         -          -         -               -                 f01_four_state.rst
B02  3663f6f     bench, mutants  -                               -         -          -         -               -                 f01_four_state.rst
P03  6a24051     placement       +4.0 / +219.8 / +358.7          0         -          -         -               120,587 cells     p03_placement_scan.rst
P04  3663f6f     scan chains     +22.1 / +210.9 / +352.3         0         -          -         -               120,954 cells     p03_placement_scan.rst
C01  none        clock tree      not repaired                    -         -          -         -               -                 c01_clock_tree.rst
C02  none        clock tree      -5.4 / +228.9 / +181.9          -9.7      +5.0 SS    -         -               133,179 cells     c01_clock_tree.rst
C03  f7e3779     clock tree      -3.1 / +144.1 / +178.0          -4.4      -175.7 SS  -         -               140,243 cells     c01_clock_tree.rst
C04  f1eb06f     clock tree      -0.2 / +144.1 / +59.5           -0.3      +4.5 SS    -         -               141,085 cells     c01_clock_tree.rst
C05  ddbc91f     FF hold repair  see C04, SS not re-timed        -         -37.4 FF   -         -               156,641 cells     c01_clock_tree.rst
R00  358bbee     detailed route  +4.2 / +128.5 / +322.3 (grt)    0         +9.2 FF    0         5,477, stopped  122,841 cells     g01_global_route.rst
G01  f7e3779     global route    -20.1 / +109.1 / +55.3          -81.2     -179.2 SS  0         -               -                 g01_global_route.rst
G02  ddbc91f     global route    -8.2 / +111.8 / +44.4           -8.2      +10.7 SS   0         -               159,933 cells     g01_global_route.rst
R01  ddbc91f     detailed route  stopped, see G02                -         -          0         1,135, pass 14  159,933 cells     g01_global_route.rst
T01  4189d7c     logic checks    on G02's netlist, see record    -         -          -         -               117,459 cells     t01_logic_trial.rst
P05  4189d7c     scan chains     +23.0 / +217.4 / +327.6         0         -          -         -               120,872 cells     r02_first_routed.rst
C06  4189d7c     FF hold repair  -12.5 / +152.6 / +28.3          -12.5     -3.3 FF    -         -               156,334 cells     r02_first_routed.rst
G03  4189d7c     global route    -52.5 / +97.1 / +14.8           -119.9    +9.0 SS    0         -               159,447 cells     r02_first_routed.rst
C07  none        FF hold repair  -11.3 / +154.6 / +50.9          -11.3     -4.6 FF    -         -               142,597 cells     c07_scan_branch_order.rst
R02  afcc41b     GDS, views      see V01                         -         -          -         0 (router)      159,447 cells     r02_first_routed.rst
V01  afcc41b     sign-off        -460.0 / +118.6 / -6.8 (SS)     -21,040   -79.1 SS   -         120,050 (deck)  285.1 x 190.1 um  v01_signoff.rst
V02  83359dc     sign-off        -201.2 clk_f (SS)               -3,250    -60.5 TT   0         120,935 (deck)  144,618 cells     v02_signoff.rst
P06  a7ef145     power grid      -                               -         -          -         185, grid only  -                 p06_power_grid.rst
B03  7510536     bench, mutants  -                               -         -          -         -               -                 b03_bench_mutants.rst
B04  7737d34     mutant proofs   -                               -         -          -         -               -                 b04_mutant_proofs.rst
H01  83359dc     views           -                               -         -          -         -               -                 h01_views.rst
C08  none        tree, stopped   not timed, see record           -         -          -         -               -                 c08_designed_trees.rst
C09  none        tree, stopped   not timed, see record           -         -          -         -               -                 c08_designed_trees.rst
C10  none        tree, stopped   not timed, see record           -         -          -         -               -                 c08_designed_trees.rst
C11  9498d5d     tree, stopped   not timed, see record           -         -          -         -               -                 c08_designed_trees.rst
C12  25d9b9c     FF hold repair  +4.8 / +160.3 / +244.2          0         +3.0 FF    -         -               126,129 cells     c12_local_trees.rst
G04  9463610     global route    -3.4 / +66.0 / +10.6            -3.4      +8.9 FF    0         -               144,802 cells     e01_eco.rst
E01  d741480     ECO, no route   +5.7 / +107.7 / +9.7 (est.)     0         +2.0 FF    20 incr.  DRT-1231        -                 e01_eco.rst
V03  2d3709c     sign-off        +38.0 (SS, all clocks)          0         -4.7 FF    0         0 (deck)        126,319 cells     v03_designed_trees.rst
B05  c17402a     mutant tests    -                               -         -          -         -               -                 b05_mutant_tests.rst
G05  de96714     grt, stopped    clock pin slew 68.0 ps at SS    -         -          0         -               271.4 x 180.9 um  v04_resized_die.rst
G06  28fcee5     grt, stopped    EST-0104 after tree sizing      -         -          0         -               -                 v04_resized_die.rst
G07  0684a43     grt, stopped    clock pin slew 66.0 ps at TT    -         -          0         -               -                 v04_resized_die.rst
G08  2a07a92     grt, stopped    clock pin slew 84.6 ps at SS    -         -          0         -               -                 v04_resized_die.rst
E02  4c9ed76     ECO, stopped    +48.2 (SS, before)              0         +2.2 FF    0 incr.   stopped, 30 %   22 cells added    v04_resized_die.rst
V04  86e53aa     sign-off        +48.2 (SS, all clocks)          0         -3.8 FF    0         6 (deck)        128,172 cells     v04_resized_die.rst
T02  de96714     RTL comparison  on V04's stages, see record     -         -          -         -               -                 t02_rtl_comparison.rst
T03  none        RTL comparison  floorplan, passes               -         -          -         -               -                 t02_rtl_comparison.rst
T04  none        RTL comparison  scan stage, 325 registers       -         -          -         -               -                 t02_rtl_comparison.rst
T05  c11443d     RTL comparison  scan stage, passes              -         -          -         -               -                 t02_rtl_comparison.rst
V05  b8afefe     sign-off        +47.0 (SS, all clocks)          0         +2.0 FF    0         0 (deck)        128,498 cells     v05_eco_signoff.rst
V06  e2e26a7     sign-off, PASS  +9.1 (SS, all clocks)           0         +2.3 FF    0         0 (deck)        129,622 cells     v06_signoff.rst
V07  92cf0a6     release, PASS   +9.1 (SS, all clocks)           0         +2.3 FF    0         0 (deck)        129,622 cells     v07_release.rst
D01  92cf0a6     deck, seed 2    -                               -         -          -         0 (deck)        -                 v07_release.rst
D02  92cf0a6     deck, seed 3    -                               -         -          -         0 (deck)        -                 v07_release.rst
X01  3ee0718     route, killed   out of memory, no figures       -         -          -         -               -                 v07_release.rst
B06  465123e     bench, mutants  -                               -         -          -         -               -                 v08_signoff.rst
T06  none        spare entry     small netlist, see record       -         -          -         -               -                 t06_spare_entry.rst
C13  none        FF hold repair  +0.3 / +207.9 / +31.2 (tree)    0         +3.0 FF    -         -               273.8 x 182.5 um  c13_spare_islands.rst
V08  72816f3     sign-off        see record                      -         -          0         0 (router)      275.4 x 183.6 um  v08_signoff.rst
V09  33d2a45     release, PASS   +62.1 (SS, all clocks)          0         +6.2 FF    0         0 (deck)        137,718 cells     v09_release.rst
K01  752a391     self-test       45 of 45 as expected, on V08    -         -          -         -               -                 k01_selftest.rst
M01  none        metal ECO, V09  4 shorts at spare outputs       -         -          0         4 (router)      221 nets          m01_metal_change.rst
M02  none        metal ECO, V09  1 short at a tie net            -         -          0         1 (router)      225 nets          m01_metal_change.rst
M03  none        metal ECO, V09  +62.1 / +114.7 / +216.9         0         +6.5 FF    0         0 (router)      227 nets          m01_metal_change.rst
M04  none        metal ECO, V09  +62.2 / +115.9 / +217.0         0         +6.3 FF    0         0 (router)      228 nets          m01_metal_change.rst
M05  c35193c     metal ECO, V09  +62.2 / +115.5 / +228.3         0         +6.7 FF    0         0 (router)      275 nets          m01_metal_change.rst
M06  c35193c     sign-off, FAIL  +62.2 (SS, all clocks)          0         +6.7 FF    0         68 (corners)    275 nets          m01_metal_change.rst
M07  none        corner rounds   round 1 left 6 violations       -         -          0         6 (router)      54 nets again     m01_metal_change.rst
M08  none        corner rounds   M3 corners 62 to 14 in a round  -         -          0         6 M2 corners    51 nets again     m01_metal_change.rst
M09  none        corner rounds   stopped: as M07, 8 violations   -         -          0         8 (router)      54 nets again     m01_metal_change.rst
M10  none        line-end patch  68 corners closed, none new     -         -          0         0 corners       68 patches        m01_metal_change.rst
M11  907f971     sign-off, PASS  +62.2 (SS, all clocks)          0         +6.7 FF    0         0 (deck)        275 nets          m01_metal_change.rst
B07  ccbdc61     bench, mutants  -                               -         -          -         -               -                 v10_signoff.rst
V10  927b634     sign-off, PASS  +5.7 (SS, all clocks)           0         +6.2 FF    0         0 (deck)        136,063 cells     v10_signoff.rst
V11  68a20a8     release, PASS   +5.7 (SS, all clocks)           0         +6.2 FF    0         0 (deck)        136,063 cells     v10_signoff.rst
B08  53119b1     shift entry     -                               -         -          -         -               -                 v12_signoff.rst
V12  c4662cf     sign-off, FAIL  +59.5 (SS, all clocks)          0         +6.2 FF    0         0 (deck)        136,470 cells     v12_signoff.rst
V13  2505291     sign-off, PASS  +59.5 (SS, all clocks)          0         +6.2 FF    0         0 (deck)        136,468 cells     v12_signoff.rst
===  ==========  ==============  ==============================  ========  =========  ========  ==============  ================  =======================
