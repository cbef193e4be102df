// ----------------------------------------------------------------------------
// sample_writer.sv  FFE delay line and sample RAM write windows
// ----------------------------------------------------------------------------

module sample_writer #(
  parameter int ENGINES = 56
) (
  input  logic         clk_f,
  input  logic         dp_reset_req,
  input  logic [174:0] ffe_data,
  input  logic         ffe_valid,
  output logic [62:0]  win_a,
  output logic [62:0]  win_b,
  output logic [62:0]  win_c,
  output logic [15:0]  wr_sel,
  output logic [55:0]  wr_addr,
  output logic [7:0]   flag_en,
  output logic [3:0]   flag_slot,
  output logic [3:0]   flag_bits
);

  localparam int SLOTS = (ENGINES <= 56) ? 2 : 1;

  localparam logic [5:0] LAST_ENGINE = 6'(ENGINES - 1);
  localparam logic       LAST_SLOT   = (SLOTS == 2);

  logic reset;

  // Each unit registers the reset requests itself, beside its own loads.
  // Keep stops synthesis from merging the units' identical copies into one
  // register far from most of them, and keeps every RTL register by name.
  (* keep *)
  always_ff @(posedge clk_f)
    reset <= dp_reset_req;

  // ----------------------------------------------------------------------------
  // Input register and delay line
  // ----------------------------------------------------------------------------

  // Only the input register is cleared. Every word from before the release
  // reaches the windows through it as zeros, and older stages are read only
  // for blocks before the release, which are never written.
  logic [174:0] newest_word;
  logic         newest_valid;
  logic [174:0] older_word [1:6];
  logic [10:1]  older_valid;

  always_ff @(posedge clk_f)
    if (reset) begin
      newest_word  <= '0;
      newest_valid <= 1'b0;
    end else begin
      newest_word  <= ffe_data;
      newest_valid <= ffe_valid;
    end

  always_ff @(posedge clk_f) begin
    older_word[1] <= newest_word;
    for (int k = 2; k <= 6; k++)
      older_word[k] <= older_word[k-1];
    older_valid <= {older_valid[9:1], newest_valid};
  end

  // Sample m of the line is sample m mod 25 of the word 6 - m div 25 words
  // older than the newest.
  logic [1224:0] line;

  assign line = {newest_word, older_word[1], older_word[2], older_word[3],
                 older_word[4], older_word[5], older_word[6]};

  // ----------------------------------------------------------------------------
  // Word phase and open blocks
  // ----------------------------------------------------------------------------

  // word_phase is r = t mod 3 while word t is the newest in the line. The
  // three write ports then serve word r of block b, word r+3 of block b-1
  // and word r+6 of block b-2, b = t div 3.
  logic [1:0] word_phase;
  logic [1:0] blocks_open;
  logic [5:0] engine_a;
  logic [5:0] engine_b;
  logic [5:0] engine_c;
  logic       slot_a;
  logic       slot_b;
  logic       slot_c;
  logic       block_advance;

  assign block_advance = word_phase == 2'd2;

  always_ff @(posedge clk_f)
    if (reset) begin
      word_phase  <= 2'd2;
      blocks_open <= 2'd0;
      engine_a    <= LAST_ENGINE;
      slot_a      <= LAST_SLOT;
      engine_b    <= '0;
      slot_b      <= 1'b0;
      engine_c    <= '0;
      slot_c      <= 1'b0;
    end else begin
      word_phase <= block_advance ? 2'd0 : word_phase + 2'd1;
      if (block_advance) begin
        if (blocks_open != 2'd3)
          blocks_open <= blocks_open + 2'd1;
        if (engine_a == LAST_ENGINE) begin
          engine_a <= '0;
          slot_a   <= (SLOTS == 2) ? !slot_a : 1'b0;
        end else begin
          engine_a <= engine_a + 6'd1;
        end
        engine_b <= engine_a;
        slot_b   <= slot_a;
        engine_c <= engine_b;
        slot_c   <= slot_b;
      end
    end

  // ----------------------------------------------------------------------------
  // Port addresses
  // ----------------------------------------------------------------------------

  logic       open_a;
  logic       open_b;
  logic       open_c;
  logic [3:0] slot_index_a;
  logic [3:0] slot_index_b;
  logic [3:0] slot_index_c;
  logic [6:0] address_a;
  logic [6:0] address_b;
  logic [6:0] address_c;

  assign open_a = blocks_open != 2'd0;
  assign open_b = blocks_open[1];
  assign open_c = blocks_open == 2'd3;

  assign slot_index_a = 4'(engine_a[5:3] * SLOTS) + 4'(slot_a);
  assign slot_index_b = 4'(engine_b[5:3] * SLOTS) + 4'(slot_b);
  assign slot_index_c = 4'(engine_c[5:3] * SLOTS) + 4'(slot_c);

  assign address_a = 7'(slot_index_a * 9) + 7'(word_phase);
  assign address_b = 7'(slot_index_b * 9) + 7'(word_phase) + 7'd3;
  assign address_c = 7'(slot_index_c * 9) + 7'(word_phase) + 7'd6;

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------

  // Windows start 6, 54 and 102 samples behind the newest word's first
  // sample, and 16 samples further back for each step of the word phase.
  always_ff @(posedge clk_f)
    case (word_phase)
      2'd0: begin
        win_a <= line[7*144 +: 63];
        win_b <= line[7*96  +: 63];
        win_c <= line[7*48  +: 63];
      end
      2'd1: begin
        win_a <= line[7*128 +: 63];
        win_b <= line[7*80  +: 63];
        win_c <= line[7*32  +: 63];
      end
      default: begin
        win_a <= line[7*112 +: 63];
        win_b <= line[7*64  +: 63];
        win_c <= line[7*16  +: 63];
      end
    endcase

  always_ff @(posedge clk_f)
    for (int g = 0; g < 8; g++) begin
      if (reset) begin
        wr_sel[2*g +: 2] <= 2'd0;
      end else if (open_a && engine_a[2:0] == 3'(g)) begin
        wr_sel[2*g +: 2] <= 2'd1;
      end else if (open_b && engine_b[2:0] == 3'(g)) begin
        wr_sel[2*g +: 2] <= 2'd2;
      end else if (open_c && engine_c[2:0] == 3'(g)) begin
        wr_sel[2*g +: 2] <= 2'd3;
      end else begin
        wr_sel[2*g +: 2] <= 2'd0;
      end
    end

  always_ff @(posedge clk_f)
    for (int g = 0; g < 8; g++) begin
      if (engine_a[2:0] == 3'(g))
        wr_addr[7*g +: 7] <= address_a;
      else if (engine_b[2:0] == 3'(g))
        wr_addr[7*g +: 7] <= address_b;
      else
        wr_addr[7*g +: 7] <= address_c;
    end

  // Flags of block b go with its last word. The oldest of them, v(3b-1), is
  // nine words old by then, so the flag line is longer than the sample line.
  always_ff @(posedge clk_f)
    for (int g = 0; g < 8; g++)
      if (reset)
        flag_en[g] <= 1'b0;
      else
        flag_en[g] <= open_c && block_advance && engine_c[2:0] == 3'(g);

  always_ff @(posedge clk_f)
    flag_slot <= slot_index_c;

  assign flag_bits = {older_valid[7], older_valid[8], older_valid[9], older_valid[10]};

endmodule
