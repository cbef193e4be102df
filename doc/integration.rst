===============================
Farnham-DFE Integration Notes
===============================

1  Block
========

Farnham-DFE is one hard block per receive lane, placed between the lane's FFE
(west) and PCS (east), with its configuration channel on the north edge. It is
a 3:2 rectangle whose size is set at the first synthesis (Farnham-DFE
Specification, section 1.1). The lane PLL sits in a square keep-out at the
south-west corner of the core, a quarter of the core height on a side, which
holds no cells and no routing below M6. The block routes signals on M1 to M7
and uses M8 and M9 for its power mesh only.

2  Clocks
=========

clk_f (1.0625 GHz) comes from the lane PLL into the west edge, just above the
keep-out. Every other clock is made inside the block from it. clk_h and clk_q
are clk_f pulses passed by root clock gates at every second and every fourth
edge, and clk_q_out comes from a divide-by-4 register beside the root, so it
has a 50 % duty cycle and rises with clk_q. clk_f must run during any reset,
because both resets are synchronized to it and the reset sequence counts its
edges.

The latencies that the integrator sees are listed below. Each is from the
clk_f pin, measured in run V13 on the routed design with extracted
parasitics. The RAMs' typical-only views make them estimates.

===================================  ========  ========  =============================
Quantity                             SS (ps)   FF (ps)   Source
===================================  ========  ========  =============================
clk_f mean register latency          291.8     198.9     hand-off SDC, run V13
clk_q mean register latency          275.9     184.4     hand-off SDC, run V13
clk_q_out at its pin                 355.1     204.8     clock report, run V13
===================================  ========  ========  =============================

clk_q_out leaves the block in the middle of the east edge, and the PCS port
is timed against it. It rises at every edge where clk_q rises and is high for
two clk_f periods. It runs through the first 16 clk_f of a rst_n reset, then
stops low if rst_n is still low, and restarts with a rising edge 16 clk_f
before the release. It never stops for dp_rst_n. Every pulse is complete,
because its register and the root gates stop and restart only at a phase
boundary. In shift mode clk_q_out carries test_clk.

The configuration ports are timed against clk_q. The block exports clk_q only
as clk_q_out, so the configuration master must be clocked by clk_q_out itself,
brought to the north edge. A clock stop moves clk_q's edges by up to 3 clk_f
against any free-running clock.

3  Resets
=========

rst_n resets the whole block and dp_rst_n only its datapath. Both are active
low and are synchronized inside on assertion and on release. They may be
driven from any clock that runs while the reset is low, which clk_q_out does
not while rst_n is low. Each must be held low for at least 3 clk_f cycles to be
seen. Inside, every reset lasts at least 16 clk_f, and the resets assert and
release at a clk_q edge. The exact sequence is given in the Farnham-DFE
Specification, section 12.

The PCS sees pcs_valid go low at the clk_q edge at which the resets assert, and
stay low after the release until PCS word 1, which is presented 200 clk_f
edges after the release and taken at the next clk_q_out edge. pcs_valid then
follows the valid flags of the FFE words. The configuration master sees
cfg_in_ready and cfg_out_valid go low for rst_n. A command or response in
progress is dropped, and cfg_in_ready rises again 4 clk_f after the release.
dp_rst_n does not interrupt the configuration channel, and the configuration
survives it.

4  Output timing
================

pcs_data and pcs_valid are launched by clk_q and change only after a rising
edge of clk_q_out at its pin. They are stable at the pins at least 1,700 ps
before the next rising edge of clk_q_out, at which the PCS takes them, so that
time is left for the PCS's own wiring and setup. The configuration outputs
leave the block no later than 1,864 ps after the clk_q edge (1,900 ps output
delay in a 3,764.71 ps period), and the configuration inputs may arrive up to
1,900 ps after it.

5  Configuration at start-up
============================

After rst_n the registers hold their reset values and the engines use the set
derived from them, so the lane runs with no configuration command. To load
other values, write the registers with WRITE commands, send APPLY, and read
STATUS until bit 0 is low. The new set is then in use by every engine. STATUS
bit 1 reports a malformed command and is cleared by reading STATUS. A STATS
command after the change clears the statistics. The reliability threshold for
the statistics takes effect when written, without an APPLY. The commands and
registers are given in the Farnham-DFE Interface, sections 4 and 5.

6  Pins
=======

