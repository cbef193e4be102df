--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=reset_phase",
       "+test=holdoff",
       "+test=rs_zero",
-      "+test=block_flags"
+      "+test=block_flags",
+      "+test=symbol_levels"
     ]
   },
   "spec": null,
--- a/model/farnham_model.py
+++ b/model/farnham_model.py
@@ -34,7 +34,7 @@
 READY_AFTER_RESET = 8
 BANK_PATTERN      = (0, 0, 1, 1, 0, 1)
 COUNTER_MAX       = 0xFFFFFFFF
-ID_VALUE          = 0xDFE1
+ID_VALUE          = 0xDFE2
 
 # ----------------------------------------------------------------------------
 # Registers and commands
@@ -205,9 +205,13 @@
     return results
 
 
+def gray_pair(level):
+    return level ^ (level >> 1)
+
+
 def symbol_code(result):
     level, reliability = result
-    return (reliability << 2) | level
+    return (reliability << 2) | gray_pair(level)
 
 
 def slicer_level(sample, config):
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -463,6 +463,34 @@
                           end=("end", end, 0))]
 
 
+def run_symbol_levels(engines):
+    random = Random(1313)
+    end = 1400
+    count = words_for(end)
+    nominal = (-48, -16, 16, 48)
+    draws = (0, 1, 2, 2, 2, 3)
+    words = []
+    level = None
+    while len(words) < count:
+        previous = level
+        while level == previous:
+            level = draws[random.below(len(draws))]
+        length = random.between(12, 24)
+        words += [(True, [nominal[level]] * fm.WORD_SAMPLES)
+                  for _ in range(length)]
+    words = words[:count]
+    commands = [at(16, read(fm.REG_ID)),
+                at(700, stats()),
+                at(1300, stats())]
+    text = ("Default configuration with every input word steady at one of"
+            " the four default slicer levels, in stretches of 12 to 24 words"
+            " drawn from a fixed seed. Level 2 is drawn three times as often"
+            " as level 3, so the two STATS snapshots show LEVEL2 and LEVEL3"
+            " apart. Every PCS word whose input words 4k-4 to 4k+3 hold one"
+            " level carries that level's bit pair in each symbol.")
+    return text, [segment(words, commands, end=("end", end, 0))]
+
+
 def block_flag_words(random, count, density):
     # Every word is near L3 with the default set, so LEVEL3 and LOWREL count
     # every delivered symbol. Blocks with an invalid word are drawn at random,
@@ -510,6 +538,7 @@
     ("holdoff", run_holdoff),
     ("rs_zero", run_rs_zero),
     ("block_flags", run_block_flags),
+    ("symbol_levels", run_symbol_levels),
 )
 
 
--- a/rtl/dfe_engine.sv
+++ b/rtl/dfe_engine.sv
@@ -309,8 +309,13 @@
     .gated_clk   (collector_clock)
   );
 
+  // The symbol field is the PAM4 Gray bit pair of the level.
+  logic [1:0] symbol_bits;
+
+  assign symbol_bits = {level[1], level[1] ^ level[0]};
+
   always_ff @(posedge collector_clock)
-    word_symbols <= {reliability, level, word_symbols[124:5]};
+    word_symbols <= {reliability, symbol_bits, word_symbols[124:5]};
 
   always_ff @(posedge clk_h)
     if (reset)
--- a/rtl/link_statistics.sv
+++ b/rtl/link_statistics.sv
@@ -155,9 +155,16 @@
     else
       last_low <= low[24];
 
-  always_ff @(posedge clk_f)
-    for (int k = 0; k < COUNTERS; k++)
-      increment[k] <= quarter_count[k];
+  // Counter d counts level d. Levels 2 and 3 arrive as Gray fields 11 and
+  // 10, so their counts are taken crosswise.
+  always_ff @(posedge clk_f) begin
+    increment[0] <= quarter_count[0];
+    increment[1] <= quarter_count[1];
+    increment[2] <= quarter_count[3];
+    increment[3] <= quarter_count[2];
+    increment[4] <= quarter_count[4];
+    increment[5] <= quarter_count[5];
+  end
 
   always_ff @(posedge clk_f)
     if (dp_clear)
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -40,7 +40,7 @@
   localparam logic [3:0] ADDR_ID          = 4'd9;
   localparam logic [3:0] ADDR_ENGINES     = 4'd10;
 
-  localparam logic [15:0] ID_VALUE = 16'hDFE1;
+  localparam logic [15:0] ID_VALUE = 16'hDFE2;
 
   // Every engine has taken a new set by this many clk_q cycles after the
   // set load, ceil((3N + 8) / 4).
