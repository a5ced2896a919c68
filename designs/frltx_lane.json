{
  "top": "frltx_lane",
  "files": [
    "rtl/common/frltx_clock_gate.sv",
    "rtl/common/frltx_reset_sync.sv",
    "rtl/common/frltx_sync_bit.sv",
    "rtl/lane/frltx_lane.sv",
    "rtl/lane/frltx_lane_clock_switch.sv",
    "rtl/lane/frltx_lane_control.sv",
    "rtl/lane/frltx_lane_encoder.sv",
    "rtl/lane/frltx_lane_fifo.sv",
    "rtl/lane/frltx_lane_framer.sv",
    "rtl/lane/frltx_lane_output.sv",
    "rtl/lane/frltx_lane_rs.sv",
    "rtl/lane/frltx_lane_scrambler.sv",
    "rtl/lane/frltx_lane_training.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "phy_a_clk",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "phy_b_clk",
      "period_ns": 4.5,
      "target_ns": 4.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frltx_tb",
    "files": [
      "rtl/top/frltx.sv",
      "rtl/top/frltx_aux_buffer.sv",
      "rtl/top/frltx_clock_mux.sv",
      "rtl/top/frltx_core_reset.sv",
      "rtl/top/frltx_decap.sv",
      "rtl/top/frltx_ingress.sv",
      "rtl/top/frltx_packer.sv",
      "rtl/top/frltx_port_ctrl.sv",
      "rtl/top/frltx_rate_loop.sv",
      "rtl/top/frltx_regs.sv",
      "rtl/top/frltx_sram_128x64.sv",
      "rtl/top/frltx_sram_64x64.sv",
      "rtl/top/frltx_video_buffer.sv",
      "tb/frltx_tb_bus.sv",
      "tb/frltx_tb_pkg.sv",
      "tb/frltx_tb_register_master.sv",
      "tb/frltx_tb_tunnel_source.sv",
      "tb/frltx_tb_port_monitor.sv",
      "tb/frltx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=rate_switch",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=training",
      "+test=rates",
      "+test=states",
      "+test=release"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/frltx_port.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/frltx_lane/config.mk",
    "sdc": [
      "constraints/frltx_lane/func_12g.sdc"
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