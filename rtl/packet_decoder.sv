// ----------------------------------------------------------------------------
// packet_decoder.sv  Configuration channel, registers and set derivation
// ----------------------------------------------------------------------------

module packet_decoder #(
  parameter int ENGINES = 56
) (
  input  logic         clk_q,
  input  logic         scan_en,
  input  logic         cfg_reset_req,
  input  logic [15:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [15:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [192:0] set_data,
  output logic         set_toggle,
  output logic [2:0]   reliability_threshold,
  output logic         snapshot_request,
  input  logic         snapshot_ready,
  input  logic [191:0] snapshot
);

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_APPLY = 4'd3;
  localparam logic [3:0] OP_STATS = 4'd4;

  localparam logic [3:0] ADDR_H1          = 4'd0;
  localparam logic [3:0] ADDR_HM1         = 4'd1;
  localparam logic [3:0] ADDR_LEVEL0      = 4'd2;
  localparam logic [3:0] ADDR_NOISE       = 4'd6;
  localparam logic [3:0] ADDR_RELIABILITY = 4'd7;
  localparam logic [3:0] ADDR_STATUS      = 4'd8;
  localparam logic [3:0] ADDR_ID          = 4'd9;
  localparam logic [3:0] ADDR_ENGINES     = 4'd10;

  localparam logic [15:0] ID_VALUE = 16'hDFE1;

  // Every engine has taken a new set by this many clk_q cycles after the
  // set load, ceil((3N + 8) / 4).
  localparam logic [5:0] HOLDOFF_CLKQ = 6'((3 * ENGINES + 8 + 3) / 4);

  localparam logic [3:0] LAST_STEP    = 4'd15;
  localparam logic [3:0] FIELDS_STEP  = 4'd14;
  localparam logic [3:0] LAST_PRODUCT = 4'd13;
  localparam logic [3:0] LAST_REPLY   = 4'd11;

  // Set derived from the register defaults: T = -72 -56 -8 8 56 72,
  // P = -24 -16 -8 0 8 16 24, Q = -6 -4 -2 0 2 4 6, c = -64 0 64, RS = 2.
  localparam logic [53:0]  DEFAULT_THRESHOLDS = {9'sd72, 9'sd56, 9'sd8, -9'sd8, -9'sd56, -9'sd72};
  localparam logic [111:0] DEFAULT_TAPS       = {8'sd6, 8'sd4, 8'sd2, 8'sd0, -8'sd2, -8'sd4, -8'sd6,
                                                 8'sd24, 8'sd16, 8'sd8, 8'sd0, -8'sd8, -8'sd16, -8'sd24};
  localparam logic [23:0]  DEFAULT_CENTRES    = {8'sd64, 8'sd0, -8'sd64};
  localparam logic [2:0]   DEFAULT_SHIFT      = 3'd2;

  logic reset;

  // Each unit registers the reset requests itself, beside its own loads.
  // Keep stops synthesis from merging the units' identical copies into one
  // register far from most of them, and keeps every RTL register by name.
  (* keep *)
  always_ff @(posedge clk_q)
    reset <= cfg_reset_req;

  // ----------------------------------------------------------------------------
  // Command state
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    READ_REPLY,
    STATS_WAIT,
    REPLY,
    APPLY_WAIT,
    APPLY_RUN
  } command_state_t;

  command_state_t state;
  command_state_t state_next;
  logic [3:0]     command_address;
  logic [3:0]     apply_step;
  logic [3:0]     reply_index;
  logic [5:0]     holdoff_count;
  logic           sticky_error;

  logic       accept;
  logic       taken;
  logic [3:0] opcode;
  logic       apply_pending;

  assign accept        = cfg_in_valid && cfg_in_ready;
  assign taken         = cfg_out_valid && cfg_out_ready;
  assign opcode        = cfg_in_data[15:12];
  assign apply_pending = state == APPLY_WAIT || state == APPLY_RUN || holdoff_count != '0;

  // An apply that arrives while the previous one is still being taken up
  // waits, and starts at the edge where the hold-off ends.
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (accept)
          case (opcode)
            OP_WRITE: state_next = WRITE_DATA;
            OP_READ:  state_next = READ_REPLY;
            OP_APPLY:
              if (holdoff_count > 6'd1)
                state_next = APPLY_WAIT;
              else
                state_next = APPLY_RUN;
            OP_STATS: state_next = STATS_WAIT;
            default:  state_next = IDLE;
          endcase
      WRITE_DATA:
        if (accept)
          state_next = IDLE;
      READ_REPLY:
        state_next = REPLY;
      STATS_WAIT:
        if (snapshot_ready)
          state_next = REPLY;
      REPLY:
        if (taken && reply_index == LAST_REPLY)
          state_next = IDLE;
      APPLY_WAIT:
        if (holdoff_count == 6'd1)
          state_next = APPLY_RUN;
      APPLY_RUN:
        if (apply_step == LAST_STEP)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk_q)
    if (reset)
      state <= IDLE;
    else
      state <= state_next;

  // The handshake outputs also take the sequencer's request, so that they
  // fall at the clk_q edge where the unit reset asserts, one clk_q before
  // the reset acts on the state. No transfer is then taken while the logic
  // behind the port is in reset.
  always_ff @(posedge clk_q)
    if (reset || cfg_reset_req) begin
      cfg_in_ready  <= 1'b0;
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_in_ready  <= state_next == IDLE || state_next == WRITE_DATA;
      cfg_out_valid <= state_next == REPLY;
    end

  always_ff @(posedge clk_q)
    if (reset)
      command_address <= '0;
    else if (state == IDLE && accept)
      command_address <= cfg_in_data[11:8];

  // The step counter rests at its last value, so the table and field loads
  // need no other qualifier.
  always_ff @(posedge clk_q)
    if (reset)
      apply_step <= LAST_STEP;
    else if (state != APPLY_RUN && state_next == APPLY_RUN)
      apply_step <= '0;
    else if (apply_step != LAST_STEP)
      apply_step <= apply_step + 4'd1;

  always_ff @(posedge clk_q)
    if (reset)
      holdoff_count <= '0;
    else if (state == APPLY_RUN && apply_step == LAST_STEP)
      holdoff_count <= HOLDOFF_CLKQ;
    else if (holdoff_count != '0)
      holdoff_count <= holdoff_count - 6'd1;

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  logic [5:0] tap_post;
  logic [5:0] tap_pre;
  logic [6:0] level [4];
  logic [5:0] noise;
  logic [2:0] reliability_shift;
  logic [2:0] reliability_limit;

  logic write_word;
  logic writable;

  assign write_word = state == WRITE_DATA && accept;
  assign writable   = command_address <= ADDR_RELIABILITY;

  logic [7:0] register_clock;

  for (genvar a = 0; a < 8; a++) begin : register_gates
    clock_gate u_register_gate (
      .clk         (clk_q),
      .enable      (reset || (write_word && command_address == 4'(a))),
      .test_enable (scan_en),
      .gated_clk   (register_clock[a])
    );
  end

  always_ff @(posedge register_clock[3'(ADDR_H1)])
    tap_post <= reset ? 6'sd8 : cfg_in_data[5:0];

  always_ff @(posedge register_clock[3'(ADDR_HM1)])
    tap_pre <= reset ? 6'sd2 : cfg_in_data[5:0];

  localparam logic [27:0] LEVEL_DEFAULTS = {7'sd48, 7'sd16, -7'sd16, -7'sd48};

  for (genvar i = 0; i < 4; i++) begin : levels
    logic [6:0] value;

    always_ff @(posedge register_clock[3'(ADDR_LEVEL0) + 3'(i)])
      value <= reset ? LEVEL_DEFAULTS[7*i +: 7] : cfg_in_data[6:0];

    assign level[i] = value;
  end

  always_ff @(posedge register_clock[3'(ADDR_NOISE)])
    noise <= reset ? 6'd8 : cfg_in_data[5:0];

  always_ff @(posedge register_clock[3'(ADDR_RELIABILITY)])
    if (reset) begin
      reliability_shift <= 3'd2;
      reliability_limit <= 3'd2;
    end else begin
      reliability_shift <= cfg_in_data[2:0];
      reliability_limit <= cfg_in_data[6:4];
    end

  assign reliability_threshold = reliability_limit;

  // ----------------------------------------------------------------------------
  // Error flag
  // ----------------------------------------------------------------------------

  // Reading STATUS returns the flag and clears it.
  always_ff @(posedge clk_q)
    if (reset)
      sticky_error <= 1'b0;
    else if (state == IDLE && accept && (opcode == 4'd0 || opcode > OP_STATS))
      sticky_error <= 1'b1;
    else if (write_word && !writable)
      sticky_error <= 1'b1;
    else if (state == READ_REPLY && command_address > ADDR_ENGINES)
      sticky_error <= 1'b1;
    else if (state == READ_REPLY && command_address == ADDR_STATUS)
      sticky_error <= 1'b0;

  // ----------------------------------------------------------------------------
  // Replies
  // ----------------------------------------------------------------------------

  logic [15:0] register_value;
  logic [15:0] stats_word;

  always_comb
    case (command_address)
      ADDR_H1:          register_value = 16'(tap_post);
      ADDR_HM1:         register_value = 16'(tap_pre);
      ADDR_LEVEL0:      register_value = 16'(level[0]);
      ADDR_LEVEL0 + 1:  register_value = 16'(level[1]);
      ADDR_LEVEL0 + 2:  register_value = 16'(level[2]);
      ADDR_LEVEL0 + 3:  register_value = 16'(level[3]);
      ADDR_NOISE:       register_value = 16'(noise);
      ADDR_RELIABILITY: register_value = 16'({reliability_limit, 1'b0, reliability_shift});
      ADDR_STATUS:      register_value = 16'({sticky_error, apply_pending});
      ADDR_ID:          register_value = ID_VALUE;
      ADDR_ENGINES:     register_value = 16'(ENGINES);
      default:          register_value = '0;
    endcase

  // Counter k goes out as words 2k (high half) and 2k + 1 (low half).
  logic [3:0] stats_index;

  assign stats_index = (state == STATS_WAIT) ? 4'd0 : reply_index + 4'd1;
  assign stats_word  = snapshot[32*stats_index[3:1] + (stats_index[0] ? 0 : 16) +: 16];

  // A single reply word is loaded with the last index, so READ and STATS
  // share the reply state.
  logic next_stats_word;

  assign next_stats_word = (state == STATS_WAIT && snapshot_ready)
                        || (state == REPLY && taken && reply_index != LAST_REPLY);

  always_ff @(posedge clk_q)
    if (state == READ_REPLY)
      cfg_out_data <= register_value;
    else if (next_stats_word)
      cfg_out_data <= stats_word;

  always_ff @(posedge clk_q)
    if (reset)
      reply_index <= '0;
    else if (state == READ_REPLY)
      reply_index <= LAST_REPLY;
    else if (next_stats_word)
      reply_index <= stats_index;

  always_ff @(posedge clk_q)
    if (reset)
      snapshot_request <= 1'b0;
    else if (state == IDLE && accept && opcode == OP_STATS)
      snapshot_request <= 1'b1;
    else if (snapshot_ready)
      snapshot_request <= 1'b0;

  // ----------------------------------------------------------------------------
  // Set derivation
  // ----------------------------------------------------------------------------

  // One multiplier forms the tap tables in steps 0 to 13, P[0..6] then
  // Q[0..6], each shifted into the table register. Step 14 loads the
  // thresholds, centres and shift, and the load toggle follows step 15.
  logic [2:0]         mean_index;
  logic signed [5:0]  tap;
  logic signed [7:0]  mean;
  logic signed [7:0]  centre [3];
  logic signed [13:0] product;
  logic signed [9:0]  rounded;
  logic [7:0]         table_entry;

  assign mean_index = (apply_step > 4'd6) ? 3'(apply_step - 4'd7) : apply_step[2:0];
  assign tap        = (apply_step > 4'd6) ? $signed(tap_pre) : $signed(tap_post);

  always_comb
    for (int i = 0; i < 3; i++)
      centre[i] = 8'($signed(level[i])) + 8'($signed(level[i+1]));

  always_comb
    if (mean_index[0])
      mean = centre[mean_index[2:1]];
    else
      mean = 8'($signed(level[mean_index[2:1]])) <<< 1;

  assign product = tap * mean;
  assign rounded = 10'((product + 14'sd16) >>> 5);

  // Only the upper bound can be reached (h = -32, mean = -128 gives 128).
  // The lowest rounded product is -126, so no lower clamp is built.
  assign table_entry = (rounded > 10'sd127) ? 8'sd127 : rounded[7:0];

  logic         table_clock;
  logic         fields_clock;
  logic [111:0] tap_table;
  logic [53:0]  thresholds;
  logic [23:0]  centres;
  logic [2:0]   shift;

  clock_gate u_table_gate (
    .clk         (clk_q),
    .enable      (reset || apply_step <= LAST_PRODUCT),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  clock_gate u_fields_gate (
    .clk         (clk_q),
    .enable      (reset || apply_step == FIELDS_STEP),
    .test_enable (scan_en),
    .gated_clk   (fields_clock)
  );

  always_ff @(posedge table_clock)
    if (reset)
      tap_table <= DEFAULT_TAPS;
    else
      tap_table <= {table_entry, tap_table[111:8]};

  always_ff @(posedge fields_clock)
    if (reset) begin
      thresholds <= DEFAULT_THRESHOLDS;
      centres    <= DEFAULT_CENTRES;
      shift      <= DEFAULT_SHIFT;
    end else begin
      for (int i = 0; i < 3; i++) begin
        thresholds[18*i +: 9]     <= 9'(centre[i]) - 9'(noise);
        thresholds[18*i + 9 +: 9] <= 9'(centre[i]) + 9'(noise);
        centres[8*i +: 8]         <= centre[i];
      end
      shift <= reliability_shift;
    end

  assign set_data = {shift, centres, tap_table, thresholds};

  always_ff @(posedge clk_q)
    if (reset)
      set_toggle <= 1'b0;
    else if (state == APPLY_RUN && apply_step == LAST_STEP)
      set_toggle <= !set_toggle;

endmodule