--- a/tb/farnham_dfe_tb.sv
+++ b/tb/farnham_dfe_tb.sv
@@ -39,6 +39,21 @@
   localparam int KIND_FFE_GAP    = 7;
   localparam int KIND_END        = 8;
 
+  localparam logic [3:0]  OP_WRITE    = 4'd1;
+  localparam logic [3:0]  OP_READ     = 4'd2;
+  localparam logic [3:0]  OP_STATS    = 4'd4;
+  localparam logic [3:0]  ADDR_ID     = 4'd9;
+  localparam logic [15:0] ID_VALUE    = 16'hDFE2;
+  localparam int          STATS_WORDS = 12;
+  localparam int          STATS_LINES = 256;
+
+  localparam int ROLE_OTHER = 0;
+  localparam int ROLE_ID    = 1;
+  localparam int ROLE_STATS = 2;
+
+  // Default LEVEL0 to LEVEL3 as 7-bit samples (-48, -16, 16, 48)
+  localparam logic [6:0] DEFAULT_LEVEL [4] = '{7'h50, 7'h70, 7'h10, 7'h30};
+
   // --------------------------------------------------------------------------
   // Design under test
   // --------------------------------------------------------------------------
@@ -229,6 +244,23 @@
   logic         last_cfg_out_ready;
 
   // --------------------------------------------------------------------------
+  // Response roles and statistics tally
+  // --------------------------------------------------------------------------
+  int          response_role  [RESPONSE_LINES];
+  int          response_stats [RESPONSE_LINES];
+  int          response_part  [RESPONSE_LINES];
+  int          owed_responses;
+  bit          write_data_next;
+  int          stats_count;
+  int          stats_checked;
+  int          pending_stats;
+  int          pending_last;
+  logic [31:0] level_tally    [4];
+  logic [31:0] snapshot_level [STATS_LINES][4];
+  bit          snapshot_taken [STATS_LINES];
+  int          steady_words   [4];
+
+  // --------------------------------------------------------------------------
   // Failure reporting
   // --------------------------------------------------------------------------
   int  errors = 0;
