// ----------------------------------------------------------------------------
// rtl_check_binds.sv  Attaches the simulation checks to the RTL
// ----------------------------------------------------------------------------

bind dfe_engine     check_hold_off   u_check_hold_off   (.clk(clk_h), .reset(reset));
bind engine_group   check_hold_off   u_check_hold_off   (.clk(clk_h), .reset(dp_reset));
bind reorder_buffer check_hold_off   u_check_hold_off   (.clk(clk_f), .reset(reset));

bind engine_group   flag_entry_check #(.GROUP(GROUP), .FLAG_SLOTS(FLAG_SLOTS)) u_flag_entry_check (.clk_f(clk_f), .check_enable(check_enable), .flag_en(flag_en), .flag_slot(flag_slot), .flags(flags));
