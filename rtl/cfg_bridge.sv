`default_nettype none

// Crossing of ring requests from clk_cfg into clk_core over a four-phase request and
// acknowledge, and the core side that runs them. The ring node holds the request fields while
// its request is outstanding, and the core side holds its response registers while the
// acknowledge is high. The core side copies the request at its start, so a cfg reset during an
// access cannot change the target's inputs.

module cfg_bridge (
  // ring side, clk_cfg
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        core_rst_cfg,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [63:0] request_data,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [63:0] response_data,

  // core side
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        cfg_rst_core,

  output logic        acc_write,
  output logic [15:0] acc_address,
  output logic [63:0] acc_wdata,

  output logic        regs_soon,
  output logic        regs_req,
  input  logic        regs_done,
  input  logic [63:0] regs_rdata,
  input  logic        regs_error,

  output logic        capture_soon,
  output logic        capture_req,
  input  logic        capture_done,
  input  logic [63:0] capture_rdata,

  output logic        predict_soon,
  output logic        predict_req,
  input  logic        predict_done,
  input  logic [63:0] predict_rdata,

  output logic        lag_soon,
  output logic        lag_req,
  input  logic        lag_done,
  input  logic [63:0] lag_rdata,

  output logic        track_soon,
  output logic        track_req,
  input  logic        track_done,
  input  logic [63:0] track_rdata,

  output logic        enable_next
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;

  // Ring side

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_PENDING,
    RING_REQUEST
  } ring_state_t;

  ring_state_t ring_state;
  logic        request_q;
  logic        acknowledge_ring;
  logic        acknowledge_q;
  logic        request_core;
  logic        error_q;

  // A request waits in RING_PENDING until the previous acknowledge has fallen, so a response
  // of an access cut by a reset is never taken as the next one's.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      ring_state <= RING_IDLE;
      request_q <= 1'b0;
      response_valid <= 1'b0;
      response_status <= STATUS_OK;
    end else begin
      response_valid <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (request_valid) begin
            ring_state <= RING_PENDING;
          end
        end
        RING_PENDING: begin
          if (core_rst_cfg) begin
            ring_state <= RING_IDLE;
            response_valid <= 1'b1;
            response_status <= STATUS_NOT_READY;
          end else if (!acknowledge_ring) begin
            ring_state <= RING_REQUEST;
            request_q <= 1'b1;
          end
        end
        default: begin
          if (core_rst_cfg) begin
            ring_state <= RING_IDLE;
            request_q <= 1'b0;
            response_valid <= 1'b1;
            response_status <= STATUS_NOT_READY;
          end else if (acknowledge_ring) begin
            ring_state <= RING_IDLE;
            request_q <= 1'b0;
            response_valid <= 1'b1;
            response_status <= error_q ? STATUS_ERROR : STATUS_OK;
          end
        end
      endcase
    end
  end

  bsync_sync u_sync_request (
    .clk (clk_free),
    .d   (request_q),
    .q   (request_core)
  );

  bsync_sync u_sync_acknowledge (
    .clk (clk_cfg),
    .d   (acknowledge_q),
    .q   (acknowledge_ring)
  );

  // Core side

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_SOON,
    CORE_ISSUE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic [4:0]  target;
  logic [4:0]  decoded;
  logic [4:0]  done;
  logic        target_done;
  logic [63:0] target_rdata;
  logic [63:0] rdata_q;

  // target decode, in the order regs, capture, predict, lag, track
  assign decoded[0] = request_address[15:8] == 8'h00;
  assign decoded[1] = request_address[15:11] == 5'b00010;
  assign decoded[2] = request_address[15:9] == 7'b0010000;
  assign decoded[3] = request_address[15:8] == 8'h30;
  assign decoded[4] = request_address[15:7] == 9'b010000000;

  assign done = {track_done, lag_done, predict_done, capture_done, regs_done};
  assign target_done = |(done & target);

  always_comb begin
    case (1'b1)
      target[1]: target_rdata = capture_rdata;
      target[2]: target_rdata = predict_rdata;
      target[3]: target_rdata = lag_rdata;
      target[4]: target_rdata = track_rdata;
      default:   target_rdata = regs_rdata;
    endcase
  end

  // The request fields come from the ring node's registers, stable while request_q is high,
  // and are copied here only once request_core has shown that.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      acknowledge_q <= 1'b0;
      target <= 5'd0;
      error_q <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_core && !cfg_rst_core) begin
            target <= decoded;
            error_q <= ~|decoded;
            if (|decoded) begin
              core_state <= CORE_SOON;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge_q <= 1'b1;
            end
          end
        end
        CORE_SOON: begin
          core_state <= CORE_ISSUE;
        end
        CORE_ISSUE: begin
          core_state <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          // An access issued before a cfg reset still completes, without an acknowledge.
          if (target_done) begin
            target <= 5'd0;
            error_q <= target[0] & regs_error;
            if (cfg_rst_core) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge_q <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_core || cfg_rst_core) begin
            core_state <= CORE_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_core) begin
      acc_write <= request_write;
      acc_address <= request_address;
      acc_wdata <= request_data;
    end
    if (core_state == CORE_ACCESS && target_done) begin
      rdata_q <= target_rdata;
    end
  end

  assign response_data = rdata_q;

  // Soon rises two edges before the request and both stay high until the target's done.
  always_ff @(posedge clk) begin
    if (rst) begin
      regs_soon <= 1'b0;
      capture_soon <= 1'b0;
      predict_soon <= 1'b0;
      lag_soon <= 1'b0;
      track_soon <= 1'b0;
      regs_req <= 1'b0;
      capture_req <= 1'b0;
      predict_req <= 1'b0;
      lag_req <= 1'b0;
      track_req <= 1'b0;
    end else begin
      if (core_state == CORE_IDLE && request_core && !cfg_rst_core) begin
        {track_soon, lag_soon, predict_soon, capture_soon, regs_soon} <= decoded;
      end else if (core_state == CORE_ACCESS && target_done) begin
        {track_soon, lag_soon, predict_soon, capture_soon, regs_soon} <= 5'd0;
      end
      if (core_state == CORE_ISSUE) begin
        {track_req, lag_req, predict_req, capture_req, regs_req} <= target;
      end else if (core_state == CORE_ACCESS && target_done) begin
        {track_req, lag_req, predict_req, capture_req, regs_req} <= 5'd0;
      end
    end
  end

  assign enable_next = request_core | (core_state != CORE_IDLE);

endmodule

`default_nettype wire
