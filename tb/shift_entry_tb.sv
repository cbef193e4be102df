// ----------------------------------------------------------------------------
// shift_entry_tb.sv  Scan shift entered from traffic at each clk_f edge
// ----------------------------------------------------------------------------

module shift_entry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int ENGINES = 54;

  // --------------------------------------------------------------------------
  // Fixed timing
  // --------------------------------------------------------------------------
  // Reset lengths follow the main testbench's power-up. After a clock stop
  // the release is the 19th clk_f edge after rst_n rises (Specification,
  // section 12.3).
  localparam real    CLK_F_NS       = 0.9412;
  localparam real    TEST_CLK_NS    = 10.0;
  localparam real    FIRST_TEST_NS  = 0.7;
  localparam int     RESET_LOW      = 64;
  localparam int     RELEASE_EDGE   = 19;
  localparam int     VALID_PERCENT  = 98;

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

  farnham_dfe #(
    .ENGINES (ENGINES)
  ) dut (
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
  // Check enables of the design
  // --------------------------------------------------------------------------
  logic [7:0] group_enable;
  logic [7:0] group_reset;
  logic       reorder_enable;
  logic       reorder_reset;

  for (genvar g = 0; g < 8; g++) begin : enables
    assign group_enable[g] = dut.groups[g].u_engine_group.check_enable;
    assign group_reset[g]  = dut.groups[g].u_engine_group.dp_reset;
  end

  assign reorder_enable = dut.u_reorder_buffer.check_enable;
  assign reorder_reset  = dut.u_reorder_buffer.reset;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  int first_entry;
  int last_entry;
  int entry_step;
  int shift_edges;
  int tail_edges;
  int seed;

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  int    entry;
  string stage;
  int    failures;
  int    entry_failures;
  int    entries_run;

  // Up to four lines for each entry and stage, so that a check that fails
  // in every cycle does not flood the log
  function automatic void fail(input string reason);
    failures++;
    entry_failures++;
    if (entry_failures <= 4)
      $display("SHIFT ENTRY FAIL N=%0d n=%0d %s: %s", ENGINES, entry, stage, reason);
  endfunction

  // The script reads these lines to name the entry of every assertion
  // message that follows
  function automatic void mark(input string name);
    stage          = name;
    entry_failures = 0;
    $display("shift_entry: N=%0d n=%0d %s", ENGINES, entry, stage);
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  int high_ps;
  int low_ps;
  bit clk_f_held = 1'b0;

  // clk_f_held, set at a rising edge, stops clk_f low after that edge. The
  // clock resumes with a full low phase after its release.
  task automatic run_clock();
    forever begin
      #(low_ps / 1000.0);
      if (clk_f_held) begin
        wait (!clk_f_held);
        #(low_ps / 1000.0);
      end
      clk_f = 1'b1;
      #(high_ps / 1000.0);
      clk_f = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Port drive
  // --------------------------------------------------------------------------
  function automatic logic [174:0] random_ffe_data();
    logic [191:0] bits;
    for (int i = 0; i < 6; i++)
      bits[32*i +: 32] = $urandom;
    return bits[174:0];
  endfunction

  // Traffic for one clk_f cycle, driven at its falling edge. The
  // configuration channel stays idle.
  function automatic void drive_traffic();
    ffe_data      = random_ffe_data();
    ffe_valid     = $urandom_range(99) < VALID_PERCENT;
    cfg_in_data   = 16'($urandom);
    cfg_in_valid  = 1'b0;
    cfg_out_ready = 1'($urandom);
  endfunction

  // --------------------------------------------------------------------------
  // Functional mode checks
  // --------------------------------------------------------------------------
  bit    in_shift = 1'b0;
  int    test_edges;
  string last_shift = "power-up";

  // Cycle n after the release, at its falling edge
  function automatic void check_func_cycle(input int n);
    if (n == 0) begin
      if (reorder_reset !== 1'b0)
        fail($sformatf("reorder buffer reset still high at edge %0d after rst_n rose", RELEASE_EDGE));
      if (check_hold_off_count::units_waiting != 0)
        fail($sformatf("%0d units still hold the assertions off after the release",
                       check_hold_off_count::units_waiting));
    end
    if (group_enable !== 8'hff || reorder_enable !== 1'b1)
      fail($sformatf("check enables %b (groups 7 to 0) and %b (reorder buffer) at func edge n=%0d after %s, not all 1",
                     group_enable, reorder_enable, n, last_shift));
  endfunction

  // Every check must be off at every shift edge. The values are read before
  // the edge's own register updates, as the checks read them.
  always @(posedge test_clk)
    if (in_shift) begin
      test_edges++;
      if (group_enable !== 8'h00 || reorder_enable !== 1'b0)
        fail($sformatf("check enables %b (groups 7 to 0) and %b (reorder buffer) at test_clk edge %0d, not all 0",
                       group_enable, reorder_enable, test_edges));
    end

  // --------------------------------------------------------------------------
  // Reset and release
  // --------------------------------------------------------------------------
  // Entered with rst_n low and clk_f running, and returns just after the
  // release edge (n = 0). Traffic goes on through the reset. After a shift
  // each unit's checks stay off until its own reset register has been seen
  // high. The unit reset registers must release exactly at the 19th edge
  // after rst_n rises.
  //
  // The order is not judged at power-up, where a unit reset register can
  // start high and arm the checks at the first clock edge.
  task automatic reset_and_release(input bit after_shift);
    logic [8:0] reset_seen;

    reset_seen = '0;
    repeat (RESET_LOW) begin
      @(posedge clk_f);
      @(negedge clk_f);
      if (after_shift && ({reorder_enable, group_enable} & ~reset_seen) != '0)
        fail($sformatf("check enables %b (groups 7 to 0) and %b (reorder buffer) before the unit's own reset",
                       group_enable & ~reset_seen[7:0], reorder_enable && !reset_seen[8]));
      reset_seen = reset_seen | {reorder_reset, group_reset};
      drive_traffic();
    end
    rst_n = 1'b1;

    for (int edge_index = 1; edge_index < RELEASE_EDGE; edge_index++) begin
      @(posedge clk_f);
      @(negedge clk_f);
      if (reorder_reset !== 1'b1)
        fail($sformatf("reorder buffer reset low at edge %0d after rst_n rose, before the release", edge_index));
      drive_traffic();
    end
    @(posedge clk_f);
  endtask

  // --------------------------------------------------------------------------
  // Traffic up to an edge
  // --------------------------------------------------------------------------
  // Entered just after the release edge, and returns just after edge n.
  // Every check must be armed in every cycle from the release on.
  task automatic traffic_to(input int last_edge);
    for (int n = 0; n < last_edge; n++) begin
      @(negedge clk_f);
      check_func_cycle(n);
      drive_traffic();
      @(posedge clk_f);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan shift
  // --------------------------------------------------------------------------
  // Entered at the last clk_f edge. clk_f stops low after it, test_mode and
  // scan_en rise one clk_f period after the edge, and test_clk rises 700 ps
  // later and runs on at 100 MHz with rst_n and dp_rst_n high and the
  // configuration inputs idle. Back in functional mode rst_n falls while both
  // clocks are low, and clk_f runs again.
  task automatic scan_shift();
    realtime half;
    int      edges;

    // Up to three edges more than the base count, by entry, so that the
    // clock phase at the return to functional mode takes every value
    edges      = shift_edges + entry % 4;
    half       = TEST_CLK_NS / 2.0;
    clk_f_held = 1'b1;
    @(negedge clk_f);
    check_func_cycle(entry);
    drive_traffic();
    #(low_ps / 1000.0);

    mark("shift");
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    cfg_in_valid  = 1'b0;
    cfg_out_ready = 1'b0;
    scan_in       = 16'($urandom);
    test_edges    = 0;
    in_shift      = 1'b1;
    #(FIRST_TEST_NS);
    repeat (edges) begin
      test_clk = 1'b1;
      #(half);
      test_clk  = 1'b0;
      scan_in   = 16'($urandom);
      ffe_data  = random_ffe_data();
      ffe_valid = $urandom_range(99) < VALID_PERCENT;
      #(half);
    end
    in_shift = 1'b0;
    if (test_edges != edges)
      fail($sformatf("%0d test_clk edges seen in shift, %0d driven", test_edges, edges));

    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    rst_n      = 1'b0;
    #(half);
    clk_f_held = 1'b0;
    last_shift = $sformatf("the shift at n=%0d", entry);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("first=%d", first_entry)) first_entry = 0;
    if (!$value$plusargs("last=%d", last_entry)) last_entry = 1300;
    if (!$value$plusargs("step=%d", entry_step)) entry_step = 1;
    if (!$value$plusargs("shift_edges=%d", shift_edges)) shift_edges = 32;
    // The tail takes the checks past the first history RAM read (edge 191)
    // and the first reuse of a sample slot at 54 engines (near edge 330).
    if (!$value$plusargs("tail=%d", tail_edges)) tail_edges = 700;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    failures       = 0;
    entry_failures = 0;
    entries_run    = 0;
    stage          = "power-up";
    entry          = first_entry;

    // Power-up levels
    test_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    dp_rst_n  = 1'b1;
    clk_f     = 1'b0;
    drive_traffic();

    high_ps = int'(CLK_F_NS * 500.0);
    low_ps  = int'(CLK_F_NS * 1000.0) - high_ps;
    if (first_entry < 0 || last_entry < first_entry || entry_step < 1 || shift_edges < 1) begin
      fail($sformatf("bad options first=%0d last=%0d step=%0d shift_edges=%0d",
                     first_entry, last_entry, entry_step, shift_edges));
      $fatal(1, "SHIFT ENTRY BENCH FAIL N=%0d: bad options", ENGINES);
    end

    fork
      run_clock();
    join_none

    reset_and_release(1'b0);

    // Each entry ends with the reset that the next one starts from
    for (int n = first_entry; n <= last_entry; n += entry_step) begin
      entry = n;
      mark("traffic");
      traffic_to(entry);
      scan_shift();
      mark("reset");
      reset_and_release(1'b1);
      entries_run++;
    end

    // Functional mode after the last shift, with every check armed again
    mark("func");
    traffic_to(tail_edges);

    if (failures == 0)
      $display("SHIFT ENTRY BENCH DONE N=%0d entries=%0d first=%0d last=%0d step=%0d",
               ENGINES, entries_run, first_entry, last_entry, entry_step);
    else
      $fatal(1, "SHIFT ENTRY BENCH FAIL N=%0d: %0d failures in %0d entries", ENGINES, failures, entries_run);
    $finish;
  end

endmodule
