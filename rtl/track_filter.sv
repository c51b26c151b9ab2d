`default_nettype none

// Vector tracking filter. Each job (the update after a dump in tracking, the initialization
// at a load and the delay adjustment at the end of a dwell) is a fixed microcode program
// stepped by a counter. All gains and states live in the tracking memory, every product goes
// through one pipelined 16 x 24 multiplier and a shift stage, and an update handles the
// carriers one after another. Ring accesses to the memory run only between jobs.

module track_filter (
  input  logic         clk,
  input  logic         rst,

  input  logic         discard,
  input  logic         tracking,
  input  logic         dump_soon,
  input  logic         dump_valid,
  input  logic [79:0]  dump_ei,
  input  logic [79:0]  dump_eq,
  // Only the sign of each prompt I sum is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  dump_pi,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [79:0]  dump_pq,
  input  logic [79:0]  dump_li,
  input  logic [79:0]  dump_lq,

  input  logic         load_soon,
  input  logic         load_valid,
  input  logic [127:0] load_doppler,
  input  logic [95:0]  load_rate,
  input  logic [79:0]  load_delay,
  input  logic [7:0]   load_fraction,
  input  logic [2:0]   load_beam,

  input  logic         slip_soon,
  input  logic         slip_valid,
  input  logic [27:0]  slip_delta,
  input  logic [79:0]  lengths,

  // write-back to the NCOs and replicas
  output logic         wb_soon,
  output logic         wb_valid,
  output logic [127:0] wb_dtheta,
  output logic [127:0] wb_df,
  output logic [95:0]  wb_dr,
  output logic [15:0]  wb_slip,

  // correction words
  output logic         word_soon,
  output logic         word_valid,
  output logic [1:0]   word_carrier,
  output logic [95:0]  word_data,

  // ring target track
  input  logic         track_soon,
  input  logic         track_req,
  input  logic         acc_write,
  input  logic [6:0]   acc_address,
  input  logic [63:0]  acc_wdata,
  output logic         track_done,
  output logic [63:0]  track_rdata,

  // tracking memory u_track
  output logic         memory_enable,
  output logic         memory_write,
  output logic [6:0]   memory_address,
  output logic [63:0]  memory_write_data,
  input  logic [63:0]  memory_read_data,

  output logic         enable_next
);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_UPDATE,
    JOB_INIT,
    JOB_ADJUST,
    JOB_RING
  } job_t;

  // multiplier gain and shift selects
  typedef enum logic [2:0] {
    GAIN_D,
    GAIN_P,
    GAIN_F,
    GAIN_R,
    GAIN_B,
    GAIN_W
  } gain_t;

  typedef enum logic [1:0] {
    OPERAND_SUM_DE,
    OPERAND_SUM_DP,
    OPERAND_DE,
    OPERAND_DP
  } operand_t;

  typedef enum logic [3:0] {
    DATA_STATE_FR,
    DATA_STATE_TD,
    DATA_COMMON,
    DATA_SEQUENCE,
    DATA_HISTORY,
    DATA_INIT_FR,
    DATA_INIT_TD,
    DATA_ZERO,
    DATA_INIT_BEAM
  } data_t;

  job_t        job;
  logic [6:0]  step;
  logic        abort;
  job_t        active;

  logic        pending_init;
  logic        pending_adjust;
  logic        pending_update;
  logic        take_dump;

  // Microcode fields
  logic        read_now;
  logic        write_now;
  logic [6:0]  address_now;
  data_t       data_now;
  logic        multiply_now;
  gain_t       gain_now;
  operand_t    operand_now;
  logic [1:0]  carrier;
  logic        load_gains_1;
  logic        load_shifts;
  logic        load_gains_0;
  logic        load_common;
  logic        load_sequence;
  logic        load_fr;
  logic        load_td;
  logic        take_db;
  logic        take_dw;
  logic        take_dtau;
  logic        take_dtheta;
  logic        take_df;
  logic        alu_common;
  logic        alu_frequency_base;
  logic        alu_frequency_rate;
  logic        alu_tau_base;
  logic        alu_tau;
  logic        alu_slip;
  logic        alu_frequency;
  logic        alu_wrap;
  logic        adjust_read;
  logic        adjust_pass;
  logic        post_soon;
  logic        post_valid;
  logic        word_hold;
  logic        word_emit;
  logic        job_end;

  assign abort = discard & (job == JOB_UPDATE);
  assign active = abort ? JOB_IDLE : job;

  always_comb begin
    read_now = 1'b0;
    write_now = 1'b0;
    address_now = 7'd0;
    data_now = DATA_ZERO;
    multiply_now = 1'b0;
    gain_now = GAIN_D;
    operand_now = OPERAND_DE;
    carrier = 2'd0;
    load_gains_1 = 1'b0;
    load_shifts = 1'b0;
    load_gains_0 = 1'b0;
    load_common = 1'b0;
    load_sequence = 1'b0;
    load_fr = 1'b0;
    load_td = 1'b0;
    take_db = 1'b0;
    take_dw = 1'b0;
    take_dtau = 1'b0;
    take_dtheta = 1'b0;
    take_df = 1'b0;
    alu_common = 1'b0;
    alu_frequency_base = 1'b0;
    alu_frequency_rate = 1'b0;
    alu_tau_base = 1'b0;
    alu_tau = 1'b0;
    alu_slip = 1'b0;
    alu_frequency = 1'b0;
    alu_wrap = 1'b0;
    adjust_read = 1'b0;
    adjust_pass = 1'b0;
    post_soon = 1'b0;
    post_valid = 1'b0;
    word_hold = 1'b0;
    word_emit = 1'b0;
    job_end = 1'b0;

    case (active)
      // Steps 0 to 12 read the gains and common states and form db and dw, steps 16 to 79
      // run one 16-step block per carrier, and from step 80 the states are written, the
      // write-back is posted and the words are read back and sent.
      JOB_UPDATE: begin
        case (step)
          7'd0: begin
            read_now = 1'b1;
            address_now = 7'd1;
          end
          7'd1: begin
            read_now = 1'b1;
            address_now = 7'd2;
          end
          7'd2: begin
            read_now = 1'b1;
            address_now = 7'd0;
          end
          7'd3: begin
            read_now = 1'b1;
            address_now = 7'd16;
            load_gains_1 = 1'b1;
          end
          7'd4: begin
            read_now = 1'b1;
            address_now = 7'd17;
            load_shifts = 1'b1;
          end
          7'd5: begin
            load_gains_0 = 1'b1;
            multiply_now = 1'b1;
            gain_now = GAIN_B;
            operand_now = OPERAND_SUM_DE;
          end
          7'd6: begin
            load_common = 1'b1;
            multiply_now = 1'b1;
            gain_now = GAIN_W;
            operand_now = OPERAND_SUM_DP;
          end
          7'd7: load_sequence = 1'b1;
          7'd10: take_db = 1'b1;
          7'd11: take_dw = 1'b1;
          7'd12: alu_common = 1'b1;
          7'd80: begin
            write_now = 1'b1;
            address_now = 7'd16;
            data_now = DATA_COMMON;
          end
          7'd81: begin
            write_now = 1'b1;
            address_now = 7'd17;
            data_now = DATA_SEQUENCE;
          end
          7'd82, 7'd83, 7'd84, 7'd85: begin
            write_now = 1'b1;
            carrier = step[1:0] - 2'd2;
            address_now = 7'd24 + 7'(carrier);
            data_now = DATA_HISTORY;
          end
          7'd86: post_soon = 1'b1;
          7'd87: post_valid = 1'b1;
          default: ;
        endcase

        if (step >= 7'd16 && step < 7'd80) begin
          carrier = 2'(step[5:4] - 2'd1);
          case (step[3:0])
            4'd0: begin
              read_now = 1'b1;
              address_now = 7'd8 + {4'd0, carrier, 1'b0};
              multiply_now = 1'b1;
              gain_now = GAIN_D;
              operand_now = OPERAND_DE;
            end
            4'd1: begin
              read_now = 1'b1;
              address_now = 7'd9 + {4'd0, carrier, 1'b0};
              multiply_now = 1'b1;
              gain_now = GAIN_P;
              operand_now = OPERAND_DP;
            end
            4'd2: begin
              multiply_now = 1'b1;
              gain_now = GAIN_F;
              operand_now = OPERAND_DP;
            end
            4'd3: begin
              load_fr = 1'b1;
              multiply_now = 1'b1;
              gain_now = GAIN_R;
              operand_now = OPERAND_DP;
            end
            4'd4: begin
              load_td = 1'b1;
              alu_frequency_base = 1'b1;
            end
            4'd5: begin
              take_dtau = 1'b1;
              alu_tau_base = 1'b1;
              alu_frequency_rate = 1'b1;
            end
            4'd6: begin
              take_dtheta = 1'b1;
              alu_tau = 1'b1;
            end
            4'd7: begin
              take_df = 1'b1;
              alu_slip = 1'b1;
            end
            4'd8: alu_frequency = 1'b1;
            4'd9: alu_wrap = 1'b1;
            4'd10: begin
              write_now = 1'b1;
              address_now = 7'd8 + {4'd0, carrier, 1'b0};
              data_now = DATA_STATE_FR;
            end
            4'd11: begin
              write_now = 1'b1;
              address_now = 7'd9 + {4'd0, carrier, 1'b0};
              data_now = DATA_STATE_TD;
            end
            default: ;
          endcase
        end

        // read-back of words 8 to 15 for the correction words
        if (step >= 7'd88 && step < 7'd96) begin
          read_now = 1'b1;
          address_now = 7'd8 + 7'(step[2:0]);
        end
        if (step >= 7'd91 && step < 7'd99) begin
          word_hold = step[0];
          word_emit = ~step[0];
          carrier = 2'((step - 7'd92) >> 1);
        end
        job_end = step == 7'd98;
      end

      JOB_INIT: begin
        write_now = 1'b1;
        address_now = 7'd8 + 7'(step[2:0]);
        carrier = step[2:1];
        data_now = step[0] ? DATA_INIT_TD : DATA_INIT_FR;
        if (step == 7'd8) begin
          address_now = 7'd16;
          data_now = DATA_ZERO;
        end
        if (step == 7'd9) begin
          address_now = 7'd17;
          data_now = DATA_INIT_BEAM;
        end
        job_end = step == 7'd9;
      end

      // Reads of words 9, 11, 13, 15, then a two-stage pipeline per carrier, then the writes.
      JOB_ADJUST: begin
        if (step < 7'd4) begin
          read_now = 1'b1;
          address_now = 7'd9 + {4'd0, step[1:0], 1'b0};
        end
        if (step >= 7'd3 && step < 7'd7) begin
          adjust_read = 1'b1;
          carrier = 2'(step - 7'd3);
        end
        if (step >= 7'd4 && step < 7'd8) begin
          alu_wrap = 1'b1;
          adjust_pass = 1'b1;
        end
        // The write address has its own carrier, two behind the read stage's.
        if (step >= 7'd5) begin
          write_now = 1'b1;
          address_now = 7'd9 + {4'd0, 2'(step - 7'd5), 1'b0};
          data_now = DATA_STATE_TD;
        end
        job_end = step == 7'd8;
      end

      JOB_RING: begin
        job_end = step == 7'd1;
      end

      default: ;
    endcase
  end

  // Job control

  logic ring_start;

  assign take_dump = dump_valid & tracking & ~discard & (job != JOB_UPDATE);
  assign ring_start = job == JOB_IDLE && !pending_init && !pending_adjust && !pending_update
                      && track_req && !track_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      job <= JOB_IDLE;
      step <= 7'd0;
      pending_init <= 1'b0;
      pending_adjust <= 1'b0;
      pending_update <= 1'b0;
      track_done <= 1'b0;
    end else begin
      track_done <= (ring_start & acc_write) | (job == JOB_RING & job_end);
      pending_init <= load_valid | (pending_init & ~(job == JOB_IDLE));
      pending_adjust <= slip_valid | (pending_adjust & ~(job == JOB_IDLE && !pending_init));
      pending_update <= take_dump | (pending_update & ~discard
                        & ~(job == JOB_IDLE && !pending_init && !pending_adjust));

      if (abort || job_end) begin
        job <= JOB_IDLE;
      end else if (job == JOB_IDLE) begin
        step <= 7'd0;
        if (pending_init) begin
          job <= JOB_INIT;
        end else if (pending_adjust) begin
          job <= JOB_ADJUST;
        end else if (pending_update) begin
          job <= JOB_UPDATE;
        end else if (ring_start && !acc_write) begin
          job <= JOB_RING;
        end
      end else begin
        step <= step + 7'd1;
      end
    end
  end

  // Discriminators at the dump

  logic [21:0] de_q [4];
  logic [20:0] dp_q [4];
  logic [23:0] sum_de;
  logic [22:0] sum_dp;

  for (genvar index = 0; index < 4; index++) begin : g_discriminator
    logic [19:0] ei;
    logic [19:0] eq;
    logic [19:0] li;
    logic [19:0] lq;
    logic        pi_negative;
    logic [19:0] pq;
    logic [21:0] de_next;
    logic [20:0] dp_next;

    assign ei = dump_ei[20 * index +: 20];
    assign eq = dump_eq[20 * index +: 20];
    assign li = dump_li[20 * index +: 20];
    assign lq = dump_lq[20 * index +: 20];
    assign pi_negative = dump_pi[20 * index + 19];
    assign pq = dump_pq[20 * index +: 20];

    // |x| = (x ^ s) + s with s the sign, and -|x| = ~(x ^ s) + 1 - s, so the four magnitudes
    // and their carries add in one tree. (x ^ s) never has bit 19 set.
    assign de_next = 22'(ei ^ {20{ei[19]}}) + 22'(eq ^ {20{eq[19]}})
                   + ~22'(li ^ {20{li[19]}}) + ~22'(lq ^ {20{lq[19]}})
                   + 22'(ei[19]) + 22'(eq[19]) + 22'd2 - 22'(li[19]) - 22'(lq[19]);
    assign dp_next = (21'(signed'(pq)) ^ {21{pi_negative}}) + 21'(pi_negative);

    always_ff @(posedge clk) begin
      if (take_dump) begin
        de_q[index] <= de_next;
        dp_q[index] <= dp_next;
      end
    end
  end

  // sums over the carriers, in pairs at step 0 and whole at step 1
  logic [22:0] pair_de [2];
  logic [21:0] pair_dp [2];

  always_ff @(posedge clk) begin
    if (active == JOB_UPDATE && step == 7'd0) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_de[pair] <= 23'(signed'(de_q[2 * pair])) + 23'(signed'(de_q[2 * pair + 1]));
        pair_dp[pair] <= 22'(signed'(dp_q[2 * pair])) + 22'(signed'(dp_q[2 * pair + 1]));
      end
    end
    if (active == JOB_UPDATE && step == 7'd1) begin
      sum_de <= 24'(signed'(pair_de[0])) + 24'(signed'(pair_de[1]));
      sum_dp <= 23'(signed'(pair_dp[0])) + 23'(signed'(pair_dp[1]));
    end
  end

  // Gains and common states

  logic [15:0] gain_d;
  logic [15:0] gain_p;
  logic [15:0] gain_f;
  logic [15:0] gain_r;
  logic [15:0] gain_b;
  logic [15:0] gain_w;
  logic [4:0]  shift_d;
  logic [4:0]  shift_p;
  logic [4:0]  shift_f;
  logic [4:0]  shift_r;
  logic [4:0]  shift_b;
  logic [4:0]  shift_w;
  logic [31:0] common_b;
  logic [31:0] common_w;
  logic [8:0]  sequence_q;
  logic [2:0]  beam_q;
  logic [31:0] db_q;
  logic [31:0] dw_q;
  logic [31:0] result;

  always_ff @(posedge clk) begin
    if (load_gains_1) begin
      gain_b <= memory_read_data[15:0];
      gain_w <= memory_read_data[31:16];
    end
    if (load_shifts) begin
      shift_d <= memory_read_data[4:0];
      shift_p <= memory_read_data[12:8];
      shift_f <= memory_read_data[20:16];
      shift_r <= memory_read_data[28:24];
      shift_b <= memory_read_data[36:32];
      shift_w <= memory_read_data[44:40];
    end
    if (load_gains_0) begin
      gain_d <= memory_read_data[15:0];
      gain_p <= memory_read_data[31:16];
      gain_f <= memory_read_data[47:32];
      gain_r <= memory_read_data[63:48];
    end
    if (load_common) begin
      common_b <= memory_read_data[31:0];
      common_w <= memory_read_data[63:32];
    end else if (alu_common) begin
      common_b <= common_b + db_q;
      common_w <= common_w + dw_q;
    end
    if (load_sequence) begin
      sequence_q <= memory_read_data[8:0];
      beam_q <= memory_read_data[11:9];
    end
    if (take_db) begin
      db_q <= result;
    end
    if (take_dw) begin
      dw_q <= result;
    end
  end

  // Multiplier with its operand registers and the shift stage, a result five steps after its
  // operands are selected

  logic [15:0] multiply_gain;
  logic [23:0] multiply_operand;
  gain_t       code_0;
  gain_t       code_1;
  gain_t       code_2;
  gain_t       code_3;
  logic signed [39:0] product;
  logic [4:0]  shift_amount;

  always_ff @(posedge clk) begin
    if (multiply_now) begin
      case (gain_now)
        GAIN_D: multiply_gain <= gain_d;
        GAIN_P: multiply_gain <= gain_p;
        GAIN_F: multiply_gain <= gain_f;
        GAIN_R: multiply_gain <= gain_r;
        GAIN_B: multiply_gain <= gain_b;
        default: multiply_gain <= gain_w;
      endcase
      case (operand_now)
        OPERAND_SUM_DE: multiply_operand <= sum_de;
        OPERAND_SUM_DP: multiply_operand <= 24'(signed'(sum_dp));
        OPERAND_DE: multiply_operand <= 24'(signed'(de_q[carrier]));
        default: multiply_operand <= 24'(signed'(dp_q[carrier]));
      endcase
      code_0 <= gain_now;
    end
    code_1 <= code_0;
    code_2 <= code_1;
    code_3 <= code_2;
  end

  filter_multiplier u_multiplier (
    .clk     (clk),
    .gain    (multiply_gain),
    .operand (multiply_operand),
    .product (product)
  );

  always_comb begin
    case (code_3)
      GAIN_D: shift_amount = shift_d;
      GAIN_P: shift_amount = shift_p;
      GAIN_F: shift_amount = shift_f;
      GAIN_R: shift_amount = shift_r;
      GAIN_B: shift_amount = shift_b;
      default: shift_amount = shift_w;
    endcase
  end

  always_ff @(posedge clk) begin
    result <= 32'(product >>> shift_amount);
  end

  // Per-carrier arithmetic

  logic [31:0] state_f;
  logic [23:0] state_r;
  logic [31:0] state_tau;
  logic [19:0] state_d;
  logic [31:0] dtau_q;
  logic [31:0] df_q;
  logic [31:0] frequency_base;
  logic signed [33:0] tau_base;
  logic signed [33:0] tau_sum;
  logic signed [17:0] tau_whole;
  logic signed [3:0]  slip_next;
  logic signed [3:0]  slip_q;
  logic [31:0] tau_new;
  logic [31:0] f_new;
  logic [23:0] r_new;
  logic signed [21:0] d_sum;
  logic [19:0] d_new;
  logic [1:0]  wrap_carrier;
  logic signed [21:0] wrap_length;
  logic signed [21:0] wrap_minus;
  logic [27:0] adjust_deltas;

  assign tau_whole = tau_sum[33:16];
  assign slip_next = (tau_whole > 18'sd7) ? 4'sd7 : (tau_whole < -18'sd8) ? -4'sd8 : tau_whole[3:0];
  assign wrap_length = signed'({2'b00, lengths[20 * wrap_carrier +: 20]});
  assign wrap_minus = d_sum - wrap_length;

  always_ff @(posedge clk) begin
    if (load_fr) begin
      state_f <= memory_read_data[31:0];
      state_r <= memory_read_data[55:32];
    end
    if (load_td) begin
      state_tau <= memory_read_data[31:0];
      state_d <= memory_read_data[51:32];
    end
    if (take_dtau) begin
      dtau_q <= result;
    end
    if (take_df) begin
      df_q <= result;
    end
    // Every step adds two rows at most, so the sums spread over steps 4 to 8 of the block.
    if (alu_frequency_base) begin
      frequency_base <= state_f + dw_q;
    end else if (alu_frequency_rate) begin
      frequency_base <= frequency_base + 32'(signed'(state_r[23:14]));
    end
    if (alu_tau_base) begin
      tau_base <= 34'(signed'(state_tau)) + 34'(signed'(db_q));
    end
    if (alu_tau) begin
      tau_sum <= tau_base + 34'(signed'(dtau_q));
    end
    if (alu_slip) begin
      slip_q <= slip_next;
    end
    if (alu_frequency) begin
      f_new <= frequency_base + df_q;
      r_new <= state_r + result[23:0];
      tau_new <= {tau_sum[31:16] - 16'(slip_q), tau_sum[15:0]};
      d_sum <= signed'({2'b00, state_d}) + 22'(slip_q);
      wrap_carrier <= carrier;
    end else if (adjust_read) begin
      state_tau <= memory_read_data[31:0];
      d_sum <= signed'({2'b00, memory_read_data[51:32]}) + 22'(signed'(adjust_deltas[6:0]));
      wrap_carrier <= carrier;
    end
    if (alu_wrap) begin
      if (d_sum < 0) begin
        d_new <= 20'(d_sum + wrap_length);
      end else if (wrap_minus >= 0) begin
        d_new <= wrap_minus[19:0];
      end else begin
        d_new <= d_sum[19:0];
      end
    end
    if (adjust_pass) begin
      tau_new <= state_tau;
    end
  end

  // The adjustment takes the offsets carrier by carrier from the low end of a shift register.
  always_ff @(posedge clk) begin
    if (slip_valid) begin
      adjust_deltas <= slip_delta;
    end else if (adjust_read) begin
      adjust_deltas <= {7'd0, adjust_deltas[27:7]};
    end
  end

  // write-back values, written carrier by carrier and posted together
  logic [31:0] written_df;

  assign written_df = df_q + dw_q;

  always_ff @(posedge clk) begin
    if (take_dtheta) begin
      case (carrier)
        2'd0: wb_dtheta[31:0] <= result;
        2'd1: wb_dtheta[63:32] <= result;
        2'd2: wb_dtheta[95:64] <= result;
        default: wb_dtheta[127:96] <= result;
      endcase
    end
    if (alu_frequency) begin
      case (carrier)
        2'd0: begin
          wb_df[31:0] <= written_df;
          wb_dr[23:0] <= result[23:0];
          wb_slip[3:0] <= slip_q;
        end
        2'd1: begin
          wb_df[63:32] <= written_df;
          wb_dr[47:24] <= result[23:0];
          wb_slip[7:4] <= slip_q;
        end
        2'd2: begin
          wb_df[95:64] <= written_df;
          wb_dr[71:48] <= result[23:0];
          wb_slip[11:8] <= slip_q;
        end
        default: begin
          wb_df[127:96] <= written_df;
          wb_dr[95:72] <= result[23:0];
          wb_slip[15:12] <= slip_q;
        end
      endcase
    end
  end

  // Memory port

  logic [63:0] write_value;

  always_comb begin
    case (data_now)
      DATA_STATE_FR: write_value = {8'd0, r_new, f_new};
      DATA_STATE_TD: write_value = {12'd0, d_new, tau_new};
      DATA_COMMON: write_value = {common_w, common_b};
      DATA_SEQUENCE: write_value = {52'd0, beam_q, sequence_q + 9'd1};
      DATA_HISTORY: write_value = {11'd0, dp_q[carrier], 10'd0, de_q[carrier]};
      DATA_INIT_FR: write_value = {8'd0, load_rate[24 * carrier +: 24], load_doppler[32 * carrier +: 32]};
      DATA_INIT_TD: write_value = {12'd0, load_delay[20 * carrier +: 20], 16'd0, load_fraction, 8'd0};
      DATA_INIT_BEAM: write_value = {52'd0, load_beam, 9'd0};
      default: write_value = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= read_now | write_now | ring_start;
      memory_write <= write_now | (ring_start & acc_write);
    end
  end

  always_ff @(posedge clk) begin
    if (read_now || write_now) begin
      memory_address <= address_now;
      memory_write_data <= write_value;
    end else if (ring_start) begin
      memory_address <= acc_address;
      memory_write_data <= acc_wdata;
    end
  end

  assign track_rdata = memory_read_data;

  // Posting and correction words

  logic [31:0] hold_f;
  logic [23:0] hold_r;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_soon <= 1'b0;
      wb_valid <= 1'b0;
      word_soon <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      wb_soon <= post_soon;
      wb_valid <= post_valid;
      word_soon <= word_hold;
      word_valid <= word_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (word_hold) begin
      hold_f <= memory_read_data[31:0];
      hold_r <= memory_read_data[55:32];
    end
    if (word_emit) begin
      word_carrier <= carrier;
      word_data <= {hold_f, hold_r, memory_read_data[51:32], memory_read_data[15:8], beam_q,
                    sequence_q};
    end
  end

  assign enable_next = (job != JOB_IDLE) | pending_init | pending_adjust | pending_update
                     | load_soon | load_valid | slip_soon | slip_valid | dump_soon
                     | track_soon | track_req | track_done | wb_soon | wb_valid
                     | word_soon | word_valid | memory_enable;

endmodule

`default_nettype wire
