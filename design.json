{
  "top": "bsync",
  "files": [
    "rtl/bsync_sync.sv",
    "rtl/bsync_reset_sync.sv",
    "rtl/bsync_clock_gate.sv",
    "rtl/bsync_leaf_clock_gate.sv",
    "rtl/bsync_clock_mux.sv",
    "rtl/bsync_id_bit.sv",
    "rtl/bsync_mem_capture.sv",
    "rtl/bsync_mem_predict.sv",
    "rtl/bsync_mem_lag.sv",
    "rtl/bsync_mem_track.sv",
    "rtl/ingress_fifo.sv",
    "rtl/sine_table.sv",
    "rtl/wipeoff.sv",
    "rtl/replica_step.sv",
    "rtl/replica_lfsr.sv",
    "rtl/replica_bank.sv",
    "rtl/track_corr.sv",
    "rtl/capture.sv",
    "rtl/lag_generator.sv",
    "rtl/lag_lane.sv",
    "rtl/lag_energy.sv",
    "rtl/lag_search.sv",
    "rtl/filter_multiplier.sv",
    "rtl/track_filter.sv",
    "rtl/corr_out.sv",
    "rtl/egress.sv",
    "rtl/sequencer.sv",
    "rtl/cfg_ring.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/bsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_dfe",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dfe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsync_tb",
    "files": [
      "model/bsync_model.sv",
      "tb/bsync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=reset_core,core_reset_handover",
      "+test=reset_dfe,dfe_reset_handover,core_reset_in_dfe_reset",
      "+test=reset_cfg",
      "+test=ring_collide",
      "+test=search_window,delay_ceiling",
      "+test=two_handovers",
      "+test=strobe_offsets",
      "+test=corr_stall",
      "+test=idle_access,status_clear",
      "+test=long_delay,delay_limits",
      "+test=ingress_full"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bsync_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Universal ranging code generator of GNSS signals"
    ]
  }
}
