// ----------------------------------------------------------------------------
// engine_group.sv  Engine group with sample RAM and shadow sets
// ----------------------------------------------------------------------------

module engine_group #(
  parameter int ENGINES = 56,
  parameter int GROUP   = 0
) (
  input  logic         clk_f,
  input  logic         clk_h,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         cfg_reset_req,
  input  logic         dp_reset_req,
  input  logic [62:0]  win_a,
  input  logic [62:0]  win_b,
  input  logic [62:0]  win_c,
  input  logic [1:0]   wr_sel,
  input  logic [6:0]   wr_addr,
  input  logic         flag_en,
  input  logic [3:0]   flag_slot,
  input  logic [3:0]   flag_bits,
  input  logic [192:0] set_data,
  input  logic         set_toggle,
  output logic [124:0] res_data,
  output logic         res_valid
);

  localparam int MEMBERS    = (ENGINES - GROUP + 7) / 8;
  localparam int SLOTS      = (ENGINES <= 56) ? 2 : 1;
  localparam int FLAG_SLOTS = MEMBERS * SLOTS;

  // Set derived from the reset values of the configuration registers
  // (h1 8/32, h-1 2/32, levels -48 -16 16 48, soft width 8, shift 2)
  localparam logic [53:0]  DEFAULT_THRESHOLD = {9'sd72, 9'sd56, 9'sd8, -9'sd8, -9'sd56, -9'sd72};
  localparam logic [55:0]  DEFAULT_POST_TAP  = {8'sd24, 8'sd16, 8'sd8, 8'sd0, -8'sd8, -8'sd16, -8'sd24};
  localparam logic [55:0]  DEFAULT_PRE_TAP   = {8'sd6, 8'sd4, 8'sd2, 8'sd0, -8'sd2, -8'sd4, -8'sd6};
  localparam logic [23:0]  DEFAULT_CENTRE    = {8'sd64, 8'sd0, -8'sd64};
  localparam logic [2:0]   DEFAULT_SHIFT     = 3'd2;
  localparam logic [192:0] DEFAULT_SET       = {DEFAULT_SHIFT, DEFAULT_CENTRE, DEFAULT_PRE_TAP,
                                                DEFAULT_POST_TAP, DEFAULT_THRESHOLD};

  // ----------------------------------------------------------------------------
  // Reset registers
  // ----------------------------------------------------------------------------

  logic cfg_reset;
  logic dp_reset;

  // Each unit registers the reset requests itself, beside its own loads.
  // Keep stops synthesis from merging the units' identical copies into one
  // register far from most of them, and keeps every RTL register by name.
  (* keep *)
  always_ff @(posedge clk_h) begin
    cfg_reset <= cfg_reset_req;
    dp_reset  <= dp_reset_req;
  end

  // ----------------------------------------------------------------------------
  // Write register
  // ----------------------------------------------------------------------------

  // No reset here, because the writer holds wr_sel at zero through its own.
  logic        write_clock;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [62:0] write_data;

  always_ff @(posedge clk_f)
    write_enable <= (wr_sel != 2'd0);

  clock_gate u_write_gate (
    .clk         (clk_f),
    .enable      (wr_sel != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= wr_addr;
    case (wr_sel)
      2'd1:    write_data <= win_a;
      2'd2:    write_data <= win_b;
      default: write_data <= win_c;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Valid flags
  // ----------------------------------------------------------------------------

  // One entry per engine slot: {v(3b+2), v(3b+1), v(3b), v(3b-1)}. Every
  // entry is written before a result of its block is taken, so none is reset.
  logic [FLAG_SLOTS-1:0][3:0] flags;

  for (genvar s = 0; s < FLAG_SLOTS; s++) begin : g_flags
    always_ff @(posedge clk_f)
      if (flag_en && flag_slot == 4'(s))
        flags[s] <= flag_bits;
  end

  // ----------------------------------------------------------------------------
  // Block start schedule
  // ----------------------------------------------------------------------------

  // Block b is launched 20 clk_f before its start S(b) = 3b + 24 + (b mod 2).
  // Launches fall in two of every three clk_h cycles, and the launch register
  // is set one clk_h ahead of the engine's first request edge.
  logic [1:0]         phase;
  logic [5:0]         next_engine;
  logic [1:0]         slot_count;
  logic               next_slot;
  logic               launch_event;
  logic [MEMBERS-1:0] launch;
  logic               engine_slot [MEMBERS];

  assign launch_event = (phase != 2'd1);

  // The slot alternates through a two-bit Johnson count rather than a
  // register that inverts itself. Synthesis may merge the reset into the
  // inverting feedback, and the gates then never leave an unknown value in a
  // four-state simulation.
  assign next_slot = slot_count[1] ^ slot_count[0];

  always_ff @(posedge clk_h)
    if (dp_reset) begin
      phase       <= 2'd0;
      next_engine <= 6'd0;
      slot_count  <= 2'd0;
    end
    else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (launch_event) begin
        if (next_engine == 6'(ENGINES - 1)) begin
          next_engine <= 6'd0;
          if (SLOTS == 2)
            slot_count <= {slot_count[0], !slot_count[1]};
        end
        else
          next_engine <= next_engine + 6'd1;
      end
    end

  for (genvar l = 0; l < MEMBERS; l++) begin : g_launch
    always_ff @(posedge clk_h)
      launch[l] <= !dp_reset && launch_event && next_engine == 6'(8*l + GROUP);

    if (SLOTS == 2) begin : g_slot
      always_ff @(posedge clk_h)
        if (launch_event && next_engine == 6'(8*l + GROUP))
          engine_slot[l] <= next_slot;
    end
    else begin : g_single
      assign engine_slot[l] = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Read scheduler
  // ----------------------------------------------------------------------------

  // Round robin: the lowest request above the last grant wins, else the
  // lowest request. Each engine has at most one request open, so none waits
  // more than MEMBERS - 1 clk_h.
  logic [MEMBERS-1:0] request;
  logic [MEMBERS-1:0] grant;
  logic [MEMBERS-1:0] priority_mask;
  logic [MEMBERS-1:0] masked;
  logic [MEMBERS-1:0] after_grant;
  logic [3:0]         request_word [MEMBERS];
  logic [6:0]         word_address [MEMBERS];
  logic               read_enable;
  logic [6:0]         read_address;
  logic [62:0]        read_data;

  function automatic logic [MEMBERS-1:0] lowest(input logic [MEMBERS-1:0] bits);
    lowest = '0;
    for (int l = MEMBERS - 1; l >= 0; l--)
      if (bits[l])
        lowest = MEMBERS'(1) << l;
  endfunction

  assign masked = request & priority_mask;
  assign grant  = (masked != '0) ? lowest(masked) : lowest(request);

  always_comb begin
    after_grant = '0;
    for (int l = 1; l < MEMBERS; l++)
      after_grant[l] = after_grant[l-1] || grant[l-1];
  end

  always_ff @(posedge clk_h)
    if (dp_reset)
      priority_mask <= '1;
    else if (request != '0)
      priority_mask <= after_grant;

  for (genvar l = 0; l < MEMBERS; l++) begin : g_address
    assign word_address[l] = 7'(9*SLOTS*l) + (engine_slot[l] ? 7'd9 : 7'd0) + 7'(request_word[l]);
  end

  assign read_enable = (request != '0);

  always_comb begin
    read_address = '0;
    for (int l = 0; l < MEMBERS; l++)
      if (grant[l])
        read_address = read_address | word_address[l];
  end

  // Shift leaves the RAM controls and the schedule registers arbitrary, as
  // power-up does, so the schedule checks of the group, its RAM and its
  // engines start only at a datapath reset in functional mode. test_mode
  // also gates the enable directly, because the register sees its clear only
  // at the first shift edge. Both feed only the assertions, so synthesis
  // removes them.
  logic check_armed = 1'b0;
  logic check_enable;

  always_ff @(posedge clk_h)
    if (test_mode)
      check_armed <= 1'b0;
    else if (dp_reset)
      check_armed <= 1'b1;

  assign check_enable = check_armed && !test_mode;

  sample_ram u_sample_ram (
    .clk_f         (clk_f),
    .clk_h         (clk_h),
    .check_enable  (check_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ----------------------------------------------------------------------------
  // Shadow sets
  // ----------------------------------------------------------------------------

  // A new set is written into the spare one at the clk_h edge after the
  // toggle changes, and becomes the newest there. Only cfg_reset clears the
  // sets, so an apply during dp_rst_n is kept.
  logic         toggle_seen;
  logic         set_load;
  logic         newest_set;
  logic         set_0_clock;
  logic         set_1_clock;
  logic [192:0] set_0;
  logic [192:0] set_1;

  // Keep holds one copy of the toggle register in each group, as for the
  // reset registers above.
  (* keep *)
  always_ff @(posedge clk_h)
    toggle_seen <= set_toggle;

  assign set_load = (set_toggle != toggle_seen);

  always_ff @(posedge clk_h)
    if (cfg_reset)
      newest_set <= 1'b0;
    else if (set_load)
      newest_set <= !newest_set;

  clock_gate u_set_0_gate (
    .clk         (clk_h),
    .enable      (cfg_reset || (set_load && newest_set)),
    .test_enable (scan_en),
    .gated_clk   (set_0_clock)
  );

  clock_gate u_set_1_gate (
    .clk         (clk_h),
    .enable      (cfg_reset || (set_load && !newest_set)),
    .test_enable (scan_en),
    .gated_clk   (set_1_clock)
  );

  always_ff @(posedge set_0_clock)
    set_0 <= cfg_reset ? DEFAULT_SET : set_data;

  always_ff @(posedge set_1_clock)
    set_1 <= cfg_reset ? DEFAULT_SET : set_data;

  // ----------------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------------

  logic [MEMBERS-1:0] word_ready;
  logic [1:0]         word_number  [MEMBERS];
  logic [124:0]       word_symbols [MEMBERS];

  for (genvar l = 0; l < MEMBERS; l++) begin : g_engine
    dfe_engine u_engine (
      .clk_h        (clk_h),
      .scan_en      (scan_en),
      .check_enable (check_enable),
      .reset        (dp_reset),
      .launch       (launch[l]),
      .grant        (grant[l]),
      .read_data    (read_data),
      .newest_set   (newest_set),
      .set_0        (set_0),
      .set_1        (set_1),
      .request      (request[l]),
      .request_word (request_word[l]),
      .word_ready   (word_ready[l]),
      .word_number  (word_number[l]),
      .word_symbols (word_symbols[l])
    );
  end

  // ----------------------------------------------------------------------------
  // Result register
  // ----------------------------------------------------------------------------

  // The flags of a block are copied at its first result word, because with
  // one slot per engine the next block's flags can arrive before its last.
  logic [MEMBERS-1:0][3:0] block_flags;
  logic [MEMBERS-1:0][1:0] later_valid;
  logic [MEMBERS-1:0]      word_valid;
  logic                    any_ready;
  logic                    result_clock;
  logic [124:0]            selected_symbols;
  logic                    selected_valid;

  for (genvar l = 0; l < MEMBERS; l++) begin : g_valid
    assign block_flags[l] = engine_slot[l] ? flags[SLOTS*l + SLOTS - 1] : flags[SLOTS*l];

    always_ff @(posedge clk_h)
      if (word_ready[l] && word_number[l] == 2'd0)
        later_valid[l] <= {block_flags[l][3] && block_flags[l][2],
                           block_flags[l][2] && block_flags[l][1]};

    assign word_valid[l] = (word_number[l] == 2'd0) ? block_flags[l][1] && block_flags[l][0] :
                           (word_number[l] == 2'd1) ? later_valid[l][0] :
                                                      later_valid[l][1];
  end

  assign any_ready = (word_ready != '0);

  always_comb begin
    selected_symbols = '0;
    for (int l = 0; l < MEMBERS; l++)
      if (word_ready[l])
        selected_symbols = selected_symbols | word_symbols[l];
  end

  assign selected_valid = ((word_ready & word_valid) != '0);

  clock_gate u_result_gate (
    .clk         (clk_h),
    .enable      (any_ready),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock)
    res_data <= selected_symbols;

  always_ff @(posedge clk_h)
    if (dp_reset)
      res_valid <= 1'b0;
    else if (any_ready)
      res_valid <= selected_valid;

  // ----------------------------------------------------------------------------
  // Simulation checks
  // ----------------------------------------------------------------------------

  // Unknown ready bits before the first reset are not reported
  always @(posedge clk_h)
    if (check_enable && dp_reset == 1'b0)
      assert (((word_ready & (word_ready - MEMBERS'(1))) != '0) !== 1'b1)
        else $error("engine_group %0d: two result words at one edge", GROUP);

endmodule
