// ----------------------------------------------------------------------------
// netlist_force.sv  Gearbox reset register held low, netlist
// ----------------------------------------------------------------------------

module four_state_unreset;

  // The flip-flop has only an inverted output
  initial
    force four_state_tb.dut.\u_gearbox.reset_q_reg .QN = 1'b1;

endmodule