@@ -284,6 +316,173 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Symbol bit pairs
+  // --------------------------------------------------------------------------
+  // Levels 0 to 3 are delivered as the PAM4 Gray pairs 00, 01, 11 and 10.
+  function automatic logic [1:0] gray_pair(input logic [1:0] level);
+    return {level[1], level[1] ^ level[0]};
+  endfunction
+
+  function automatic logic [1:0] pair_level(input logic [1:0] pair);
+    return {pair[1], pair[1] ^ pair[0]};
+  endfunction
+
+  // Level of PCS word k when input words 4k-4 to 4k+3 are valid and every
+  // sample equals one default level, else -1.
+  function automatic int steady_level(input int s, input int k);
+    logic [179:0] word;
+    logic [6:0]   sample;
+    int           level;
+
+    level = -1;
+    for (int t = 4 * k - 4; t < 4 * k + 4; t++) begin
+      if (t < 0 || t >= segment_ffe_count(s)) begin
+        return -1;
+      end
+      word = ffe_mem[segment_first_ffe(s) + t];
+      if (word[175] !== 1'b1) begin
+        return -1;
+      end
+      if (t == 4 * k - 4) begin
+        sample = word[6:0];
+        foreach (DEFAULT_LEVEL[l]) begin
+          if (sample == DEFAULT_LEVEL[l]) begin
+            level = l;
+          end
+        end
+        if (level < 0) begin
+          return -1;
+        end
+      end
+      for (int i = 0; i < 25; i++) begin
+        if (word[7*i +: 7] !== sample) begin
+          return -1;
+        end
+      end
+    end
+    return level;
+  endfunction
+
+  task automatic check_steady_word(input int k, input logic [499:0] data);
+    int         level;
+    logic [1:0] expected_pair;
+
+    level = steady_level(segment, k);
+    if (level < 0) begin
+      return;
+    end
+    expected_pair = gray_pair(2'(level));
+    for (int i = 0; i < 100; i++) begin
+      if (data[5*i +: 2] !== expected_pair) begin
+        fail($sformatf("segment %0d PCS word %0d: symbol %0d at steady level %0d carries bit pair %02b, expected %02b",
+                       segment, k, i, level, data[5*i +: 2], expected_pair));
+        return;
+      end
+    end
+    steady_words[level]++;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Command roles and statistics snapshots
+  // --------------------------------------------------------------------------
+  // Each accepted command header books the response words it is owed. A
+  // STATS snapshot closes with the PCS word presented four clk_f cycles after
+  // its acceptance edge, and is empty during a reset.
+  task automatic take_snapshot(input int index);
+    foreach (level_tally[d]) begin
+      snapshot_level[index][d] = level_tally[d];
+      level_tally[d] = '0;
+    end
+    snapshot_taken[index] = 1'b1;
+  endtask
+
+  task automatic note_command(input logic [15:0] word, input longint c);
+    longint n;
+
+    if (write_data_next) begin
+      write_data_next = 1'b0;
+      return;
+    end
+    if (word[15:12] == OP_WRITE) begin
+      write_data_next = 1'b1;
+    end else if (word[15:12] == OP_READ) begin
+      if (owed_responses < RESPONSE_LINES) begin
+        response_role[owed_responses] = word[11:8] == ADDR_ID ? ROLE_ID : ROLE_OTHER;
+      end
+      owed_responses++;
+    end else if (word[15:12] == OP_STATS) begin
+      if (stats_count >= STATS_LINES || owed_responses + STATS_WORDS > RESPONSE_LINES) begin
+        fail("more STATS commands than the bench can follow");
+        return;
+      end
+      for (int w = 0; w < STATS_WORDS; w++) begin
+        response_role[owed_responses + w]  = ROLE_STATS;
+        response_stats[owed_responses + w] = stats_count;
+        response_part[owed_responses + w]  = w;
+      end
+      owed_responses += STATS_WORDS;
+      n = segment < 0 ? 0 : c - segment_release[segment];
+      if (segment < 0 || c >= segment_assert[segment]) begin
+        foreach (snapshot_level[stats_count][d]) snapshot_level[stats_count][d] = '0;
+        snapshot_taken[stats_count] = 1'b1;
+      end else if (n + 4 < FIRST_PCS_EDGE) begin
+        take_snapshot(stats_count);
+      end else if (pending_stats >= 0) begin
+        fail("vectors: a STATS is accepted before the previous one has closed");
+      end else begin
+        pending_stats = stats_count;
+        pending_last  = int'((n + 4 - FIRST_PCS_EDGE) / 4);
+      end
+      stats_count++;
+    end
+  endtask
+
+  task automatic tally_word(input int k, input logic valid, input logic [499:0] data);
+    if (valid === 1'b1) begin
+      for (int i = 0; i < 100; i++) begin
+        level_tally[pair_level(data[5*i +: 2])]++;
+      end
+    end
+    if (pending_stats >= 0 && k == pending_last) begin
+      take_snapshot(pending_stats);
+      pending_stats = -1;
+    end
+  endtask
+
+  // The level counters of a STATS answer must equal the symbols of each bit
+  // pair delivered in its window.
+  task automatic check_response_role(input int index, input logic [15:0] data);
+    int          number;
+    int          part;
+    logic [31:0] count;
+    string       half;
+
+    if (index >= RESPONSE_LINES) begin
+      return;
+    end
+    if (response_role[index] == ROLE_ID && data !== ID_VALUE) begin
+      fail($sformatf("READ ID returned %04h, expected %04h", data, ID_VALUE));
+    end
+    if (response_role[index] == ROLE_STATS && response_part[index] < 8) begin
+      number = response_stats[index];
+      part   = response_part[index];
+      if (!snapshot_taken[number]) begin
+        fail($sformatf("STATS %0d answered before its last PCS word was delivered", number));
+        return;
+      end
+      count = snapshot_level[number][part / 2];
+      half  = part % 2 == 0 ? "high" : "low";
+      if (data !== (part % 2 == 0 ? count[31:16] : count[15:0])) begin
+        fail($sformatf("STATS %0d: LEVEL%0d %s half is %04h, but %0d delivered symbols carry bit pair %02b",
+                       number, part / 2, half, data, count, gray_pair(2'(part / 2))));
+      end
+      if (part == 7) begin
+        stats_checked++;
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Vector loading
   // --------------------------------------------------------------------------
   task automatic load_vectors();
@@ -465,6 +664,11 @@
         cfg_quiet_until = c + 4;
         ready_from      = c + FIRST_CFG_EDGE;
       end
+      if (pending_stats >= 0) begin
+        fail("vectors: a STATS window reaches past the end of its segment");
+        pending_stats = -1;
+      end
+      foreach (level_tally[d]) level_tally[d] = '0;
       capture_rst = 1'b0;
       capture_dp  = 1'b0;
       cfg_episode = 1'b0;
@@ -560,6 +764,7 @@
             $display("bench: cfg_out word %0d %04h at cycle %0d", response_index,
                      last_cfg_out_data, c);
           end
+          check_response_role(response_index, last_cfg_out_data);
           response_index++;
         end else if (last_cfg_out_valid === 1'b1 && !cfg_quiet(c)) begin
           if (now_cfg_out_valid !== 1'b1) begin
@@ -580,6 +785,7 @@
         end
         if (presenting && last_cfg_in_valid === 1'b1 && last_cfg_in_ready === 1'b1) begin
           presenting = 1'b0;
+          note_command(presented_word, c);
           if (verbose > 0) begin
             $display("bench: cfg_in word %04h taken at n=%0d of segment %0d (presented at n=%0d)",
                      presented_word, c - segment_release[segment], segment,
@@ -606,13 +812,17 @@
               end else if (expected_valid && now_pcs_data !== expected_data) begin
                 for (int i = 0; i < 100; i++) begin
                   if (now_pcs_data[5*i +: 5] !== expected_data[5*i +: 5]) begin
-                    fail($sformatf("segment %0d PCS word %0d at n=%0d: symbol %0d is %02h, expected %02h (level %0d reliability %0d)",
+                    fail($sformatf("segment %0d PCS word %0d at n=%0d: symbol %0d is %02h, expected %02h (bit pair %02b, reliability %0d)",
                                    segment, k, n, i, now_pcs_data[5*i +: 5], expected_data[5*i +: 5],
                                    expected_data[5*i +: 2], expected_data[5*i+2 +: 3]));
                     break;
                   end
                 end
               end
+              if (test_name == "symbol_levels" && expected_valid === 1'b1) begin
+                check_steady_word(k, now_pcs_data);
+              end
+              tally_word(k, now_pcs_valid, now_pcs_data);
               words_checked[segment]++;
               if (segment == 0 && k >= 1) begin
                 workload_words++;
@@ -657,6 +867,19 @@
     if (sequencer != SEQ_RUNNING) begin
       fail("run ends inside a reset");
     end
+    if (stats_checked != stats_count) begin
+      fail($sformatf("%0d of %0d STATS answers checked against the delivered bit pairs",
+                     stats_checked, stats_count));
+    end
+    if (test_name == "symbol_levels") begin
+      foreach (steady_words[l]) begin
+        if (steady_words[l] == 0) begin
+          fail($sformatf("no PCS word at steady level %0d was judged", l));
+        end
+      end
+      $display("bench: PCS words judged at steady levels 0 to 3: %0d %0d %0d %0d",
+               steady_words[0], steady_words[1], steady_words[2], steady_words[3]);
+    end
 
     if (test_name == "workload" && errors == 0) begin
       if (workload_words == 0) begin
@@ -672,8 +895,8 @@
       for (int s = 0; s < segment_count; s++) begin
         total_words += words_checked[s];
       end
-      $display("bench: %0d segments, %0d PCS words, %0d cfg_out words, %0d clk_f cycles",
-               segment_count, total_words, response_index, c);
+      $display("bench: %0d segments, %0d PCS words, %0d cfg_out words, %0d STATS, %0d clk_f cycles",
+               segment_count, total_words, response_index, stats_checked, c);
       finished = 1'b1;
       $display("BENCH PASS");
     end
@@ -920,6 +1143,16 @@
     presented_since = 0;
     workload_valid  = 0;
     workload_words  = 0;
+    owed_responses  = 0;
+    write_data_next = 1'b0;
+    stats_count     = 0;
+    stats_checked   = 0;
+    pending_stats   = -1;
+    pending_last    = 0;
+    foreach (level_tally[d]) level_tally[d] = '0;
+    foreach (steady_words[l]) steady_words[l] = 0;
+    foreach (response_role[i]) response_role[i] = ROLE_OTHER;
+    foreach (snapshot_taken[i]) snapshot_taken[i] = 1'b0;
     rst_low_until   = POWERUP_LOW;
     dp_low_until    = 0;
     ready_low_until = 0;
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -26,7 +26,7 @@
   localparam longint  STATS_EDGE    = END_EDGE - 100;
   localparam logic [15:0] READ_ID   = 16'h2900;
   localparam logic [15:0] STATS     = 16'h4000;
-  localparam logic [15:0] ID_VALUE  = 16'hDFE1;
+  localparam logic [15:0] ID_VALUE  = 16'hDFE2;
   localparam int      RESPONSES     = 14;
 
   // --------------------------------------------------------------------------