The pins lie on three edges, as listed below. The south edge has no pins, and
no pin lies beside the keep-out.

======  =============================================================  =====
Edge    Ports                                                          Pins
======  =============================================================  =====
West    clk_f, rst_n, dp_rst_n, test_clk, ffe_data, ffe_valid          180
East    pcs_data, pcs_valid, clk_q_out                                 502
North   cfg_in_data, cfg_in_valid, cfg_in_ready, cfg_out_data,         70
        cfg_out_valid, cfg_out_ready, test_mode, scan_en, scan_in,
        scan_out
======  =============================================================  =====

The pins follow three pin files, ``pins/ffe.pins``, ``pins/pcs.pins`` and
``pins/cfg.pins``, one per edge, with one port bit per line in edge order. The
west and east pins run from south to north over the whole edge (the west edge
above the keep-out) and the north pins from west to east over its middle
two-fifths. The FFE file starts with clk_f, test_clk, rst_n, dp_rst_n and
ffe_valid, followed by ffe_data[0] to ffe_data[174]. The PCS file lists
pcs_data[0] to pcs_data[249], clk_q_out, pcs_valid and pcs_data[250] to
pcs_data[499]. The FFE and the PCS should place their pins in the same order.
Exact pin positions and layers are in the LEF.

7  Power
========

The block's power mesh is fed from its M9 pins (VDD and VSS, the only supply
pins of the abstract). The static IR drop limit of 3 % per rail is shared
between the block and the chip grid above it, because the two drops add. The
block's own drop below its M9 pins is checked by the sign-off with 4 mW for
each history RAM and 2.5 mW for each sample RAM (28 mW for the ten macros).
In run V13 the block's own drop was 2.49 % of the supply on VDD and 2.16 %
on VSS, so the chip grid must hold its own drop at the M9 pins to 0.51 % on
VDD and 0.84 % on VSS. The RAMs have
typical-only views, so these figures are estimates.

8  Scan
=======

The block has 16 scan chains, each from scan_in[i] to scan_out[i]. No chain
crosses a clock domain, so two chains serve clk_f, thirteen clk_h and one
clk_q. The table below gives their lengths in the final netlist (scan flush
of run V13).

========  ======  ================
Chains    Domain  Flip-flops each
========  ======  ================
1, 15     clk_f   1,810
0, 2-13   clk_h   1,607 to 1,608
14        clk_q   796
========  ======  ================

Every scan flip-flop has only an inverting output, so each chain returns its
input inverted when its length is odd. In shift mode test_mode and scan_en
are held high, clk_f is held low and test_clk (100 MHz) clocks every chain
through the root muxes. The longest chain shifts in 18.1 us. scan_en drives
a buffer tree inside the block and must be steady before the first test_clk
edge. The order of the flip-flops in each chain is written by the flow to
``scan_chains.txt`` in the build folder.

9  Hand-off views
=================

The Makefile's views target builds the views below from the final routed
database into the build folder. Each corner's Liberty model and SDC are
written in a session of their own, with only that corner loaded.

=========  ====================================  ======================================
View       File                                  Content
=========  ====================================  ======================================
GDS        ``final.gds``                         final layout with fill
LEF        ``farnham_dfe.lef``                   abstract with pins, supply pins and
                                                 obstructions
Liberty    ``farnham_dfe_ss.lib``, ``_tt``,      timing model of the functional mode
           ``_ff``
Netlist    ``final.v``                           final Verilog netlist
SPEF       ``final_ss.spef``, ``_tt``, ``_ff``   extracted parasitics
SDC        ``farnham_dfe_func_ss.sdc`` and       stand-alone constraints for each mode
           ``farnham_dfe_shift_ss.sdc``, and     and corner
           likewise for TT and FF
=========  ====================================  ======================================

9.1  LEF abstract
-----------------

The abstract obstructs the core on M1 to M7 except the keep-out, which is
obstructed on M6 and M7 only, so the PLL and its wiring can use M1 to M5
there. M8 and M9 are obstructed where the power mesh lies. The abstract's size
covers the whole rectangle, so the PLL is placed in the keep-out as a fixed
instance that overlaps the block's outline. ``scripts/check_lef.py`` fails the
target if an M1 to M5 obstruction overlaps the keep-out, a pin is off the edge
of its pin file or beside the keep-out, or a supply pin lies below M8.

9.2  SDC
--------

