`timescale 1ns/1ps

// Scan shift of the stitched netlist: a pseudo-random pattern through every chain

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam real HALF_PERIOD = 2.5;

  logic             scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [7:0]  cfg_out_data;
  logic        cfg_out_frame;
  logic [1:0]  corr_carrier;
  logic [95:0] corr_word;
  logic        corr_valid;
  logic [1:0]  dmd_carrier;
  logic [9:0]  dmd_i;
  logic [9:0]  dmd_q;
  logic        dmd_valid;

  // Shift mode: every domain runs on scan_clk and every gate is open. The
  // functional clocks stand still and the resets stay released.
  bsync dut (
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .clk_dfe       (1'b0),
    .rst_dfe_n     (1'b1),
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
    .clk_cfg       (1'b0),
    .rst_cfg_n     (1'b1),
    .cfg_in_frame  (1'b0),
    .cfg_in_data   (8'd0),
    .cfg_out_frame (cfg_out_frame),
    .cfg_out_data  (cfg_out_data),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][];
  int cycles;
  int failed;

  // chain lengths and inversion parity from the chain report
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "no +length_%0d", chain);
      end
      name = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $fatal(1, "no +invert_%0d", chain);
      end
      if (length[chain] < 1 || length[chain] + 100 > cycles) begin
        $fatal(1, "chain %0d: length %0d does not fit %0d cycles", chain, length[chain], cycles);
      end
    end

    // One 32-bit Galois LFSR per chain, each from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Shift. Edge cycle + 1 takes pattern bit cycle into the first flop, so
    // the last flop then shows bit cycle - length + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - length[chain] + 1;
        if (position < 0) begin
          continue;
        end
        expected = pattern[chain][position] ^ invert[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, inverting %0d, %0d bits compared, no mismatch",
                 chain, length[chain], invert[chain], compared[chain]);
      end else begin
        $display("chain %0d: length %0d, inverting %0d, %0d bits compared, %0d mismatches from shift %0d on",
                 chain, length[chain], invert[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
      if (mismatches[chain] != 0 || compared[chain] < 100) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "%0d chains do not shift their pattern", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
