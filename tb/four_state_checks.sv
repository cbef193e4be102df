// ----------------------------------------------------------------------------
// four_state_checks.sv  Flag entry checks on the RTL in Icarus
// ----------------------------------------------------------------------------

// Icarus has no bind, so the checks are attached by hierarchical name. The
// slot count is worked out as in engine_group, because Icarus takes no
// hierarchical name in a parameter, and is compared with the group's own at
// time zero.
module four_state_checks #(
  parameter int ENGINES = 54
);

  localparam int SLOTS = (ENGINES <= 56) ? 2 : 1;

  for (genvar g = 0; g < 8; g++) begin : groups
    localparam int MEMBERS = (ENGINES - g + 7) / 8;

    flag_entry_check #(
      .GROUP      (g),
      .FLAG_SLOTS (MEMBERS * SLOTS)
    ) u_flag_entry_check (
      .clk_f        (four_state_tb.dut.groups[g].u_engine_group.clk_f),
      .check_enable (four_state_tb.dut.groups[g].u_engine_group.check_enable),
      .flag_en      (four_state_tb.dut.groups[g].u_engine_group.flag_en),
      .flag_slot    (four_state_tb.dut.groups[g].u_engine_group.flag_slot),
      .flags        (four_state_tb.dut.groups[g].u_engine_group.flags)
    );

    initial
      if ($bits(four_state_tb.dut.groups[g].u_engine_group.flags) != 4 * MEMBERS * SLOTS)
        $fatal(1, "four_state_checks: group %0d has another flag slot count", g);
  end

endmodule
