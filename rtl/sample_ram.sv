// ----------------------------------------------------------------------------
// sample_ram.sv  Sample RAM of one engine group
// ----------------------------------------------------------------------------

module sample_ram (
  input  logic        clk_f,
  input  logic        clk_h,
  input  logic        check_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [62:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [62:0] read_data
);

  logic [63:0] read_word;

  fakeregfile_128x64 u_ram (
    .wclk      (clk_f),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({1'b0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk_h),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word)
  );

  assign read_data = read_word[62:0];

  // ----------------------------------------------------------------------------
  // Read-after-write checks
  // ----------------------------------------------------------------------------

  // The write port is sampled on the falling edge of clk_f, so that at a
  // rising clk_h edge these copies name the write of that same edge and the
  // write one clk_f before it, whatever the simulator's event order. They feed
  // only the assertions, so synthesis removes them.
  logic       write_now_enable;
  logic [6:0] write_now_address;
  logic       write_before_enable;
  logic [6:0] write_before_address;

  always_ff @(negedge clk_f) begin
    write_now_enable     <= write_enable;
    write_now_address    <= write_address;
    write_before_enable  <= write_now_enable;
    write_before_address <= write_now_address;
  end

  always @(posedge clk_h)
    if (check_enable && read_enable) begin
      assert (!(write_now_enable === 1'b1 && write_now_address == read_address))
        else $error("sample_ram: word %0d read and written at one edge", read_address);
      assert (!(write_before_enable === 1'b1 && write_before_address == read_address))
        else $error("sample_ram: word %0d read one clk_f after its write", read_address);
    end

endmodule
