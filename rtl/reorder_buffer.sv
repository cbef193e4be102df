// ----------------------------------------------------------------------------
// reorder_buffer.sv  Result words back to line order
// ----------------------------------------------------------------------------

module reorder_buffer #(
  parameter int ENGINES = 56
) (
  input  logic          clk_f,
  input  logic          test_mode,
  input  logic          dp_reset_req,
  input  logic [999:0]  res_data,
  input  logic [7:0]    res_valid,
  output logic [125:0]  rd_word
);

  localparam logic [5:0] LAST_ENGINE = 6'(ENGINES - 1);

  // First RAM edges of each result stream and of the reads, counted from the
  // release. Stream k carries the words j with j mod 3 = k.
  localparam logic [7:0] FIRST_WRITE_0 = 8'd92;
  localparam logic [7:0] FIRST_WRITE_1 = 8'd142;
  localparam logic [7:0] FIRST_READ    = 8'd191;

  logic reset;

  // Each unit registers the reset requests itself, beside its own loads.
  // Keep stops synthesis from merging the units' identical copies into one
  // register far from most of them, and keeps every RTL register by name.
  (* keep *)
  always_ff @(posedge clk_f)
    reset <= dp_reset_req;

  // ----------------------------------------------------------------------------
  // Schedule position
  // ----------------------------------------------------------------------------

  // The control registers are computed two edges ahead of the RAM edge that
  // uses them. target_edge and target_phase name that RAM edge m, counted
  // from the release (saturating) and modulo 6.
  logic [7:0] target_edge;
  logic [2:0] target_phase;

  always_ff @(posedge clk_f)
    if (reset) begin
      target_edge  <= 8'd2;
      target_phase <= 3'd2;
    end else begin
      if (target_edge != FIRST_READ)
        target_edge <= target_edge + 8'd1;
      target_phase <= (target_phase == 3'd5) ? 3'd0 : target_phase + 3'd1;
    end

  // ----------------------------------------------------------------------------
  // Write streams
  // ----------------------------------------------------------------------------

  // Edges m = 0, 2 mod 6 write stream 0, m = 1, 4 stream 1 and m = 3, 5
  // stream 2, each the oldest word of its stream not yet written.
  logic [1:0] stream;
  logic       stream_on;
  logic [7:0] stream_address [3];
  logic [5:0] stream_engine  [3];
  logic       stream_0_odd;

  always_comb
    case (target_phase)
      3'd0, 3'd2: stream = 2'd0;
      3'd1, 3'd4: stream = 2'd1;
      default:    stream = 2'd2;
    endcase

  always_comb
    case (stream)
      2'd0:    stream_on = target_edge >= FIRST_WRITE_0;
      2'd1:    stream_on = target_edge >= FIRST_WRITE_1;
      default: stream_on = target_edge == FIRST_READ;
    endcase

  always_ff @(posedge clk_f)
    if (reset) begin
      for (int k = 0; k < 3; k++) begin
        stream_address[k] <= 8'(k);
        stream_engine[k]  <= '0;
      end
      stream_0_odd <= 1'b0;
    end else if (stream_on) begin
      stream_address[stream] <= stream_address[stream] + 8'd3;
      stream_engine[stream]  <= (stream_engine[stream] == LAST_ENGINE) ? '0 : stream_engine[stream] + 6'd1;
      if (stream == 2'd0)
        stream_0_odd <= !stream_0_odd;
    end

  // ----------------------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------------------

  // Word j is read at edge j + 191 from bank (0, 0, 1, 1, 0, 1)[j mod 6].
  logic       read_on;
  logic [7:0] read_next;
  logic [2:0] read_phase;
  logic       read_bank;

  assign read_on   = target_edge == FIRST_READ;
  assign read_bank = read_phase == 3'd2 || read_phase == 3'd3 || read_phase == 3'd5;

  always_ff @(posedge clk_f)
    if (reset) begin
      read_next  <= '0;
      read_phase <= '0;
    end else if (read_on) begin
      read_next  <= read_next + 8'd1;
      read_phase <= (read_phase == 3'd5) ? 3'd0 : read_phase + 3'd1;
    end

  // ----------------------------------------------------------------------------
  // RAM controls
  // ----------------------------------------------------------------------------

  // Stream 0 alternates banks with its block, stream 1 is always in bank A
  // and stream 2 always in bank B.
  logic       write_bank;
  logic       write_a;
  logic       write_b;
  logic       read_a;
  logic       read_b;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [2:0] write_group_a_low;
  logic [2:0] write_group_a_high;
  logic [2:0] write_group_b_low;
  logic [2:0] write_group_b_high;
  logic       output_from_b;

  always_comb
    case (stream)
      2'd0:    write_bank = stream_0_odd;
      2'd1:    write_bank = 1'b0;
      default: write_bank = 1'b1;
    endcase

  always_ff @(posedge clk_f)
    if (reset) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      read_a  <= 1'b0;
      read_b  <= 1'b0;
    end else begin
      write_a <= stream_on && !write_bank;
      write_b <= stream_on && write_bank;
      read_a  <= read_on && !read_bank;
      read_b  <= read_on && read_bank;
    end

  always_ff @(posedge clk_f) begin
    write_address <= stream_address[stream];
    read_address  <= read_next;
    output_from_b <= read_b;
  end

  // Group select, one copy for each half word of each RAM, so that every copy
  // sits beside its own multiplexer. Keep stops synthesis from merging the
  // identical copies back into one register.
  (* keep *)
  always_ff @(posedge clk_f) begin
    write_group_a_low  <= stream_engine[stream][2:0];
    write_group_a_high <= stream_engine[stream][2:0];
    write_group_b_low  <= stream_engine[stream][2:0];
    write_group_b_high <= stream_engine[stream][2:0];
  end

  // ----------------------------------------------------------------------------
  // Result select and history RAMs
  // ----------------------------------------------------------------------------

  // Both words of a clk_h edge are written straight from the groups' result
  // registers, the older at the next clk_f edge and the newer one after it.
  logic [125:0] write_data_a;
  logic [125:0] write_data_b;
  logic [125:0] read_data_a;
  logic [125:0] read_data_b;

  // Write data, one multiplexer per RAM
  assign write_data_a[62:0]   = res_data[125*write_group_a_low +: 63];
  assign write_data_a[125:63] = {res_valid[write_group_a_high], res_data[125*write_group_a_high + 63 +: 62]};
  assign write_data_b[62:0]   = res_data[125*write_group_b_low +: 63];
  assign write_data_b[125:63] = {res_valid[write_group_b_high], res_data[125*write_group_b_high + 63 +: 62]};

  // Shift leaves the bank controls arbitrary, as power-up does, so the bank
  // and RAM port checks start only at a reset in functional mode. test_mode
  // also gates the enable directly, because the register sees its clear only
  // at the first shift edge. Both feed only the assertions, so synthesis
  // removes them.
  logic check_armed = 1'b0;
  logic check_enable;

  always_ff @(posedge clk_f)
    if (test_mode)
      check_armed <= 1'b0;
    else if (reset)
      check_armed <= 1'b1;

  assign check_enable = check_armed && !test_mode;

  history_ram u_history_a (
    .clk           (clk_f),
    .check_enable  (check_enable),
    .write_enable  (write_a),
    .write_address (write_address),
    .write_data    (write_data_a),
    .read_enable   (read_a),
    .read_address  (read_address),
    .read_data     (read_data_a)
  );

  history_ram u_history_b (
    .clk           (clk_f),
    .check_enable  (check_enable),
    .write_enable  (write_b),
    .write_address (write_address),
    .write_data    (write_data_b),
    .read_enable   (read_b),
    .read_address  (read_address),
    .read_data     (read_data_b)
  );

  assign rd_word = output_from_b ? read_data_b : read_data_a;

  // ----------------------------------------------------------------------------
  // Bank check
  // ----------------------------------------------------------------------------

  // Once reads run, every edge writes one bank and reads the other.
  always @(posedge clk_f)
    if (check_enable && (read_a || read_b))
      assert (write_a == read_b && write_b == read_a)
        else $error("reorder_buffer: bank rule broken, write %b%b read %b%b",
                    write_b, write_a, read_b, read_a);

endmodule
