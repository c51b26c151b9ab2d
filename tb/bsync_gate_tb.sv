// Clock gate check: the testbench with a probe in every ICG cell, and the status clear's probes
`timescale 1ns/1ps

// Bound into every region gate cell, whose instance path names the region (u_gate_<region>),
// with dots or slashes, escaped or not
module bsync_tb_gate_probe (
  input wire clock,
  input wire enable
);
  int region = -1;

  function automatic int region_index(string name);
    case (name)
      "ingress": return 0;
      "wipeoff": return 1;
      "replica": return 2;
      "capture": return 3;
      "search": return 4;
      "track": return 5;
      "seq": return 6;
      "egress": return 7;
      "cfg": return 8;
      default: return -1;
    endcase
  endfunction

  initial begin
    string path;
    string name;
    int start;
    path = $sformatf("%m");
    start = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_gate_") start = i + 7;
    end
    name = "";
    if (start >= 0) begin
      for (int i = start; i < path.len() && path[i] != "." && path[i] != "/" && path[i] != " "; i++) begin
        name = {name, path.substr(i, i)};
      end
    end
    region = region_index(name);
    bsync_tb_gates::probes++;
    if (region >= 0) bsync_tb_gates::probed[region] = 1'b1;
  end

  // The enable register moves only at rising edges, so its value in the low phase is the one
  // that decides the next rising edge.
  always @(negedge clock) begin
    if (region >= 0) bsync_tb_gates::enable_seen[region] = enable;
  end
endmodule

// Bound into the register file: the edges that take a ring write to STATUS, which is where the
// interface puts its clear, as it does a counter clear's
module bsync_tb_clear_probe (
  input wire clock,
  input wire request,
  input wire done,
  input wire write,
  input wire [7:0] address
);
  initial bsync_tb_status::probed_regs = 1'b1;

  always @(posedge clock) begin
    if (request === 1'b1 && done === 1'b0 && write === 1'b1 && address === 8'h02) begin
      bsync_tb_status::clear_times.push_back($realtime);
    end
  end
endmodule

// Bound into the sequencer: the edges at which a loss of continuity sets the status bit
module bsync_tb_loss_probe (
  input wire clock,
  input wire lost
);
  initial bsync_tb_status::probed_sequencer = 1'b1;

  always @(posedge clock) begin
    if (lost === 1'b1) begin
      bsync_tb_status::loss_times.push_back($realtime);
      if (bsync_tb_status::loss_times.size() > 256) void'(bsync_tb_status::loss_times.pop_front());
    end
  end
endmodule

module bsync_gate_tb;
  bsync_tb bench ();

  initial bsync_tb_gates::required = 1'b1;

  // The RTL wrapper's cell, and the trunk's gate cell that the layout puts in its place
  bind ICGx2_ASAP7_75t_L bsync_tb_gate_probe gate_probe (.clock(CLK), .enable(ENA));
  bind ICGx4_ASAP7_75t_SL bsync_tb_gate_probe gate_probe (.clock(CLK), .enable(ENA));

  // The status clear's edge and the losses around it, in the RTL only. A netlist has neither
  // module, and the runs then report that they did not count them.
  bind cfg_regs bsync_tb_clear_probe clear_probe (.clock(clk), .request(regs_req), .done(regs_done),
                                                  .write(acc_write), .address(acc_address));
  bind sequencer bsync_tb_loss_probe loss_probe (.clock(clk_free), .lost(lost_q));
endmodule
