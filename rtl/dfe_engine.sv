// ----------------------------------------------------------------------------
// dfe_engine.sv  Soft-decision DFE engine, pass 1 and pass 2
// ----------------------------------------------------------------------------

module dfe_engine (
  input  logic         clk_h,
  input  logic         scan_en,
  input  logic         check_enable,
  input  logic         reset,
  input  logic         launch,
  input  logic         grant,
  input  logic [62:0]  read_data,
  input  logic         newest_set,
  input  logic [192:0] set_0,
  input  logic [192:0] set_1,
  output logic         request,
  output logic [3:0]   request_word,
  output logic         word_ready,
  output logic [1:0]   word_number,
  output logic [124:0] word_symbols
);

  localparam logic [3:0] IDLE = 4'd9;

  // ----------------------------------------------------------------------------
  // Sample word fetch
  // ----------------------------------------------------------------------------

  // A launch comes 20 clk_f before the block starts. The word counter then
  // steps every 9 clk_h, requesting words 1 to 8, and the block starts when
  // it has just reached word 1.
  logic [3:0] fetch_word;
  logic [3:0] fetch_count;
  logic       fetch_step;
  logic       block_start;

  assign fetch_step  = (fetch_word != IDLE) && (fetch_count == 4'd8);
  assign block_start = (fetch_word == 4'd1) && (fetch_count == 4'd0);

  always_ff @(posedge clk_h)
    if (launch || fetch_count == 4'd8)
      fetch_count <= 4'd0;
    else
      fetch_count <= fetch_count + 4'd1;

  always_ff @(posedge clk_h)
    if (reset)
      fetch_word <= IDLE;
    else if (launch)
      fetch_word <= 4'd0;
    else if (fetch_step)
      fetch_word <= fetch_word + 4'd1;

  always_ff @(posedge clk_h)
    if (reset)
      request <= 1'b0;
    else if (launch || (fetch_step && fetch_word != 4'd8))
      request <= 1'b1;
    else if (grant)
      request <= 1'b0;

  assign request_word = fetch_word;

  // ----------------------------------------------------------------------------
  // Sample word buffer
  // ----------------------------------------------------------------------------

  logic        granted;
  logic        next_clock;
  logic        current_clock;
  logic        current_load;
  logic [62:0] next_word;
  logic [62:7] current_word;

  // Read data arrive in the cycle after the address edge, so the next word
  // is taken two edges after the grant.
  always_ff @(posedge clk_h)
    granted <= grant;

  clock_gate u_next_gate (
    .clk         (clk_h),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock)
    next_word <= read_data;

  // Sample 0 of a word goes straight from the next word to the sample
  // register, so the current word keeps samples 1 to 8 only.
  clock_gate u_current_gate (
    .clk         (clk_h),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock)
    current_word <= next_word[62:7];

  // ----------------------------------------------------------------------------
  // Symbol counters
  // ----------------------------------------------------------------------------

  logic [3:0] word_index;
  logic [3:0] sample_index;
  logic       pass1_active;
  logic       word_end;
  logic       keep;

  assign pass1_active = (word_index != IDLE);
  assign word_end     = (sample_index == 4'd8);
  assign current_load = block_start || (pass1_active && word_end && word_index != 4'd8);

  always_ff @(posedge clk_h)
    if (reset)
      word_index <= IDLE;
    else if (block_start)
      word_index <= 4'd0;
    else if (pass1_active && word_end)
      word_index <= word_index + 4'd1;

  always_ff @(posedge clk_h)
    if (block_start || word_end)
      sample_index <= 4'd0;
    else
      sample_index <= sample_index + 4'd1;

  // Pass 2 covers block symbols 5 to 79
  assign keep = pass1_active
             && !(word_index == 4'd0 && sample_index < 4'd5)
             && !(word_index == 4'd8 && word_end);

  // ----------------------------------------------------------------------------
  // Set selection
  // ----------------------------------------------------------------------------

  // Every block takes the newest set at its start. Pass 2 runs two clk_h
  // behind pass 1, so at N = 54 the last pass-2 symbols of a block still use
  // the old set while pass 1 of the next block uses the new one.
  logic           pass1_select;
  logic           pass1_select_delay;
  logic           pass2_select;
  logic [109:0]   pass1_set;
  logic [192:110] pass2_set;

  always_ff @(posedge clk_h)
    if (block_start)
      pass1_select <= newest_set;

  always_ff @(posedge clk_h) begin
    pass1_select_delay <= pass1_select;
    pass2_select       <= pass1_select_delay;
  end

  assign pass1_set = pass1_select ? set_1[109:0] : set_0[109:0];
  assign pass2_set = pass2_select ? set_1[192:110] : set_0[192:110];

  logic signed [8:0] threshold [6];
  logic signed [7:0] post_tap  [7];
  logic signed [7:0] pre_tap   [7];
  logic signed [7:0] centre    [3];
  logic        [2:0] shift;

  for (genvar j = 0; j < 6; j++) begin : g_threshold
    assign threshold[j] = pass1_set[9*j +: 9];
  end

  for (genvar k = 0; k < 7; k++) begin : g_tap
    assign post_tap[k] = pass1_set[54 + 8*k +: 8];
    assign pre_tap[k]  = pass2_set[110 + 8*k +: 8];
  end

  for (genvar k = 0; k < 3; k++) begin : g_centre
    assign centre[k] = pass2_set[166 + 8*k +: 8];
  end

  assign shift = pass2_set[192:190];

  // ----------------------------------------------------------------------------
  // Pass 1
  // ----------------------------------------------------------------------------

  logic signed [6:0] sample;
  logic              first_symbol;
  logic        [2:0] mean_code;
  logic signed [7:0] feedback;
  logic signed [8:0] difference;
  logic        [2:0] mean_next;

  always_ff @(posedge clk_h)
    if (block_start || word_end)
      sample <= next_word[6:0];
    else
      case (sample_index)
        4'd0:    sample <= current_word[13:7];
        4'd1:    sample <= current_word[20:14];
        4'd2:    sample <= current_word[27:21];
        4'd3:    sample <= current_word[34:28];
        4'd4:    sample <= current_word[41:35];
        4'd5:    sample <= current_word[48:42];
        4'd6:    sample <= current_word[55:49];
        default: sample <= current_word[62:56];
      endcase

  always_ff @(posedge clk_h)
    first_symbol <= block_start;

  // Soft loop: mean code, tap select, subtract, six compares, count
  always_comb begin
    case (mean_code)
      3'd0:    feedback = post_tap[0];
      3'd1:    feedback = post_tap[1];
      3'd2:    feedback = post_tap[2];
      3'd3:    feedback = post_tap[3];
      3'd4:    feedback = post_tap[4];
      3'd5:    feedback = post_tap[5];
      default: feedback = post_tap[6];
    endcase
    if (first_symbol)
      feedback = 8'sd0;
  end

  assign difference = {sample[6], sample, 1'b0} - {feedback[7], feedback};

  always_comb begin
    mean_next = 3'd0;
    for (int j = 0; j < 6; j++)
      mean_next = mean_next + {2'b00, difference > threshold[j]};
  end

  always_ff @(posedge clk_h)
    mean_code <= mean_next;

  // ----------------------------------------------------------------------------
  // Pass 2
  // ----------------------------------------------------------------------------

  // Pass 2 of symbol i runs while the mean code holds q(i+1). Its input
  // y2(i) - P[q(i-1)] is the pass-1 difference of two cycles before.
  logic signed [8:0]  difference_delay;
  logic signed [8:0]  difference_aligned;
  logic               keep_delay;
  logic               keep_aligned;
  logic signed [7:0]  pre_feedback;
  logic signed [9:0]  residual;
  logic signed [10:0] gap      [3];
  logic        [9:0]  distance [3];
  logic        [2:0]  above;
  logic        [1:0]  level;
  logic        [9:0]  nearest;
  logic        [9:0]  scaled;
  logic        [2:0]  reliability;

  always_ff @(posedge clk_h) begin
    difference_delay   <= difference;
    difference_aligned <= difference_delay;
    keep_delay         <= keep;
    keep_aligned       <= keep_delay;
  end

  always_comb
    case (mean_code)
      3'd0:    pre_feedback = pre_tap[0];
      3'd1:    pre_feedback = pre_tap[1];
      3'd2:    pre_feedback = pre_tap[2];
      3'd3:    pre_feedback = pre_tap[3];
      3'd4:    pre_feedback = pre_tap[4];
      3'd5:    pre_feedback = pre_tap[5];
      default: pre_feedback = pre_tap[6];
    endcase

  assign residual = {difference_aligned[8], difference_aligned} - {{2{pre_feedback[7]}}, pre_feedback};

  for (genvar k = 0; k < 3; k++) begin : g_gap
    assign gap[k]      = {residual[9], residual} - {{3{centre[k][7]}}, centre[k]};
    assign above[k]    = !gap[k][10] && (gap[k] != 11'sd0);
    assign distance[k] = gap[k][10] ? 10'(-gap[k]) : 10'(gap[k]);
  end

  assign level = {1'b0, above[0]} + {1'b0, above[1]} + {1'b0, above[2]};

  always_comb begin
    nearest = distance[0];
    if (distance[1] < nearest)
      nearest = distance[1];
    if (distance[2] < nearest)
      nearest = distance[2];
  end

  assign scaled      = nearest >> shift;
  assign reliability = (scaled > 10'd7) ? 3'd7 : scaled[2:0];

  // ----------------------------------------------------------------------------
  // Result collector
  // ----------------------------------------------------------------------------

  // Results shift in from the top, so the oldest of 25 ends in bits [4:0].
  // The group takes the word at the edge after the 25th result, while the
  // first result of the next word shifts in.
  logic       collector_clock;
  logic [4:0] result_count;

  clock_gate u_collector_gate (
    .clk         (clk_h),
    .enable      (keep_aligned),
    .test_enable (scan_en),
    .gated_clk   (collector_clock)
  );

  always_ff @(posedge collector_clock)
    word_symbols <= {reliability, level, word_symbols[124:5]};

  always_ff @(posedge clk_h)
    if (reset)
      result_count <= 5'd0;
    else if (keep_aligned)
      result_count <= (result_count == 5'd24) ? 5'd0 : result_count + 5'd1;

  always_ff @(posedge clk_h)
    word_ready <= keep_aligned && (result_count == 5'd24);

  always_ff @(posedge clk_h)
    if (reset)
      word_number <= 2'd0;
    else if (word_ready)
      word_number <= (word_number == 2'd2) ? 2'd0 : word_number + 2'd1;

  // ----------------------------------------------------------------------------
  // Simulation checks
  // ----------------------------------------------------------------------------

  // Tracks whether the next word register holds a word not yet moved on.
  // It feeds only the assertions, so synthesis removes it.
  logic next_full;

  always_ff @(posedge clk_h)
    if (reset)
      next_full <= 1'b0;
    else
      next_full <= granted || (next_full && !current_load);

  always @(posedge clk_h)
    if (check_enable && reset == 1'b0) begin
      if (current_load)
        assert (next_full)
          else $error("dfe_engine: sample word not in the next register in time");
      if (granted && !current_load)
        assert (!next_full)
          else $error("dfe_engine: next register overwritten before use");
    end

endmodule
