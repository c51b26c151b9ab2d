// Wipe-off: one NCO datapath shared by the four carriers, and the rotator behind it.
// Each sample reads its carrier's context in N1 and writes the update back in N2, so a carrier
// is never in flight twice. Loads and write-backs are held pending until the carrier-0 sample
// of the next eligible word reaches N1, and that word applies them to all four carriers.
// N2 looks up sine and cosine, N3 forms the four products and W rounds the sums.

module wipeoff (
  input  logic         clk,
  input  logic         rst,

  input  logic         s_valid,
  input  logic         s_valid_next,
  input  logic [1:0]   s_carrier,
  input  logic [9:0]   s_word,
  input  logic         s_parity,
  input  logic [7:0]   s_i,
  input  logic [7:0]   s_q,

  input  logic         load_soon,
  input  logic         load_valid,
  input  logic [127:0] load_doppler,
  input  logic [95:0]  load_rate,
  input  logic         discard,

  input  logic         wb_soon,
  input  logic         wb_valid,
  input  logic [127:0] wb_dtheta,
  input  logic [127:0] wb_df,
  input  logic [95:0]  wb_dr,

  output logic         load_taken,
  output logic [9:0]   load_word,

  output logic         w_valid,
  output logic         w_valid_next,
  output logic [1:0]   w_carrier,
  output logic [9:0]   w_word,
  output logic         w_parity,
  output logic [7:0]   w_i,
  output logic [7:0]   w_q,

  output logic         d_valid,
  output logic [1:0]   d_carrier,
  output logic [9:0]   d_i,
  output logic [9:0]   d_q,

  output logic         enable_next
);

  // pending load and write-back
  logic                load_pending_q;
  logic [127:0]        load_doppler_q;
  logic [95:0]         load_rate_q;
  logic                wb_pending_q;
  logic [127:0]        wb_dtheta_q;
  logic [127:0]        wb_df_q;
  logic [95:0]         wb_dr_q;
  logic                word_load_q;
  logic                word_wb_q;
  logic                first_sample;
  logic                wb_eligible;
  logic                load_offered;
  logic                wb_offered;
  logic                wb_commit;
  logic                use_load;
  logic                use_wb;
  logic [31:0]         selected_doppler;
  logic [23:0]         selected_rate;
  logic [31:0]         selected_dtheta;
  logic [31:0]         selected_df;
  logic [23:0]         selected_dr;

  // carrier contexts
  logic [31:0]         theta_q [4];
  logic [31:0]         doppler_q [4];
  logic [23:0]         fraction_q [4];
  logic [23:0]         rate_q [4];

  // N1
  logic                n1_valid;
  logic [1:0]          n1_carrier;
  logic [9:0]          n1_word;
  logic                n1_parity;
  logic [7:0]          n1_i;
  logic [7:0]          n1_q;
  logic [31:0]         n1_theta;
  logic [31:0]         n1_doppler;
  logic [23:0]         n1_fraction;
  logic [23:0]         n1_rate;
  logic [31:0]         n1_dtheta;
  logic [31:0]         n1_df;
  logic [23:0]         n1_dr;
  logic                load_taken_q;
  logic [9:0]          load_word_q;

  logic [31:0]         theta_next;
  logic [55:0]         frequency_next;
  logic [23:0]         rate_next;
  logic [1:0]          quadrant;
  logic [8:0]          table_direct;
  logic [8:0]          table_mirror;
  logic [8:0]          sine_magnitude;
  logic [8:0]          cosine_magnitude;

  // N2
  logic                n2_valid;
  logic [1:0]          n2_carrier;
  logic [9:0]          n2_word;
  logic                n2_parity;
  logic signed [7:0]   n2_i;
  logic signed [7:0]   n2_q;
  logic signed [9:0]   n2_sine;
  logic signed [9:0]   n2_cosine;

  // N3
  logic                n3_valid;
  logic [1:0]          n3_carrier;
  logic [9:0]          n3_word;
  logic                n3_parity;
  logic signed [17:0]  n3_i_cosine;
  logic signed [17:0]  n3_q_sine;
  logic signed [17:0]  n3_q_cosine;
  logic signed [17:0]  n3_i_sine;

  logic signed [18:0]  sum_i;
  logic signed [18:0]  sum_q;
  logic [9:0]          demod_i;
  logic [9:0]          demod_q;
  logic [8:0]          capture_i;
  logic [8:0]          capture_q;

  // W
  logic                w_valid_q;
  logic [1:0]          w_carrier_q;
  logic [9:0]          w_word_q;
  logic                w_parity_q;
  logic [7:0]          w_i_q;
  logic [7:0]          w_q_q;
  logic [9:0]          d_i_q;
  logic [9:0]          d_q_q;

  // Pending load and write-back

  assign first_sample = s_valid & (s_carrier == 2'd0);
  assign wb_eligible = |s_word[9:6];
  assign load_offered = load_valid | load_pending_q;
  assign wb_offered = wb_valid | wb_pending_q;
  assign wb_commit = wb_eligible & wb_offered & ~load_offered;

  // A discard clears what is pending at its edge, but a word reaching N1 at that same edge
  // still takes it: that word was read before the strobe.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending_q <= 1'b0;
      wb_pending_q <= 1'b0;
      word_load_q <= 1'b0;
      word_wb_q <= 1'b0;
    end else begin
      load_pending_q <= ~discard & load_offered & ~first_sample;
      wb_pending_q <= ~discard & wb_offered & ~(first_sample & wb_eligible);
      if (first_sample) begin
        word_load_q <= load_offered;
        word_wb_q <= wb_commit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_doppler_q <= load_doppler;
      load_rate_q <= load_rate;
    end
    if (wb_valid) begin
      wb_dtheta_q <= wb_dtheta;
      wb_df_q <= wb_df;
      wb_dr_q <= wb_dr;
    end
  end

  // Carrier 0 may take a load or write-back in the cycle it is posted, so its values bypass
  // the pending registers. Carriers 1 to 3 follow later and read the registers.
  assign use_load = (s_carrier == 2'd0) ? load_offered : word_load_q;
  assign use_wb = (s_carrier == 2'd0) ? wb_commit : word_wb_q;

  always_comb begin
    selected_doppler = load_doppler_q[32 * s_carrier +: 32];
    selected_rate = load_rate_q[24 * s_carrier +: 24];
    selected_dtheta = wb_dtheta_q[32 * s_carrier +: 32];
    selected_df = wb_df_q[32 * s_carrier +: 32];
    selected_dr = wb_dr_q[24 * s_carrier +: 24];
    if (s_carrier == 2'd0 && load_valid) begin
      selected_doppler = load_doppler[31:0];
      selected_rate = load_rate[23:0];
    end
    if (s_carrier == 2'd0 && wb_valid) begin
      selected_dtheta = wb_dtheta[31:0];
      selected_df = wb_df[31:0];
      selected_dr = wb_dr[23:0];
    end
  end

  // N1: context of the carrier, with a load or write-back applied

  always_ff @(posedge clk) begin
    if (rst) begin
      n1_valid <= 1'b0;
      load_taken_q <= 1'b0;
    end else begin
      n1_valid <= s_valid;
      load_taken_q <= first_sample & load_offered;
    end
  end

  always_ff @(posedge clk) begin
    n1_carrier <= s_carrier;
    n1_word <= s_word;
    n1_parity <= s_parity;
    n1_i <= s_i;
    n1_q <= s_q;
    load_word_q <= s_word;
    n1_theta <= use_load ? 32'd0 : theta_q[s_carrier];
    n1_doppler <= use_load ? selected_doppler : doppler_q[s_carrier];
    n1_fraction <= use_load ? 24'd0 : fraction_q[s_carrier];
    n1_rate <= use_load ? selected_rate : rate_q[s_carrier];
    n1_dtheta <= use_wb ? selected_dtheta : 32'd0;
    n1_df <= use_wb ? selected_df : 32'd0;
    n1_dr <= use_wb ? selected_dr : 24'd0;
  end

  // N2: context update and table lookup

  assign theta_next = n1_theta + n1_doppler + n1_dtheta;
  assign frequency_next = {n1_doppler, n1_fraction} + {{32{n1_rate[23]}}, n1_rate} + {n1_df, 24'd0};
  assign rate_next = n1_rate + n1_dr;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        theta_q[carrier] <= '0;
        doppler_q[carrier] <= '0;
        fraction_q[carrier] <= '0;
        rate_q[carrier] <= '0;
      end
    end else if (n1_valid) begin
      theta_q[n1_carrier] <= theta_next;
      doppler_q[n1_carrier] <= frequency_next[55:24];
      fraction_q[n1_carrier] <= frequency_next[23:0];
      rate_q[n1_carrier] <= rate_next;
    end
  end

  // The table covers one quadrant. The quadrant picks the entry or its mirror and the sign.
  assign quadrant = n1_theta[31:30];

  sine_table u_table_direct (
    .index (n1_theta[29:22]),
    .value (table_direct)
  );

  sine_table u_table_mirror (
    .index (~n1_theta[29:22]),
    .value (table_mirror)
  );

  assign sine_magnitude = quadrant[0] ? table_mirror : table_direct;
  assign cosine_magnitude = quadrant[0] ? table_direct : table_mirror;

  always_ff @(posedge clk) begin
    if (rst) begin
      n2_valid <= 1'b0;
    end else begin
      n2_valid <= n1_valid;
    end
  end

  always_ff @(posedge clk) begin
    n2_carrier <= n1_carrier;
    n2_word <= n1_word;
    n2_parity <= n1_parity;
    n2_i <= n1_i;
    n2_q <= n1_q;
    n2_sine <= quadrant[1] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    n2_cosine <= (quadrant[1] ^ quadrant[0]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
  end

  // N3: products

  always_ff @(posedge clk) begin
    if (rst) begin
      n3_valid <= 1'b0;
    end else begin
      n3_valid <= n2_valid;
    end
  end

  always_ff @(posedge clk) begin
    n3_carrier <= n2_carrier;
    n3_word <= n2_word;
    n3_parity <= n2_parity;
    n3_i_cosine <= n2_i * n2_cosine;
    n3_q_sine <= n2_q * n2_sine;
    n3_q_cosine <= n2_q * n2_cosine;
    n3_i_sine <= n2_i * n2_sine;
  end

  // W: sums rounded to 10 bits for the demodulator and to 8 bits for capture and tracking

  assign sum_i = 19'(n3_i_cosine) + 19'(n3_q_sine);
  assign sum_q = 19'(n3_q_cosine) - 19'(n3_i_sine);
  assign demod_i = 10'((sum_i + 19'sd128) >>> 8);
  assign demod_q = 10'((sum_q + 19'sd128) >>> 8);
  assign capture_i = 9'((sum_i + 19'sd512) >>> 10);
  assign capture_q = 9'((sum_q + 19'sd512) >>> 10);

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= n3_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_carrier_q <= n3_carrier;
    w_word_q <= n3_word;
    w_parity_q <= n3_parity;
    d_i_q <= demod_i;
    d_q_q <= demod_q;
    w_i_q <= (capture_i[8] == capture_i[7]) ? capture_i[7:0] : {capture_i[8], {7{~capture_i[8]}}};
    w_q_q <= (capture_q[8] == capture_q[7]) ? capture_q[7:0] : {capture_q[8], {7{~capture_q[8]}}};
  end

  assign load_taken = load_taken_q;
  assign load_word = load_word_q;

  assign w_valid = w_valid_q;
  assign w_valid_next = n3_valid;
  assign w_carrier = w_carrier_q;
  assign w_word = w_word_q;
  assign w_parity = w_parity_q;
  assign w_i = w_i_q;
  assign w_q = w_q_q;

  assign d_valid = w_valid_q;
  assign d_carrier = w_carrier_q;
  assign d_i = d_i_q;
  assign d_q = d_q_q;

  // Every sample has a neighbour in its word, so s_valid_next and n1_valid also cover the
  // N2 edge of a sample.
  assign enable_next = s_valid_next | n1_valid | n2_valid | n3_valid
                     | load_soon | load_valid | load_pending_q
                     | wb_soon | wb_valid | wb_pending_q;

endmodule
