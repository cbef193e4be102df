// ----------------------------------------------------------------------------
// rtl_checks.sv  Simulation checks kept outside the synthesized RTL
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Assertion hold-off
// ----------------------------------------------------------------------------

// Every assertion of the design is held off from time zero until each unit
// with a reset-gated check has seen its own reset high at a clock edge,
// because a two-state simulator's random start state can break those checks
// before any reset. Verilator's $assertoff and $asserton act on the whole
// design, so the units share one count.
package check_hold_off_count;

  int units_waiting = 0;

endpackage

module check_hold_off (
  input  logic clk,
  input  logic reset
);

  import check_hold_off_count::*;

  logic armed = 1'b0;

  initial begin
    units_waiting = units_waiting + 1;
    $assertoff;
  end

  always @(posedge clk)
    if (!armed && reset === 1'b1) begin
      armed = 1'b1;
      units_waiting = units_waiting - 1;
      if (units_waiting == 0)
        $asserton;
    end

  // A unit that never saw its reset leaves every check off, so the run fails
  final
    if (!armed)
      $error("reset never seen, assertions stayed off");

endmodule

// ----------------------------------------------------------------------------
// Flag entry check
// ----------------------------------------------------------------------------

// Every flag entry of a group is compared with its value one clk_f earlier
// and may differ only after its own load. The entries have no reset, so the
// check starts at the second edge, once the copies hold a real value. It
// follows the group's own check enable, which shift clears until the next
// datapath reset.
module flag_entry_check #(
  parameter int GROUP      = 0,
  parameter int FLAG_SLOTS = 2
) (
  input  logic                       clk_f,
  input  logic                       check_enable,
  input  logic                       flag_en,
  input  logic [3:0]                 flag_slot,
  input  logic [FLAG_SLOTS-1:0][3:0] flags
);

  logic [FLAG_SLOTS-1:0][3:0] flags_before;
  logic [FLAG_SLOTS-1:0]      flags_loaded;
  logic                       flag_check_armed = 1'b0;

  always @(posedge clk_f) begin
    flag_check_armed <= 1'b1;
    flags_before     <= flags;
    for (int s = 0; s < FLAG_SLOTS; s++)
      flags_loaded[s] <= flag_en && flag_slot == 4'(s);
  end

  always @(posedge clk_f)
    if (flag_check_armed && check_enable)
      for (int s = 0; s < FLAG_SLOTS; s++)
        if (flags_loaded[s] === 1'b0)
          assert (flags[s] === flags_before[s])
            else $error("engine_group %0d: flag entry %0d changed without a load", GROUP, s);

endmodule
