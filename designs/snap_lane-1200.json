{
  "top": "snap_lane",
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
    "rtl/snap_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 0.833
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "snap_tb",
    "files": [
      "rtl/snap_sram_256x64.sv",
      "rtl/snap_sram_256x32.sv",
      "rtl/snap_cycle.sv",
      "rtl/snap_seq.sv",
      "rtl/snap_capture.sv",
      "rtl/snap_bank.sv",
      "rtl/snap_replay.sv",
      "rtl/snap_ring_node.sv",
      "rtl/snap_regs.sv",
      "rtl/snap_top.sv",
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
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +cases=release_core_reset",
      "+test=resets +seed=4 +cases=reset_edges,reset_overlap_fifo",
      "+test=halt_sync +seed=2 +cases=release_halt_again",
      "+test=halt_sync +seed=8 +cases=release_restored,restore_release,halt_stopped_sending",
      "+test=deskew +seed=3 +cases=overflow",
      "+test=deskew +seed=9 +cases=rx_fast",
      "+test=backpressure +seed=5 +cases=halt_edges",
      "+test=backpressure +seed=6 +cases=release_traffic",
      "+test=ring +seed=7 +cases=bank_words",
      "+test=release +seed=11 +cases=release_edge,release_paused,release_stalled",
      "+test=release +seed=12 +cases=stamp_ahead,latency_zero"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/snap_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_rx_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
