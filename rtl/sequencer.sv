`default_nettype none

// Handover sequencer. A strobe reads the beam's prediction entry, interpolates delay and
// Doppler to the switch time and scales them per carrier in a fixed 13-cycle pipeline, then
// posts the loads. It then counts block boundaries in the stage-S stream to the dwell's first
// block, runs the capture and one search per dwell block, posts the slips from the peaks and
// hands over to the filter once the dump of the slipped block has passed.

module sequencer #(
  parameter int LAGS = 48
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         test_enable,

  // handover port
  input  logic         ho_strobe,
  input  logic [2:0]   ho_beam,
  input  logic [23:0]  ho_time,

  // stage S
  input  logic         s_valid,
  input  logic [1:0]   s_carrier,
  input  logic [9:0]   s_word,
  input  logic         s_parity,

  input  logic         continuity_gap,
  input  logic         dfe_reset_seen,

  // configuration, one field per carrier
  input  logic [3:0]   dwell,
  input  logic [79:0]  lengths,
  input  logic [63:0]  scales,

  output logic         discard,

  // loads
  output logic         load_soon,
  output logic         load_valid,
  output logic [127:0] load_doppler,
  output logic [95:0]  load_rate,
  output logic [79:0]  load_delay,
  output logic [7:0]   load_fraction,
  output logic [2:0]   load_beam,
  input  logic         load_taken,
  input  logic [9:0]   load_word,

  // capture and search
  output logic         capture_on,
  output logic         search_soon,
  output logic         search_start,
  output logic         search_first,
  output logic         search_parity,
  input  logic         search_done,
  input  logic [23:0]  peak_lag,

  output logic         slip_soon,
  output logic         slip_valid,
  output logic [27:0]  slip_delta,

  // tracking
  input  logic         dump_valid,
  input  logic         dump_parity,
  output logic         dump_soon,
  output logic         tracking,

  // ring target predict
  input  logic         predict_soon,
  input  logic         predict_req,
  input  logic         acc_write,
  input  logic [8:0]   acc_address,
  input  logic [63:0]  acc_wdata,
  output logic         predict_done,
  output logic [63:0]  predict_rdata,

  // prediction memories u_predict_0 and u_predict_1
  output logic [1:0]   predict_enable,
  output logic         predict_write,
  output logic [7:0]   predict_address,
  output logic [63:0]  predict_write_data_0,
  output logic [63:0]  predict_write_data_1,
  input  logic [63:0]  predict_read_data_0,
  // Entry bits 127:108 are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  predict_read_data_1,
  /* verilator lint_on UNUSEDSIGNAL */

  // status
  output logic [2:0]   status_state,
  output logic         status_continuity_lost,
  output logic [2:0]   status_beam,
  output logic [15:0]  status_blocks,
  output logic [7:0]   ho_latency,
  input  logic         clear_status,

  output logic         enable_next
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    LOAD   = 3'd1,
    WAIT   = 3'd2,
    DWELL  = 3'd3,
    SETTLE = 3'd4,
    TRACK  = 3'd5
  } state_t;

  localparam logic [5:0] HALF_LAGS = 6'(LAGS / 2);

  // Free-running strobe and loss registers

  logic        strobe_q;
  logic        lost_q;
  logic        dfe_reset_q;
  logic [2:0]  beam_q;
  logic [23:0] time_q;

  // Only the first edge of a dfe reset is a loss. Its level would cancel every strobe made
  // while the front end stays in reset.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      strobe_q <= 1'b0;
      lost_q <= 1'b0;
      beam_q <= 3'd0;
    end else begin
      strobe_q <= ho_strobe;
      lost_q <= continuity_gap | (dfe_reset_seen & ~dfe_reset_q);
      if (ho_strobe) begin
        beam_q <= ho_beam;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (ho_strobe) begin
      time_q <= ho_time;
    end
  end

  // The edge detector follows the dfe reset through a core reset as well, so a dfe reset
  // whose first edge fell inside the core reset is no loss when the core comes out of it.
  always_ff @(posedge clk_free) begin
    dfe_reset_q <= dfe_reset_seen;
  end

  assign discard = strobe_q | lost_q;

  // Prediction memory port

  logic [63:0] staging;
  logic [1:0]  read_pipe;
  logic        ring_start;

  // The handover read issues at the edge after the strobe register, and a ring access waits.
  assign ring_start = predict_req & ~predict_done & ~|read_pipe & ~strobe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_enable <= 2'b00;
      predict_write <= 1'b0;
      predict_done <= 1'b0;
      read_pipe <= 2'b00;
    end else begin
      predict_done <= (ring_start & acc_write) | read_pipe[1];
      read_pipe <= {read_pipe[0], ring_start & ~acc_write};
      if (strobe_q) begin
        predict_enable <= 2'b11;
        predict_write <= 1'b0;
        predict_address <= {beam_q, time_q[23:19]};
      end else if (ring_start && acc_write && acc_address[0]) begin
        predict_enable <= 2'b11;
        predict_write <= 1'b1;
        predict_address <= acc_address[8:1];
      end else if (ring_start && !acc_write) begin
        predict_enable <= acc_address[0] ? 2'b10 : 2'b01;
        predict_write <= 1'b0;
        predict_address <= acc_address[8:1];
      end else begin
        predict_enable <= 2'b00;
        predict_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start && acc_write && !acc_address[0]) begin
      staging <= acc_wdata;
    end
  end

  assign predict_write_data_0 = staging;
  assign predict_write_data_1 = acc_wdata;
  assign predict_rdata = acc_address[0] ? predict_read_data_1 : predict_read_data_0;

  // Handover pipeline

  state_t state;
  logic [3:0] step;
  logic       loading;

  logic [27:0]         entry_delay;
  logic signed [23:0]  entry_delay_rate;
  logic [31:0]         entry_doppler;
  logic signed [23:0]  entry_doppler_rate;

  logic [27:0]         delay_base;
  logic [31:0]         doppler_base;
  logic signed [29:0]  delay_q;
  logic [19:0]         delay_max_low;
  logic [19:0]         delay_max_high;
  logic [19:0]         delay_max;

  assign loading = state == LOAD;

  // Every register of the pipeline loads only while loading, so it has a clock gate of its own
  // and sees no edge while the sequencer waits, dwells or tracks.
  logic load_clock;

  bsync_leaf_clock_gate u_load_clock_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (test_enable),
    .gated_clock (load_clock)
  );
  assign entry_delay = predict_read_data_0[27:0];
  assign entry_delay_rate = predict_read_data_0[51:28];
  assign entry_doppler = {predict_read_data_1[19:0], predict_read_data_0[63:52]};
  assign entry_doppler_rate = predict_read_data_1[43:20];

  // First multiply, delay rate and Doppler rate by the offset, over t0 + 4 to t0 + 6. Both
  // operands are split in two, so that each stage is a short product or a sum of two rows.
  logic signed [23:0] rate_operand [2];
  logic signed [42:0] rate_product [2];
  logic [31:0]        doppler_next;

  assign rate_operand[0] = entry_delay_rate;
  assign rate_operand[1] = entry_doppler_rate;

  for (genvar index = 0; index < 2; index++) begin : g_rate
    logic [21:0]        part_low_low;
    logic [20:0]        part_low_high;
    logic signed [22:0] part_high_low;
    logic signed [21:0] part_high_high;
    logic [30:0]        pair_low;
    logic signed [31:0] pair_high;

    always_ff @(posedge load_clock) begin
      if (loading && step == 4'd4) begin
        part_low_low <= 22'(rate_operand[index][11:0]) * 22'(time_q[9:0]);
        part_low_high <= 21'(rate_operand[index][11:0]) * 21'(time_q[18:10]);
        part_high_low <= 23'(signed'(rate_operand[index][23:12])) * 23'(signed'({1'b0, time_q[9:0]}));
        part_high_high <= 22'(signed'(rate_operand[index][23:12]))
                          * 22'(signed'({1'b0, time_q[18:10]}));
      end
      if (loading && step == 4'd5) begin
        pair_low <= 31'(part_low_low) + (31'(part_low_high) << 10);
        pair_high <= 32'(part_high_low) + (32'(part_high_high) <<< 10);
      end
      if (loading && step == 4'd6) begin
        rate_product[index] <= (43'(pair_high) <<< 12) + 43'(signed'({1'b0, pair_low}));
      end
    end
  end

  // add at t0 + 7
  always_ff @(posedge load_clock) begin
    if (loading && step == 4'd4) begin
      delay_base <= entry_delay;
      doppler_base <= entry_doppler;
    end
    if (loading && step == 4'd7) begin
      delay_q <= signed'({2'b00, delay_base}) + 30'(rate_product[0] >>> 24);
    end
  end

  assign doppler_next = doppler_base + 32'(rate_product[1] >>> 24);

  // Second multiply, four carriers side by side, over three stages like the first. Each carrier
  // has its own copy of the multiplicand, the Doppler rate from t0 + 4 and the Doppler from
  // t0 + 7, so the products of the rate are ready at t0 + 7 and those of the Doppler at t0 + 10.
  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_carrier
    logic signed [31:0] multiplicand;
    logic [15:0]        scale;
    logic [23:0]        part_low_low;
    logic [23:0]        part_low_high;
    logic signed [24:0] part_high_low;
    logic signed [24:0] part_high_high;
    logic [31:0]        pair_low;
    logic signed [32:0] pair_high;
    logic [31:0]        scaled;
    logic signed [21:0] delay_whole;
    logic signed [21:0] length;
    logic [19:0]        delay_plus;
    logic signed [21:0] delay_minus;

    assign scale = scales[16 * carrier +: 16];

    // product >>> 15, of which the rate keeps 24 bits and the Doppler 32
    assign scaled = 32'(((49'(pair_high) <<< 16) + 49'(signed'({1'b0, pair_low}))) >>> 15);

    always_ff @(posedge load_clock) begin
      if (loading && step == 4'd4) begin
        multiplicand <= 32'(entry_doppler_rate);
      end else if (loading && step == 4'd7) begin
        multiplicand <= signed'(doppler_next);
      end
      if (loading && (step == 4'd5 || step == 4'd8)) begin
        part_low_low <= 24'(multiplicand[15:0]) * 24'(scale[7:0]);
        part_low_high <= 24'(multiplicand[15:0]) * 24'(scale[15:8]);
        part_high_low <= 25'(signed'(multiplicand[31:16])) * 25'(signed'({1'b0, scale[7:0]}));
        part_high_high <= 25'(signed'(multiplicand[31:16])) * 25'(signed'({1'b0, scale[15:8]}));
      end
      if (loading && (step == 4'd6 || step == 4'd9)) begin
        pair_low <= 32'(part_low_low) + (32'(part_low_high) << 8);
        pair_high <= 33'(part_high_low) + (33'(part_high_high) <<< 8);
      end
      if (loading && step == 4'd7) begin
        load_rate[24 * carrier +: 24] <= scaled[23:0];
      end
      if (loading && step == 4'd10) begin
        load_doppler[32 * carrier +: 32] <= scaled;
      end
    end

    // integer delay, corrected once into 0 to L - 1
    assign delay_whole = delay_q[29:8];
    assign length = signed'({2'b00, lengths[20 * carrier +: 20]});
    assign delay_plus = 20'(delay_whole + length);
    assign delay_minus = delay_whole - length;

    always_ff @(posedge load_clock) begin
      if (loading && step == 4'd8) begin
        if (delay_whole < 0) begin
          load_delay[20 * carrier +: 20] <= delay_plus;
        end else if (delay_minus >= 0) begin
          load_delay[20 * carrier +: 20] <= delay_minus[19:0];
        end else begin
          load_delay[20 * carrier +: 20] <= delay_whole[19:0];
        end
      end
    end
  end

  always_ff @(posedge load_clock) begin
    if (loading && step == 4'd8) begin
      load_fraction <= delay_q[7:0];
      load_beam <= beam_q;
    end
    if (loading && step == 4'd9) begin
      delay_max_low <= (load_delay[19:0] > load_delay[39:20]) ? load_delay[19:0] : load_delay[39:20];
      delay_max_high <= (load_delay[59:40] > load_delay[79:60]) ? load_delay[59:40] : load_delay[79:60];
    end
    if (loading && step == 4'd10) begin
      delay_max <= (delay_max_low > delay_max_high) ? delay_max_low : delay_max_high;
    end
  end

  // Block boundaries and the dwell

  logic        boundary;
  logic        block_end;
  logic [20:0] wait_sum;
  logic [10:0] wait_blocks;
  logic [10:0] wait_now;
  logic        taken_seen;
  logic [10:0] blocks_left;
  logic [3:0]  dwell_length;
  logic [3:0]  blocks_ended;
  logic [3:0]  searches_done;
  logic [1:0]  due;
  logic [1:0]  due_now;
  logic        block_ends_now;
  logic        search_busy;
  logic        search_issue;
  logic        first_pending;
  logic        next_parity;
  logic        slip_seen;
  logic        parity_s;

  assign boundary = s_valid && s_carrier == 2'd0 && s_word == 10'd0;
  assign block_end = s_valid && s_carrier == 2'd3 && s_word == 10'd1023;

  // Blocks to wait from the block of w_L: ceil((load_word + max D + LAGS/2) / 1024).
  assign wait_sum = 21'(load_word) + 21'(delay_max) + 21'(HALF_LAGS) + 21'd1023;
  assign wait_blocks = 11'(wait_sum >> 10);
  assign wait_now = load_taken ? wait_blocks : blocks_left;

  assign block_ends_now = boundary && blocks_ended != dwell_length;
  assign due_now = due + 2'(block_ends_now);
  assign search_issue = state == DWELL && due_now != 2'd0 && (!search_busy || search_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= 4'd0;
      load_soon <= 1'b0;
      load_valid <= 1'b0;
      ho_latency <= 8'd0;
      taken_seen <= 1'b0;
      capture_on <= 1'b0;
      search_soon <= 1'b0;
      search_start <= 1'b0;
      search_busy <= 1'b0;
      due <= 2'd0;
      slip_soon <= 1'b0;
      slip_valid <= 1'b0;
      slip_seen <= 1'b0;
      dump_soon <= 1'b0;
      status_continuity_lost <= 1'b0;
      status_blocks <= 16'd0;
    end else begin
      load_soon <= 1'b0;
      load_valid <= 1'b0;
      search_soon <= 1'b0;
      search_start <= search_soon;
      slip_soon <= 1'b0;
      slip_valid <= slip_soon;

      if (lost_q || strobe_q) begin
        state <= lost_q ? IDLE : LOAD;
        step <= 4'd2;
        taken_seen <= 1'b0;
        capture_on <= 1'b0;
        search_start <= 1'b0;
        search_busy <= 1'b0;
        due <= 2'd0;
        slip_valid <= 1'b0;
        dump_soon <= 1'b0;
        status_continuity_lost <= lost_q;
        if (!lost_q) begin
          status_blocks <= 16'd0;
        end
      end else begin
        if (clear_status) begin
          status_continuity_lost <= 1'b0;
        end
        if (boundary && state != IDLE) begin
          status_blocks <= status_blocks + 16'd1;
        end

        case (state)
          LOAD: begin
            step <= step + 4'd1;
            if (step == 4'd11) begin
              load_soon <= 1'b1;
            end
            if (step == 4'd12) begin
              load_valid <= 1'b1;
              ho_latency <= 8'(step) + 8'd1;
              state <= WAIT;
            end
          end

          WAIT: begin
            if (load_taken) begin
              taken_seen <= 1'b1;
              blocks_left <= wait_blocks;
            end
            if (boundary && (taken_seen || load_taken)) begin
              if (wait_now == 11'd1) begin
                state <= DWELL;
                capture_on <= 1'b1;
                dwell_length <= (dwell == 4'd0) ? 4'd1 : dwell;
                blocks_ended <= 4'd0;
                searches_done <= 4'd0;
                due <= 2'd0;
                first_pending <= 1'b1;
                next_parity <= s_parity;
              end else begin
                blocks_left <= wait_now - 11'd1;
              end
            end
          end

          DWELL: begin
            if (block_ends_now) begin
              blocks_ended <= blocks_ended + 4'd1;
              if (blocks_ended + 4'd1 == dwell_length) begin
                capture_on <= 1'b0;
              end
            end
            if (search_issue) begin
              search_soon <= 1'b1;
              search_busy <= 1'b1;
              due <= due_now - 2'd1;
              search_first <= first_pending;
              search_parity <= next_parity;
              first_pending <= 1'b0;
              next_parity <= ~next_parity;
            end else begin
              due <= due_now;
              if (search_done) begin
                search_busy <= 1'b0;
              end
            end
            if (search_done && search_busy) begin
              searches_done <= searches_done + 4'd1;
              if (searches_done + 4'd1 == dwell_length) begin
                slip_soon <= 1'b1;
              end
            end
            if (slip_soon) begin
              state <= SETTLE;
              slip_seen <= 1'b0;
            end
          end

          // Block s is the first whose word 0 reaches stage S at or after the slip_valid edge.
          SETTLE: begin
            if (boundary && !slip_seen) begin
              slip_seen <= 1'b1;
              parity_s <= s_parity;
            end
            if (dump_valid && slip_seen && dump_parity == parity_s) begin
              state <= TRACK;
            end
          end

          TRACK: begin
            if (block_end) begin
              dump_soon <= 1'b1;
            end else if (dump_valid) begin
              dump_soon <= 1'b0;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // slips from the peaks of the last search
  always_ff @(posedge clk) begin
    if (state == DWELL && search_done && search_busy) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        slip_delta[7 * carrier +: 7] <= {1'b0, peak_lag[6 * carrier +: 6]} - 7'(HALF_LAGS);
      end
    end
  end

  assign tracking = state == TRACK;
  assign status_state = state;
  assign status_beam = beam_q;

  // The strobe and loss inputs open the gate combinationally, so the edge after their
  // free-running registers already reaches the state register.
  assign enable_next = ho_strobe | continuity_gap | dfe_reset_seen | strobe_q | lost_q
                     | (state != IDLE) | predict_soon | predict_req | predict_done
                     | (|read_pipe) | (|predict_enable);

endmodule

`default_nettype wire
