// Values written by the probes of the gate check (tb/bsync_gate_tb.sv)

// Region gate enables, and what the leaf gates passed
package bsync_tb_gates;
  localparam int REGIONS = 9;

  bit [REGIONS-1:0] enable_seen;
  bit [REGIONS-1:0] probed;
  int probes = 0;
  bit required = 1'b0;

  // Memory clock gates: one per single-port macro, a read and a write gate per lag memory
  localparam int MEMORY_GATES = 15;

  // A miss is the gate open without an access (kind 0), closed with one (1), or an access that
  // the macro's enable leaves unknown (2)
  typedef struct {
    int gate;
    int kind;
    int edge_number;
  } memory_miss_t;

  bit [MEMORY_GATES-1:0] memory_probed;
  bit [MEMORY_GATES-1:0] access_probed;
  logic access_seen[MEMORY_GATES];
  int memory_open_checks[MEMORY_GATES];
  int memory_closed_checks[MEMORY_GATES];
  memory_miss_t memory_misses[$];
  bit memory_judging = 1'b0;
  int core_edge = 0;

  // The handover pipeline's gate: the clk_core edges that it passed
  int load_probed = 0;
  int load_edges[$];

  // ICG cells of no known gate
  string unknown_cells[$];

  string memory_names[MEMORY_GATES] = '{"capture_0", "capture_1", "capture_2", "capture_3", "predict_0", "predict_1",
                                        "lag_0 read", "lag_1 read", "lag_2 read", "lag_3 read", "lag_0 write",
                                        "lag_1 write", "lag_2 write", "lag_3 write", "track"};

  // Instance path split at dots, slashes, escapes and spaces
  function automatic void path_parts(string path, ref string parts[$]);
    string part;
    parts.delete();
    part = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == "." || path[i] == "/" || path[i] == "\\" || path[i] == " ") begin
        if (part.len() > 0) parts.push_back(part);
        part = "";
      end else begin
        part = {part, path.substr(i, i)};
      end
    end
  endfunction

  // Gate index from the wrapper's instance (u_capture_0 and so on) and the port it clocks
  function automatic int memory_gate(string wrapper, bit write_port);
    case (wrapper)
      "u_capture_0": return 0;
      "u_capture_1": return 1;
      "u_capture_2": return 2;
      "u_capture_3": return 3;
      "u_predict_0": return 4;
      "u_predict_1": return 5;
      "u_lag_0": return write_port ? 10 : 6;
      "u_lag_1": return write_port ? 11 : 7;
      "u_lag_2": return write_port ? 12 : 8;
      "u_lag_3": return write_port ? 13 : 9;
      "u_track": return 14;
      default: return -1;
    endcase
  endfunction

  // The memory gate that an ICG cell belongs to, from the gate instance inside its wrapper
  function automatic int memory_gate_of_cell(string path);
    string parts[$];
    path_parts(path, parts);
    for (int k = 1; k < parts.size(); k++) begin
      if (parts[k] == "u_clock_gate" || parts[k] == "u_read_clock_gate") return memory_gate(parts[k - 1], 1'b0);
      if (parts[k] == "u_write_clock_gate") return memory_gate(parts[k - 1], 1'b1);
    end
    return -1;
  endfunction

  function automatic bit is_load_gate(string path);
    string parts[$];
    path_parts(path, parts);
    foreach (parts[k]) if (parts[k] == "u_load_clock_gate") return 1'b1;
    return 1'b0;
  endfunction

  // The wrapper that a macro instance (u_ram) sits in
  function automatic string memory_of_macro(string path);
    string parts[$];
    path_parts(path, parts);
    for (int k = 1; k < parts.size(); k++) begin
      if (parts[k] == "u_ram") return parts[k - 1];
    end
    return "";
  endfunction
endpackage

// Times of the clk_core edges at which a ring write to STATUS is taken and at which a loss sets
// continuity_lost
package bsync_tb_status;
  real clear_times[$];
  real loss_times[$];
  bit probed_regs = 1'b0;
  bit probed_sequencer = 1'b0;
endpackage
