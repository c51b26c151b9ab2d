// Clock gate check: the testbench with a probe in every ICG cell and macro, and the status probes
`timescale 1ns/1ps

// Bound into every ICG cell. A region gate's instance path names the region (u_gate_<region>),
// a memory gate's names its wrapper and gate (u_lag_0.u_read_clock_gate), and the handover
// pipeline's gate is u_load_clock_gate, with dots or slashes, escaped or not.
module bsync_tb_gate_probe (
  input wire clock,
  input wire enable,
  input wire gated_clock
);
  int region = -1;
  int memory = -1;
  bit load_gate = 1'b0;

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
    if (region < 0) memory = bsync_tb_gates::memory_gate_of_cell(path);
    if (region < 0 && memory < 0) load_gate = bsync_tb_gates::is_load_gate(path);
    bsync_tb_gates::probes++;
    if (region >= 0) bsync_tb_gates::probed[region] = 1'b1;
    if (memory >= 0) bsync_tb_gates::memory_probed[memory] = 1'b1;
    if (load_gate) bsync_tb_gates::load_probed++;
    if (region < 0 && memory < 0 && !load_gate) bsync_tb_gates::unknown_cells.push_back(path);
  end

  // The enable register moves only at rising edges, so its value in the low phase is the one
  // that decides the next rising edge.
  always @(negedge clock) begin
    if (region >= 0) bsync_tb_gates::enable_seen[region] = enable;
  end

  // Leaf gates. A memory gate is judged at every edge of its region clock: the gated clock must
  // rise exactly when the macro's own enable was 1 before the edge. ENA is not used, because a
  // gate held open would agree with itself.
  bit edge_pending = 1'b0;
  bit gated_rose = 1'b0;
  bit access_known = 1'b0;
  logic access_before;

  always @(posedge clock) begin
    if (memory >= 0 || load_gate) edge_pending = 1'b1;
  end

  always @(posedge gated_clock) begin
    if (memory >= 0 || load_gate) gated_rose = 1'b1;
  end

  // The pipeline gate's edges are judged by the testbench against the strobes
  always @(negedge clock) begin
    if (load_gate) begin
      if (edge_pending && gated_rose) bsync_tb_gates::load_edges.push_back(bsync_tb_gates::core_edge);
      edge_pending = 1'b0;
      gated_rose = 1'b0;
    end
  end

  always @(negedge clock) begin
    if (memory >= 0) begin
      if (edge_pending && access_known && bsync_tb_gates::memory_judging) begin
        if (access_before === 1'b1) begin
          bsync_tb_gates::memory_open_checks[memory]++;
          if (!gated_rose) bsync_tb_gates::memory_misses.push_back('{gate: memory, kind: 1, edge_number: bsync_tb_gates::core_edge});
        end else if (access_before === 1'b0) begin
          bsync_tb_gates::memory_closed_checks[memory]++;
          if (gated_rose) bsync_tb_gates::memory_misses.push_back('{gate: memory, kind: 0, edge_number: bsync_tb_gates::core_edge});
        end else begin
          bsync_tb_gates::memory_misses.push_back('{gate: memory, kind: 2, edge_number: bsync_tb_gates::core_edge});
        end
      end
      edge_pending = 1'b0;
      gated_rose = 1'b0;
      access_before = bsync_tb_gates::access_seen[memory];
      access_known = 1'b1;
    end
  end
endmodule

// Bound into every macro: the enable pin of the port that a memory gate clocks
module bsync_tb_access_probe #(
  parameter bit WRITE_PORT = 1'b0
) (
  input wire access
);
  int memory = -1;

  initial begin
    memory = bsync_tb_gates::memory_gate(bsync_tb_gates::memory_of_macro($sformatf("%m")), WRITE_PORT);
    if (memory >= 0) bsync_tb_gates::access_probed[memory] = 1'b1;
  end

  always @(access or memory) begin
    if (memory >= 0) bsync_tb_gates::access_seen[memory] = access;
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

  // The RTL wrappers' cell, and the trunk's gate cell that the layout puts in its place
  bind ICGx2_ASAP7_75t_L bsync_tb_gate_probe gate_probe (.clock(CLK), .enable(ENA), .gated_clock(GCLK));
  bind ICGx4_ASAP7_75t_SL bsync_tb_gate_probe gate_probe (.clock(CLK), .enable(ENA), .gated_clock(GCLK));

  // Macro enables, which say whether an edge accesses the memory
  bind fakeram_256x128 bsync_tb_access_probe access_probe (.access(ce_in));
  bind fakeram_256x64 bsync_tb_access_probe access_probe (.access(ce_in));
  bind fakeram7_128x64 bsync_tb_access_probe access_probe (.access(ce_in));
  bind fakeregfile_64x64 bsync_tb_access_probe #(.WRITE_PORT(1'b0)) read_probe (.access(ren_in));
  bind fakeregfile_64x64 bsync_tb_access_probe #(.WRITE_PORT(1'b1)) write_probe (.access(wen_in));

  // The status clear's edge and the losses around it, in the RTL only. A netlist has neither
  // module, and the runs then report that they did not count them.
  bind cfg_regs bsync_tb_clear_probe clear_probe (.clock(clk), .request(regs_req), .done(regs_done),
                                                  .write(acc_write), .address(acc_address));
  bind sequencer bsync_tb_loss_probe loss_probe (.clock(clk_free), .lost(lost_q));
endmodule
