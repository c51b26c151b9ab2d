// Trace wrapper: every domain on one clock, scan off, resets held for HOLD edges from the start

module trace_top #(
  parameter HOLD = 0,
  parameter RING_ONLY = 0
) (
  input         rst_core_n,
  input         rst_dfe_n,
  input         rst_cfg_n,
  input  [63:0] dfe_data,
  input         dfe_valid,
  output        dmd_valid,
  output [1:0]  dmd_carrier,
  output [9:0]  dmd_i,
  output [9:0]  dmd_q,
  output        corr_valid,
  output [1:0]  corr_carrier,
  output [95:0] corr_word,
  input         corr_ready,
  input         ho_strobe,
  input  [2:0]  ho_beam,
  input  [23:0] ho_time,
  input         cfg_in_frame,
  input  [7:0]  cfg_in_data,
  output        cfg_out_frame,
  output [7:0]  cfg_out_data
);

  // The clock toggles at every step of the global clock, so a cycle is two steps and the
  // rising edges fall on odd steps.
  reg clock;

  always @($global_clock) begin
    clock <= !clock;
  end

  // reset hold
  reg [2:0] edges;

  always @(posedge clock) begin
    if (edges < HOLD) begin
      edges <= edges + 3'd1;
    end
  end

  wire held = edges < HOLD;

  // With RING_ONLY the search drives only the ring, its reset and corr_ready. Samples,
  // handovers and the other resets stay off after the hold, which keeps the data path idle.
  wire live = !RING_ONLY;
  wire core_reset_n = (rst_core_n | !live) & !held;
  wire dfe_reset_n = (rst_dfe_n | !live) & !held;
  wire cfg_reset_n = rst_cfg_n & !held;

  bsync dut (
    .clk_core      (clock),
    .rst_core_n    (core_reset_n),
    .clk_dfe       (clock),
    .rst_dfe_n     (dfe_reset_n),
    .dfe_data      (dfe_data & {64{live}}),
    .dfe_valid     (dfe_valid & live),
    .dmd_valid     (dmd_valid),
    .dmd_carrier   (dmd_carrier),
    .dmd_i         (dmd_i),
    .dmd_q         (dmd_q),
    .corr_valid    (corr_valid),
    .corr_carrier  (corr_carrier),
    .corr_word     (corr_word),
    .corr_ready    (corr_ready),
    .ho_strobe     (ho_strobe & live),
    .ho_beam       (ho_beam & {3{live}}),
    .ho_time       (ho_time & {24{live}}),
    .clk_cfg       (clock),
    .rst_cfg_n     (cfg_reset_n),
    .cfg_in_frame  (cfg_in_frame),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_frame (cfg_out_frame),
    .cfg_out_data  (cfg_out_data),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      ()
  );

endmodule
