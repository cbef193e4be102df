// ----------------------------------------------------------------------------
// rtl_force.sv  Gearbox reset register held low, RTL
// ----------------------------------------------------------------------------

module four_state_unreset;

  initial
    force four_state_tb.dut.u_gearbox.reset_q = 1'b0;

endmodule