The hand-off SDCs are written by ``scripts/handoff_sdc.tcl`` from the sign-off
constraints and the routed design, and source no other file. The budgets of
the Farnham-DFE Interface, section 1, count from the mean register arrival of
their clock. In the hand-off SDCs that arrival is folded into the delay as a
number, measured at the file's corner, against a clock defined at a port:

* The FFE and scan ports are against clk_f (func) or test_clk (shift).
* The configuration ports are against clk_q_virtual, a virtual clock with
  clk_q's edges at the clk_f pin.
* The PCS ports are against clk_q_out at its pin, as the budget is.

The sign-off constraints take the arrival at one register nearest the mean,
with that register's own OCV derate, while the hand-off numbers use the mean
itself. The hand-off SDCs are therefore less pessimistic than the sign-off by
up to 5 % of the clock latency (about 14.6 ps for clk_f and 16.2 ps for
test_clk at SS in run V13).

9.3  Liberty model
------------------

The model has clk_f as its only clock pin, and every arc refers to it. The
arcs hold the block's clock latency, so the top needs no insertion delay for
the block and must not add its own derates to the instance. The FFE ports are
checked at every rising edge of clk_f. The configuration and PCS ports belong
to clk_q, and their arcs include the latency through the clock root. They hold
at every fourth edge of clk_f, so the top times them with a multicycle of 4
for setup and 3 for hold, from clk_q_virtual to clk_f (-end) and from clk_f to
clk_q_virtual and clk_q_out (-start). clk_q_out is defined at the block's pin
as clk_f with the edges 1, 5 and 9, and takes its latency from the model's
arc from clk_f. The scan ports carry arcs from clk_f in functional mode only.
The shift mode has no model, and the top times it with the shift SDC.

The model is written by write_timing_model from a session that reads
``farnham_dfe_model_CORNER.sdc``, also written by ``scripts/handoff_sdc.tcl``.
That SDC replaces the driving cells by the slews that they give, because the
tool counts a clock port's driving cell into every arc. The tool writes arcs
only against clocks that enter at a port, and no option changes that, so the
SDC also defines each divided clock on the clk_f pin and stops its
propagation there. The divided clocks' registers then keep their latency
through the root while their arcs refer to clk_f. Because the clk_f pin then
carries three clocks, the tool writes no clock tree insertion delay on it,
and the latencies of section 2 stand in for it. With the first clock root,
whose clk_q_out is clk_q itself, the tool gives clk_q_out a rising_edge arc
and a falling_edge arc (run V02). With the present root it is a register
output, which gives one rising_edge arc. No Liberty text is edited.

9.4  Accuracy of the model
--------------------------

A model arc carries one delay, with no on-chip variation, while the flat
sign-off derates the clock latency at the reference register and the internal
path by 5 % each way. The flat slack of a port is therefore lower than the
model's by up to 10 % of the clock latency and the internal port path
together. With the clk_q latency of 275.9 ps at SS (run V13) a tolerance of
200 ps admits an internal port path of up to 1,724 ps. ``scripts/check_views.tcl``
links the model into a top under the hand-off SDC and fails if any port's
setup or hold slack differs from the flat sign-off slack by more than that
tolerance, which is kept at every corner. The reset rows are listed and not
judged, because the flat design bounds the asynchronous resets by a maximum
delay that ignores clock latency, while the model's arc counts the
synchronizers' clock latency. The results of run V13 are listed below in ps
(model less flat, worst port of each interface).

=========  ========  =======  ========  =======
Interface  Setup SS  Hold SS  Setup FF  Hold FF
=========  ========  =======  ========  =======
FFE        +49.5     +49.9    +31.2     +31.9
Config     +129.4    +30.2    +114.1    +20.3
PCS        +50.9     +62.0    +29.1     +35.8
Scan       +129.8    +53.1    +113.6    +34.0
Reset      +288.6             +202.2
=========  ========  =======  ========  =======

The model is optimistic by these amounts, so a top timed with it should keep
a margin of 200 ps at SS on paths to and from the block, or be checked flat
with the netlist and SPEF. Figures that rest on the RAMs' typical-only views
are estimates.

9.5  Pin order
--------------

The FFE and PCS pin orders, with the sample or symbol and field of every bit
and its position along the edge, are given in the Farnham-DFE FFE Pin Order
and Farnham-DFE PCS Pin Order (run V12).
