// Landerneau-BSYNC top-level testbench
`timescale 1ns/1ps

`include "tb/bsync_tb_probe.svh"

// Ring jobs, kept in a class so that the many call sites stay small
package bsync_tb_support;
  import bsync_model::*;

  localparam int JOB_READ = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_RAW = 2;
  localparam int JOB_SEND = 3;
  localparam int JOB_WAIT = 4;
  localparam int JOB_PASS = 5;

  typedef struct {
    int kind;
    bit [7:0] destination;
    bit [7:0] opcode;
    bit [15:0] address;
    bit [63:0] data;
    int length;
    int start_edge;
    bit forwarded;
  } ring_job_t;

  class ring_queue;
    ring_job_t jobs[$];
    int posted;

    function new();
      posted = 0;
    endfunction

    function void post(int kind, bit [7:0] destination, bit [7:0] opcode, bit [15:0] address,
                       bit [63:0] data, int length, int start_edge, bit forwarded);
      ring_job_t job;
      job.kind = kind;
      job.destination = destination;
      job.opcode = opcode;
      job.address = address;
      job.data = data;
      job.length = length;
      job.start_edge = start_edge;
      job.forwarded = forwarded;
      jobs.push_back(job);
      posted++;
    endfunction

    function void read(bit [15:0] address);
      post(JOB_READ, NODE_ID, OP_READ, address, '0, 12, 0, 1'b0);
    endfunction

    function void write(bit [15:0] address, bit [63:0] data);
      post(JOB_WRITE, NODE_ID, OP_WRITE, address, data, 12, 0, 1'b0);
    endfunction

    // Both halves of a prediction entry, half 0 first
    function void entry(int index, bit [127:0] value);
      write(PREDICT_BASE + 16'(2 * index), value[63:0]);
      write(PREDICT_BASE + 16'(2 * index + 1), value[127:64]);
    endfunction

    static function bit [127:0] make_entry(longint delay0, longint delay_rate, longint doppler0,
                                           longint doppler_rate, bit [19:0] reserved);
      bit [127:0] value;
      value[27:0] = delay0[27:0];
      value[51:28] = delay_rate[23:0];
      value[83:52] = doppler0[31:0];
      value[107:84] = doppler_rate[23:0];
      value[127:108] = reserved;
      return value;
    endfunction
  endclass
endpackage

module bsync_tb;
  import bsync_model::*;
  import bsync_tb_support::*;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic clk_dfe;
  logic rst_dfe_n;
  logic [63:0] dfe_data;
  logic dfe_valid;
  logic dmd_valid;
  logic [1:0] dmd_carrier;
  logic [9:0] dmd_i;
  logic [9:0] dmd_q;
  logic corr_valid;
  logic [1:0] corr_carrier;
  logic [95:0] corr_word;
  logic corr_ready;
  logic ho_strobe;
  logic [2:0] ho_beam;
  logic [23:0] ho_time;
  logic clk_cfg;
  logic rst_cfg_n;
  logic cfg_in_frame;
  logic [7:0] cfg_in_data;
  logic cfg_out_frame;
  logic [7:0] cfg_out_data;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  bsync dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_dfe(clk_dfe),
    .rst_dfe_n(rst_dfe_n),
    .dfe_data(dfe_data),
    .dfe_valid(dfe_valid),
    .dmd_valid(dmd_valid),
    .dmd_carrier(dmd_carrier),
    .dmd_i(dmd_i),
    .dmd_q(dmd_q),
    .corr_valid(corr_valid),
    .corr_carrier(corr_carrier),
    .corr_word(corr_word),
    .corr_ready(corr_ready),
    .ho_strobe(ho_strobe),
    .ho_beam(ho_beam),
    .ho_time(ho_time),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_in_frame(cfg_in_frame),
    .cfg_in_data(cfg_in_data),
    .cfg_out_frame(cfg_out_frame),
    .cfg_out_data(cfg_out_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  core_model model;
  string test_name;
  int errors = 0;
  int error_limit = 40;

  // Failure report
  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Clocks
  real core_low_ns;
  real core_high_ns;
  int core_edge = 0;
  int dfe_edge = 0;
  int cfg_edge = 0;

  initial begin
    real period;
    period = 0.941;
    void'($value$plusargs("period_ns=%f", period));
    core_low_ns = real'($rtoi(period * 500.0)) / 1000.0;
    core_high_ns = period - core_low_ns;
    clk_core = 1'b0;
    #0.2;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // Half period of clk_dfe, which ingress_full shortens for a while
  real dfe_half_ns = 2.0;

  initial begin
    clk_dfe = 1'b0;
    #0.13;
    forever #(dfe_half_ns) clk_dfe = ~clk_dfe;
  end

  initial begin
    clk_cfg = 1'b0;
    #0.37;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_dfe) dfe_edge <= dfe_edge + 1;
  always @(posedge clk_cfg) cfg_edge <= cfg_edge + 1;

  // Reset state seen by the monitors
  bit core_in_reset = 1'b1;
  int core_reset_edge = 0;
  int core_release_edge = 0;
  int dfe_release_edge = 0;
  int dfe_reset_core_edge = 0;
  bit cfg_in_reset = 1'b1;
  int cfg_reset_edge = 0;
  int cfg_release_edge = 0;
  bit core_drops_pending = 1'b0;
  bit fifo_drops_open = 1'b0;

  `include "tb/bsync_tb_stimulus.svh"
  `include "tb/bsync_tb_ring.svh"
  `include "tb/bsync_tb_monitor.svh"
  `include "tb/bsync_tb_gates.svh"
  `include "tb/bsync_tb_tasks.svh"
  `include "tb/bsync_tb_tests.svh"
  `include "tb/bsync_tb_limits.svh"
  `include "tb/bsync_tb_reset_strobes.svh"

  // Run selection
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    model = new();
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    note($sformatf("run %s", test_name));
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_dfe": run_reset_dfe();
      "reset_cfg": run_reset_cfg();
      "ring_collide": run_ring_collide();
      "search_window": run_search_window();
      "two_handovers": run_two_handovers();
      "strobe_offsets": run_strobe_offsets();
      "corr_stall": run_corr_stall();
      "idle_access": run_idle_access();
      "status_clear": run_status_clear(1'b1);
      // The sign-off command takes twelve runs at most, so the status clear also follows the idle
      // accesses in one simulation
      "idle_access,status_clear": begin
        run_idle_access();
        run_status_clear(1'b0);
      end
      "long_delay": run_long_delay();
      "delay_limits": run_delay_limits(1'b1);
      "delay_ceiling": run_delay_ceiling(1'b1);
      // The runs at the delay limits each follow a short run in one simulation, from a core reset
      "long_delay,delay_limits": begin
        run_long_delay();
        run_delay_limits(1'b0);
      end
      "search_window,delay_ceiling": begin
        run_search_window();
        run_delay_ceiling(1'b0);
      end
      "ingress_full": run_ingress_full();
      "dfe_reset_handover": run_dfe_reset_handover(1'b1);
      "core_reset_handover": run_core_reset_handover(1'b1);
      "core_reset_in_dfe_reset": run_core_reset_in_dfe_reset(1'b1);
      // Each reset run is followed by the handover run of its reset, which starts with a core reset
      "reset_dfe,dfe_reset_handover": begin
        run_reset_dfe();
        run_dfe_reset_handover(1'b0);
      end
      // The sign-off command takes twelve runs at most, so the core resets inside dfe resets
      // follow the dfe reset's handover run in the same simulation
      "reset_dfe,dfe_reset_handover,core_reset_in_dfe_reset": begin
        run_reset_dfe();
        run_dfe_reset_handover(1'b0);
        run_core_reset_in_dfe_reset(1'b0);
      end
      "reset_core,core_reset_handover": begin
        run_reset_core();
        run_core_reset_handover(1'b0);
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
