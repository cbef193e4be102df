=====================================
Run F01: four-state reset simulation
=====================================

1  Run
======

``scripts/four_state.sh`` in Icarus on the RTL and on the synthesized
netlist (the kit's Verilog cell models, renamed per flavour in the build
folder), from commit 358bbee and then from commits b5481f7 and 3663f6f.
Every register starts unknown. rst_n and dp_rst_n are held low until the
sequencer has stopped the dividers, released, and one dp_rst_n pulse
follows. The control outputs (pcs_valid, cfg_in_ready, cfg_out_valid,
clk_q_out) are sampled twice a clk_f cycle from the restart edge (the third
clk_f edge after rst_n rises) to edge 743.

2  Cause and fix
================

On the netlist of 358bbee all four control outputs stayed unknown to the
end of the run, while the RTL passed. The reset sequencer's eleven registers
have no reset, and the RTL leaves its unknown power-up state only through
the case statement's default branch, which gates cannot reproduce. A long
rst_n (20 clk_f with the synchronized request low) now forces the stopped
state. Every reachable state has entered it by then, so operation is
unchanged; a lockstep simulation of the old and new sequencer over 2,000,000
cycles of random reset pulses showed no difference.

The netlist then showed one group's slot toggle unknown: synthesis had
folded its reset into the register's inverting feedback, so that with
dp_reset high the next value was ``next_slot & !next_slot``. The toggle is
now a two-bit Johnson count.

::

    pcs_valid      last unknown at edge 66
    cfg_in_ready   last unknown at edge 66
    cfg_out_valid  last unknown at edge 66
    clk_q_out      last unknown at edge 22
    samples 1485, control unknown samples 0
    data unknown with valid 8
    FOUR STATE PASS

3  Results
==========

The table below counts unknown samples after the restart edge.

===================================  ==========  ===============  =====================
Netlist                              Control     Data with valid  Verdict
===================================  ==========  ===============  =====================
RTL, every commit                    0           0                pass
Synthesized, 358bbee                 5,412       0                fail
Synthesized, b5481f7 and 3663f6f     0           8                pass (data: listed)
Negative run (gearbox reset forced)  1,289       96               fails as intended
===================================  ==========  ===============  =====================

4  Open points
==============

One statistics reply word (the low half of the burst counter, bit 15) is
unknown while cfg_out_valid is high, for the same reason as the slot
toggle. This is a data output and a gate-level pessimism, not a hardware
fault, and it is listed; ``DATA=1`` makes the script fail on it. Synthesis
may fold other resets the same way after any change, so the simulation
must run on every new netlist. The simulation is zero-delay, uses one
power-up and one input pattern, and has not been run on a routed netlist.
