{
  "top": "llb_bridge",
  "files": [
    "rtl/llb_bridge.sv",
    "rtl/llb_cam_in.sv",
    "rtl/llb_clock_gate.sv",
    "rtl/llb_crc16_64.sv",
    "rtl/llb_deskew.sv",
    "rtl/llb_deskew_fifo.sv",
    "rtl/llb_isp_out.sv",
    "rtl/llb_link_ctrl.sv",
    "rtl/llb_regs.sv",
    "rtl/llb_replay.sv",
    "rtl/llb_reset_sync.sv",
    "rtl/llb_ring_node.sv",
    "rtl/llb_rx_buffer.sv",
    "rtl/llb_rx_frame.sv",
    "rtl/llb_rx_gearbox.sv",
    "rtl/llb_rx_lane.sv",
    "rtl/llb_rx_path.sv",
    "rtl/llb_sram_128x64.sv",
    "rtl/llb_stat_counter.sv",
    "rtl/llb_sync.sv",
    "rtl/llb_toggle_crossing.sv",
    "rtl/llb_tx_frame.sv",
    "rtl/llb_tx_gearbox.sv",
    "rtl/llb_tx_lane_fifo.sv",
    "rtl/llb_tx_lane_out.sv",
    "rtl/llb_tx_mux.sv",
    "rtl/llb_tx_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "phy_clk",
      "period_ns": 3.43,
      "target_ns": 3.43
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llb_tb",
    "files": [
      "rtl/models/ICGx1_ASAP7_75t_L.sv",
      "tb/llb_ref_pkg.sv",
      "tb/llb_deskew_pkg.sv",
      "tb/llb_link_pkg.sv",
      "tb/llb_scoreboard_pkg.sv",
      "tb/llb_partner.sv",
      "tb/llb_cam_driver.sv",
      "tb/llb_isp_monitor.sv",
      "tb/llb_ring_master.sv",
      "tb/llb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=1",
      "+test=replay +seed=1",
      "+test=skew +seed=1",
      "+test=backpressure +seed=1",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=restart +seed=1",
      "+test=ring +seed=1",
      "+test=burst +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
