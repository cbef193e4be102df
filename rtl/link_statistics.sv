// ----------------------------------------------------------------------------
// link_statistics.sv  Level, low-reliability and burst counters
// ----------------------------------------------------------------------------

module link_statistics (
  input  logic         clk_f,
  input  logic         scan_en,
  input  logic         cfg_reset_req,
  input  logic         dp_reset_req,
  input  logic [1:0]   phase_next,
  input  logic [499:0] pcs_data,
  input  logic         pcs_valid,
  input  logic [2:0]   reliability_threshold,
  input  logic         snapshot_request,
  output logic         snapshot_ready,
  output logic [191:0] snapshot
);

  localparam int COUNTERS = 6;

  logic cfg_reset;
  logic dp_reset;

  // Each unit registers the reset requests itself, beside its own loads.
  // Keep stops synthesis from merging the units' identical copies into one
  // register far from most of them, and keeps every RTL register by name.
  (* keep *)
  always_ff @(posedge clk_f) begin
    cfg_reset <= cfg_reset_req;
    dp_reset  <= dp_reset_req;
  end

  // The phase is registered here from the clock root's next phase, so that
  // the wide quarter select starts from a register beside this unit. Keep
  // stops synthesis from merging it with the root's identical register.
  logic [1:0] phase;

  (* keep *)
  always_ff @(posedge clk_f)
    phase <= phase_next;

  // ----------------------------------------------------------------------------
  // Snapshot request
  // ----------------------------------------------------------------------------

  // The request is sampled once per PCS word. A request raised at clk_q edge
  // m marks the word loaded at m + 8, so that the snapshot holds every word
  // loaded up to m + 4 and the next count starts with the marked word.
  logic word_start;
  logic request_sample;
  logic request_aged;
  logic request_served;
  logic mark;
  logic quarter_mark;
  logic increment_mark;

  assign word_start = phase == 2'd0;
  assign mark       = word_start && request_aged && !request_served;

  // A datapath reset clears the counters and the valid pipeline only while
  // no sampled request waits for its snapshot. A request sampled before the
  // reset asserts then still gets every valid word presented before it, and
  // the reset clears the counters once the snapshot is taken. A request
  // accepted at the reset's first edge is sampled one cycle later, so it is
  // answered with the counters as cleared.
  logic request_waiting;
  logic dp_clear;

  assign request_waiting = (request_sample && !request_served) || quarter_mark || increment_mark;
  assign dp_clear        = dp_reset && !request_waiting;

  always_ff @(posedge clk_f)
    if (cfg_reset) begin
      request_sample <= 1'b0;
      request_aged   <= 1'b0;
      request_served <= 1'b0;
    end else if (word_start) begin
      request_sample <= snapshot_request;
      request_aged   <= request_sample;
      request_served <= request_aged;
    end

  // ----------------------------------------------------------------------------
  // Quarter select
  // ----------------------------------------------------------------------------

  // A quarter of the PCS word is taken each clk_f cycle, quarter 0 in the
  // cycle after the word is loaded. The threshold is taken with quarter 0 and
  // serves the whole word.
  logic [124:0] quarter;
  logic [124:0] quarter_next;
  logic         quarter_valid;
  logic [2:0]   threshold;
  logic [2:0]   threshold_now;
  logic [24:0]  low;

  assign quarter_next  = pcs_data[125*phase +: 125];
  assign threshold_now = word_start ? reliability_threshold : threshold;

  always_ff @(posedge clk_f)
    quarter <= quarter_next;

  // The threshold compare is made ahead of the quarter register, so that
  // the count below starts from a register. The compare with the threshold
  // register alone missed clk_f after the clock tree.
  always_ff @(posedge clk_f)
    for (int i = 0; i < 25; i++)
      low[i] <= quarter_next[5*i+2 +: 3] < threshold_now;

  always_ff @(posedge clk_f)
    if (dp_clear)
      quarter_valid <= 1'b0;
    else
      quarter_valid <= pcs_valid;

  always_ff @(posedge clk_f)
    if (cfg_reset)
      quarter_mark <= 1'b0;
    else
      quarter_mark <= mark;

  always_ff @(posedge clk_f)
    if (word_start)
      threshold <= reliability_threshold;

  // ----------------------------------------------------------------------------
  // Quarter counts
  // ----------------------------------------------------------------------------

  logic [24:0] run_start;
  logic        last_low;
  logic [4:0]  quarter_count [COUNTERS];

  assign run_start = low & ~{low[23:0], last_low};

  always_comb begin
    for (int k = 0; k < COUNTERS; k++)
      quarter_count[k] = '0;
    for (int i = 0; i < 25; i++) begin
      for (int d = 0; d < 4; d++)
        quarter_count[d] = quarter_count[d] + 5'(quarter[5*i +: 2] == 2'(d));
      quarter_count[4] = quarter_count[4] + 5'(low[i]);
      quarter_count[5] = quarter_count[5] + 5'(run_start[i]);
    end
  end

  // A run continues across quarters and words, and is broken by an invalid
  // word and by a reset.
  logic [COUNTERS-1:0][4:0] increment;
  logic       increment_valid;

  always_ff @(posedge clk_f)
    if (dp_reset || !quarter_valid)
      last_low <= 1'b0;
    else
      last_low <= low[24];

  always_ff @(posedge clk_f)
    for (int k = 0; k < COUNTERS; k++)
      increment[k] <= quarter_count[k];

  always_ff @(posedge clk_f)
    if (dp_clear)
      increment_valid <= 1'b0;
    else
      increment_valid <= quarter_valid;

  always_ff @(posedge clk_f)
    if (cfg_reset)
      increment_mark <= 1'b0;
    else
      increment_mark <= quarter_mark;

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  // Each counter is split into two 16-bit halves. The carry out of the lower
  // half is registered and added to the upper half one cycle later, because
  // a 32-bit add with saturation does not fit in one clk_f cycle at SS. At
  // the marked quarter the counters are copied to the snapshot, pending carry
  // included, and restart from that quarter's counts.
  // The counter registers are packed arrays. Synthesis treats an unpacked
  // array written in a loop as a memory, widens it and renames its bits,
  // which leaves them without a partner in the comparison with the RTL.
  logic                      counter_clock;
  logic [COUNTERS-1:0][15:0] lower;
  logic [COUNTERS-1:0][15:0] upper;
  logic [COUNTERS-1:0]       carry;
  logic [COUNTERS-1:0]       full;
  logic                      carry_pending;

  always_comb begin
    carry_pending = 1'b0;
    for (int k = 0; k < COUNTERS; k++)
      carry_pending = carry_pending | carry[k];
  end

  clock_gate u_counter_gate (
    .clk         (clk_f),
    .enable      (increment_valid || increment_mark || carry_pending || dp_clear),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  logic [16:0] lower_sum   [COUNTERS];
  logic        upper_top   [COUNTERS];
  logic [31:0] counter_now [COUNTERS];

  always_comb
    for (int k = 0; k < COUNTERS; k++) begin
      lower_sum[k]   = {1'b0, increment_mark ? 16'd0 : lower[k]} + 17'(increment_valid ? increment[k] : 5'd0);
      upper_top[k]   = (upper[k] == 16'hffff) && carry[k];
      counter_now[k] = (full[k] || upper_top[k]) ? '1 : {upper[k] + 16'(carry[k]), lower[k]};
    end

  always_ff @(posedge counter_clock)
    for (int k = 0; k < COUNTERS; k++)
      if (dp_clear) begin
        lower[k] <= '0;
        upper[k] <= '0;
        carry[k] <= 1'b0;
        full[k]  <= 1'b0;
      end else if (increment_mark) begin
        lower[k] <= lower_sum[k][15:0];
        upper[k] <= '0;
        carry[k] <= 1'b0;
        full[k]  <= 1'b0;
      end else begin
        lower[k] <= lower_sum[k][15:0];
        upper[k] <= upper[k] + 16'(carry[k]);
        carry[k] <= lower_sum[k][16];
        full[k]  <= full[k] || upper_top[k];
      end

  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clk         (clk_f),
    .enable      (increment_mark),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock)
    for (int k = 0; k < COUNTERS; k++)
      snapshot[32*k +: 32] <= counter_now[k];

  always_ff @(posedge clk_f)
    if (cfg_reset || !snapshot_request)
      snapshot_ready <= 1'b0;
    else if (increment_mark)
      snapshot_ready <= 1'b1;

endmodule
