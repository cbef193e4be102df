// ----------------------------------------------------------------------------
// farnham_dfe.sv  Soft-decision DFE of one PAM4 receive lane
// ----------------------------------------------------------------------------

module farnham_dfe #(
  parameter int ENGINES = 54
) (
  input  logic         clk_f,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic [174:0] ffe_data,
  input  logic         ffe_valid,
  output logic [499:0] pcs_data,
  output logic         pcs_valid,
  output logic         clk_q_out,
  input  logic [15:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [15:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Engine count check
  // ----------------------------------------------------------------------------

  // With N mod 8 equal to 1 or 2, two of three consecutive blocks share a
  // sample RAM write port. Such counts stop elaboration on a missing module.
  if (!(ENGINES == 54 || ENGINES == 55 || ENGINES == 56 || (ENGINES >= 59 && ENGINES <= 64))) begin : engines_check
    engines_must_be_54_55_56_or_59_to_64 u_engines_check ();
  end

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic       clk_f_root;
  logic       clk_h;
  logic       clk_q;
  logic       clk_q_forwarded;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       cfg_reset_req;
  logic       dp_reset_req;

  clock_root u_clock_root (
    .clk_f         (clk_f),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .dp_rst_n      (dp_rst_n),
    .clk_f_root    (clk_f_root),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .clk_q_out     (clk_q_forwarded),
    .phase         (phase),
    .phase_next    (phase_next),
    .cfg_reset_req (cfg_reset_req),
    .dp_reset_req  (dp_reset_req)
  );

  clock_buffer u_clk_q_out_buffer (
    .clk_in  (clk_q_forwarded),
    .clk_out (clk_q_out)
  );

  // ----------------------------------------------------------------------------
  // Sample writer
  // ----------------------------------------------------------------------------

  logic [62:0] win_a;
  logic [62:0] win_b;
  logic [62:0] win_c;
  logic [15:0] wr_sel;
  logic [55:0] wr_addr;
  logic [7:0]  flag_en;
  logic [3:0]  flag_slot;
  logic [3:0]  flag_bits;

  sample_writer #(
    .ENGINES (ENGINES)
  ) u_sample_writer (
    .clk_f        (clk_f_root),
    .dp_reset_req (dp_reset_req),
    .ffe_data     (ffe_data),
    .ffe_valid    (ffe_valid),
    .win_a        (win_a),
    .win_b        (win_b),
    .win_c        (win_c),
    .wr_sel       (wr_sel),
    .wr_addr      (wr_addr),
    .flag_en      (flag_en),
    .flag_slot    (flag_slot),
    .flag_bits    (flag_bits)
  );

  // ----------------------------------------------------------------------------
  // Engine groups
  // ----------------------------------------------------------------------------

  logic [192:0] set_data;
  logic         set_toggle;
  logic [999:0] res_data;
  logic [7:0]   res_valid;

  for (genvar g = 0; g < 8; g++) begin : groups
    engine_group #(
      .ENGINES (ENGINES),
      .GROUP   (g)
    ) u_engine_group (
      .clk_f         (clk_f_root),
      .clk_h         (clk_h),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .cfg_reset_req (cfg_reset_req),
      .dp_reset_req  (dp_reset_req),
      .win_a         (win_a),
      .win_b         (win_b),
      .win_c         (win_c),
      .wr_sel        (wr_sel[2*g +: 2]),
      .wr_addr       (wr_addr[7*g +: 7]),
      .flag_en       (flag_en[g]),
      .flag_slot     (flag_slot),
      .flag_bits     (flag_bits),
      .set_data      (set_data),
      .set_toggle    (set_toggle),
      .res_data      (res_data[125*g +: 125]),
      .res_valid     (res_valid[g])
    );
  end

  // ----------------------------------------------------------------------------
  // Reorder buffer and gearbox
  // ----------------------------------------------------------------------------

  logic [125:0] rd_word;

  reorder_buffer #(
    .ENGINES (ENGINES)
  ) u_reorder_buffer (
    .clk_f        (clk_f_root),
    .test_mode    (test_mode),
    .dp_reset_req (dp_reset_req),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .rd_word      (rd_word)
  );

  gearbox u_gearbox (
    .clk_f        (clk_f_root),
    .clk_q        (clk_q),
    .scan_en      (scan_en),
    .dp_reset_req (dp_reset_req),
    .phase        (phase),
    .rd_word      (rd_word),
    .pcs_data     (pcs_data),
    .pcs_valid    (pcs_valid)
  );

  // ----------------------------------------------------------------------------
  // Configuration and statistics
  // ----------------------------------------------------------------------------

  logic [2:0]   reliability_threshold;
  logic         snapshot_request;
  logic         snapshot_ready;
  logic [191:0] snapshot;

  packet_decoder #(
    .ENGINES (ENGINES)
  ) u_packet_decoder (
    .clk_q                 (clk_q),
    .scan_en               (scan_en),
    .cfg_reset_req         (cfg_reset_req),
    .cfg_in_data           (cfg_in_data),
    .cfg_in_valid          (cfg_in_valid),
    .cfg_in_ready          (cfg_in_ready),
    .cfg_out_data          (cfg_out_data),
    .cfg_out_valid         (cfg_out_valid),
    .cfg_out_ready         (cfg_out_ready),
    .set_data              (set_data),
    .set_toggle            (set_toggle),
    .reliability_threshold (reliability_threshold),
    .snapshot_request      (snapshot_request),
    .snapshot_ready        (snapshot_ready),
    .snapshot              (snapshot)
  );

  link_statistics u_link_statistics (
    .clk_f                 (clk_f_root),
    .scan_en               (scan_en),
    .cfg_reset_req         (cfg_reset_req),
    .dp_reset_req          (dp_reset_req),
    .phase_next            (phase_next),
    .pcs_data              (pcs_data),
    .pcs_valid             (pcs_valid),
    .reliability_threshold (reliability_threshold),
    .snapshot_request      (snapshot_request),
    .snapshot_ready        (snapshot_ready),
    .snapshot              (snapshot)
  );

endmodule
