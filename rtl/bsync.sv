`default_nettype none

// Landerneau-BSYNC top level: clock muxes, reset synchronizers, region gates, units and memories

module bsync #(
  parameter int LAGS = 48
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_dfe,
  input  logic        rst_dfe_n,
  input  logic [63:0] dfe_data,
  input  logic        dfe_valid,

  output logic        dmd_valid,
  output logic [1:0]  dmd_carrier,
  output logic [9:0]  dmd_i,
  output logic [9:0]  dmd_q,

  output logic        corr_valid,
  output logic [1:0]  corr_carrier,
  output logic [95:0] corr_word,
  input  logic        corr_ready,

  input  logic        ho_strobe,
  input  logic [2:0]  ho_beam,
  input  logic [23:0] ho_time,

  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_in_frame,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_frame,
  output logic [7:0]  cfg_out_data,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  assign scan_out = 10'd0;

  // Clocks

  logic core_clock;
  logic dfe_clock;
  logic cfg_clock;

  bsync_clock_mux u_clkmux_core (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (core_clock)
  );

  bsync_clock_mux u_clkmux_dfe (
    .clk       (clk_dfe),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (dfe_clock)
  );

  bsync_clock_mux u_clkmux_cfg (
    .clk       (clk_cfg),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (cfg_clock)
  );

  // Resets, each in its own domain and copied into the domains it shares an interface with

  logic rst_core;
  logic rst_dfe;
  logic rst_cfg;
  logic core_rst_dfe;
  logic core_rst_cfg;
  logic dfe_rst_core;
  logic cfg_rst_core;

  bsync_reset_sync u_rst_core (
    .clk       (core_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  bsync_reset_sync u_rst_dfe (
    .clk       (dfe_clock),
    .rst_n     (rst_dfe_n),
    .test_mode (test_mode),
    .rst       (rst_dfe)
  );

  bsync_reset_sync u_rst_cfg (
    .clk       (cfg_clock),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  bsync_reset_sync u_rst_core_dfe (
    .clk       (dfe_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst_dfe)
  );

  bsync_reset_sync u_rst_core_cfg (
    .clk       (cfg_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst_cfg)
  );

  bsync_reset_sync u_rst_dfe_core (
    .clk       (core_clock),
    .rst_n     (rst_dfe_n),
    .test_mode (test_mode),
    .rst       (dfe_rst_core)
  );

  bsync_reset_sync u_rst_cfg_core (
    .clk       (core_clock),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (cfg_rst_core)
  );

  // Region gates

  logic ingress_clock;
  logic wipeoff_clock;
  logic replica_clock;
  logic capture_clock;
  logic search_clock;
  logic track_clock;
  logic seq_clock;
  logic egress_clock;
  logic cfg_core_clock;

  logic ingress_enable;
  logic wipeoff_enable;
  logic replica_enable;
  logic corr_enable;
  logic capture_enable;
  logic search_enable;
  logic track_enable;
  logic seq_enable;
  logic egress_enable;
  logic corr_out_enable;
  logic cfg_enable;
  logic regs_enable;
  logic clear_drops;
  logic clear_overruns;
  logic clear_drops_soon;
  logic clear_overruns_soon;
  logic clear_status;
  logic clear_status_soon;

  bsync_clock_gate u_gate_ingress (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (ingress_enable | clear_drops_soon),
    .test_enable (scan_en),
    .gated_clock (ingress_clock)
  );

  bsync_clock_gate u_gate_wipeoff (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (wipeoff_enable),
    .test_enable (scan_en),
    .gated_clock (wipeoff_clock)
  );

  bsync_clock_gate u_gate_replica (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (replica_enable | corr_enable),
    .test_enable (scan_en),
    .gated_clock (replica_clock)
  );

  bsync_clock_gate u_gate_capture (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (capture_enable),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  bsync_clock_gate u_gate_search (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (search_enable),
    .test_enable (scan_en),
    .gated_clock (search_clock)
  );

  bsync_clock_gate u_gate_track (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (track_enable),
    .test_enable (scan_en),
    .gated_clock (track_clock)
  );

  bsync_clock_gate u_gate_seq (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (seq_enable | clear_status_soon),
    .test_enable (scan_en),
    .gated_clock (seq_clock)
  );

  bsync_clock_gate u_gate_egress (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (egress_enable | corr_out_enable | clear_overruns_soon),
    .test_enable (scan_en),
    .gated_clock (egress_clock)
  );

  bsync_clock_gate u_gate_cfg (
    .clk         (core_clock),
    .rst         (rst_core),
    .enable_next (cfg_enable | regs_enable),
    .test_enable (scan_en),
    .gated_clock (cfg_core_clock)
  );

  // Sample streams

  logic        s_valid;
  logic        s_valid_next;
  logic [1:0]  s_carrier;
  logic [9:0]  s_word;
  logic        s_parity;
  logic [7:0]  s_i;
  logic [7:0]  s_q;
  logic        continuity_gap;
  logic [15:0] drops;

  logic        w_valid;
  logic        w_valid_next;
  logic [1:0]  w_carrier;
  logic [9:0]  w_word;
  logic        w_parity;
  logic [7:0]  w_i;
  logic [7:0]  w_q;
  logic        c_early;
  logic        c_prompt;
  logic        c_late;

  logic        d_valid;
  logic [1:0]  d_carrier;
  logic [9:0]  d_i;
  logic [9:0]  d_q;

  // Control

  logic         discard;
  logic         load_soon;
  logic         load_valid;
  logic [127:0] load_doppler;
  logic [95:0]  load_rate;
  logic [79:0]  load_delay;
  logic [7:0]   load_fraction;
  logic [2:0]   load_beam;
  logic         load_taken;
  logic [9:0]   load_word;

  logic         slip_soon;
  logic         slip_valid;
  logic [27:0]  slip_delta;

  logic         wb_soon;
  logic         wb_valid;
  logic [127:0] wb_dtheta;
  logic [127:0] wb_df;
  logic [95:0]  wb_dr;
  logic [15:0]  wb_slip;

  logic [1:0]   snap_carrier;
  logic         snap_parity;
  logic [13:0]  snap_sr1;
  logic [13:0]  snap_sr2;
  logic [20:0]  snap_count;
  logic         snap_stopped;

  logic         capture_on;
  logic         replay_soon;
  logic         replay_start;
  logic [1:0]   replay_carrier;
  logic         replay_parity;
  logic         r_valid;
  logic [7:0]   r_i;
  logic [7:0]   r_q;

  logic         search_soon;
  logic         search_start;
  logic         search_first;
  logic         search_parity;
  logic         search_done;
  logic [15:0]  search_cycles;
  logic [23:0]  peak_lag;
  logic [191:0] peak_energy;

  logic         dump_soon;
  logic         dump_valid;
  logic         dump_parity;
  logic [79:0]  dump_ei;
  logic [79:0]  dump_eq;
  logic [79:0]  dump_pi;
  logic [79:0]  dump_pq;
  logic [79:0]  dump_li;
  logic [79:0]  dump_lq;
  logic         tracking;

  logic         word_soon;
  logic         word_valid;
  logic [1:0]   word_carrier;
  logic [95:0]  word_data;
  logic [63:0]  overruns;

  // Configuration and status

  logic [3:0]   dwell;
  logic [115:0] taps;
  logic [111:0] outs;
  logic [111:0] starts;
  logic [79:0]  lengths;
  logic [63:0]  scales;
  logic [2:0]   status_state;
  logic         status_continuity_lost;
  logic [2:0]   status_beam;
  logic [15:0]  status_blocks;
  logic [7:0]   ho_latency;

  // Ring accesses

  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [63:0]  request_data;
  logic         response_valid;
  logic [1:0]   response_status;
  logic [63:0]  response_data;

  logic         acc_write;
  logic [15:0]  acc_address;
  logic [63:0]  acc_wdata;
  logic         regs_soon;
  logic         regs_req;
  logic         regs_done;
  logic [63:0]  regs_rdata;
  logic         regs_error;
  logic         capture_soon;
  logic         capture_req;
  logic         capture_done;
  logic [63:0]  capture_rdata;
  logic         predict_soon;
  logic         predict_req;
  logic         predict_done;
  logic [63:0]  predict_rdata;
  logic         lag_soon;
  logic         lag_req;
  logic         lag_done;
  logic [63:0]  lag_rdata;
  logic         track_soon;
  logic         track_req;
  logic         track_done;
  logic [63:0]  track_rdata;

  // Memory ports

  logic [3:0]   capture_mem_enable;
  logic [3:0]   capture_mem_write;
  logic [31:0]  capture_mem_address;
  logic [511:0] capture_mem_write_data;
  logic [511:0] capture_mem_read_data;

  logic [1:0]   predict_mem_enable;
  logic         predict_mem_write;
  logic [7:0]   predict_mem_address;
  logic [63:0]  predict_mem_write_data_0;
  logic [63:0]  predict_mem_write_data_1;
  logic [63:0]  predict_mem_read_data_0;
  logic [63:0]  predict_mem_read_data_1;

  logic [3:0]   lag_mem_read_enable;
  logic [23:0]  lag_mem_read_address;
  logic [255:0] lag_mem_read_data;
  logic [3:0]   lag_mem_write_enable;
  logic [23:0]  lag_mem_write_address;
  logic [255:0] lag_mem_write_data;

  logic         track_mem_enable;
  logic         track_mem_write;
  logic [6:0]   track_mem_address;
  logic [63:0]  track_mem_write_data;
  logic [63:0]  track_mem_read_data;

  // Units

  ingress_fifo u_ingress (
    .clk_dfe        (dfe_clock),
    .dfe_rst        (rst_dfe),
    .dfe_flush      (core_rst_dfe),
    .dfe_valid      (dfe_valid),
    .dfe_data       (dfe_data),
    .clk            (ingress_clock),
    .clk_free       (core_clock),
    .rst            (rst_core),
    .core_flush     (dfe_rst_core),
    .s_valid        (s_valid),
    .s_valid_next   (s_valid_next),
    .s_carrier      (s_carrier),
    .s_word         (s_word),
    .s_parity       (s_parity),
    .s_i            (s_i),
    .s_q            (s_q),
    .continuity_gap (continuity_gap),
    .drops          (drops),
    .clear_drops    (clear_drops),
    .enable_next    (ingress_enable)
  );

  wipeoff u_wipeoff (
    .clk          (wipeoff_clock),
    .rst          (rst_core),
    .s_valid      (s_valid),
    .s_valid_next (s_valid_next),
    .s_carrier    (s_carrier),
    .s_word       (s_word),
    .s_parity     (s_parity),
    .s_i          (s_i),
    .s_q          (s_q),
    .load_soon    (load_soon),
    .load_valid   (load_valid),
    .load_doppler (load_doppler),
    .load_rate    (load_rate),
    .discard      (discard),
    .wb_soon      (wb_soon),
    .wb_valid     (wb_valid),
    .wb_dtheta    (wb_dtheta),
    .wb_df        (wb_df),
    .wb_dr        (wb_dr),
    .load_taken   (load_taken),
    .load_word    (load_word),
    .w_valid      (w_valid),
    .w_valid_next (w_valid_next),
    .w_carrier    (w_carrier),
    .w_word       (w_word),
    .w_parity     (w_parity),
    .w_i          (w_i),
    .w_q          (w_q),
    .d_valid      (d_valid),
    .d_carrier    (d_carrier),
    .d_i          (d_i),
    .d_q          (d_q),
    .enable_next  (wipeoff_enable)
  );

  replica_bank #(
    .LAGS (LAGS)
  ) u_replica (
    .clk          (replica_clock),
    .rst          (rst_core),
    .s_valid      (s_valid),
    .s_valid_next (s_valid_next),
    .s_carrier    (s_carrier),
    .s_word       (s_word),
    .s_parity     (s_parity),
    .load_soon    (load_soon),
    .load_valid   (load_valid),
    .load_delay   (load_delay),
    .discard      (discard),
    .slip_soon    (slip_soon),
    .slip_valid   (slip_valid),
    .slip_delta   (slip_delta),
    .wb_soon      (wb_soon),
    .wb_valid     (wb_valid),
    .wb_slip      (wb_slip),
    .taps         (taps),
    .outs         (outs),
    .starts       (starts),
    .lengths      (lengths),
    .c_early      (c_early),
    .c_prompt     (c_prompt),
    .c_late       (c_late),
    .snap_carrier (snap_carrier),
    .snap_parity  (snap_parity),
    .snap_sr1     (snap_sr1),
    .snap_sr2     (snap_sr2),
    .snap_count   (snap_count),
    .snap_stopped (snap_stopped),
    .enable_next  (replica_enable)
  );

  track_corr u_corr (
    .clk          (replica_clock),
    .rst          (rst_core),
    .w_valid      (w_valid),
    .w_valid_next (w_valid_next),
    .w_carrier    (w_carrier),
    .w_word       (w_word),
    .w_parity     (w_parity),
    .w_i          (w_i),
    .w_q          (w_q),
    .c_early      (c_early),
    .c_prompt     (c_prompt),
    .c_late       (c_late),
    .dump_valid   (dump_valid),
    .dump_parity  (dump_parity),
    .dump_ei      (dump_ei),
    .dump_eq      (dump_eq),
    .dump_pi      (dump_pi),
    .dump_pq      (dump_pq),
    .dump_li      (dump_li),
    .dump_lq      (dump_lq),
    .enable_next  (corr_enable)
  );

  capture u_packer (
    .clk            (capture_clock),
    .rst            (rst_core),
    .enable_next    (capture_enable),
    .capture_on     (capture_on),
    .w_valid        (w_valid),
    .w_carrier      (w_carrier),
    .w_word         (w_word),
    .w_parity       (w_parity),
    .w_i            (w_i),
    .w_q            (w_q),
    .replay_soon    (replay_soon),
    .replay_start   (replay_start),
    .replay_carrier (replay_carrier),
    .replay_parity  (replay_parity),
    .r_valid        (r_valid),
    .r_i            (r_i),
    .r_q            (r_q),
    .capture_soon   (capture_soon),
    .capture_req    (capture_req),
    .acc_write      (acc_write),
    .acc_address    (acc_address),
    .acc_wdata      (acc_wdata),
    .capture_done   (capture_done),
    .capture_rdata  (capture_rdata),
    .mem_enable     (capture_mem_enable),
    .mem_write      (capture_mem_write),
    .mem_address    (capture_mem_address),
    .mem_write_data (capture_mem_write_data),
    .mem_read_data  (capture_mem_read_data)
  );

  lag_search #(
    .LAGS (LAGS)
  ) u_search (
    .clk               (search_clock),
    .rst               (rst_core),
    .enable_next       (search_enable),
    .search_soon       (search_soon),
    .search_start      (search_start),
    .search_first      (search_first),
    .search_parity     (search_parity),
    .discard           (discard),
    .search_done       (search_done),
    .search_cycles     (search_cycles),
    .peak_lag          (peak_lag),
    .peak_energy       (peak_energy),
    .snap_carrier      (snap_carrier),
    .snap_parity       (snap_parity),
    .snap_sr1          (snap_sr1),
    .snap_sr2          (snap_sr2),
    .snap_count        (snap_count),
    .snap_stopped      (snap_stopped),
    .taps              (taps),
    .outs              (outs),
    .starts            (starts),
    .lengths           (lengths),
    .replay_soon       (replay_soon),
    .replay_start      (replay_start),
    .replay_carrier    (replay_carrier),
    .replay_parity     (replay_parity),
    .r_valid           (r_valid),
    .r_i               (r_i),
    .r_q               (r_q),
    .mem_read_enable   (lag_mem_read_enable),
    .mem_read_address  (lag_mem_read_address),
    .mem_read_data     (lag_mem_read_data),
    .mem_write_enable  (lag_mem_write_enable),
    .mem_write_address (lag_mem_write_address),
    .mem_write_data    (lag_mem_write_data),
    .lag_soon          (lag_soon),
    .lag_req           (lag_req),
    .acc_write         (acc_write),
    .acc_address       (acc_address),
    .acc_wdata         (acc_wdata),
    .lag_done          (lag_done),
    .lag_rdata         (lag_rdata)
  );

  track_filter u_filter (
    .clk               (track_clock),
    .rst               (rst_core),
    .discard           (discard),
    .tracking          (tracking),
    .dump_soon         (dump_soon),
    .dump_valid        (dump_valid),
    .dump_ei           (dump_ei),
    .dump_eq           (dump_eq),
    .dump_pi           (dump_pi),
    .dump_pq           (dump_pq),
    .dump_li           (dump_li),
    .dump_lq           (dump_lq),
    .load_soon         (load_soon),
    .load_valid        (load_valid),
    .load_doppler      (load_doppler),
    .load_rate         (load_rate),
    .load_delay        (load_delay),
    .load_fraction     (load_fraction),
    .load_beam         (load_beam),
    .slip_soon         (slip_soon),
    .slip_valid        (slip_valid),
    .slip_delta        (slip_delta),
    .lengths           (lengths),
    .wb_soon           (wb_soon),
    .wb_valid          (wb_valid),
    .wb_dtheta         (wb_dtheta),
    .wb_df             (wb_df),
    .wb_dr             (wb_dr),
    .wb_slip           (wb_slip),
    .word_soon         (word_soon),
    .word_valid        (word_valid),
    .word_carrier      (word_carrier),
    .word_data         (word_data),
    .track_soon        (track_soon),
    .track_req         (track_req),
    .acc_write         (acc_write),
    .acc_address       (acc_address[6:0]),
    .acc_wdata         (acc_wdata),
    .track_done        (track_done),
    .track_rdata       (track_rdata),
    .memory_enable     (track_mem_enable),
    .memory_write      (track_mem_write),
    .memory_address    (track_mem_address),
    .memory_write_data (track_mem_write_data),
    .memory_read_data  (track_mem_read_data),
    .enable_next       (track_enable)
  );

  egress u_egress (
    .clk          (egress_clock),
    .rst          (rst_core),
    .d_valid      (d_valid),
    .d_valid_next (w_valid_next),
    .d_carrier    (d_carrier),
    .d_i          (d_i),
    .d_q          (d_q),
    .dmd_valid    (dmd_valid),
    .dmd_carrier  (dmd_carrier),
    .dmd_i        (dmd_i),
    .dmd_q        (dmd_q),
    .enable_next  (egress_enable)
  );

  corr_out u_corr_out (
    .clk            (egress_clock),
    .rst            (rst_core),
    .word_soon      (word_soon),
    .word_valid     (word_valid),
    .word_carrier   (word_carrier),
    .word_data      (word_data),
    .discard        (discard),
    .corr_ready     (corr_ready),
    .corr_valid     (corr_valid),
    .corr_carrier   (corr_carrier),
    .corr_word      (corr_word),
    .overruns       (overruns),
    .clear_overruns (clear_overruns),
    .enable_next    (corr_out_enable)
  );

  sequencer #(
    .LAGS (LAGS)
  ) u_seq (
    .clk                    (seq_clock),
    .clk_free               (core_clock),
    .rst                    (rst_core),
    .test_enable            (scan_en),
    .ho_strobe              (ho_strobe),
    .ho_beam                (ho_beam),
    .ho_time                (ho_time),
    .s_valid                (s_valid),
    .s_carrier              (s_carrier),
    .s_word                 (s_word),
    .s_parity               (s_parity),
    .continuity_gap         (continuity_gap),
    .dfe_reset_seen         (dfe_rst_core),
    .dwell                  (dwell),
    .lengths                (lengths),
    .scales                 (scales),
    .discard                (discard),
    .load_soon              (load_soon),
    .load_valid             (load_valid),
    .load_doppler           (load_doppler),
    .load_rate              (load_rate),
    .load_delay             (load_delay),
    .load_fraction          (load_fraction),
    .load_beam              (load_beam),
    .load_taken             (load_taken),
    .load_word              (load_word),
    .capture_on             (capture_on),
    .search_soon            (search_soon),
    .search_start           (search_start),
    .search_first           (search_first),
    .search_parity          (search_parity),
    .search_done            (search_done),
    .peak_lag               (peak_lag),
    .slip_soon              (slip_soon),
    .slip_valid             (slip_valid),
    .slip_delta             (slip_delta),
    .dump_valid             (dump_valid),
    .dump_parity            (dump_parity),
    .dump_soon              (dump_soon),
    .tracking               (tracking),
    .predict_soon           (predict_soon),
    .predict_req            (predict_req),
    .acc_write              (acc_write),
    .acc_address            (acc_address[8:0]),
    .acc_wdata              (acc_wdata),
    .predict_done           (predict_done),
    .predict_rdata          (predict_rdata),
    .predict_enable         (predict_mem_enable),
    .predict_write          (predict_mem_write),
    .predict_address        (predict_mem_address),
    .predict_write_data_0   (predict_mem_write_data_0),
    .predict_write_data_1   (predict_mem_write_data_1),
    .predict_read_data_0    (predict_mem_read_data_0),
    .predict_read_data_1    (predict_mem_read_data_1),
    .status_state           (status_state),
    .status_continuity_lost (status_continuity_lost),
    .status_beam            (status_beam),
    .status_blocks          (status_blocks),
    .ho_latency             (ho_latency),
    .clear_status           (clear_status),
    .enable_next            (seq_enable)
  );

  cfg_ring u_ring (
    .clk             (cfg_clock),
    .rst             (rst_cfg),
    .cfg_in_frame    (cfg_in_frame),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_frame   (cfg_out_frame),
    .cfg_out_data    (cfg_out_data),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  cfg_bridge u_bridge (
    .clk_cfg         (cfg_clock),
    .rst_cfg         (rst_cfg),
    .core_rst_cfg    (core_rst_cfg),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data),
    .clk             (cfg_core_clock),
    .clk_free        (core_clock),
    .rst             (rst_core),
    .cfg_rst_core    (cfg_rst_core),
    .acc_write       (acc_write),
    .acc_address     (acc_address),
    .acc_wdata       (acc_wdata),
    .regs_soon       (regs_soon),
    .regs_req        (regs_req),
    .regs_done       (regs_done),
    .regs_rdata      (regs_rdata),
    .regs_error      (regs_error),
    .capture_soon    (capture_soon),
    .capture_req     (capture_req),
    .capture_done    (capture_done),
    .capture_rdata   (capture_rdata),
    .predict_soon    (predict_soon),
    .predict_req     (predict_req),
    .predict_done    (predict_done),
    .predict_rdata   (predict_rdata),
    .lag_soon        (lag_soon),
    .lag_req         (lag_req),
    .lag_done        (lag_done),
    .lag_rdata       (lag_rdata),
    .track_soon      (track_soon),
    .track_req       (track_req),
    .track_done      (track_done),
    .track_rdata     (track_rdata),
    .enable_next     (cfg_enable)
  );

  cfg_regs u_regs (
    .clk                    (cfg_core_clock),
    .rst                    (rst_core),
    .regs_soon              (regs_soon),
    .regs_req               (regs_req),
    .acc_write              (acc_write),
    .acc_address            (acc_address[7:0]),
    .acc_wdata              (acc_wdata),
    .regs_done              (regs_done),
    .regs_rdata             (regs_rdata),
    .regs_error             (regs_error),
    .status_state           (status_state),
    .status_continuity_lost (status_continuity_lost),
    .status_beam            (status_beam),
    .status_blocks          (status_blocks),
    .drops                  (drops),
    .overruns               (overruns),
    .ho_latency             (ho_latency),
    .search_cycles          (search_cycles),
    .peak_lag               (peak_lag),
    .peak_energy            (peak_energy),
    .dwell                  (dwell),
    .taps                   (taps),
    .outs                   (outs),
    .starts                 (starts),
    .lengths                (lengths),
    .scales                 (scales),
    .clear_drops            (clear_drops),
    .clear_overruns         (clear_overruns),
    .clear_drops_soon       (clear_drops_soon),
    .clear_overruns_soon    (clear_overruns_soon),
    .clear_status           (clear_status),
    .clear_status_soon      (clear_status_soon),
    .enable_next            (regs_enable)
  );

  // Memories

  bsync_mem_capture u_capture_0 (
    .clk         (capture_clock),
    .test_enable (scan_en),
    .enable      (capture_mem_enable[0]),
    .write       (capture_mem_write[0]),
    .address     (capture_mem_address[7:0]),
    .write_data  (capture_mem_write_data[127:0]),
    .read_data   (capture_mem_read_data[127:0])
  );

  bsync_mem_capture u_capture_1 (
    .clk         (capture_clock),
    .test_enable (scan_en),
    .enable      (capture_mem_enable[1]),
    .write       (capture_mem_write[1]),
    .address     (capture_mem_address[15:8]),
    .write_data  (capture_mem_write_data[255:128]),
    .read_data   (capture_mem_read_data[255:128])
  );

  bsync_mem_capture u_capture_2 (
    .clk         (capture_clock),
    .test_enable (scan_en),
    .enable      (capture_mem_enable[2]),
    .write       (capture_mem_write[2]),
    .address     (capture_mem_address[23:16]),
    .write_data  (capture_mem_write_data[383:256]),
    .read_data   (capture_mem_read_data[383:256])
  );

  bsync_mem_capture u_capture_3 (
    .clk         (capture_clock),
    .test_enable (scan_en),
    .enable      (capture_mem_enable[3]),
    .write       (capture_mem_write[3]),
    .address     (capture_mem_address[31:24]),
    .write_data  (capture_mem_write_data[511:384]),
    .read_data   (capture_mem_read_data[511:384])
  );

  bsync_mem_predict u_predict_0 (
    .clk         (seq_clock),
    .test_enable (scan_en),
    .enable      (predict_mem_enable[0]),
    .write       (predict_mem_write),
    .address     (predict_mem_address),
    .write_data  (predict_mem_write_data_0),
    .read_data   (predict_mem_read_data_0)
  );

  bsync_mem_predict u_predict_1 (
    .clk         (seq_clock),
    .test_enable (scan_en),
    .enable      (predict_mem_enable[1]),
    .write       (predict_mem_write),
    .address     (predict_mem_address),
    .write_data  (predict_mem_write_data_1),
    .read_data   (predict_mem_read_data_1)
  );

  bsync_mem_lag u_lag_0 (
    .clk           (search_clock),
    .test_enable   (scan_en),
    .read_enable   (lag_mem_read_enable[0]),
    .read_address  (lag_mem_read_address[5:0]),
    .read_data     (lag_mem_read_data[63:0]),
    .write_enable  (lag_mem_write_enable[0]),
    .write_address (lag_mem_write_address[5:0]),
    .write_data    (lag_mem_write_data[63:0])
  );

  bsync_mem_lag u_lag_1 (
    .clk           (search_clock),
    .test_enable   (scan_en),
    .read_enable   (lag_mem_read_enable[1]),
    .read_address  (lag_mem_read_address[11:6]),
    .read_data     (lag_mem_read_data[127:64]),
    .write_enable  (lag_mem_write_enable[1]),
    .write_address (lag_mem_write_address[11:6]),
    .write_data    (lag_mem_write_data[127:64])
  );

  bsync_mem_lag u_lag_2 (
    .clk           (search_clock),
    .test_enable   (scan_en),
    .read_enable   (lag_mem_read_enable[2]),
    .read_address  (lag_mem_read_address[17:12]),
    .read_data     (lag_mem_read_data[191:128]),
    .write_enable  (lag_mem_write_enable[2]),
    .write_address (lag_mem_write_address[17:12]),
    .write_data    (lag_mem_write_data[191:128])
  );

  bsync_mem_lag u_lag_3 (
    .clk           (search_clock),
    .test_enable   (scan_en),
    .read_enable   (lag_mem_read_enable[3]),
    .read_address  (lag_mem_read_address[23:18]),
    .read_data     (lag_mem_read_data[255:192]),
    .write_enable  (lag_mem_write_enable[3]),
    .write_address (lag_mem_write_address[23:18]),
    .write_data    (lag_mem_write_data[255:192])
  );

  bsync_mem_track u_track (
    .clk         (track_clock),
    .test_enable (scan_en),
    .enable      (track_mem_enable),
    .write       (track_mem_write),
    .address     (track_mem_address),
    .write_data  (track_mem_write_data),
    .read_data   (track_mem_read_data)
  );

endmodule

`default_nettype wire
