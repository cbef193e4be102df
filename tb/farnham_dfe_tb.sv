// ----------------------------------------------------------------------------
// farnham_dfe_tb.sv  Self-checking top-level testbench of farnham_dfe
// ----------------------------------------------------------------------------

module farnham_dfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and fixed timing
  // --------------------------------------------------------------------------
  localparam int FFE_LINES       = 65536;
  localparam int PCS_LINES       = 16384;
  localparam int SEGMENT_LINES   = 256;
  localparam int EVENT_LINES     = 8192;
  localparam int RESPONSE_LINES  = 4096;

  localparam longint FIRST_PCS_EDGE  = 196;
  localparam longint RESET_HOLD      = 16;
  localparam longint RESTART_HOLD    = 16;
  localparam longint POWERUP_LOW     = 64;
  localparam longint CFG_TIMEOUT     = 2000;
  localparam longint FIRST_CFG_EDGE  = 8;

  // Scan shift (Specification, section 8.4): the event that starts it, the
  // test_clk period, and the cycles of rst_n low that follow a shift, from
  // its own cycle, as at power-up (model: SHIFT_RESET_LOW).
  localparam int     KIND_SHIFT      = 9;
  localparam real    TEST_CLK_NS     = 10.0;
  localparam longint SHIFT_RESET_LOW = POWERUP_LOW;

  localparam int KIND_CFG_IN     = 1;
  localparam int KIND_RST        = 2;
  localparam int KIND_DP_RST     = 3;
  localparam int KIND_BOTH_RST   = 4;
  localparam int KIND_HOLD_READY = 5;
  localparam int KIND_CFG_OUT    = 6;
  localparam int KIND_FFE_GAP    = 7;
  localparam int KIND_END        = 8;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         clk_f;
  logic         rst_n;
  logic         dp_rst_n;
  logic [174:0] ffe_data;
  logic         ffe_valid;
  logic [499:0] pcs_data;
  logic         pcs_valid;
  logic         clk_q_out;
  logic [15:0]  cfg_in_data;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [15:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  farnham_dfe dut (
    .clk_f         (clk_f),
    .rst_n         (rst_n),
    .dp_rst_n      (dp_rst_n),
    .ffe_data      (ffe_data),
    .ffe_valid     (ffe_valid),
    .pcs_data      (pcs_data),
    .pcs_valid     (pcs_valid),
    .clk_q_out     (clk_q_out),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string test_name;
  string cases_dir;
  real   period_ns;
  int    seed;
  int    max_errors;
  int    max_cycles;
  int    verbose;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  // Widths are rounded up to whole hex digits and the files are read right
  // aligned, so a line with or without its leading zero digit reads the same.
  logic [179:0] ffe_mem      [FFE_LINES];
  logic [507:0] pcs_mem      [PCS_LINES];
  logic [63:0]  segment_mem  [SEGMENT_LINES];
  logic [63:0]  event_mem    [EVENT_LINES];
  logic [15:0]  response_mem [RESPONSE_LINES];

  int segment_count;
  int event_count;
  int response_count;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  // Edge times are recorded by the generator itself, before the edge, so that
  // every monitor in the same time step already sees the new value.
  realtime rise_time;
  realtime period_time;
  realtime clk_q_rise;
  realtime clk_q_fall;
  int      high_ps;
  int      low_ps;
  bit      clk_f_held = 1'b0;

  // clk_f_held stops clk_f low for a scan shift. The clock resumes with a
  // full low phase after its release.
  task automatic run_clock();
    forever begin
      #(low_ps / 1000.0);
      if (clk_f_held) begin
        wait (!clk_f_held);
        #(low_ps / 1000.0);
      end
      rise_time = $realtime;
      clk_f = 1'b1;
      #(high_ps / 1000.0);
      clk_f = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sequencer model
  // --------------------------------------------------------------------------
  typedef enum int {
    SEQ_POWERUP,
    SEQ_RUNNING,
    SEQ_HOLDING,
    SEQ_STOPPED,
    SEQ_RESTARTED
  } sequencer_state_t;

  sequencer_state_t sequencer;
  int     phase;
  bit     locked = 1'b0;
  bit     capture_rst;
  bit     capture_dp;
  bit     cfg_episode;
  longint assert_edge;
  longint restart_edge;
  longint release_edge;
  longint powerup_restart;
  longint stop_check_from;
  longint judge_from;

  // Port levels of the last cycles: index 1 is cycle c-1, as seen in cycle c.
  bit rst_low_history [1:6];
  bit dp_low_history  [1:6];

  // Forced-low windows of pcs_valid and of the configuration handshake
  longint pcs_quiet_from;
  longint pcs_quiet_until;
  longint cfg_quiet_from;
  longint cfg_quiet_until;
  longint ready_from;

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------
  int     segment;
  longint segment_release  [SEGMENT_LINES];
  longint segment_assert   [SEGMENT_LINES];
  int     words_checked    [SEGMENT_LINES];
  int     workload_valid;
  int     workload_words;

  function automatic int segment_first_ffe(input int s);
    return int'(segment_mem[s][63:48]);
  endfunction

  function automatic int segment_ffe_count(input int s);
    return int'(segment_mem[s][47:32]);
  endfunction

  function automatic int segment_first_pcs(input int s);
    return int'(segment_mem[s][31:16]);
  endfunction

  function automatic int segment_pcs_count(input int s);
    return int'(segment_mem[s][15:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus state
  // --------------------------------------------------------------------------
  int     event_index;
  longint rst_low_until;
  longint dp_low_until;
  longint ready_low_until;
  int     shift_cycles;
  int     shifts_done;

  logic [15:0] cfg_queue [$];
  bit          presenting;
  logic [15:0] presented_word;
  longint      presented_since;
  int          response_index;

  // --------------------------------------------------------------------------
  // Output samples of the previous cycle
  // --------------------------------------------------------------------------
  bit           sampled_once;
  logic         last_pcs_valid;
  logic [499:0] last_pcs_data;
  logic         last_cfg_in_ready;
  logic         last_cfg_out_valid;
  logic [15:0]  last_cfg_out_data;
  logic         last_cfg_in_valid;
  logic         last_cfg_out_ready;

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  int  errors = 0;
  bit  finished = 1'b0;
  longint cycle;

  function automatic string where_now();
    if (segment < 0 || segment_release[segment] > cycle) begin
      return $sformatf("[%s cycle %0d]", test_name, cycle);
    end
    return $sformatf("[%s cycle %0d, segment %0d n=%0d]", test_name, cycle, segment,
                     cycle - segment_release[segment]);
  endfunction

  task automatic fail(input string reason);
    if (!finished) begin
      errors++;
      $display("BENCH FAIL %s %s", where_now(), reason);
      if (errors >= max_errors) begin
        finished = 1'b1;
        $finish;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [174:0] random_ffe_data();
    logic [191:0] bits;
    for (int i = 0; i < 6; i++) begin
      bits[32*i +: 32] = $urandom;
    end
    return bits[174:0];
  endfunction

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit pcs_quiet(input longint c);
    return c >= pcs_quiet_from && c < pcs_quiet_until;
  endfunction

  function automatic bit cfg_quiet(input longint c);
    return c >= cfg_quiet_from && c < cfg_quiet_until;
  endfunction

  // --------------------------------------------------------------------------
  // Vector loading
  // --------------------------------------------------------------------------
  task automatic load_vectors();
    string folder;
    string names [4];
    bit    found_end;

    folder = {cases_dir, "/", test_name};
    names[0] = "ffe.hex";
    names[1] = "pcs.hex";
    names[2] = "segments.hex";
    names[3] = "events.hex";
    foreach (names[i]) begin
      if (!file_present({folder, "/", names[i]})) begin
        fail($sformatf("vector file %s/%s is missing", folder, names[i]));
        finished = 1'b1;
        $finish;
        return;
      end
    end

    foreach (ffe_mem[i]) ffe_mem[i] = '0;
    foreach (pcs_mem[i]) pcs_mem[i] = '0;
    foreach (segment_mem[i]) segment_mem[i] = '1;
    foreach (event_mem[i]) event_mem[i] = '1;

    $readmemh({folder, "/ffe.hex"}, ffe_mem);
    $readmemh({folder, "/pcs.hex"}, pcs_mem);
    $readmemh({folder, "/segments.hex"}, segment_mem);
    $readmemh({folder, "/events.hex"}, event_mem);

    segment_count = 0;
    while (segment_count < SEGMENT_LINES && segment_mem[segment_count] != '1) begin
      segment_count++;
    end

    event_count = 0;
    response_count = 0;
    found_end = 1'b0;
    while (event_count < EVENT_LINES && event_mem[event_count] != '1 && !found_end) begin
      if (int'(event_mem[event_count][55:48]) == KIND_CFG_OUT && response_count < RESPONSE_LINES) begin
        response_mem[response_count] = event_mem[event_count][15:0];
        response_count++;
      end
      found_end = int'(event_mem[event_count][55:48]) == KIND_END;
      event_count++;
    end

    if (segment_count == 0) begin
      fail("segments.hex holds no segment");
    end
    if (!found_end) begin
      fail("events.hex has no end-of-run event");
    end
    for (int s = 0; s < segment_count; s++) begin
      if (segment_first_ffe(s) + segment_ffe_count(s) > FFE_LINES
          || segment_first_pcs(s) + segment_pcs_count(s) > PCS_LINES) begin
        fail($sformatf("segment %0d reaches past the bench's vector memories", s));
      end
    end
    $display("bench: %s, %0d segments, %0d events, %0d response words, clk_f %0d ps",
             folder, segment_count, event_count, response_count, high_ps + low_ps);
  endtask

  // --------------------------------------------------------------------------
  // Reset sequencer model, one clk_f edge
  // --------------------------------------------------------------------------
  // Advances the model over edge c, using the port levels of earlier cycles.
  // A request is visible in the synchronizer two cycles after the port moved.
  task automatic advance_sequencer(input longint c);
    bit rst_visible_1;
    bit dp_visible_1;
    bit rst_visible_2;
    bit dp_visible_2;
    bit release_now;

    rst_visible_1 = rst_low_history[3];
    dp_visible_1  = dp_low_history[3];
    rst_visible_2 = rst_low_history[4];
    dp_visible_2  = dp_low_history[4];
    release_now   = 1'b0;

    case (sequencer)
      SEQ_POWERUP: begin
        if (c == powerup_restart) begin
          phase          = 0;
          locked         = 1'b1;
          restart_edge   = c;
          release_edge   = c + RESTART_HOLD;
          cfg_episode    = 1'b1;
          pcs_quiet_from = c + 4;
          cfg_quiet_from = c + 4;
          judge_from     = c + 4;
          sequencer      = SEQ_RESTARTED;
        end
      end

      SEQ_RUNNING: begin
        phase = (phase + 1) % 4;
        capture_rst |= rst_visible_1;
        capture_dp  |= dp_visible_1;
        if (phase == 3 && (capture_rst || capture_dp)) begin
          assert_edge     = c + 1;
          cfg_episode     = capture_rst;
          pcs_quiet_from  = assert_edge;
          pcs_quiet_until = 64'h7fff_ffff_ffff_ffff;
          if (cfg_episode) begin
            cfg_quiet_from  = assert_edge;
            cfg_quiet_until = 64'h7fff_ffff_ffff_ffff;
            ready_from      = 64'h7fff_ffff_ffff_ffff;
          end
          segment_assert[segment] = assert_edge;
          sequencer = SEQ_HOLDING;
          if (verbose > 0) begin
            $display("bench: %s reset of segment %0d asserts at n=%0d",
                     cfg_episode ? "full" : "datapath", segment,
                     assert_edge - segment_release[segment]);
          end
        end
      end

      SEQ_HOLDING: begin
        phase = (phase + 1) % 4;
        if (rst_visible_1 && !cfg_episode) begin
          fail("vectors: rst_n falls during a datapath reset, which the stated rules do not cover");
        end
        if (c == assert_edge + RESET_HOLD - 1) begin
          if (rst_visible_1) begin
            sequencer = SEQ_STOPPED;
          end
        end else if (c >= assert_edge + RESET_HOLD) begin
          if (rst_visible_1) begin
            fail("vectors: rst_n low again after the stop decision, which the stated rules do not cover");
          end
          if (phase == 0 && !rst_visible_2 && !dp_visible_2) begin
            release_now = 1'b1;
          end
        end
      end

      SEQ_STOPPED: begin
        if (!rst_visible_1) begin
          phase        = 0;
          restart_edge = c;
          release_edge = c + RESTART_HOLD;
          sequencer    = SEQ_RESTARTED;
        end
      end

      SEQ_RESTARTED: begin
        if (c != restart_edge) begin
          phase = (phase + 1) % 4;
        end
        if (c > restart_edge && rst_visible_1) begin
          fail("vectors: rst_n low again before the release, which the stated rules do not cover");
        end
        if (c == release_edge) begin
          if (rst_visible_2 || dp_visible_2) begin
            fail("vectors: a reset request is still visible at the release after a restart");
          end
          release_now = 1'b1;
        end
      end

      default: ;
    endcase

    if (release_now) begin
      segment++;
      if (segment >= segment_count) begin
        fail($sformatf("release number %0d, but the vectors hold only %0d segments",
                       segment + 1, segment_count));
        segment = segment_count - 1;
      end
      segment_release[segment] = c;
      segment_assert[segment]  = 64'h7fff_ffff_ffff_ffff;
      pcs_quiet_until          = c + FIRST_PCS_EDGE;
      if (cfg_episode) begin
        cfg_quiet_until = c + 4;
        ready_from      = c + FIRST_CFG_EDGE;
      end
      capture_rst = 1'b0;
      capture_dp  = 1'b0;
      cfg_episode = 1'b0;
      sequencer   = SEQ_RUNNING;
      if (verbose > 0) begin
        $display("bench: segment %0d released at cycle %0d", segment, c);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Output checks, one cycle
  // --------------------------------------------------------------------------
  task automatic check_outputs(input longint c);
    logic         now_clk_q_out;
    logic         now_pcs_valid;
    logic [499:0] now_pcs_data;
    logic         now_cfg_in_ready;
    logic         now_cfg_out_valid;
    logic [15:0]  now_cfg_out_data;
    bit           clk_q_edge;
    longint       n;
    int           k;
    int           line;
    logic         expected_valid;
    logic [499:0] expected_data;

    now_clk_q_out     = clk_q_out;
    now_pcs_valid     = pcs_valid;
    now_pcs_data      = pcs_data;
    now_cfg_in_ready  = cfg_in_ready;
    now_cfg_out_valid = cfg_out_valid;
    now_cfg_out_data  = cfg_out_data;

    // Stop at power-up and after a scan shift, both with rst_n held long
    if (!locked) begin
      if (c >= stop_check_from && c < powerup_restart && now_clk_q_out !== 1'b0) begin
        fail(shifts_done == 0 ? "clk_q_out is not stopped low while rst_n is held low at power-up"
                              : "clk_q_out is not stopped low while rst_n is held low after scan shift");
      end
    end

    if (locked) begin
      clk_q_edge = phase == 0;

      // Forwarded clock
      if (now_clk_q_out !== (phase < 2)) begin
        fail($sformatf("clk_q_out is %b, expected %b (divider phase %0d%s)", now_clk_q_out,
                       phase < 2, phase, sequencer == SEQ_STOPPED ? ", stopped" : ""));
      end

      // Changes only at clk_q edges
      if (sampled_once && !clk_q_edge) begin
        if (now_pcs_valid !== last_pcs_valid) begin
          fail("pcs_valid changes at a clk_f edge that is not a clk_q edge");
        end
        if (now_pcs_data !== last_pcs_data) begin
          fail("pcs_data changes at a clk_f edge that is not a clk_q edge");
        end
        if (now_cfg_in_ready !== last_cfg_in_ready) begin
          fail("cfg_in_ready changes at a clk_f edge that is not a clk_q edge");
        end
        if (now_cfg_out_valid !== last_cfg_out_valid) begin
          fail("cfg_out_valid changes at a clk_f edge that is not a clk_q edge");
        end
        if (now_cfg_out_data !== last_cfg_out_data) begin
          fail("cfg_out_data changes at a clk_f edge that is not a clk_q edge");
        end
      end

      // Ports held low in reset and during the fill
      if (pcs_quiet(c) && now_pcs_valid !== 1'b0) begin
        fail($sformatf("pcs_valid high while the datapath is in reset or filling (cycle %0d of %0d..%0d)",
                       c, pcs_quiet_from, pcs_quiet_until - 1));
      end
      if (cfg_quiet(c) && now_cfg_in_ready !== 1'b0) begin
        fail("cfg_in_ready high while the configuration channel is in reset");
      end
      if (cfg_quiet(c) && now_cfg_out_valid !== 1'b0) begin
        fail("cfg_out_valid high while the configuration channel is in reset");
      end

      if (sampled_once && clk_q_edge) begin

        // Response channel
        if (last_cfg_out_valid === 1'b1 && last_cfg_out_ready === 1'b1) begin
          if (response_index >= response_count) begin
            fail($sformatf("unexpected cfg_out word %04h", last_cfg_out_data));
          end else if (last_cfg_out_data !== response_mem[response_index]) begin
            fail($sformatf("cfg_out word %0d is %04h, expected %04h", response_index,
                           last_cfg_out_data, response_mem[response_index]));
          end else if (verbose > 0) begin
            $display("bench: cfg_out word %0d %04h at cycle %0d", response_index,
                     last_cfg_out_data, c);
          end
          response_index++;
        end else if (last_cfg_out_valid === 1'b1 && !cfg_quiet(c)) begin
          if (now_cfg_out_valid !== 1'b1) begin
            fail("cfg_out_valid dropped before the word was taken");
          end else if (now_cfg_out_data !== last_cfg_out_data) begin
            fail("cfg_out_data changed while waiting for cfg_out_ready");
          end
        end

        // Command channel
        // The vectors space commands so that the decoder is idle, so each
        // word must be taken at the first clk_q edge that may accept it.
        if (presenting && last_cfg_in_valid === 1'b1 && last_cfg_in_ready !== 1'b1
            && c > presented_since && c >= ready_from) begin
          fail($sformatf("cfg_in_ready low at n=%0d, the first edge that may take word %04h presented at n=%0d",
                         c - segment_release[segment], presented_word,
                         presented_since - segment_release[segment]));
        end
        if (presenting && last_cfg_in_valid === 1'b1 && last_cfg_in_ready === 1'b1) begin
          presenting = 1'b0;
          if (verbose > 0) begin
            $display("bench: cfg_in word %04h taken at n=%0d of segment %0d (presented at n=%0d)",
                     presented_word, c - segment_release[segment], segment,
                     presented_since - segment_release[segment]);
          end
        end

        // PCS words
        if (segment >= 0 && segment_release[segment] <= c) begin
          n = c - segment_release[segment];
          if (n >= FIRST_PCS_EDGE) begin
            k = int'((n - FIRST_PCS_EDGE) / 4);
            if (k < segment_pcs_count(segment)) begin
              if (c > segment_assert[segment]) begin
                fail($sformatf("vectors: PCS word %0d of segment %0d falls after the reset at n=%0d",
                               k, segment, segment_assert[segment] - segment_release[segment]));
              end
              line = segment_first_pcs(segment) + k;
              expected_valid = pcs_mem[line][500];
              expected_data  = pcs_mem[line][499:0];
              if (now_pcs_valid !== expected_valid) begin
                fail($sformatf("segment %0d PCS word %0d at n=%0d: pcs_valid %b, expected %b",
                               segment, k, n, now_pcs_valid, expected_valid));
              end else if (expected_valid && now_pcs_data !== expected_data) begin
                for (int i = 0; i < 100; i++) begin
                  if (now_pcs_data[5*i +: 5] !== expected_data[5*i +: 5]) begin
                    fail($sformatf("segment %0d PCS word %0d at n=%0d: symbol %0d is %02h, expected %02h (level %0d reliability %0d)",
                                   segment, k, n, i, now_pcs_data[5*i +: 5], expected_data[5*i +: 5],
                                   expected_data[5*i +: 2], expected_data[5*i+2 +: 3]));
                    break;
                  end
                end
              end
              words_checked[segment]++;
              if (segment == 0 && k >= 1) begin
                workload_words++;
                workload_valid += int'(now_pcs_valid);
              end
            end
          end
        end
      end
    end

    last_pcs_valid     = now_pcs_valid;
    last_pcs_data      = now_pcs_data;
    last_cfg_in_ready  = now_cfg_in_ready;
    last_cfg_out_valid = now_cfg_out_valid;
    last_cfg_out_data  = now_cfg_out_data;
    sampled_once       = locked && c >= judge_from;
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  task automatic end_run(input longint c);
    real rate;
    int  total_words;

    if (segment != segment_count - 1) begin
      fail($sformatf("run ends in segment %0d, the vectors hold %0d segments", segment, segment_count));
    end
    for (int s = 0; s < segment_count; s++) begin
      if (words_checked[s] != segment_pcs_count(s)) begin
        fail($sformatf("segment %0d: %0d of %0d PCS words seen", s, words_checked[s],
                       segment_pcs_count(s)));
      end
    end
    if (response_index != response_count) begin
      fail($sformatf("%0d of %0d cfg_out words received", response_index, response_count));
    end
    if (presenting || cfg_queue.size() != 0) begin
      fail("cfg_in words still waiting at the end of the run");
    end
    if (sequencer != SEQ_RUNNING) begin
      fail("run ends inside a reset");
    end

    if (test_name == "workload" && errors == 0) begin
      if (workload_words == 0) begin
        fail("no steady window for the throughput figure");
      end else begin
        rate = 100.0 * workload_valid / (4.0 * workload_words);
        $display("FIGURE symbols_per_clk_f %0.3f", rate);
      end
    end

    if (errors == 0 && !finished) begin
      total_words = 0;
      for (int s = 0; s < segment_count; s++) begin
        total_words += words_checked[s];
      end
      $display("bench: %0d segments, %0d PCS words, %0d cfg_out words, %0d clk_f cycles",
               segment_count, total_words, response_index, c);
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Events of the vectors, one cycle
  // --------------------------------------------------------------------------
  task automatic apply_events(input longint c);
    logic [63:0] entry;
    int          event_segment;
    int          kind;
    longint      at;
    longint      argument;

    while (event_index < event_count) begin
      entry         = event_mem[event_index];
      event_segment = int'(entry[63:56]);
      kind          = int'(entry[55:48]);
      at            = longint'(entry[47:24]);
      argument      = longint'(entry[23:0]);
      if (event_segment > segment || segment < 0) begin
        break;
      end
      if (segment_release[event_segment] + at > c) begin
        break;
      end
      if (segment_release[event_segment] + at < c) begin
        fail($sformatf("vectors: event %0d (kind %0d, segment %0d, n=%0d) is out of order and comes late",
                       event_index, kind, event_segment, at));
      end

      case (kind)
        KIND_CFG_IN: begin
          cfg_queue.push_back(entry[15:0]);
        end
        KIND_RST: begin
          rst_low_until = c + argument;
        end
        KIND_DP_RST: begin
          dp_low_until = c + argument;
        end
        KIND_BOTH_RST: begin
          rst_low_until = c + argument;
          dp_low_until  = c + argument;
        end
        KIND_HOLD_READY: begin
          ready_low_until = c + argument;
        end
        KIND_CFG_OUT: ;
        KIND_FFE_GAP: ;
        KIND_SHIFT: begin
          shift_cycles = int'(argument);
        end
        KIND_END: begin
          if (event_segment != segment_count - 1) begin
            fail("vectors: end-of-run event outside the last segment");
          end
          end_run(c);
        end
        default: begin
          fail($sformatf("vectors: unknown event kind %0d", kind));
        end
      endcase
      event_index++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Port drive, one cycle
  // --------------------------------------------------------------------------
  task automatic drive_inputs(input longint c);
    longint t;
    int     line;

    rst_n    = !(c < rst_low_until);
    dp_rst_n = !(c < dp_low_until);

    // FFE word t of the current segment, else random
    ffe_data  = random_ffe_data();
    ffe_valid = 1'($urandom);
    if (segment >= 0) begin
      t = c - segment_release[segment];
      if (t >= 0 && t < longint'(segment_ffe_count(segment))) begin
        line      = segment_first_ffe(segment) + int'(t);
        ffe_data  = ffe_mem[line][174:0];
        ffe_valid = ffe_mem[line][175];
      end
    end

    // Command channel
    if (!presenting && cfg_queue.size() != 0) begin
      presented_word  = cfg_queue.pop_front();
      presented_since = c;
      presenting      = 1'b1;
    end
    if (presenting) begin
      if (c - presented_since > CFG_TIMEOUT) begin
        fail($sformatf("cfg_in word %04h not taken within %0d clk_f", presented_word, CFG_TIMEOUT));
        presenting = 1'b0;
      end
    end
    cfg_in_valid = presenting;
    cfg_in_data  = presenting ? presented_word : 16'($urandom);

    // Response channel: ready is random while nothing is offered
    if (c < ready_low_until) begin
      cfg_out_ready = 1'b0;
    end else if (cfg_out_valid === 1'b1) begin
      cfg_out_ready = 1'b1;
    end else begin
      cfg_out_ready = 1'($urandom);
    end

    last_cfg_in_valid  = cfg_in_valid;
    last_cfg_out_ready = cfg_out_ready;
  endtask

  // --------------------------------------------------------------------------
  // Power-up state of the model
  // --------------------------------------------------------------------------
  // As at power-up, nothing is judged until the clocks restart after the
  // next long rst_n.
  task automatic start_unjudged();
    sequencer       = SEQ_POWERUP;
    phase           = 3;
    locked          = 1'b0;
    capture_rst     = 1'b0;
    capture_dp      = 1'b0;
    cfg_episode     = 1'b0;
    sampled_once    = 1'b0;
    judge_from      = 64'h7fff_ffff_ffff_ffff;
    pcs_quiet_from  = 64'h7fff_ffff_ffff_ffff;
    pcs_quiet_until = 64'h7fff_ffff_ffff_ffff;
    cfg_quiet_from  = 64'h7fff_ffff_ffff_ffff;
    cfg_quiet_until = 64'h7fff_ffff_ffff_ffff;
    ready_from      = 64'h7fff_ffff_ffff_ffff;
  endtask

  // --------------------------------------------------------------------------
  // Scan shift
  // --------------------------------------------------------------------------
  // Entered in cycle c, after the cycle's inputs are driven: clk_f is held
  // low, test_mode and scan_en go to 1, and test_clk toggles for the given
  // count of periods with random scan_in, rst_n and dp_rst_n high and the
  // configuration inputs idle (Specification, section 8.4). clk_q_out must
  // carry test_clk. Shift leaves every register arbitrary, so no other
  // output is judged from here until the clocks restart after the reset
  // that follows: back in functional mode rst_n is held low from cycle c for
  // SHIFT_RESET_LOW cycles, which stops the clocks from any state, and the
  // run goes on as after power-up.
  task automatic run_shift(input longint c, input int count);
    realtime half;

    half = TEST_CLK_NS / 2.0;
    if (presenting || cfg_queue.size() != 0) begin
      fail("vectors: a cfg_in word is still waiting when scan shift starts");
    end
    if (rst_low_until > c || dp_low_until > c || sequencer != SEQ_RUNNING) begin
      fail("vectors: scan shift starts during a reset");
    end
    if (verbose > 0) begin
      $display("bench: scan shift after cycle %0d for %0d test_clk cycles", c, count);
    end

    // Nothing is judged from here to the restart
    segment_assert[segment] = c + 1;
    start_unjudged();

    // clk_f stops low; both clocks are low while the mode changes
    clk_f_held = 1'b1;
    #(half);
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_n         = 1'b1;
    dp_rst_n      = 1'b1;
    cfg_in_valid  = 1'b0;
    cfg_in_data   = '0;
    cfg_out_ready = 1'b0;
    ffe_valid     = 1'b0;
    scan_in       = 16'($urandom);
    #(half);
    for (int i = 0; i < count; i++) begin
      test_clk = 1'b1;
      #(half / 2.0);
      if (clk_q_out !== 1'b1) begin
        fail($sformatf("scan shift: clk_q_out is %b while test_clk is high (test_clk cycle %0d)",
                       clk_q_out, i));
      end
      #(half / 2.0);
      test_clk = 1'b0;
      #(half / 2.0);
      if (clk_q_out !== 1'b0) begin
        fail($sformatf("scan shift: clk_q_out is %b while test_clk is low (test_clk cycle %0d)",
                       clk_q_out, i));
      end
      scan_in   = 16'($urandom);
      ffe_data  = random_ffe_data();
      #(half / 2.0);
    end

    // Back to functional mode with rst_n low, then clk_f runs again
    #(half);
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    rst_n           = 1'b0;
    rst_low_until   = c + SHIFT_RESET_LOW;
    powerup_restart = rst_low_until + 3;
    stop_check_from = rst_low_until - 8;
    shifts_done++;
    #(half);
    last_cfg_in_valid  = cfg_in_valid;
    last_cfg_out_ready = cfg_out_ready;
    clk_f_held = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Main loop
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9412;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 4;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 200000;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    void'($urandom(seed));

    errors          = 0;
    finished        = 1'b0;
    cycle           = -1;
    start_unjudged();
    assert_edge     = 0;
    restart_edge    = 0;
    release_edge    = 0;
    segment         = -1;
    event_index     = 0;
    response_index  = 0;
    presenting      = 1'b0;
    presented_word  = '0;
    presented_since = 0;
    workload_valid  = 0;
    workload_words  = 0;
    rst_low_until   = POWERUP_LOW;
    dp_low_until    = 0;
    ready_low_until = 0;
    powerup_restart = POWERUP_LOW + 3;
    stop_check_from = POWERUP_LOW - 8;
    shift_cycles    = 0;
    shifts_done     = 0;
    foreach (rst_low_history[i]) rst_low_history[i] = 1'b1;
    foreach (dp_low_history[i]) dp_low_history[i] = 1'b0;
    foreach (segment_release[i]) segment_release[i] = 64'h7fff_ffff_ffff_ffff;
    foreach (segment_assert[i]) segment_assert[i] = 64'h7fff_ffff_ffff_ffff;
    foreach (words_checked[i]) words_checked[i] = 0;
    last_pcs_valid     = 1'b0;
    last_pcs_data      = '0;
    last_cfg_in_ready  = 1'b0;
    last_cfg_out_valid = 1'b0;
    last_cfg_out_data  = '0;
    last_cfg_in_valid  = 1'b0;
    last_cfg_out_ready = 1'b0;

    // Fixed ports of functional mode
    test_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;

    // Power-up levels
    rst_n         = 1'b0;
    dp_rst_n      = 1'b1;
    ffe_data      = random_ffe_data();
    ffe_valid     = 1'b0;
    cfg_in_valid  = 1'b0;
    cfg_in_data   = '0;
    cfg_out_ready = 1'b0;

    high_ps     = int'(period_ns * 500.0);
    low_ps      = int'(period_ns * 1000.0) - high_ps;
    period_time = (high_ps + low_ps) / 1000.0;
    rise_time   = 0.0;
    clk_q_rise  = 0.0;
    clk_q_fall  = 0.0;
    clk_f       = 1'b0;

    load_vectors();
    fork
      run_clock();
    join_none

    forever begin
      @(posedge clk_f);
      cycle++;
      @(negedge clk_f);

      for (int i = 6; i > 1; i--) begin
        rst_low_history[i] = rst_low_history[i-1];
        dp_low_history[i]  = dp_low_history[i-1];
      end
      rst_low_history[1] = !rst_n;
      dp_low_history[1]  = !dp_rst_n;

      advance_sequencer(cycle);
      check_outputs(cycle);
      apply_events(cycle);
      drive_inputs(cycle);
      if (shift_cycles > 0) begin
        run_shift(cycle, shift_cycles);
        shift_cycles = 0;
      end

      if (cycle >= longint'(max_cycles)) begin
        fail($sformatf("watchdog: no end of run after %0d clk_f cycles", max_cycles));
        finished = 1'b1;
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge-time monitors
  // --------------------------------------------------------------------------
  // Every output must move in the time step of a clk_f rising edge, and
  // clk_q_out must stay high for exactly two clk_f periods.
  function automatic bit at_clk_f_edge();
    realtime offset;
    offset = $realtime - rise_time;
    return offset < 0.0005 && offset > -0.0005;
  endfunction

  always @(clk_q_out) begin
    if (locked && !finished) begin
      if (!at_clk_f_edge()) begin
        fail("clk_q_out moves between clk_f rising edges");
      end
      if (clk_q_out === 1'b1) begin
        if ($realtime - clk_q_fall < 2.0 * period_time - 0.002) begin
          fail($sformatf("clk_q_out low for only %0.3f ns", $realtime - clk_q_fall));
        end
        clk_q_rise = $realtime;
      end else begin
        if ($realtime - clk_q_rise > 2.0 * period_time + 0.002
            || $realtime - clk_q_rise < 2.0 * period_time - 0.002) begin
          fail($sformatf("clk_q_out high for %0.3f ns, not two clk_f periods", $realtime - clk_q_rise));
        end
        clk_q_fall = $realtime;
      end
    end else begin
      clk_q_rise = $realtime;
      clk_q_fall = $realtime - 4.0 * period_time;
    end
  end

  always @(pcs_valid or cfg_in_ready or cfg_out_valid) begin
    if (locked && !finished && !at_clk_f_edge()) begin
      fail("a handshake output moves between clk_f rising edges");
    end
  end

  always @(pcs_data or cfg_out_data) begin
    if (locked && !finished && !at_clk_f_edge()) begin
      fail("a data output moves between clk_f rising edges");
    end
  end

endmodule
