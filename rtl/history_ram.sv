// ----------------------------------------------------------------------------
// history_ram.sv  History RAM wrapper, one write or one read
// ----------------------------------------------------------------------------

module history_ram (
  input  logic         clk,
  input  logic         check_enable,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [125:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [125:0] read_data
);

  logic [127:0] read_word;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (write_enable || read_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   ({2'b00, write_data}),
    .rd_out  (read_word)
  );

  assign read_data = read_word[125:0];

  // ----------------------------------------------------------------------------
  // Port check
  // ----------------------------------------------------------------------------

  // The check is armed by the first edge with both enables low, which every
  // reset of the reorder buffer gives. Before that a two-state simulator's
  // random start state can hold both high.
  logic port_check_armed = 1'b0;

  always @(posedge clk) begin
    if (write_enable === 1'b0 && read_enable === 1'b0)
      port_check_armed <= 1'b1;
    if (check_enable && port_check_armed)
      assert (!(write_enable === 1'b1 && read_enable === 1'b1))
        else $error("history_ram: write and read at one edge");
  end

endmodule
