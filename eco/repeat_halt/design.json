{
  "top": "snap_top",
  "files": [
    "build/eco/repeat_halt/rtl/snap_sync.sv",
    "build/eco/repeat_halt/rtl/snap_reset_sync.sv",
    "build/eco/repeat_halt/rtl/snap_clock_gate.sv",
    "build/eco/repeat_halt/rtl/lane_rx_port.sv",
    "build/eco/repeat_halt/rtl/lane_rx_fifo.sv",
    "build/eco/repeat_halt/rtl/lane_deskew.sv",
    "build/eco/repeat_halt/rtl/lane_rx_out.sv",
    "build/eco/repeat_halt/rtl/lane_tx_pipe.sv",
    "build/eco/repeat_halt/rtl/lane_ctrl.sv",
    "build/eco/repeat_halt/rtl/snap_lane.sv",
    "build/eco/repeat_halt/rtl/snap_sram_256x64.sv",
    "build/eco/repeat_halt/rtl/snap_sram_256x32.sv",
    "build/eco/repeat_halt/rtl/snap_cycle.sv",
    "build/eco/repeat_halt/rtl/snap_seq.sv",
    "build/eco/repeat_halt/rtl/snap_capture.sv",
    "build/eco/repeat_halt/rtl/snap_bank.sv",
    "build/eco/repeat_halt/rtl/snap_replay.sv",
    "build/eco/repeat_halt/rtl/snap_ring_node.sv",
    "build/eco/repeat_halt/rtl/snap_regs.sv",
    "build/eco/repeat_halt/rtl/snap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/repeat_halt/tb/models/fakeram_256x64.sv",
      "build/eco/repeat_halt/tb/models/fakeram7_256x32.sv",
      "build/eco/repeat_halt/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco/repeat_halt/tb/snap_ref_pkg.sv",
      "build/eco/repeat_halt/tb/snap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +cases=release_core_reset,mask_core_reset,repeat_core_reset",
      "+test=resets +seed=4 +cases=reset_edges,repeat_disarm",
      "+test=halt_sync +seed=2 +cases=release_halt_again,mask_halt_again,repeat_loop,repeat_load_h",
      "+test=halt_sync +seed=8 +cases=release_restored,restore_release,mask_write_restore,mask_restore_end,repeat_missed",
      "+test=deskew +seed=3 +cases=overflow,overflow_restore,mask_oldest,mask_younger,repeat_register",
      "+test=deskew +seed=9 +cases=rx_fast,mask_all,mask_empty,repeat_mask",
      "+test=backpressure +seed=5 +cases=halt_edges,restore_uneven,restore_parity,restore_single,restore_behind,mask_parity",
      "+test=backpressure +seed=6 +cases=release_traffic,mask_then_full,repeat_write_match",
      "+test=ring +seed=7 +cases=bank_words,ring_banks,ring_refused,mask_register,mask_ring_banks",
      "+test=release +seed=11 +cases=release_edge,release_paused,release_stalled",
      "+test=release +seed=12 +cases=stamp_ahead,latency_zero,repeat_cleared"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/repeat_halt/tb/snap_ref_pkg.sv",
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
