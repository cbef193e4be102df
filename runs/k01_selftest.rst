=======================================
Run K01: self-test of the own checks
=======================================

1  Run
======

``scripts/selftest_checks.sh`` at commit 752a391 ran on the databases of
run V08 (placed, scan, tree and final), one thread, beside the release run
V09's stages from placement into detailed route::

    THREADS=1 PLACED_ODB=.../4_place.odb TREE_ODB=.../5_cts.odb \
      ROUTED_ODB=.../final.odb scripts/selftest_checks.sh

It took 1 h 22 min with a peak of 2.3 GB. The only change against 33d2a45
is the clock wire model of the tree database: the clock and crossing
reports now time its clock nets as one M6 layer, as the tree stage does
(``flow/cts.tcl``). With the kit's clock wire estimate, V06's tree read
about 480 ps of insertion against 350 ps, so the good case failed and the
self-test reported it WRONG. That estimate was not run on V08's tree.

2  Result
=========

All 45 cases gave their expected verdicts (45 "ok", 0 "WRONG")::

    good_clock             ok     PASS
    clock_skew             ok     FAIL: SS: clk_q skew 173.8, clk_q insertion 463.3; FF: clk_q skew 95.8
    clock_mean             ok     clk_h mean later by at least 80.5 ps; FAIL: ...
    good_clock_spef        ok     PASS
    spef_stale             ok     FAIL: SS: 1300 sink nets without parasitics in the SPEF, ...
    spef_one_corner        ok     FAIL: SPEF given for some corners only (SS)
    good_crossing          ok     PASS
    good_islands           ok     PASS
    good_access            ok     PASS
    access_turned          ok     FAIL: pin access stopped on 1 pins without an access point
    good_digest            ok     PASS
    digest_moved_cell      ok     FAIL: placement differs from .../digest_placed.txt in 1 of 48 tiles, the whole-die hash
    PASS

The good tree read, at SS, skew 56.5 / 52.6 / 46.1 ps and clk_f insertion
340.3 ps, with clk_h and clk_q means +16.1 and -12.2 ps from clk_f, all
inside their limits.

3  Not shown
============

The pin access report fails through two paths: the router stopping on a
pin without an access point, and a pin left without one after the router
ends. The turned spare cells reach only the first. A copy of V08's final
database with one spare cell's placement status set to none was also tried
(two threads, 15 minutes): the router still gave all 7,380 spare pins an
access point and the report passed, so that input reaches neither path.
No bad input tried reaches the second.
