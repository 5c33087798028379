{
  "top": "snap_top",
  "files": [
    "rtl/snap_sync.sv",
    "rtl/snap_reset_sync.sv",
    "rtl/snap_clock_gate.sv",
    "rtl/lane_rx_port.sv",
    "rtl/lane_rx_fifo.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_rx_out.sv",
    "rtl/lane_tx_pipe.sv",
    "rtl/lane_ctrl.sv",
    "rtl/snap_lane.sv",
    "rtl/snap_sram_256x64.sv",
    "rtl/snap_sram_256x32.sv",
    "rtl/snap_cycle.sv",
    "rtl/snap_seq.sv",
    "rtl/snap_capture.sv",
    "rtl/snap_bank.sv",
    "rtl/snap_replay.sv",
    "rtl/snap_ring_node.sv",
    "rtl/snap_regs.sv",
    "rtl/snap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 0.833
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 0.833
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 0.833
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 0.833
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low"
    },
    {
      "port": "rx_rst1_n",
      "active": "low"
    },
    {
      "port": "rx_rst2_n",
      "active": "low"
    },
    {
      "port": "rx_rst3_n",
      "active": "low"
    },
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "snap_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/snap_ref_pkg.sv",
      "tb/snap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +cases=release_core_reset,mask_core_reset,repeat_core_reset,reset_overlap_ring",
      "+test=resets +seed=4 +cases=reset_edges,repeat_disarm,reset_overlap_fifo",
      "+test=halt_sync +seed=2 +cases=release_halt_again,mask_halt_again,repeat_loop,repeat_load_h",
      "+test=halt_sync +seed=8 +cases=release_restored,restore_release,mask_write_restore,mask_restore_end,repeat_missed,halt_stopped_sending",
      "+test=deskew +seed=3 +cases=overflow,overflow_restore,mask_oldest,mask_younger,repeat_register",
      "+test=deskew +seed=9 +cases=rx_fast,mask_all,mask_empty,repeat_mask",
      "+test=backpressure +seed=5 +cases=halt_edges,restore_uneven,restore_parity,restore_single,restore_behind,mask_parity",
      "+test=backpressure +seed=6 +cases=release_traffic,mask_then_full,repeat_write_match",
      "+test=ring +seed=7 +cases=bank_words,ring_banks,ring_refused,mask_register,mask_ring_banks,overrun_late_frame",
      "+test=release +seed=11 +cases=release_edge,release_paused,release_stalled",
      "+test=release +seed=12 +cases=stamp_ahead,latency_zero,repeat_cleared"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/snap_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "snap_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_restore_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
