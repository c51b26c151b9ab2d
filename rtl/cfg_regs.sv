`default_nettype none

// Register file of the ring's register window and the read mux of the status inputs

module cfg_regs (
  input  logic         clk,
  input  logic         rst,

  // ring target regs
  input  logic         regs_soon,
  input  logic         regs_req,
  input  logic         acc_write,
  input  logic [7:0]   acc_address,
  // The register fields take only some bits of a written word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         regs_done,
  output logic [63:0]  regs_rdata,
  output logic         regs_error,

  // status from the units
  input  logic [2:0]   status_state,
  input  logic         status_continuity_lost,
  input  logic [2:0]   status_beam,
  input  logic [15:0]  status_blocks,
  input  logic [15:0]  drops,
  input  logic [63:0]  overruns,
  input  logic [7:0]   ho_latency,
  input  logic [15:0]  search_cycles,
  input  logic [23:0]  peak_lag,
  input  logic [191:0] peak_energy,

  // configuration, one field per carrier
  output logic [3:0]   dwell,
  output logic [115:0] taps,
  output logic [111:0] outs,
  output logic [111:0] starts,
  output logic [79:0]  lengths,
  output logic [63:0]  scales,

  // counter clears and the gate terms ahead of them
  output logic         clear_drops,
  output logic         clear_overruns,
  output logic         clear_drops_soon,
  output logic         clear_overruns_soon,
  output logic         clear_status,
  output logic         clear_status_soon,

  output logic         enable_next
);

  // release 1.3
  localparam logic [15:0] VERSION = 16'h0303;

  logic [15:0] version;
  logic [63:0] block_id;

  // The version field comes from tie cells, so a change of metal alone can set it.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_version
    bsync_id_bit #(
      .VALUE (VERSION[bit_index])
    ) u_id_bit (
      .bit_value (version[bit_index])
    );
  end

  assign block_id = {48'h4253594E4300, version};

  logic [63:0] read_value;
  logic        unlisted;
  logic        writable;
  logic        write_now;
  logic [1:0]  carrier;
  logic [2:0]  field;

  // The per-carrier registers sit at 0x10 + 8c + field.
  assign carrier = 2'(acc_address[4:3] - 2'd2);
  assign field = acc_address[2:0];

  // read mux and decode
  always_comb begin
    read_value = 64'd0;
    unlisted = 1'b0;
    writable = 1'b0;
    if (acc_address[7:6] == 2'd0 && acc_address[5:3] >= 3'd2 && acc_address[5:3] <= 3'd5) begin
      case (field)
        3'd0: begin
          read_value = {31'd0, taps[29 * carrier + 28], 2'd0, taps[29 * carrier + 14 +: 14],
                        2'd0, taps[29 * carrier +: 14]};
          writable = 1'b1;
        end
        3'd1: begin
          read_value = {34'd0, outs[28 * carrier + 14 +: 14], 2'd0, outs[28 * carrier +: 14]};
          writable = 1'b1;
        end
        3'd2: begin
          read_value = {34'd0, starts[28 * carrier + 14 +: 14], 2'd0, starts[28 * carrier +: 14]};
          writable = 1'b1;
        end
        3'd3: begin
          read_value = {44'd0, lengths[20 * carrier +: 20]};
          writable = 1'b1;
        end
        3'd4: begin
          read_value = {48'd0, scales[16 * carrier +: 16]};
          writable = 1'b1;
        end
        default: begin
          unlisted = 1'b1;
        end
      endcase
    end else begin
      case (acc_address)
        8'h00: read_value = block_id;
        8'h01: begin
          read_value = {60'd0, dwell};
          writable = 1'b1;
        end
        8'h02: read_value = {32'd0, status_blocks, 9'd0, status_beam, status_continuity_lost,
                             status_state};
        8'h03: read_value = {48'd0, drops};
        8'h04: read_value = overruns;
        8'h05: read_value = {56'd0, ho_latency};
        8'h06: read_value = {48'd0, search_cycles};
        8'h08, 8'h09, 8'h0A, 8'h0B: begin
          read_value = {peak_energy[48 * acc_address[1:0] +: 48], 10'd0,
                        peak_lag[6 * acc_address[1:0] +: 6]};
        end
        default: unlisted = 1'b1;
      endcase
    end
  end

  assign regs_rdata = read_value;
  assign regs_error = unlisted;

  // The request stays high until the cycle after done, so done is a single pulse.
  assign write_now = regs_req & ~regs_done & acc_write & writable;

  // Counter clears
  // A write to DROPS or OVERRUNS clears the counters at the edge that takes it. The counters sit
  // behind the ingress and egress gates, so the soon terms open those gates from the edge
  // before, while the address is already held.
  assign clear_drops = regs_req & ~regs_done & acc_write & acc_address == 8'h03;
  assign clear_overruns = regs_req & ~regs_done & acc_write & acc_address == 8'h04;
  assign clear_drops_soon = regs_soon & acc_write & acc_address == 8'h03;
  assign clear_overruns_soon = regs_soon & acc_write & acc_address == 8'h04;

  // Status clear
  // A write to STATUS clears continuity_lost in the sequencer, at the same edge and with the
  // same early term for the sequencer's gate as the counter clears.
  assign clear_status = regs_req & ~regs_done & acc_write & acc_address == 8'h02;
  assign clear_status_soon = regs_soon & acc_write & acc_address == 8'h02;

  always_ff @(posedge clk) begin
    if (rst) begin
      regs_done <= 1'b0;
    end else begin
      regs_done <= regs_req & ~regs_done;
    end
  end

  // RW registers
  always_ff @(posedge clk) begin
    if (rst) begin
      dwell <= 4'd2;
    end else if (write_now && acc_address == 8'h01) begin
      dwell <= acc_wdata[3:0];
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_carrier
    logic selected;

    assign selected = write_now && acc_address[7:6] == 2'd0 && carrier == 2'(index)
                      && acc_address[5:3] >= 3'd2 && acc_address[5:3] <= 3'd5;

    always_ff @(posedge clk) begin
      if (rst) begin
        taps[29 * index +: 29] <= 29'd0;
        outs[28 * index +: 28] <= 28'd0;
        starts[28 * index +: 28] <= 28'd0;
        lengths[20 * index +: 20] <= 20'd1023;
        scales[16 * index +: 16] <= 16'h8000;
      end else if (selected) begin
        case (field)
          3'd0: taps[29 * index +: 29] <= {acc_wdata[32], acc_wdata[29:16], acc_wdata[13:0]};
          3'd1: outs[28 * index +: 28] <= {acc_wdata[29:16], acc_wdata[13:0]};
          3'd2: starts[28 * index +: 28] <= {acc_wdata[29:16], acc_wdata[13:0]};
          3'd3: lengths[20 * index +: 20] <= acc_wdata[19:0];
          3'd4: scales[16 * index +: 16] <= acc_wdata[15:0];
          default: ;
        endcase
      end
    end
  end

  assign enable_next = regs_soon | regs_req | regs_done;

endmodule

`default_nettype wire
