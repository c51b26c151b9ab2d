`default_nettype none

// Register ring node 0x42 on clk_cfg. Frames for other nodes pass to the output one cycle
// later, frames for this node are collected into the request registers and handed to the
// bridge, and the node then sends one response frame to node 0x00. While a request is
// outstanding or its response is going out, arriving frames are dropped.

module cfg_ring (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_in_frame,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_frame,
  output logic [7:0]  cfg_out_data,

  // request to the bridge, held while outstanding
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [63:0] request_data,

  // response from the bridge
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data
);

  localparam logic [7:0] NODE = 8'h42;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;

  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_FORWARD,
    FRAME_OWN
  } frame_mode_t;

  frame_mode_t mode;
  logic        frame_last;
  logic [3:0]  byte_count;
  logic [7:0]  opcode;
  logic        outstanding;
  logic        response_ready;
  logic        sending;
  logic [3:0]  send_index;
  logic [7:0]  response_code;
  logic        busy;
  logic        frame_start;
  logic        frame_end;
  logic        forward;
  logic        request_ok;
  logic [7:0]  send_byte;

  assign busy = outstanding | response_ready | sending;
  assign frame_start = cfg_in_frame & ~frame_last;
  assign frame_end = ~cfg_in_frame & frame_last;
  assign request_ok = byte_count == 4'd12 && (opcode == 8'h01 || opcode == 8'h02);

  // Byte 0 decides at once, so that a forwarded frame keeps its one-cycle delay.
  assign forward = frame_last ? (mode == FRAME_FORWARD) : (~busy & cfg_in_data != NODE);

  // frame parsing
  always_ff @(posedge clk) begin
    // The line is followed through reset as well, so a frame cut by the reset is dropped to its
    // end, while one whose first byte comes at the first edge out of reset is taken.
    frame_last <= cfg_in_frame;
    if (rst) begin
      mode <= FRAME_NONE;
      byte_count <= 4'd0;
    end else begin
      if (frame_start) begin
        byte_count <= 4'd1;
        if (busy) begin
          mode <= FRAME_NONE;
        end else if (cfg_in_data == NODE) begin
          mode <= FRAME_OWN;
        end else begin
          mode <= FRAME_FORWARD;
        end
      end else if (cfg_in_frame) begin
        if (byte_count != 4'd13) begin
          byte_count <= byte_count + 4'd1;
        end
      end else begin
        mode <= FRAME_NONE;
      end
    end
  end

  // request fields, cleared at each frame start so that a short frame answers with zeros
  always_ff @(posedge clk) begin
    if (frame_start && !busy) begin
      opcode <= 8'd0;
      request_address <= 16'd0;
      request_data <= 64'd0;
    end else if (cfg_in_frame && mode == FRAME_OWN) begin
      case (byte_count)
        4'd1: opcode <= cfg_in_data;
        4'd2: request_address[7:0] <= cfg_in_data;
        4'd3: request_address[15:8] <= cfg_in_data;
        4'd4: request_data[7:0] <= cfg_in_data;
        4'd5: request_data[15:8] <= cfg_in_data;
        4'd6: request_data[23:16] <= cfg_in_data;
        4'd7: request_data[31:24] <= cfg_in_data;
        4'd8: request_data[39:32] <= cfg_in_data;
        4'd9: request_data[47:40] <= cfg_in_data;
        4'd10: request_data[55:48] <= cfg_in_data;
        4'd11: request_data[63:56] <= cfg_in_data;
        default: ;
      endcase
    end else if (response_valid && response_status == STATUS_OK && !request_write) begin
      request_data <= response_data;
    end
  end

  // transaction
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      outstanding <= 1'b0;
      response_ready <= 1'b0;
      response_code <= 8'd0;
    end else begin
      request_valid <= 1'b0;
      if (frame_end && mode == FRAME_OWN) begin
        if (request_ok) begin
          request_valid <= 1'b1;
          request_write <= opcode == 8'h02;
          outstanding <= 1'b1;
        end else begin
          response_ready <= 1'b1;
          response_code <= 8'hFF;
        end
      end else if (response_valid && outstanding) begin
        outstanding <= 1'b0;
        response_ready <= 1'b1;
        if (response_status == STATUS_OK) begin
          response_code <= request_write ? 8'h82 : 8'h81;
        end else if (response_status == STATUS_ERROR) begin
          response_code <= 8'hFF;
        end else begin
          response_code <= 8'hFE;
        end
      end else if (sending && send_index == 4'd12) begin
        response_ready <= 1'b0;
      end
    end
  end

  // response bytes
  always_comb begin
    case (send_index)
      4'd0: send_byte = 8'h00;
      4'd1: send_byte = response_code;
      4'd2: send_byte = request_address[7:0];
      4'd3: send_byte = request_address[15:8];
      4'd4: send_byte = request_data[7:0];
      4'd5: send_byte = request_data[15:8];
      4'd6: send_byte = request_data[23:16];
      4'd7: send_byte = request_data[31:24];
      4'd8: send_byte = request_data[39:32];
      4'd9: send_byte = request_data[47:40];
      4'd10: send_byte = request_data[55:48];
      4'd11: send_byte = request_data[63:56];
      default: send_byte = 8'h00;
    endcase
  end

  // Index 12 is the idle cycle after the response, so a frame that starts there is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_index <= 4'd0;
    end else if (sending) begin
      if (send_index == 4'd12) begin
        sending <= 1'b0;
        send_index <= 4'd0;
      end else begin
        send_index <= send_index + 4'd1;
      end
    end else if (response_ready) begin
      sending <= 1'b1;
      send_index <= 4'd0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_frame <= 1'b0;
      cfg_out_data <= 8'd0;
    end else if (sending) begin
      cfg_out_frame <= send_index != 4'd12;
      cfg_out_data <= send_byte;
    end else begin
      cfg_out_frame <= cfg_in_frame & forward;
      cfg_out_data <= cfg_in_data;
    end
  end

endmodule

`default_nettype wire
