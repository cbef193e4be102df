=====================================
T02 to T05  RTL comparison after scan
=====================================

Run V04's RTL comparison failed on 4,877 of 25,255 registers, against 130 in
run V03. The comparison was run alone (``signoff run --only rtl``) on V04's
databases of earlier stages and on databases changed by script, to find the
stage and the netlist feature behind the misses. Every trial used the
synthesized netlist of commit de96714 unless its RTL is named.

The first trials located the misses. At the floorplan and after placement
only the 130 registers of the statistics unit failed, and after the scan
stage all 4,877 did. The scan stage adds the scan enable tree, a buffer at
the scan_en port and the chains. The port buffer was removed by script and
the misses stayed. All scan enable pins were tied to the port and the misses
stayed. All scan input pins were tied back to scan_en, with the chains
otherwise as built, and the misses fell to 130. The comparison holds scan_en
at 0, so the chains do not change the function it compares.

The points file then showed where the misses came from::

    only in the RTL: groups[0].u_engine_group.dp_reset
    only in the RTL: u_sample_writer.reset
    only in the RTL: flag_bits[3]
    only in the RTL: u_sample_writer.older_valid[8]

Synthesis had merged identical registers into one. These were the unit
reset registers of one domain (eight engine groups, the writer, the
statistics unit, the reorder buffer), the toggle registers of the eight
groups, and three bits of the writer's flag register, which equal later
stages of its valid line. Each merged register matched its RTL copies on
the unstitched netlist but not once the chains were stitched, and every
register that the copies feed followed it. The 130 registers of the
statistics unit had another cause. Its counters were unpacked arrays
written in a loop, which synthesis widened as a memory and renamed
(``lower[0][16]_reg`` holds RTL bit ``lower[1][0]``).

The fixes are in the RTL and leave its function unchanged. The counter
registers are packed arrays. The unit reset and toggle registers carry the
keep attribute, because the specification gives every unit its own reset
register for each domain (section 12.1). The writer's flag bits are taken
from a valid line one stage longer, in place of the duplicate register.
These are the trials, each with ``--only rtl``:

====  ===================================  ===================================  ==============================
Run   RTL and netlist                      Database                             Registers that differ
====  ===================================  ===================================  ==============================
T02   de96714                              V04, floorplan                       130 (statistics unit)
T02   de96714                              V04, placement                       130
T02   de96714                              V04, scan stage                      4,877
T02   de96714                              V04 scan, port buffer removed        4,877
T02   de96714                              V04 scan, scan enable pins on port   4,877
T02   de96714                              V04 scan, scan inputs on scan_en     130
T03   packed counter arrays                own floorplan                        0 (pass)
T04   T03 with kept reset registers        own scan stage                       325 (flag bits, valid line)
T05   T04 with the flag bits from the      own scan stage                       0 (pass), equiv passes
      longer valid line
====  ===================================  ===================================  ==============================

In T03 and T05, 17 and 16 compare points of the statistics unit's
increment registers rest on 20,000 random cycles, as the tool's note says,
and the comparison passes. T05 also passed design, bench, coverage
(98.3 % of lines, 98.5 % of branches) and mutants (27 of 30, 19 of 20),
whose survivors are the same as in run B05. T05's RTL was not placed past the
scan stage or routed in these trials. Whether the merged registers would have
matched with a different chain order was not looked into. The tool's note on
differences that come through merged registers names rebuilding or keeping
names as the remedies, and the RTL now gives synthesis no identical
registers to merge.
