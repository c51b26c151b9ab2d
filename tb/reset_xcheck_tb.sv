`timescale 1ns/1ps

// Four-state reset check: from an unknown start, no output is unknown after the resets

module reset_xcheck_tb;

  localparam int CORE_CYCLES = 1000;
  localparam int CFG_CYCLES = 100;

  logic clk_core = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dfe_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic        dmd_valid;
  logic [1:0]  dmd_carrier;
  logic [9:0]  dmd_i;
  logic [9:0]  dmd_q;
  logic        corr_valid;
  logic [1:0]  corr_carrier;
  logic [95:0] corr_word;
  logic        cfg_out_frame;
  logic [7:0]  cfg_out_data;
  logic [9:0]  scan_out;

  // Functional mode with every input idle. Resets start asserted, so every
  // register begins unknown.
  bsync dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_dfe       (clk_dfe),
    .rst_dfe_n     (rst_dfe_n),
    .dfe_data      (64'd0),
    .dfe_valid     (1'b0),
    .dmd_valid     (dmd_valid),
    .dmd_carrier   (dmd_carrier),
    .dmd_i         (dmd_i),
    .dmd_q         (dmd_q),
    .corr_valid    (corr_valid),
    .corr_carrier  (corr_carrier),
    .corr_word     (corr_word),
    .corr_ready    (1'b0),
    .ho_strobe     (1'b0),
    .ho_beam       (3'd0),
    .ho_time       (24'd0),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .cfg_in_frame  (1'b0),
    .cfg_in_data   (8'd0),
    .cfg_out_frame (cfg_out_frame),
    .cfg_out_data  (cfg_out_data),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // clocks, at the interface's periods and unrelated phases
  initial begin
    forever #0.4705 clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #2.0 clk_dfe = ~clk_dfe;
  end

  initial begin
    #3.7;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  // Each reset is held for the interface's minimum: four edges of its own
  // clock and two of clk_cfg, and then released between edges.
  initial begin
    fork
      repeat (4) @(posedge clk_core);
      repeat (2) @(posedge clk_cfg);
    join
    #0.2 rst_core_n = 1'b1;
  end

  initial begin
    fork
      repeat (4) @(posedge clk_dfe);
      repeat (2) @(posedge clk_cfg);
    join
    #0.2 rst_dfe_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge clk_cfg);
    #0.2 rst_cfg_n = 1'b1;
  end

  int unknown_core;
  int unknown_cfg;
  int valid_core;
  int valid_cfg;
  int nonzero_scan;
  bit check_scan;
  bit core_done;
  bit cfg_done;

  // The netlist's scan outputs show the last flop of each chain, which the
  // interface leaves undefined in functional mode, so only the RTL's are held
  // to 0. corr_word is data that corr_valid qualifies and has no reset value.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    check_scan = !$test$plusargs("netlist");
    if (!check_scan) begin
      $display("note: scan_out is not checked on the netlist");
    end
    $display("note: corr_word is not checked, since corr_valid qualifies it");
  end

  // Core outputs after the core reset. With every input idle nothing may be
  // presented either.
  initial begin
    unknown_core = 0;
    nonzero_scan = 0;
    valid_core = 0;
    wait (rst_core_n && rst_dfe_n);
    repeat (CORE_CYCLES) begin
      @(posedge clk_core);
      if ($isunknown({dmd_valid, dmd_carrier, dmd_i, dmd_q, corr_valid, corr_carrier})) begin
        if (unknown_core < 5) begin
          $error("unknown core output at %t: dmd_valid %b dmd_carrier %b dmd_i %b dmd_q %b corr_valid %b corr_carrier %b",
                 $realtime, dmd_valid, dmd_carrier, dmd_i, dmd_q, corr_valid, corr_carrier);
        end
        unknown_core++;
      end
      if (dmd_valid === 1'b1 || corr_valid === 1'b1) begin
        if (valid_core < 5) begin
          $error("output presented without input at %t: dmd_valid %b corr_valid %b", $realtime, dmd_valid, corr_valid);
        end
        valid_core++;
      end
      if (check_scan && scan_out !== 10'd0) begin
        if (nonzero_scan < 5) begin
          $error("scan_out is %b at %t, not 0", scan_out, $realtime);
        end
        nonzero_scan++;
      end
    end
    core_done = 1'b1;
  end

  // ring outputs after the ring reset
  initial begin
    unknown_cfg = 0;
    valid_cfg = 0;
    wait (rst_cfg_n);
    repeat (CFG_CYCLES) begin
      @(posedge clk_cfg);
      if ($isunknown({cfg_out_frame, cfg_out_data})) begin
        if (unknown_cfg < 5) begin
          $error("unknown ring output at %t: cfg_out_frame %b cfg_out_data %b", $realtime, cfg_out_frame, cfg_out_data);
        end
        unknown_cfg++;
      end
      if (cfg_out_frame === 1'b1) begin
        if (valid_cfg < 5) begin
          $error("ring frame sent without a request at %t", $realtime);
        end
        valid_cfg++;
      end
    end
    cfg_done = 1'b1;
  end

  initial begin
    wait (rst_core_n && rst_dfe_n && rst_cfg_n);
    #(CFG_CYCLES * 10.0 + 20.0);
    $display("core outputs: %0d of %0d cycles unknown, %0d presenting", unknown_core, CORE_CYCLES, valid_core);
    $display("ring outputs: %0d of %0d cycles unknown, %0d framing", unknown_cfg, CFG_CYCLES, valid_cfg);
    if (check_scan) begin
      $display("scan outputs: %0d of %0d cycles not 0", nonzero_scan, CORE_CYCLES);
    end
    if (!core_done || !cfg_done) begin
      $fatal(1, "the output checks did not finish");
    end
    if (unknown_core != 0 || unknown_cfg != 0 || nonzero_scan != 0 || valid_core != 0 || valid_cfg != 0) begin
      $fatal(1, "outputs unknown or active after reset");
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
