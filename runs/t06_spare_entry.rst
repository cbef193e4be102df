==========================================
Run T06: spare islands through RTL or flow
==========================================

1  Run
======

The question was whether spare islands should enter through the RTL, as a
kept module of kit cells, or through the flow, created in the database after
synthesis (Farnham-DFE Design Review, row S7). It was settled on a small
design outside the repository: an 8-bit step counter with 9 flip-flops, a
self-checking bench of two runs, and one island of the block's composition
(26 spares and 4 TIELOx1 cells, the four SDFHx1 with CLK, D, SI and SE on one
tie net, every output open, every cell fixed and do-not-touch). Variant A
created the island by an odb script after the floorplan. Variant B
instantiated it as a kept RTL module. Both were taken through placement,
the tree, hold repair, global and detailed routing (0 router violations) and
fill, and each ran ``signoff run ... --only function,logic,timing,layout``
with its own output folder. No GDS was written, so drc and lvs did not run.
Three crossed configurations (RTL of one variant against the netlists of the
other) ran size, structure, rtl and equiv.

2  Results
==========

Both variants ended in SIGNOFF PARTIAL with 23 checks passed. The lines
that concern the island are listed below.

============  ============================================  ============================================
Check         A, flow entry                                 B, RTL entry
============  ============================================  ============================================
structure     0 unlisted constant outputs, unread inputs    the same
              and undriven nets
rtl           9 of 9 registers, the spare flip-flops        9 of 9 registers, spares left out on both
              neither counted nor noted                     sides
equiv         9 of 9 registers                              13 of 13 registers, spares proved
coverage      12 of 12 lines, 4 of 4 branches               identical, no toggle item for the module
mutants       29 of 30 and 15 of 15, none in the island     identical draw
constrained   0 clock pins without a clock, 0                 the same
              unconstrained endpoints
size          58 cells                                      80 cells, the spares count
============  ============================================  ============================================

The tree builder found only the counter's 9 sinks, and no step warned about
the do-not-touch flip-flops, because their clock pins hang on a tie net and
not on a clock net.

3  Decision
===========

Spares enter through the flow. Sign-off treats an unobserved, tied island
alike either way, with no allow entry, exclusion or note, so RTL entry gains
nothing, and it would put cells without a function into the RTL, need keep
attributes and count against the cell ceiling. Because neither comparison
sees an unused spare, sign-off cannot show that the islands are present and
tied. The island table, the cell report and the layout digest show it. The
case of release 1.2, where a used spare becomes observable, was not tried.
